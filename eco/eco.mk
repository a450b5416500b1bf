# Release 1.1: acquisition stepping, as a functional ECO on release 1.0's routed database
#   make eco-src      patched copy of the sources (rtl, model, tb, tests, tools) under build/eco1/src
#   make eco-synth    the patched RTL through the release's synthesis (the ECO's files.synth)
#   make eco          the ECO stage on release 1.0's 6_final.odb
#
# Paths are relative to the project's root, so that synthesis names no absolute path in the netlist.

ECO1_BUILD    := build/eco1
ECO1_SRC      := $(ECO1_BUILD)/src
ECO1_STAGE    := $(ECO1_BUILD)/stage
ECO1_PATCHES  := $(wildcard eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch)
ECO1_COPIED   := rtl model tb tests tools design.json

.PHONY: eco-src eco-synth eco

eco-src: $(ECO1_BUILD)/src.done

$(ECO1_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@( echo "$(ECO1_PATCHES)"; cat $(ECO1_PATCHES); find $(ECO1_COPIED) -type f | LC_ALL=C sort | xargs sha256sum ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

$(ECO1_BUILD)/src.done: $(ECO1_BUILD)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

# Same recipe as release 1.0's synthesis, on the patched copy
eco-synth: eco-src
	$(MAKE) --no-print-directory synth STAGE_DIR=$(ECO1_BUILD)/synth RTL_DIR=$(ECO1_SRC)/rtl

# The ECO stage: release 1.0's 6_final.odb and its parasitics in, the ECO's 5_eco.odb out
ECO1_INPUTS       = $(STAGE_DIR)/final.sum eco/acq_step.tcl $(FLOW_DIR)/common.tcl $(SDC)
ECO1_FINAL_INPUTS = $(ECO1_STAGE)/eco.sum eco/net_names.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/extract.tcl \
                   $(FLOW_DIR)/final_report.tcl $(FLOW_DIR)/final_hold.tcl $(PROJECT_ROOT)/tools/handoff_setup.tcl $(SDC)
ECO1_RUN          = env STAGE_DIR=$(abspath $(ECO1_STAGE)) $(OPENROAD_RUN)

.PHONY: eco-stage
eco: $(ECO1_STAGE)/6_final.gds
eco-stage: $(ECO1_STAGE)/5_eco.odb

$(ECO1_STAGE)/eco.sum: $(STAGE_DIR)/final.sum FORCE
	$(call content_sum,$(ECO1_INPUTS))

$(ECO1_STAGE)/final.sum: $(ECO1_STAGE)/eco.sum FORCE
	$(call content_sum,$(ECO1_FINAL_INPUTS))

$(ECO1_STAGE)/5_eco.odb: $(ECO1_STAGE)/eco.sum | $(STAGE_DIR)/6_final.gds
	mkdir -p $(ECO1_STAGE)/logs
	cp $(STAGE_DIR)/scan_chains.txt $(ECO1_STAGE)/scan_chains.txt
	/usr/bin/time -f "eco1 %e s %M kB" -o $(ECO1_STAGE)/logs/eco1.time \
	env ECO_START=$(STAGE_DIR) $(ECO1_RUN) -log $(ECO1_STAGE)/logs/eco1.log eco/acq_step.tcl > $(ECO1_STAGE)/logs/eco1.out 2>&1

# Final views as release 1.0's, from the ECO's database, once no net shares a cell's name
$(ECO1_STAGE)/6_final.gds: $(ECO1_STAGE)/final.sum | $(ECO1_STAGE)/5_eco.odb
	env STAGE_DIR=$(abspath $(ECO1_STAGE)) openroad -exit -no_init -log $(ECO1_STAGE)/logs/net_names.log eco/net_names.tcl \
	    | grep '^eco_net_names:'; test $${PIPESTATUS[0]} -eq 0
	/usr/bin/time -f "final %e s %M kB" -o $(ECO1_STAGE)/logs/final.time \
	$(ECO1_RUN) -log $(ECO1_STAGE)/logs/final.log $(FLOW_DIR)/final.tcl > /dev/null
	env EXTRACT_STAGE=6_final $(ECO1_RUN) -log $(ECO1_STAGE)/logs/final_extract.log $(FLOW_DIR)/extract.tcl > /dev/null
	$(ECO1_RUN) -log $(ECO1_STAGE)/logs/final_report.log $(FLOW_DIR)/final_report.tcl > /dev/null
	for mode in func shift; do FLOW_MODE=$$mode $(ECO1_RUN) -log $(ECO1_STAGE)/logs/final_hold_$$mode.log \
	    $(FLOW_DIR)/final_hold.tcl > /dev/null || exit 1; done
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=marten_corr -rd in_def=$(ECO1_STAGE)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(ECO1_STAGE)/klayout.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_STAGE)/logs/gds.log 2>&1

# Picture of the ECO's cells and connections: make eco-picture PNG=runs/....png
.PHONY: eco-picture
eco-picture:
	SHOT_DB=$(ECO1_STAGE)/6_final.odb SHOT_TXT=$(PNG).txt openroad -exit -no_init eco/eco_picture.tcl
	klayout -zz -r eco/eco_picture.py -rd txt=$(PNG).txt -rd png=$(PNG)
	rm -f $(PNG).txt $(PNG).oas

# Setup at SS and hold at FF of the changed paths, one corner a session: make eco-paths DB=... SPEF=...
.PHONY: eco-paths
eco-paths:
	for corner in slow fast; do PROJECT_ROOT=$(PROJECT_ROOT) PATHS_DB=$(DB) PATHS_SPEF=$(SPEF) PATHS_CORNER=$$corner \
	    PATHS_WORK=$(ECO1_BUILD)/paths/$$corner openroad -exit -no_init -threads 4 eco/eco_paths.tcl \
	    | grep '^eco_paths:' || exit 1; done

# The ECO's bench on release 1.0's RTL, where each new check must fail: the ECO's design file and configuration
# with the RTL paths turned back to rtl/, the patched testbench and cases kept. Passes when every new check fails.
.PHONY: eco-bench-r10
ECO1_R10 := $(ECO1_BUILD)/r10
eco-bench-r10: eco-src
	mkdir -p $(ECO1_R10)
	sed 's|"build/eco1/src/rtl/|"rtl/|' eco/design.json > $(ECO1_R10)/design.json
	grep -q '"rtl/mc_track.v"' $(ECO1_R10)/design.json
	sed 's|^design = .*|design = "$(ECO1_R10)/design.json"|' signoff/marten_corr_eco1.toml > $(ECO1_R10)/eco1_r10.toml
	signoff run $(ECO1_R10)/eco1_r10.toml --only design,bench -j 8 --out build/signoff/eco1_r10 \
	    > $(ECO1_R10)/signoff.log 2>&1; echo "signoff exit $$?" >> $(ECO1_R10)/signoff.log
	python3 tools/eco_r10_check.py build/signoff/eco1_r10/bench $(ECO1_R10)/signoff.log
