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

The unit tests written later from the answered documents found one more. Host protocol, Clock
absence gave about 1.05 us from the last `adc_dco` edge to the CLOCK_ABSENT answer and left out
the response's way into clk_usb and onto the bus. The host unit testbench saw the answer on the
pins 1,114 ns after the last clk_sample edge, so the document now gives about 1.15 us.

## Outcomes without a test

Of the 204 answers, 48 give an outcome that no committed test checks at all and 44 more are
only partly covered (`answers.md`, "not covered"). Most are corner cases at the register level
(writes to running units, the order of statuses, reserved bits, bounds on the first answer
after a reset, the profile estimator's inactive states, the
sums across a clock stop) and the pin levels during each reset. They are listed as known gaps
in the README.
