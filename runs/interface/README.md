# The interface read alone

The test plan (doc/test_plan.rst) was written from three documents only, the interface, the
register map and the host protocol, with the customer's requirements and without the RTL,
the testbench or the other documents. Every outcome that those documents did not give became
a numbered question (`questions.md`): 204 in all, 56 expected in the interface, 87 in the
register map and 61 in the host protocol. Each was then answered in those documents from the
RTL, the specification and the tests, and the test plan's pass rules were filled in from the
answers. `answers.md` says where each answer now stands and which test covers it.

The read was made on commit 5b13ce9. Answering it showed the documents disagreeing with the
RTL in these places, and the documents were corrected:

| Document said | The RTL does |
|---|---|
| `sdram_cke` low while clk_sdram is in reset | holds it high, with commands inhibited and masks high |
| NCO_P and LEVEL read 0 after a reset | read P_INIT and LEVEL_INIT while run is clear |
| an ADC_SPI write is answered within one SPI frame | a write held behind a training run holds the register bus until the run ends, up to 434 us |
| `usb_reset_n` is low only during the board reset | also while the system PLL is unlocked |
| TRAIN_COUNT counts completed runs | counts only runs that pass |
| a readout ends an armed record with STOP | returns it to idle without a record and keeps the last reason |
| no command is dropped across a clk_usb reset | a bridge PLL loss drops the queued commands and the unsent responses |
| a TABLE read takes 7 cycles longer than another sample read | 4 cycles longer |
| the packer arms only while `writer_halt` is low | it arms at any time and starts only after the halt has fallen |
| with auto_retrain clear, capture stays invalid until train_start | setting auto_retrain again also starts the pending run |

## Tests of the answered outcomes

After release 1.1 the outcomes that had no test were checked in the unit testbenches, the
four-state run and a static check of the constraints, each written from the answered
documents. These checks found five places where the documents, the RTL or the constraints
were wrong (design review findings 55 to 59):

| Found by | Document said | Design did | Fix |
|---|---|---|---|
| host unit testbench, `case_clock_stop_bound` | CLOCK_ABSENT at most about 1.05 us after the last `adc_dco` edge | answered on the pins after 1,114 ns, because the response still crosses into clk_usb | document: about 1.15 us |
| record unit testbench, `stop at the sync` | a stop in the sync cycle leaves the packer idle or gives one block | idle, with the record's header already at the writer and the descriptor never completed | RTL: the stop keeps the record from starting |
| readout unit testbench, `clk_usb reset in readout` | the read port is held until its grant | a request withdrawn while the row opened was still granted (5 of 24 reset positions) | RTL: the request is checked again at the column command |
| capture unit testbench, `start_in_first_cycle` | a start in a clock-return run's first cycle is served by that run | a second run follows | document: the window as the unit has it |
| `make pin-plan` | no pull on any input but `reset_n` | 56 input and inout bits kept the device's default pull-down | constraints: `PULLMODE=NONE` |

The record and readout faults are in release 1.1 (f200840) and fixed in commit f9514de. The
record path run record is `record_readout.md`, the pin checks are in `runs/fourstate` and
`runs/pin_plan`.

## Tests of the remaining outcomes

The 28 outcomes that were left without a test or covered in part on release 1.2 then got
tests, written from the answered documents: three top-level cases (`interface_outcomes`,
`retrain_outcomes` and `pdj_clock_full`), checks of `baud80_ssc` against the model, and unit
tests of the host path, the register file, the capture, the BSN source and the histograms.
Each was seen to fail once on a planted fault or a wrong expectation. They found two places
where the documents and the design disagreed:

| Found by | Document says | Design does |
|---|---|---|
| `retrain_outcomes`, opcode 3 under a running record | Interface, Resets: the record ends with INVALID (3) | RECORD_STATUS 0x803 and descriptor word 2 give CLOCK_LOSS (8). The plan of release 1.3 changed the document to CLOCK_LOSS, and the test now expects that |
| `interface_outcomes`, sweep of every address | Host protocol, Addresses: 0x122A to 0x122F are unmapped and answer NO_UNIT | 0x122A to 0x122E are PDJ_STATUS to PDJ_COUNT in the register map and answer OK, as the specification (Field upgrade, Registers) gives them |

The second stays open as design review finding 82. The sweep takes the unmapped ranges from
the register map, which leaves 0x122F alone of that list. Since the plan of release 1.3 put
20 registers of units not yet built into the register map, the sweep fails on them with
NO_UNIT. It is judged after every other check of `interface_outcomes`, and the case is a
listed miss until those units are built.

## Outcomes without a test

We count an outcome as without a test when its row in `answers.md` names no test, and as
partly covered when the row names a test but still says "not covered", "not asserted" or
"not checked" for part of it. Of the 204 answers, none is now without a test and none partly
covered by that count, against 8 and 20 on release 1.2 and 55 and 54 on release 1.1. Five
rows give a reason why part of their outcome has no test, because the documents give no
rule for it or leave it free: the loop with gains outside their legal values (question 2),
the set from which a lane setting applies (68), how the profile estimator fares after a
clk_reg reset (142), an `adc_dco` below 10 MHz or resuming within the grace time (158), and
whether NCO_P and NCO_B or two LEVEL words read back to back came from different sets (168),
whose values name no set.
