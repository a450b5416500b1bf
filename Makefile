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
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v \
	  tests/cases/reset_sim/ICGx1_ASAP7_75t_R.v tools/lint.vlt

# Bench on the RTL under sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

include flow/flow.mk
include tools/measure.mk
include tools/handoff.mk

# Constraints and taps on the globally placed database
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/3_1_gpl.odb --out build/signoff/early

# The whole sign-off: the stages through the final views, then side by side the sign-off run and the own
# measurements with the hand-off views and their timing model check. Each part runs even when the other fails;
# the logs are printed after.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := build/signoff/logs
signoff: final
	@status=0; \
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full > $(SIGNOFF_LOGS)/full.log 2>&1 & \
	full=$$!; \
	( part=0; \
	  $(MAKE) --no-print-directory measure SPEF=$(abspath $(STAGE_DIR))/6_final.spef || part=1; \
	  $(MAKE) --no-print-directory -j 4 handoff || part=1; \
	  $(MAKE) --no-print-directory -j 4 model-check || part=1; \
	  exit $$part ) > $(SIGNOFF_LOGS)/views.log 2>&1 & \
	views=$$!; \
	wait $$full || status=1; wait $$views || status=1; \
	for part in full views; do echo "== $$part"; cat $(SIGNOFF_LOGS)/$$part.log; done; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status

clean:
	rm -rf build/*

# The test command: what CI runs on every landing. The bench, coverage and mutants (8 cores), run beside the
# flow through global placement (6 threads, not timing-driven), whose database then takes the early run and the
# floorplan check.
CI_FLOW_THREADS ?= 6
ci: model
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-bench ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/3_1_gpl.odb --out build/signoff/early
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=3_1_gpl GPL_TIMING_DRIVEN=0

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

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
