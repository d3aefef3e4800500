# Pin plan check

`make pin-plan` runs `tools/check_pin_plan.py`, which reads the port table of Interface and the
Board pins and ADC pins tables of Pin and bank plan and compares them with the committed LPF
files. For every port bit it checks the pin, the I/O standard and the settings (DRIVE, SLEWRATE,
PULLMODE, DIFFRESISTOR), and for every input and inout the pull that the bitstream gives it
against Interface (Ports): the 100 ohm termination on every LVDS pair, a pull-up on `reset_n`
and no pull anywhere else. `tools/tests/test_pin_plan.py` runs it on copies of the constraints
with a planted pull-down, a removed pull-up, a removed termination, a wrong drive and a wrong
site, and each is reported.

## Result on the committed constraints

Pins, standards, drive, slew, termination and the pull-up all agree with the plan. The pulls do
not. Only `reset_n` has a PULLMODE in the LPF, and an input without one keeps the device's
default, which is a pull-down:

```
132 planned port bits, pulls of 91 inputs: DOWN 56, NONE 34, UP 1
FAIL: adc_spi_miso: 1 of 1 bits get PULLMODE DOWN in the bitstream, interface says no pull
FAIL: ref_clk: 1 of 1 bits get PULLMODE DOWN in the bitstream, interface says no pull
FAIL: sdram_dq: 32 of 32 bits get PULLMODE DOWN in the bitstream, interface says no pull
FAIL: usb_clk: 1 of 1 bits get PULLMODE DOWN in the bitstream, interface says no pull
FAIL: usb_data: 16 of 16 bits get PULLMODE DOWN in the bitstream, interface says no pull
FAIL: usb_be: 2 of 2 bits get PULLMODE DOWN in the bitstream, interface says no pull
FAIL: usb_rxf_n: 1 of 1 bits get PULLMODE DOWN in the bitstream, interface says no pull
FAIL: usb_txe_n: 1 of 1 bits get PULLMODE DOWN in the bitstream, interface says no pull
FAIL: flash_miso: 1 of 1 bits get PULLMODE DOWN in the bitstream, interface says no pull
```

The default comes from the Trellis database that nextpnr-ecp5 0.11.1 and ecppack use. Every
PIO tile lists `.config_enum PIOA.PULLMODE DOWN` (and the same for PIOB to PIOD), and DOWN is the
setting with both of its bits clear. A three-input test design packed with `--textcfg` showed
what nextpnr writes: `PULLMODE UP` for a pin with `PULLMODE=UP`, `PULLMODE NONE` for a pin with
`PULLMODE=NONE` and for both pins of an LVDS input, and no PULLMODE line for a single-ended input
without the attribute, so that pin keeps the cleared bits. The check takes the default from the
installed database, not from a constant.

| Inputs and inouts | Interface says | Bitstream gives |
|---|---|---|
| 33 LVDS pairs (34 ports with the clock and frame) | termination, no pull | DIFFRESISTOR 100, PULLMODE NONE |
| `reset_n` | pull-up | PULLMODE UP |
| `ref_clk`, `usb_clk`, `usb_rxf_n`, `usb_txe_n`, `flash_miso`, `adc_spi_miso` | no pull | pull-down |
| `sdram_dq`, `usb_data`, `usb_be` (released data pins) | no pull, floating unless the board drives them | pull-down |

The documents are right and the LPF was not, so the 56 bits now carry `PULLMODE=NONE` (design
review finding 59), and the check passes:

```
132 planned port bits, pulls of 91 inputs: NONE 90, UP 1
PASS
```

The first answer to the interface question on pulls gave PULLMODE NONE on 100
inputs from the configuration of a full-size run. That configuration was not read again here,
and the test design shows no PULLMODE line for such an input.

## Not checked

The check is static. It does not read a routed configuration or a bitstream, and no simulation
models the pads, so the levels that the pulls give on a board are not seen.
