# Build and test entry points; build/ holds every output
PYTHON ?= python3
BUILD ?= build
JOBS ?= 8
SEEDS ?= 1 2 3 4

.PHONY: test checks generated docs lint model-test pin-plan unit unit-host unit-capture unit-record unit-ring unit-readout unit-py unit-py-host unit-py-record tb tb-quick synth pack faults faults-rtl faults-lpf pack-faults full model clean

# The quick checks run first; the unit testbenches, the top-level testbench, the planted
# RTL faults and the synthesis chain then run side by side (make -j).
test: checks
	$(MAKE) unit tb faults-rtl pack-faults

checks: generated docs lint model-test pin-plan

pack-faults: pack
	$(MAKE) faults-lpf

generated:
	$(PYTHON) tools/gen_formats.py --check
	$(PYTHON) tools/make_cases.py --check

docs:
	for file in doc/*.rst; do $(PYTHON) -m docutils --halt=warning $$file /dev/null > /dev/null || exit 1; done

lint:
	flow/lint.sh

model-test:
	$(PYTHON) -m pytest -q model/tests tools/tests

# Constraints against Pin and bank plan, and the pulls that the board sees
pin-plan:
	$(PYTHON) tools/check_pin_plan.py

unit: unit-host unit-capture unit-py unit-record unit-ring unit-readout fourstate

# Power-up to loop start in Icarus with no X on a control signal, then the planted register,
# then the pin levels through resets and lock losses with the ADC clock absent
.PHONY: fourstate
fourstate:
	$(PYTHON) tb/fourstate/run.py --build $(BUILD)/fourstate
	$(PYTHON) tb/fourstate/run.py --build $(BUILD)/fourstate --plant
	$(PYTHON) tb/fourstate/run.py --build $(BUILD)/fourstate --scenario pins

unit-host:
	tb/unit/host/run.sh $(BUILD)/unit/host

unit-record:
	tb/unit/record/run.sh $(BUILD)/unit/record

unit-readout:
	tb/unit/readout/run.sh $(BUILD)/unit/readout

unit-ring:
	tb/unit/record/ring.sh $(BUILD)/unit/ring

# Two ring records past the top of the SDRAM, outside CI
.PHONY: unit-ring-wrap
unit-ring-wrap:
	tb/unit/record/ring.sh $(BUILD)/unit/ring_wrap +wrap

# Four capture scenarios, each from its own power-up, run side by side inside run.sh
unit-capture:
	tb/unit/capture/run.sh +short

# One pytest run per unit folder, so that make -j runs them side by side
UNIT_PY = cond loop lanes bsn hist snapshot flash profile lock
unit-py: $(addprefix unit-py-,$(UNIT_PY)) unit-py-host unit-py-record

unit-py-%:
	UNIT_BUILD_DIR=$(BUILD)/unit $(PYTHON) -m pytest -q -p no:cacheprovider tb/unit/$*

unit-py-host:
	UNIT_BUILD_DIR=$(BUILD)/unit $(PYTHON) -m pytest -q -p no:cacheprovider \
	  tb/unit/host/test_sample_unit_port.py tb/unit/host/test_host_counters.py tb/unit/host/test_heartbeat.py \
	  tb/unit/host/test_training_status.py tb/unit/host/test_sample_levels.py

# The record counters, and the SAT proofs of data_ready and the state flags of the SDRAM engine
unit-py-record:
	UNIT_BUILD_DIR=$(BUILD)/unit $(PYTHON) -m pytest -q -p no:cacheprovider \
	  tb/unit/record/test_record_counters.py tb/unit/record/test_engine_proofs.py

tb:
	$(PYTHON) tb/run_cases.py -j $(JOBS)

tb-quick:
	$(PYTHON) tb/run_cases.py -j 2 --quick

synth:
	flow/synth.sh $(BUILD)/synth
	$(PYTHON) tools/netlist_drivers.py $(BUILD)/synth/lawu_cdr_top.json --cells flow/netlist_cells.txt

pack: synth
	PYTHON=$(PYTHON) flow/pack.sh $(BUILD)/synth

faults: faults-rtl faults-lpf

faults-rtl:
	$(PYTHON) tools/plant_faults.py --kind rtl --build $(BUILD)/faults --jobs $(JOBS)

faults-lpf:
	$(PYTHON) tools/plant_faults.py --kind lpf --build $(BUILD)/faults --jobs $(JOBS) --netlist $(BUILD)/synth/lawu_cdr_top.json

full: synth
	mkdir -p $(BUILD)/full
	$(PYTHON) tools/unit_resources.py $(BUILD)/synth/lawu_cdr_top.json --markdown $(BUILD)/full/unit_resources.md
	for seed in $(SEEDS); do (PYTHON=$(PYTHON) flow/pnr.sh $$seed $(BUILD)/full/seed$$seed $(BUILD)/synth/lawu_cdr_top.json > $(BUILD)/full/seed$$seed.out 2>&1; echo "seed $$seed exit $$?" >> $(BUILD)/full/seed$$seed.out) & done; wait
	cat $(BUILD)/full/seed*.out
	@echo "Seed summary (timing, hold and the pin-cell check):"
	@for seed in $(SEEDS); do grep -h "^seed $$seed:" $(BUILD)/full/seed$$seed.out || echo "seed $$seed: no result"; done

# A whole record until FULL and its readout, about two hours on one core
.PHONY: full-length
full-length:
	$(PYTHON) -m pytest -q -p no:cacheprovider tb/full_length/test_check_record.py
	$(PYTHON) tb/full_length/run.py --build $(BUILD)/full_length

# A ring record that wraps the whole record space before its host trigger, read back from
# its oldest block, about an hour and a half on one core; RING_BLOCKS=1500 triggers after
# 1,500 blocks instead, a dry run of about a minute
RING_BLOCKS ?= 0
.PHONY: ring-run
ring-run:
	$(PYTHON) -m pytest -q -p no:cacheprovider tb/full_length/test_check_ring.py
	$(PYTHON) tb/full_length/ring_run.py --build $(BUILD)/ring_run --blocks $(RING_BLOCKS)

# Placement per unit of a routed result, written into doc/floorplan.rst with its picture
ROUTED ?= $(BUILD)/full/seed3
FLOORPLAN_RUN ?= commit $(shell git rev-parse --short HEAD), seed $(patsubst seed%,%,$(notdir $(ROUTED)))
FLOORPLAN_PICTURE ?= runs/full/placement_$(shell git rev-parse --short HEAD)_$(notdir $(ROUTED)).png
.PHONY: floorplan
floorplan:
	$(PYTHON) tools/placement_png.py $(ROUTED)/routed.json $(FLOORPLAN_PICTURE)
	$(PYTHON) tools/floorplan.py $(ROUTED) --run "$(FLOORPLAN_RUN)" --picture ../$(FLOORPLAN_PICTURE) \
	  --update doc/floorplan.rst

# Pin cells of a routed full-size run against the interface budgets
.PHONY: io-check
IO_RUN ?= $(BUILD)/full/seed3
io-check:
	$(PYTHON) tools/io_registers.py $(IO_RUN) --markdown $(BUILD)/io/io_registers.md

# Clock crossings of a routed full-size result against the crossing table
.PHONY: crossings
CROSSINGS_RUN ?= $(BUILD)/full/seed3
crossings:
	$(PYTHON) tools/crossings.py $(CROSSINGS_RUN) --markdown $(CROSSINGS_RUN)/crossings.md \
	  --json $(CROSSINGS_RUN)/crossings.json

model:
	tb/unit/host/run_model.sh

clean:
	rm -rf $(BUILD)/*

# Line coverage of the top-level testbench over every case, outside CI (about 11 minutes at -j 6)
.PHONY: coverage
coverage:
	$(PYTHON) tb/run_cases.py --coverage -j $(JOBS); status=$$?; $(PYTHON) tb/coverage/report.py && exit $$status

# The two smoke cases on the synthesized netlist, outside CI (runs/netlist/README.md). The RTL
# runs first, and every answer of the netlist runs must equal its answers. The netlist runs
# even when the model finds the RTL run wrong, and the target then fails after it.
.PHONY: netlist-smoke
netlist-smoke: synth
	tb/netlist/cell_check.sh $(BUILD)/netlist/cell_check
	$(PYTHON) tb/netlist/run_netlist.py --rtl --build $(BUILD)/netlist_rtl --jobs $(JOBS); rtl=$$?; \
	$(PYTHON) tb/netlist/run_netlist.py --netlist $(BUILD)/synth/lawu_cdr_top.v --build $(BUILD)/netlist --jobs $(JOBS) \
	  --reference $(BUILD)/netlist_rtl && test $$rtl -eq 0

# Known pattern-dependent jitter recovered through the model's bins, outside CI (about 3 minutes)
.PHONY: pdj-run
pdj-run:
	$(PYTHON) model/pdj_run.py --out $(BUILD)/pdj/results.json

# Lock detector defaults against the model at 320, 160 and 80 MBd, outside CI (about 4 minutes)
.PHONY: lock-run
lock-run:
	$(PYTHON) model/lock_run.py --out $(BUILD)/lock/results.json

# Open-loop phase detector characteristic at 320 and 80 MBd, outside CI (about 10 s)
.PHONY: detector-run
detector-run:
	$(PYTHON) model/detector_run.py --out $(BUILD)/detector/results.json

# ADC clock stops over the modulation profile, each with its retrain, and the loop's return
# against the same loop without the stop, outside CI (about 6 minutes with 4 processes)
STOP_JOBS ?= 4
.PHONY: stop-run
stop-run:
	$(PYTHON) model/stop_run.py --jobs $(STOP_JOBS) --out $(BUILD)/stop/results.json

# Loop acquisition over start phases, run starts and retrain-length holds with the table, a
# repeating pattern and random PAM4, outside CI (about 20 minutes with 10 processes);
# ACQUIRE_MODEL=<folder> runs the lawu package of another commit
ACQUIRE_JOBS ?= 10
ACQUIRE_MODEL ?= model
.PHONY: acquire-run
acquire-run:
	$(PYTHON) model/acquire_run.py --jobs $(ACQUIRE_JOBS) --model-root $(ACQUIRE_MODEL) \
	  --out $(BUILD)/acquire/results.json

# Jump sector and whole dual-boot flash from two packed bitstreams, outside CI
FLASH_MBIT ?= 32
.PHONY: flash-image
flash-image:
	@test -n "$(PRIMARY)" -a -n "$(GOLDEN)" || { echo "give PRIMARY=<bitstream> GOLDEN=<bitstream>"; exit 1; }
	$(PYTHON) tools/flash_image.py --primary $(PRIMARY) --golden $(GOLDEN) --flash-mbit $(FLASH_MBIT) \
	  --image $(BUILD)/flash/dual_boot.bin --jump $(BUILD)/flash/jump_sector.bin
