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

## Outcomes without a test

We count an outcome as without a test when its row in `answers.md` names no test, and as
partly covered when the row names a test but still says "not covered", "not asserted" or
"not checked" for part of it. Of the 204 answers, 8 are now without a test and 20 partly
covered, against 55 and 54 by the same count on release 1.1 (the hand count given then was
56 and 49). The eight are two orders that the documents leave free (questions 68 and 168), a
readout cut by a bridge clock loss, which the top-level testbench cannot produce (123), a
read of a write-only register (167), races of a train_start or clock return with a fill,
gate or record (173), a command behind a readout in the bridge chip (175), OVER_RATE_BSN
halves from different events (177), and the units that a build can leave out (200). They
are listed in the README.
