# Marten-CORR build: model, bench, flow and sign-off
SHELL := /bin/bash
LAGS ?= 40
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/marten_corr.toml

.PHONY: all model cases lint bench mutants early ci ci-bench ci-flow signoff clean lags-check picture

all: place

# Reference model and generated cases
model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) tools/make_cases.py --lags $(LAGS) --out tests/cases

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module marten_corr $$($(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))") rtl/models/*.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v

# Bench on the RTL under sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

include flow/flow.mk
include tools/measure.mk
include tools/handoff.mk
include eco/eco.mk

# Constraints and taps on the globally placed database
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/3_1_gpl.odb --out build/signoff/early

# The whole sign-off of release 1.1: release 1.0's stages, then the ECO; then side by side release 1.0's sign-off
# run, the ECO's sign-off run followed by its bench on release 1.0's RTL (the two benches share the patched
# testbench, so they run one after the other), and the own measurements on the ECO's database with the hand-off
# views and their timing model check from it. Each part runs even when another fails; the logs are printed after.
SIGNOFF_JOBS ?= 7
ECO1_SIGNOFF_CONFIG := signoff/marten_corr_eco1.toml
ECO1_DB := $(abspath $(ECO1_STAGE))
SIGNOFF_LOGS := build/signoff/logs
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory eco-synth eco || status=1; \
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full > $(SIGNOFF_LOGS)/full.log 2>&1 & \
	full=$$!; \
	( part=0; \
	  signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/eco1 || part=1; \
	  $(MAKE) --no-print-directory eco-bench-r10 || part=1; \
	  exit $$part ) > $(SIGNOFF_LOGS)/eco1.log 2>&1 & \
	eco1=$$!; \
	( part=0; \
	  $(MAKE) --no-print-directory measure DB=$(ECO1_DB)/6_final.odb SPEF=$(ECO1_DB)/6_final.spef \
	      RESET_SIM_RTL=$(abspath $(ECO1_SRC))/rtl || part=1; \
	  $(MAKE) --no-print-directory -j 4 handoff HANDOFF_STAGE=$(ECO1_DB) SIGNOFF_CONFIG=$(ECO1_SIGNOFF_CONFIG) || part=1; \
	  $(MAKE) --no-print-directory -j 4 model-check HANDOFF_STAGE=$(ECO1_DB) || part=1; \
	  exit $$part ) > $(SIGNOFF_LOGS)/views.log 2>&1 & \
	views=$$!; \
	wait $$full || status=1; wait $$eco1 || status=1; wait $$views || status=1; \
	for part in full eco1 views; do echo "== $$part"; cat $(SIGNOFF_LOGS)/$$part.log; done; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status

clean:
	rm -rf build/*

# The test command: what CI runs on every landing. The bench, coverage and mutants (8 cores), then the ECO's bench
# on the patched copy, run beside the flow through global placement (6 threads, not timing-driven), whose database
# then takes the early run and the floorplan check.
CI_FLOW_THREADS ?= 6
ci: model
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-bench ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/3_1_gpl.odb --out build/signoff/early
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=3_1_gpl GPL_TIMING_DRIVEN=0

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/marten_corr_eco1.toml --only lock,design,bench -j 8 --out build/signoff/ci_eco1

ci-flow:
	$(MAKE) --no-print-directory gpl FLOW_THREADS=$(CI_FLOW_THREADS) GPL_TIMING_DRIVEN=0

# Layout picture of a stage's database: make picture DB=build/... PNG=runs/....png
picture:
	SHOT_DB=$(DB) SHOT_TXT=$(PNG).txt openroad -exit -no_init tools/layout_cells.tcl
	klayout -zz -r tools/layout_picture.py -rd txt=$(PNG).txt -rd png=$(PNG)
	rm -f $(PNG).txt $(PNG).oas

# Elaboration stops on a LAGS outside 40 to 64 in steps of 4: 58 must fail, 40 must pass
CELL_MODELS := tests/cases/reset_sim/fakeram_256x64.v tests/cases/reset_sim/fakeram7_256x32.v tests/cases/reset_sim/ICGx1_ASAP7_75t_R.v
lags-check:
	! yosys -q -p "read_verilog -sv $$($(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))") rtl/models/fakeregfile_32x46.v $(CELL_MODELS); chparam -set LAGS 58 marten_corr; hierarchy -check -top marten_corr" > /dev/null 2>&1
	yosys -q -p "read_verilog -sv $$($(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))") rtl/models/fakeregfile_32x46.v $(CELL_MODELS); chparam -set LAGS 40 marten_corr; hierarchy -check -top marten_corr" > /dev/null
	@echo "lags-check: 58 refused, 40 elaborated"
