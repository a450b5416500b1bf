# Synthesis, floorplan, placement, clock trees, routing and final views of marten_corr
#
# Each stage reruns when the content of its inputs changes: a stage's .sum file holds a checksum of its
# inputs and is rewritten only when that checksum differs, so file dates alone never start a stage.

PROJECT_ROOT ?= $(abspath .)
FLOW_DIR     ?= $(PROJECT_ROOT)/flow
RTL_DIR      ?= $(PROJECT_ROOT)/rtl
SDC          ?= $(PROJECT_ROOT)/constraints/marten_corr.sdc
BUILD_DIR    ?= $(PROJECT_ROOT)/build
LAGS         ?= 56
# Results repeat exactly only at one thread count; every full pass since the fourth ran at 10
FLOW_THREADS ?= 10
GPL_TIMING_DRIVEN ?= 1
FLOW_HOME    ?= /opt/orfs/flow

STAGE_DIR    = $(BUILD_DIR)/flow/lags$(LAGS)
ORFS_RESULTS = $(STAGE_DIR)/orfs/results/asap7/marten_corr/base
OPENROAD_RUN = openroad -exit -no_init -threads $(FLOW_THREADS)

# The platform's own list is replaced on the command line, with DFFHQx4 added because it has no scan twin
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export PROJECT_ROOT FLOW_DIR RTL_DIR SDC STAGE_DIR LAGS FLOW_HOME GPL_TIMING_DRIVEN

RTL_FILES      = $(sort $(wildcard $(RTL_DIR)/*.v))
SYNTH_INPUTS   = $(RTL_FILES) $(FLOW_DIR)/config.mk $(SDC)
FLOOR_INPUTS   = $(STAGE_DIR)/synth.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/power_grid.tcl $(FLOW_DIR)/scan.tcl $(SDC)
GPL_INPUTS     = $(STAGE_DIR)/floorplan.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/scan.tcl $(SDC)
PLACE_INPUTS   = $(STAGE_DIR)/gpl.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/place.tcl $(SDC)
CTS_INPUTS     = $(STAGE_DIR)/place.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan.tcl $(SDC)
GRT_INPUTS     = $(STAGE_DIR)/cts.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/route_global.tcl $(SDC)
ROUTE_INPUTS   = $(STAGE_DIR)/grt.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/route.tcl $(SDC)
ECO_INPUTS     = $(STAGE_DIR)/route.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl $(SDC)
ECO2_INPUTS    = $(STAGE_DIR)/eco.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco2.tcl $(SDC)
ECO3_INPUTS    = $(STAGE_DIR)/eco2.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco3.tcl $(SDC)
ECO4_INPUTS    = $(STAGE_DIR)/eco3.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco4.tcl $(SDC)
ECO5_INPUTS    = $(STAGE_DIR)/eco4.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco5.tcl $(SDC)
FINAL_INPUTS   = $(STAGE_DIR)/eco5.sum $(FLOW_DIR)/common.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/extract.tcl \
                 $(FLOW_DIR)/final_report.tcl $(FLOW_DIR)/final_hold.tcl \
                 $(PROJECT_ROOT)/tools/handoff_setup.tcl $(SDC)

# Stream-out: the platform's cells in all three Vt flavours; the SRAMs have no layout
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
CELL_GDS       = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# checksum of the named files and words, rewritten only on a change
define content_sum
	@mkdir -p $(@D)
	@( echo "$(notdir $(1)) $(2)"; cat $(1) ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

.PHONY: synth floorplan gpl place cts grt route eco eco2 eco3 eco4 eco5 final check-floorplan FORCE
synth: $(STAGE_DIR)/1_synth.odb
floorplan: $(STAGE_DIR)/2_floorplan.odb
gpl: $(STAGE_DIR)/3_1_gpl.odb
place: $(STAGE_DIR)/3_place.odb
cts: $(STAGE_DIR)/4_cts.odb
grt: $(STAGE_DIR)/5_1_grt.odb
route: $(STAGE_DIR)/5_route.odb
eco: $(STAGE_DIR)/5_eco.odb
eco2: $(STAGE_DIR)/5_eco2.odb
eco3: $(STAGE_DIR)/5_eco3.odb
eco4: $(STAGE_DIR)/5_eco4.odb
eco5: $(STAGE_DIR)/5_eco5.odb
final: $(STAGE_DIR)/6_final.gds

$(STAGE_DIR)/synth.sum: FORCE
	$(call content_sum,$(SYNTH_INPUTS),LAGS=$(LAGS) $(SYNTH_DONT_USE))

$(STAGE_DIR)/floorplan.sum: $(STAGE_DIR)/synth.sum FORCE
	$(call content_sum,$(FLOOR_INPUTS))

$(STAGE_DIR)/gpl.sum: $(STAGE_DIR)/floorplan.sum FORCE
	$(call content_sum,$(GPL_INPUTS),GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN))

$(STAGE_DIR)/place.sum: $(STAGE_DIR)/gpl.sum FORCE
	$(call content_sum,$(PLACE_INPUTS))

$(STAGE_DIR)/cts.sum: $(STAGE_DIR)/place.sum FORCE
	$(call content_sum,$(CTS_INPUTS))

$(STAGE_DIR)/grt.sum: $(STAGE_DIR)/cts.sum FORCE
	$(call content_sum,$(GRT_INPUTS))

$(STAGE_DIR)/route.sum: $(STAGE_DIR)/grt.sum FORCE
	$(call content_sum,$(ROUTE_INPUTS))

$(STAGE_DIR)/eco.sum: $(STAGE_DIR)/route.sum FORCE
	$(call content_sum,$(ECO_INPUTS))

$(STAGE_DIR)/eco2.sum: $(STAGE_DIR)/eco.sum FORCE
	$(call content_sum,$(ECO2_INPUTS))

$(STAGE_DIR)/eco3.sum: $(STAGE_DIR)/eco2.sum FORCE
	$(call content_sum,$(ECO3_INPUTS))

$(STAGE_DIR)/eco4.sum: $(STAGE_DIR)/eco3.sum FORCE
	$(call content_sum,$(ECO4_INPUTS))

$(STAGE_DIR)/eco5.sum: $(STAGE_DIR)/eco4.sum FORCE
	$(call content_sum,$(ECO5_INPUTS))

$(STAGE_DIR)/final.sum: $(STAGE_DIR)/eco5.sum FORCE
	$(call content_sum,$(FINAL_INPUTS))

# Synthesis
$(STAGE_DIR)/1_synth.odb: $(STAGE_DIR)/synth.sum
	rm -rf $(STAGE_DIR)/orfs
	mkdir -p $(STAGE_DIR)/logs
	/usr/bin/time -f "synth %e s %M kB" -o $(STAGE_DIR)/logs/synth.time \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	    WORK_HOME=$(STAGE_DIR)/orfs NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    synth > $(STAGE_DIR)/logs/synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $(STAGE_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Floorplan, scan flops, pins, taps and power grid
$(STAGE_DIR)/2_floorplan.odb: $(STAGE_DIR)/floorplan.sum | $(STAGE_DIR)/1_synth.odb
	/usr/bin/time -f "floorplan %e s %M kB" -o $(STAGE_DIR)/logs/floorplan.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/floorplan.log $(FLOW_DIR)/floorplan.tcl > /dev/null

# Global placement in fences and scan chains
$(STAGE_DIR)/3_1_gpl.odb: $(STAGE_DIR)/gpl.sum | $(STAGE_DIR)/2_floorplan.odb
	/usr/bin/time -f "gpl %e s %M kB" -o $(STAGE_DIR)/logs/gpl.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/gpl.log $(FLOW_DIR)/place_global.tcl > /dev/null

# Port buffers, repair and detailed placement
$(STAGE_DIR)/3_place.odb: $(STAGE_DIR)/place.sum | $(STAGE_DIR)/3_1_gpl.odb
	/usr/bin/time -f "place %e s %M kB" -o $(STAGE_DIR)/logs/place.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/place.log $(FLOW_DIR)/place.tcl > /dev/null

# Clock trees, timing repair against them, and legal placement
$(STAGE_DIR)/4_cts.odb: $(STAGE_DIR)/cts.sum | $(STAGE_DIR)/3_place.odb
	/usr/bin/time -f "cts %e s %M kB" -o $(STAGE_DIR)/logs/cts.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/cts.log $(FLOW_DIR)/cts.tcl > /dev/null

# Global route with repair against its parasitics; stops on overflow or a setup miss beyond the floor
$(STAGE_DIR)/5_1_grt.odb: $(STAGE_DIR)/grt.sum | $(STAGE_DIR)/4_cts.odb
	/usr/bin/time -f "grt %e s %M kB" -o $(STAGE_DIR)/logs/grt.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/grt.log $(FLOW_DIR)/route_global.tcl > /dev/null

# Detailed route and fill
$(STAGE_DIR)/5_route.odb: $(STAGE_DIR)/route.sum | $(STAGE_DIR)/5_1_grt.odb
	/usr/bin/time -f "route %e s %M kB" -o $(STAGE_DIR)/logs/route.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/route.log $(FLOW_DIR)/route.tcl > /dev/null

# Engineering change on the routed database, from parasitics extracted in a session of their own
$(STAGE_DIR)/5_eco.odb: $(STAGE_DIR)/eco.sum | $(STAGE_DIR)/5_route.odb
	/usr/bin/time -f "extract %e s %M kB" -o $(STAGE_DIR)/logs/extract.time \
	env EXTRACT_STAGE=5_route $(OPENROAD_RUN) -log $(STAGE_DIR)/logs/extract.log $(FLOW_DIR)/extract.tcl > /dev/null
	/usr/bin/time -f "eco %e s %M kB" -o $(STAGE_DIR)/logs/eco.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/eco.log $(FLOW_DIR)/eco.tcl > /dev/null

# Second engineering change, on the first one's extracted wires
$(STAGE_DIR)/5_eco2.odb: $(STAGE_DIR)/eco2.sum | $(STAGE_DIR)/5_eco.odb
	/usr/bin/time -f "extract %e s %M kB" -o $(STAGE_DIR)/logs/extract_eco.time \
	env EXTRACT_STAGE=5_eco $(OPENROAD_RUN) -log $(STAGE_DIR)/logs/extract_eco.log $(FLOW_DIR)/extract.tcl > /dev/null
	/usr/bin/time -f "eco2 %e s %M kB" -o $(STAGE_DIR)/logs/eco2.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/eco2.log $(FLOW_DIR)/eco2.tcl > /dev/null

# Third engineering change, on the second one's extracted wires
$(STAGE_DIR)/5_eco3.odb: $(STAGE_DIR)/eco3.sum | $(STAGE_DIR)/5_eco2.odb
	/usr/bin/time -f "extract %e s %M kB" -o $(STAGE_DIR)/logs/extract_eco2.time \
	env EXTRACT_STAGE=5_eco2 $(OPENROAD_RUN) -log $(STAGE_DIR)/logs/extract_eco2.log $(FLOW_DIR)/extract.tcl > /dev/null
	/usr/bin/time -f "eco3 %e s %M kB" -o $(STAGE_DIR)/logs/eco3.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/eco3.log $(FLOW_DIR)/eco3.tcl > /dev/null

# Fourth engineering change, on the third one's extracted wires
$(STAGE_DIR)/5_eco4.odb: $(STAGE_DIR)/eco4.sum | $(STAGE_DIR)/5_eco3.odb
	/usr/bin/time -f "extract %e s %M kB" -o $(STAGE_DIR)/logs/extract_eco3.time \
	env EXTRACT_STAGE=5_eco3 $(OPENROAD_RUN) -log $(STAGE_DIR)/logs/extract_eco3.log $(FLOW_DIR)/extract.tcl > /dev/null
	/usr/bin/time -f "eco4 %e s %M kB" -o $(STAGE_DIR)/logs/eco4.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/eco4.log $(FLOW_DIR)/eco4.tcl > /dev/null

# Fifth engineering change, threshold voltage only, on the fourth one's extracted wires
$(STAGE_DIR)/5_eco5.odb: $(STAGE_DIR)/eco5.sum | $(STAGE_DIR)/5_eco4.odb
	/usr/bin/time -f "extract %e s %M kB" -o $(STAGE_DIR)/logs/extract_eco4.time \
	env EXTRACT_STAGE=5_eco4 $(OPENROAD_RUN) -log $(STAGE_DIR)/logs/extract_eco4.log $(FLOW_DIR)/extract.tcl > /dev/null
	/usr/bin/time -f "eco5 %e s %M kB" -o $(STAGE_DIR)/logs/eco5.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/eco5.log $(FLOW_DIR)/eco5.tcl > /dev/null

# Final database, DEF, netlist and abstract; its SPEF and timing report each from a session of their own;
# then the GDS merged with the cells' layouts
$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/final.sum | $(STAGE_DIR)/5_eco5.odb
	/usr/bin/time -f "final %e s %M kB" -o $(STAGE_DIR)/logs/final.time \
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/final.log $(FLOW_DIR)/final.tcl > /dev/null
	env EXTRACT_STAGE=6_final $(OPENROAD_RUN) -log $(STAGE_DIR)/logs/final_extract.log $(FLOW_DIR)/extract.tcl > /dev/null
	$(OPENROAD_RUN) -log $(STAGE_DIR)/logs/final_report.log $(FLOW_DIR)/final_report.tcl > /dev/null
	for mode in func shift; do FLOW_MODE=$$mode $(OPENROAD_RUN) -log $(STAGE_DIR)/logs/final_hold_$$mode.log \
	    $(FLOW_DIR)/final_hold.tcl > /dev/null || exit 1; done
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=marten_corr -rd in_def=$(STAGE_DIR)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(STAGE_DIR)/klayout.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(STAGE_DIR)/logs/gds.log 2>&1

# Placed design against the floorplan and scan targets
CHECK_STAGE ?= 3_place
check-floorplan: $(STAGE_DIR)/$(CHECK_STAGE).odb
	CHECK_DB=$(STAGE_DIR)/$(CHECK_STAGE).odb CHECK_GLOBAL=$(if $(filter 3_1_gpl,$(CHECK_STAGE)),1,0) CHECK_CHAINS=$(STAGE_DIR)/scan_chains.txt \
	    openroad -exit -no_init $(PROJECT_ROOT)/tools/check_floorplan.tcl
