# Full-length record bench

This bench records a whole SDRAM at 1.28 GS/s and reads it back through the bridge, on the pins
of `lawu_cdr_top`. It is too slow for CI, so it runs as `make full-length`.

The top-level testbench serializes every ADC pair, which makes a 22.4 million cycle record
impossible. Here the forwarded ADC clock runs at 160 MHz (so `clk_sample` comes out of the
capture's own dividers), the data and frame pairs stay idle, and the table generator replaces
the ADC codes ahead of all processing. The table holds a clean PAM4 signal at 250 MBd, 200
symbols in 1,024 samples, so it repeats without a seam and sets keep three or four
boundaries. The loop runs with the gains of Loop design (Register values) for that baud rate.
The SDRAM model is `tb/sdram_model.sv` with its timing checks. The host side is
`stream_host.sv` rather than `tb/host_model.sv`, because a readout response is a header, the
data and a trailer, while `host_model` cuts every response into four words. Its outputs change
on the falling edge of `usb_clk`, and it stalls `usb_rxf_n` 3% and `usb_txe_n` 8% of the
cycles. The clocks drift as in the top-level testbench.

## Running

```
make full-length                                   # checker tests, then the whole record
python3 tb/full_length/run.py --blocks 1500        # stop after 1,500 blocks, about 2 minutes
python3 -m pytest tb/full_length/test_check_record.py
```

`run.py` builds the bench with Verilator into `<build>/obj`, writes the script and runs it in
`<build>/full` (or `<build>/blocks<N>`), then checks the result and writes `report.json`. It
exits non-zero when any check fails or cannot run. `progress.log` gives the wall time of every
millisecond of simulated time, `events.log` every command and response, and `readout.bin` the
SDRAM words as read back (little-endian 32-bit). `--replace NAME=PATH` simulates another
version of one RTL file, and `--no-build` reruns the existing binary.

The script powers up, waits for the PLLs, clears `CONTROL.auto_retrain` and waits for the
power-up training (which fails on the idle pairs) to end, so that `clk_sample` never stops
again. It then loads the table and the loop registers, sets BSN_INIT to 0x1_FFFF_0000 (the low
word carries 65,536 blocks into the record) and a sync every 16 blocks, enables the table, the
loop and the BSN source, and waits 200 us for lock. The record is started at the next sync
and runs until RECORD_STATUS says ended (or is stopped with `--blocks`). After the
descriptor is complete the status registers are read and the readout command fetches the
whole SDRAM, 65,536 pages.

## Checks

| Check | Rule |
|---|---|
| Host | every command answered once, in order, with its own opcode, tag and address; every read and write OK; no poll timed out |
| Lock | MISS_COUNT and SLIP_COUNT zero and the loop running before the record |
| Status | RECORD_STATUS ended with FULL (STOP with `--blocks`), BSN_MONITOR zero, SDRAM_STATUS initialized with no spacing error, no slip, no clock loss, all unchanged after the readout |
| Readout | header and trailer status OK, every word intact, as many words as pages asked for |
| Descriptor | the SDRAM words 0 to 15 equal RECORD_DESCRIPTOR; magic, version, end reason; 349,525 blocks and 16,777,200 words for a full record; RECORD_WORDS and RECORD_BLOCKS agree |
| Block numbers | start BSN a sync block after BSN_INIT and equal to RECORD_START_BSN; RECORD_END_BSN minus the start BSN equals the blocks in the SDRAM |
| Record time | the ADC clock edges counted by the bench between the polls that saw the record start and end give the recorded blocks, within 3 blocks and the polling period |
| Slot count | for every set, the count from its phase and the next one by the rule of Record format (Slot count) lies within 0.28 UI of a whole number, from 0 to 4 |
| Empty slots | the symbol bits of every slot beyond the count are zero |
| Phase | every recorded phase lies in [-1, 17.2) samples |
| Symbols | every block holds 200 symbols plus or minus one, with no drift over the record, and the stream of valid symbols is the table's sequence throughout |
| SDRAM | no timing violation in the SDRAM model |

## Known limits

The table repeats every block, so a whole block lost or repeated between the packer and the
SDRAM leaves the content unchanged. Such a fault is seen only through the counts: the BSN
monitor, the spacing check, and the BSN range against the blocks in the SDRAM. A loss of
part of a block shifts the symbol stream and is seen directly. The last set of a full record
has no slot count, because the trailer and its end phase are dropped at FULL. The record time
check polls every 100 us, so it cannot tell a few blocks more from none. The signal is
clean and without spread, which the main-path cases cover instead.

## Ring run

`make ring-run` records a ring that wraps the whole record space before a host trigger and
reads it back from its oldest block (Specification, Event-ended record). It uses the bench
above with RECORD_MODE 0x81 and RECORD_POST_BLOCKS 1,000. The trigger is written 12,000
blocks after the ring has filled the space once, so the ring has wrapped at least once
before the trigger's block, and the record ends about 363,500 blocks after its start. The
readout command then reads 65,536 pages from the address in descriptor word 11, which the
bench takes from RECORD_DESCRIPTOR with the script command `readout_from`.

The table repeats every block, so a ring of it would read back the same whatever its order.
The bench therefore writes a period number into every table period. Ten symbols of the
table (symbols 8, 16, and so on to 80) carry the number two bits each, counted modulo
2^20, which is more than the blocks in the ring. Each of these symbols moves 8 samples, all
of them in the first half of the table and no sample moved by two symbols, so the bench
writes the codes of each digit from a list that `ring_run.py` makes with the signal
generator. It writes them into the table memory at the generator's word 40, while the
generator reads the second half. Every period of the readout must then carry the number of
the one before it plus one, from the oldest block across the wrap to the newest, and every
other symbol must be the table's.

```
make ring-run                                                # the whole ring, about 1.5 hours
make ring-run RING_BLOCKS=1500                               # trigger after 1,500 blocks, about a minute
python3 tb/full_length/ring_run.py --blocks 1500 --plant-oldest 48   # read one block too late
```

The run folder is `<build>/ring_run/full` (or `blocks<N>`), with the same files as the
full-length run and `digits.txt`, the codes of the digits.

| Check | Rule |
|---|---|
| Host, lock | as in the full-length run, with the marks of the ring script |
| Status | RECORD_STATUS ended with TRIGGER, RECORD_TRIGGER source 4 in ring mode, RECORD_MODE and RECORD_POST_BLOCKS as written, BSN monitor zero, SDRAM status clean, no slip |
| Descriptor | magic, and words 1, 2, 6, 10 and 11 as `lawu.ring` gives them for the blocks in word 5 and the trigger's block in word 10; word 5 equal to ``T`` + RECORD_POST_BLOCKS + 1 |
| Wrap | the trigger's block is 349,525 or later and the descriptor says wrapped (no wrap with `--blocks`) |
| Block numbers | RECORD_END_BSN is start + word 5, RECORD_TRIGGER_BSN is the trigger's BSN from the descriptor words, RECORD_BLOCKS equals word 5 |
| Trigger time | the trigger's block lies within 3 blocks of the ADC clock edges counted from the poll that saw the ring run to the trigger write |
| Readout | it starts at descriptor word 11, header and trailer OK, at least the words kept |
| Sets | slot counts, empty slots and phase range of every set as in the full-length run |
| Blocks in order | every period number one more than the one before, no other symbol off the table, and as many periods as blocks kept within 2 |
| Bus share | SDRAM cycles busy from the ring's start to its end at most 70% |
| SDRAM | no timing violation in the SDRAM model |

`tb/full_length/test_check_ring.py` runs the numbering check on synthetic streams: in order
across the 2^20 modulus, read from one block past the oldest across the wrap, with a period
missing or repeated, and with symbols lost.
