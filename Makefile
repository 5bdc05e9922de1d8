# LLRT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Build area
FLOW_BUILD ?= build/flow
STAMPS := $(FLOW_BUILD)/stamps
RESULTS := $(FLOW_BUILD)/results/asap7/llrt/base
LOGS := $(FLOW_BUILD)/logs/asap7/llrt/base

# Design size and run settings
LLRT_DEPTH ?= 4
NUM_CORES := 8
OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit

# Keep the platform's own list and bar DFFHQx4, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	NUM_CORES=$(NUM_CORES) LLRT_DEPTH=$(LLRT_DEPTH) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))") \
	$(if $(SDC_FILE),SDC_FILE=$(abspath $(SDC_FILE)))

# Run the flow's checks on a database in every mode: unmatched constraints,
# unconstrained endpoints, illegal macros and open supply pins
MODE_SDCS = $(if $(SDC_FILE),$(SDC_FILE),$(sort $(wildcard constraints/llrt_*.sdc)))
define checks
	@for sdc in $(MODE_SDCS); do \
	  echo "checks: $(2) with $$sdc"; \
	  LLRT_DB=$(CURDIR)/$(1) LLRT_SDC=$(CURDIR)/$$sdc LLRT_LEGAL=$(3) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl \
	    RUN_LOG_NAME_STEM=checks_$(2)_$$(basename $$sdc .sdc) || exit 1; \
	done
endef

# Inputs of each stage, hashed by content
RTL_FILES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
SDC_INPUT = $(if $(SDC_FILE),$(SDC_FILE),constraints/llrt_func.sdc)
SYNTH_INPUTS = $(RTL_FILES) $(SDC_INPUT) flow/config.mk
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(SDC_INPUT) flow/config.mk flow/layout.mk flow/setup.tcl \
	flow/floorplan.tcl flow/port_buffers.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/scan_replace.tcl flow/checks.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/config.mk flow/layout.mk flow/scan.tcl flow/spares.tcl flow/supplies.tcl
SETTINGS = depth=$(LLRT_DEPTH) cores=$(NUM_CORES) dont_use=$(DONT_USE_CELLS)

.PHONY: all synth floorplan place place-checks ci-place check-floorplan check-trunk check-trunk-broken early clean FORCE cts grt route eco vt finish
all: place-checks

# A fresh checkout builds in a plain folder; link build/ elsewhere by hand
build:
	mkdir -p build

$(FLOW_BUILD): | build
	mkdir -p $@

# Write a stage's input hash, touching the file only when the hash changes.
define stamp
$(STAMPS)/$(1).hash: $(3) FORCE | $(FLOW_BUILD)
	@mkdir -p $(STAMPS)
	@{ sha256sum $$(filter-out FORCE $(3),$(2)); echo '$(SETTINGS)$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_BUILD)/synth.done))
$(eval $(call stamp,global_place,$(PLACE_INPUTS),$(FLOW_BUILD)/floorplan.done))

# Synthesis
synth: $(FLOW_BUILD)/synth.done
$(FLOW_BUILD)/synth.done: $(STAMPS)/synth.hash
	@test -e $(SDC_INPUT) || { echo "Error: no constraints at $(SDC_INPUT)"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_synth.odb $(RESULTS)/1_synth_plain.odb
	LLRT_RESULTS=$(RESULTS) $(OPENROAD) flow/report_synth.tcl 2>&1 | tee $(FLOW_BUILD)/synth_report.txt
	touch $@

# Floorplan: outline, macros, taps, grid, pins and scan flops
floorplan: $(FLOW_BUILD)/floorplan.done
$(FLOW_BUILD)/floorplan.done: $(STAMPS)/floorplan.hash
	cp $(RESULTS)/1_synth_plain.odb $(RESULTS)/1_synth.odb
	LLRT_DB=$(RESULTS)/1_synth.odb $(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOGS)/1_scan_replace.log
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(FLOW_BUILD)/llrt_floorplan.odb
	touch $@

# Global placement and scan stitching
$(FLOW_BUILD)/global_place.done: $(STAMPS)/global_place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(FLOW_BUILD)/llrt_global_placed.odb
	touch $@

# CI stops after global placement and runs the flow's checks
ci-place: $(FLOW_BUILD)/global_place.done
	$(call checks,$(FLOW_BUILD)/llrt_global_placed.odb,ci,0)

# Placement: repair and legalization after global placement
place: $(FLOW_BUILD)/place.done
$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(FLOW_BUILD)/llrt_placed.odb
	cp $(RESULTS)/3_place.sdc $(FLOW_BUILD)/llrt_placed.sdc
	touch $@

# The flow's checks on the placed database
place-checks: $(FLOW_BUILD)/place.done
	$(call checks,$(FLOW_BUILD)/llrt_placed.odb,place,1)

# Timing, cell and utilization figures of the placed design, in each mode
report-place: $(FLOW_BUILD)/place.done
	SIGNOFF_MODE=func LLRT_DB=$(CURDIR)/$(FLOW_BUILD)/llrt_placed.odb LLRT_SDC=$(CURDIR)/constraints/llrt_func.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_func
	SIGNOFF_MODE=shift LLRT_DB=$(CURDIR)/$(FLOW_BUILD)/llrt_placed.odb LLRT_SDC=$(CURDIR)/constraints/llrt_shift.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_shift

# Floorplan and scan plan held against the placed design
CHECK_DB ?= $(firstword $(wildcard $(FLOW_BUILD)/llrt_placed.odb) $(FLOW_BUILD)/llrt_global_placed.odb)
check-floorplan:
	LLRT_DB=$(CURDIR)/$(CHECK_DB) LLRT_SDC=$(CURDIR)/$(firstword $(MODE_SDCS)) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Spare groups of the final database, as a table for the integration guide
SPARES_DB ?= $(RESULTS)/6_final.odb
.PHONY: spares-table
spares-table:
	LLRT_DB=$(abspath $(SPARES_DB)) LLRT_OUT=$(CURDIR)/doc/spare_groups.inc $(OPENROAD) scripts/list_spares.tcl

# Layers of the core_clk trunk on the final, routed or global route database
TRUNK_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/5_1_grt.odb))
check-trunk:
	@test -n "$(TRUNK_DB)" || { echo "check-trunk: no routed database"; exit 1; }
	LLRT_DB=$(CURDIR)/$(TRUNK_DB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_trunk_layers.tcl \
	  RUN_LOG_NAME_STEM=check_trunk_layers

# The trunk check on a damaged copy of the global route database, which it
# must fail: a root 20 um from the pin and a run on M5
check-trunk-broken: $(FLOW_BUILD)/grt.done
	@mkdir -p build/check_trunk
	LLRT_DB=$(CURDIR)/$(RESULTS)/5_1_grt.odb LLRT_BROKEN_DB=$(CURDIR)/build/check_trunk/broken.odb \
	  $(OPENROAD) scripts/damage_trunk.tcl
	@if $(MAKE) --no-print-directory check-trunk TRUNK_DB=build/check_trunk/broken.odb > build/check_trunk/broken.log 2>&1; then \
	  echo "$@: the check passed on a damaged trunk"; exit 1; fi
	@grep -q 'core_clk_root lies .* more than 10 um' build/check_trunk/broken.log || { \
	  echo "$@: no line on the moved root in build/check_trunk/broken.log"; exit 1; }
	@grep -q 'have wire below M6 outside pin access' build/check_trunk/broken.log || { \
	  echo "$@: no line on the M5 run in build/check_trunk/broken.log"; exit 1; }
	@grep '^FAIL' build/check_trunk/broken.log
	@echo "$@: failed as expected"

# Sign-off's early checks on the placed database
EARLY_DB ?= $(CHECK_DB)
early:
	signoff run signoff/llrt.toml -D flow=$(FLOW_BUILD) --early $(EARLY_DB) --out $(FLOW_BUILD)/early

clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	rm -rf $(STAMPS) $(FLOW_BUILD)/*.done $(FLOW_BUILD)/*.odb

# Clock tree: own trees, SRAM clock pins and the divider moved, constraints
# re-read with the tree built, then timing repair
CTS_INPUTS = $(RESULTS)/3_place.odb $(SDC_INPUT) flow/config.mk flow/route.mk flow/setup.tcl \
	flow/clock.tcl flow/clock_trunk.tcl flow/clock_repair.tcl flow/scan_order.tcl flow/hold_view.tcl \
	flow/port_release.tcl
$(eval $(call stamp,cts,$(CTS_INPUTS),$(FLOW_BUILD)/place.done))

cts: $(FLOW_BUILD)/cts.done
$(FLOW_BUILD)/cts.done: $(STAMPS)/cts.hash
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(FLOW_BUILD)/llrt_cts.odb
	touch $@

# Global route
# The flow's repair on the global route's parasitics ground for half an hour
# on hold without progress in two runs (runs/006 and runs/007), so it is
# skipped. flow/grt_repair.tcl repairs setup alone there, and the ECO stage
# repairs both checks on the routed database, one corner at a time.
GRT_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/route.mk flow/setup.tcl flow/grt_prepare.tcl \
	flow/hold_view.tcl flow/grt_repair.tcl flow/port_release.tcl flow/trunk_guides.tcl
$(eval $(call stamp,grt,$(GRT_INPUTS),$(FLOW_BUILD)/cts.done))

grt: $(FLOW_BUILD)/grt.done
$(FLOW_BUILD)/grt.done: $(STAMPS)/grt.hash
	rm -f $(RESULTS)/5_*.odb $(RESULTS)/5_*.sdc
	$(ORFS) do-5_1_grt SKIP_INCREMENTAL_REPAIR=1 POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_repair.tcl
	cp $(RESULTS)/5_1_grt.odb $(FLOW_BUILD)/llrt_grt.odb
	touch $@

# Detailed route, antenna and DRC clean-up, fill
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb flow/config.mk flow/route.mk flow/route_cleanup.tcl \
	flow/drc_cleanup.tcl
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(FLOW_BUILD)/grt.done))

route: $(FLOW_BUILD)/route.done
$(FLOW_BUILD)/route.done: $(STAMPS)/route.hash
	$(ORFS) do-5_2_route DETAILED_ROUTE_END_ITERATION=20
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_cleanup.tcl RUN_LOG_NAME_STEM=5_2_route_cleanup
	$(ORFS) do-5_3_fillcell
	cp $(RESULTS)/5_3_fillcell.odb $(FLOW_BUILD)/llrt_routed.odb
	touch $@

# ECO on the routed database for the last violations, in two stages. The
# repair: the routed parasitics extracted in a session of their own, then
# setup repaired in func at the slow corner, clock leaf slew at the typical
# corner, the clock net loads over the slew limit fed over repeaters at the
# fast corner, the nets over the slew limit split and hold repaired in func and in
# shift at the fast corner, hold in shift at the slow corner, the test_mode
# nets, hold in func and setup again at the slow corner, each in a session of
# its own. Each session routes its changed nets globally. The route: the nets that the
# repair opened routed in detail, clean-up and fill. LLRT_ECO=0 passes the
# filled routed database on unchanged.
LLRT_ECO ?= 1
ECO_REPAIR_INPUTS = $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(SDC_INPUT) constraints/llrt_shift.sdc \
	flow/config.mk flow/setup.tcl flow/port_release.tcl flow/eco_extract.tcl flow/eco.tcl flow/liberty.tcl
$(eval $(call stamp,eco_repair,$(ECO_REPAIR_INPUTS),$(FLOW_BUILD)/route.done, eco=$(LLRT_ECO)))
ECO_RUN = LLRT_ECO_SPEF=5_4_eco.spef LLRT_SHIFT_SDC=$(CURDIR)/constraints/llrt_shift.sdc \
	LLRT_ECO_CRITICAL=5_4_eco_critical.txt
eco_step = $(ECO_RUN) LLRT_ECO_STEP=$(1) LLRT_ECO_MODE=$(2) LLRT_ECO_CORNER=$(3) LLRT_ECO_IN=$(4) \
	LLRT_ECO_OUT=$(5) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(basename $(5))

.PHONY: eco-repair
eco-repair: $(FLOW_BUILD)/eco_repair.done
$(FLOW_BUILD)/eco_repair.done: $(STAMPS)/eco_repair.hash
	rm -f $(RESULTS)/5_4_* $(RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc
ifeq ($(LLRT_ECO),0)
	@echo "eco: LLRT_ECO=0, no repair"
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_eco_recheck.odb
else
	$(ECO_RUN) LLRT_ECO_IN=5_2_route.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(call eco_step,setup,func,slow,5_2_route.odb,5_4_eco_setup.odb)
	$(call eco_step,clock,func,typical,5_4_eco_setup.odb,5_4_eco_clock.odb)
	$(call eco_step,feed,func,fast,5_4_eco_clock.odb,5_4_eco_feed.odb)
	$(call eco_step,hold,func,fast,5_4_eco_feed.odb,5_4_eco_hold.odb)
	$(call eco_step,hold,shift,fast,5_4_eco_hold.odb,5_4_eco_shift.odb)
	$(call eco_step,hold,shift,slow,5_4_eco_shift.odb,5_4_eco_shift_slow.odb)
	$(call eco_step,recheck,func,slow,5_4_eco_shift_slow.odb,5_4_eco_recheck.odb)
endif
	touch $@

# The route: every signal wire destroyed and every net routed in detail again
# on the guides that the repair left (flow/eco_route.tcl), bounded at 20
# iterations as the main route is. The incremental route of the opened nets
# alone (ECO_ROUTE=incremental, flow/eco_route_incremental.tcl) stopped on
# DRT-1231 in runs 013 and 014, and the stage then falls back to the full
# route.
ECO_ROUTE ?= full
ECO_INPUTS = $(RESULTS)/5_4_eco_recheck.odb flow/config.mk flow/eco_route.tcl flow/eco_route_incremental.tcl \
	flow/drc_cleanup.tcl
$(eval $(call stamp,eco,$(ECO_INPUTS),$(FLOW_BUILD)/eco_repair.done, eco=$(LLRT_ECO) route=$(ECO_ROUTE)))

eco: $(FLOW_BUILD)/eco.done
$(FLOW_BUILD)/eco.done: $(STAMPS)/eco.hash
	rm -f $(RESULTS)/5_4_eco_routed.odb $(RESULTS)/5_route.odb
ifeq ($(LLRT_ECO),0)
	@echo "eco: LLRT_ECO=0, the routed database passes unchanged"
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
else
	$(if $(filter full,$(ECO_ROUTE)),false,$(ECO_RUN) LLRT_ECO_IN=5_4_eco_recheck.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_incremental.tcl RUN_LOG_NAME_STEM=5_4_eco_route_incremental) || { \
	  echo "eco: routing every net again"; rm -f $(RESULTS)/5_route.odb; \
	  $(ECO_RUN) LLRT_ECO_IN=5_4_eco_recheck.odb \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	    DETAILED_ROUTE_END_ITERATION=20; }
endif
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_routed.odb
	touch $@

# Threshold swaps on the routed database, on its own extracted parasitics.
# The ECO's fresh route takes a few picoseconds of setup from paths that its
# repair left just above the margin. A swap keeps each footprint, so no net
# is routed again.
VT_INPUTS = $(RESULTS)/5_4_eco_routed.odb $(SDC_INPUT) flow/config.mk flow/eco_extract.tcl flow/eco_vt.tcl \
	flow/liberty.tcl
$(eval $(call stamp,vt,$(VT_INPUTS),$(FLOW_BUILD)/eco.done, out=5_5_vt.odb))

vt: $(FLOW_BUILD)/vt.done
$(FLOW_BUILD)/vt.done: $(STAMPS)/vt.hash
	rm -f $(RESULTS)/5_5_* $(RESULTS)/5_route.odb
	LLRT_ECO_IN=5_4_eco_routed.odb LLRT_ECO_SPEF=5_5_vt.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_vt_extract
	LLRT_VT_STEP=plan LLRT_ECO_IN=5_4_eco_routed.odb LLRT_ECO_SPEF=5_5_vt.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt_plan
	LLRT_VT_STEP=apply LLRT_ECO_IN=5_4_eco_routed.odb LLRT_ECO_OUT=5_5_vt.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt_apply
	LLRT_VT_STEP=hold LLRT_ECO_OUT=5_5_vt.odb LLRT_ECO_SPEF=5_5_vt.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt_hold
	touch $@

# Hold closed again on the swapped database's own parasitics. The ECO's
# sessions time every net on the extraction of the main route, so a net that
# an earlier session changed keeps its old wire there: after the feed step
# in run 019 the side net still carried its 270 um branch and the new
# repeaters had none, and sign-off then found hold misses at SS behind the
# SRAMs and in shift behind the lane muxes that the ECO had not seen. The
# stage extracts the swapped database, takes its fill out, repairs setup at
# SS, delays the clocks of the registers still short of setup
# (flow/eco_skew.tcl), repairs hold in shift at SS and FF, slew and hold in func at FF, then the
# test_mode nets, hold in func and setup at SS, each in a session of its
# own, and routes every net again as the ECO's route does. The func session
# at FF is the one that splits slow signal nets: without it, run 019's
# sign-off found 409.2 ps of slew at FF on a BUFx10 with 106 loads.
RECLOSE_INPUTS = $(RESULTS)/5_5_vt.odb $(SDC_INPUT) constraints/llrt_shift.sdc flow/config.mk flow/setup.tcl \
	flow/port_release.tcl flow/eco_extract.tcl flow/eco.tcl flow/liberty.tcl flow/eco_route.tcl flow/drc_cleanup.tcl \
	flow/unfill.tcl flow/eco_skew.tcl
$(eval $(call stamp,reclose,$(RECLOSE_INPUTS),$(FLOW_BUILD)/vt.done, eco=$(LLRT_ECO)))
RECLOSE_RUN = LLRT_ECO_SPEF=5_6_reclose.spef LLRT_SHIFT_SDC=$(CURDIR)/constraints/llrt_shift.sdc \
	LLRT_ECO_CRITICAL=5_6_reclose_critical.txt
reclose_step = $(RECLOSE_RUN) LLRT_ECO_STEP=$(1) LLRT_ECO_MODE=$(2) LLRT_ECO_CORNER=$(3) LLRT_ECO_IN=$(4) \
	LLRT_ECO_OUT=$(5) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(basename $(5))

.PHONY: reclose
reclose: $(FLOW_BUILD)/reclose.done
$(FLOW_BUILD)/reclose.done: $(STAMPS)/reclose.hash
	rm -f $(RESULTS)/5_6_* $(RESULTS)/5_route.odb
ifeq ($(LLRT_ECO),0)
	cp $(RESULTS)/5_5_vt.odb $(RESULTS)/5_route.odb
else
	LLRT_ECO_IN=5_5_vt.odb LLRT_ECO_SPEF=5_6_reclose.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_reclose_extract
	LLRT_ECO_IN=5_5_vt.odb LLRT_ECO_OUT=5_6_reclose_unfilled.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/unfill.tcl RUN_LOG_NAME_STEM=5_6_reclose_unfill
	$(call reclose_step,setup,func,slow,5_6_reclose_unfilled.odb,5_6_reclose_setup.odb)
	$(call reclose_step,skew,func,slow,5_6_reclose_setup.odb,5_6_reclose_skew.odb)
	$(call reclose_step,hold,shift,slow,5_6_reclose_skew.odb,5_6_reclose_shift_slow.odb)
	$(call reclose_step,hold,shift,fast,5_6_reclose_shift_slow.odb,5_6_reclose_shift.odb)
	$(call reclose_step,hold,func,fast,5_6_reclose_shift.odb,5_6_reclose_hold.odb)
	$(call reclose_step,recheck,func,slow,5_6_reclose_hold.odb,5_6_reclose_recheck.odb)
	$(RECLOSE_RUN) LLRT_ECO_IN=5_6_reclose_recheck.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_reclose_route \
	  DETAILED_ROUTE_END_ITERATION=20
endif
	touch $@

# Final database, netlist, parasitics and GDS
FINISH_INPUTS = $(RESULTS)/5_route.odb flow/config.mk flow/route.mk flow/final.tcl
$(eval $(call stamp,finish,$(FINISH_INPUTS),$(FLOW_BUILD)/reclose.done))

finish: $(FLOW_BUILD)/finish.done
$(FLOW_BUILD)/finish.done: $(STAMPS)/finish.hash
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=6_report
	$(ORFS) do-gds
	touch $@

# Hand-off views: GDS, LEF, timing models by mode and corner (each in a
# session of its own), netlist, parasitics, constraints and the lane pin order.
# HANDOFF_RESULTS can name a saved run's results, whose views then depend on
# its final database alone; the sessions' scratch files go to HANDOFF_WORK.
HANDOFF ?= build/handoff
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_THREADS ?= $(NUM_CORES)
HANDOFF_INPUT = $(if $(filter $(RESULTS),$(HANDOFF_RESULTS)),$(FLOW_BUILD)/finish.done,$(HANDOFF_RESULTS)/6_final.odb)
flow_variable = $(wordlist 2,1000,$(shell env -u MAKEFLAGS -u MFLAGS $(MAKE) -s --no-print-directory \
	-C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-$(1)))
HANDOFF_LIBS_slow = $(call flow_variable,WC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)
HANDOFF_LIBS_fast = $(call flow_variable,BC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS)
handoff_view = env HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_OUT=$(HANDOFF) \
	HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb \
	HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef HANDOFF_SDC=constraints/llrt_$(2).sdc \
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" HANDOFF_TOP_LAYER=$(call flow_variable,MAX_ROUTING_LAYER) \
	openroad -threads $(HANDOFF_THREADS) -no_init -exit scripts/handoff.tcl

# Each view is a file of its own, rebuilt when the final database is
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(HANDOFF)/llrt.gds $(HANDOFF)/llrt.v $(HANDOFF)/llrt.spef $(HANDOFF)/llrt.lef \
	$(HANDOFF)/llrt_lane_pins.csv $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/llrt_$(mode).sdc \
	$(HANDOFF)/llrt_$(mode)_slow.lib $(HANDOFF)/llrt_$(mode)_fast.lib)

.PHONY: handoff signoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/llrt.gds: $(HANDOFF_INPUT)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(HANDOFF)/llrt.v: $(HANDOFF_INPUT)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final.v $@

$(HANDOFF)/llrt.spef: $(HANDOFF_INPUT)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final.spef $@

$(HANDOFF)/llrt.lef: $(HANDOFF_INPUT) scripts/handoff.tcl flow/liberty.tcl
	$(call handoff_view,lef,func,slow)

$(HANDOFF)/llrt_lane_pins.csv: $(HANDOFF_INPUT) scripts/handoff.tcl flow/liberty.tcl
	$(call handoff_view,pins,func,slow)

define handoff_mode
$(HANDOFF)/llrt_$(1).sdc: $(HANDOFF_INPUT) scripts/handoff.tcl flow/liberty.tcl constraints/llrt_$(1).sdc
	$$(call handoff_view,sdc,$(1),slow)

$(HANDOFF)/llrt_$(1)_slow.lib: $(HANDOFF_INPUT) scripts/handoff.tcl scripts/handoff_drivers.tcl flow/liberty.tcl \
	constraints/llrt_$(1).sdc
	$$(call handoff_view,lib,$(1),slow)

$(HANDOFF)/llrt_$(1)_fast.lib: $(HANDOFF_INPUT) scripts/handoff.tcl scripts/handoff_drivers.tcl flow/liberty.tcl \
	constraints/llrt_$(1).sdc
	$$(call handoff_view,lib,$(1),fast)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# Hand-off views held against each other and against flat timing of the
# final database, one corner a session; the views and the database can be
# those of another run
VIEWS_DIR ?= $(HANDOFF)
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_WORK ?= build/check_views
VIEWS_THREADS ?= 2
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
check_views = env VIEWS_DIR=$(abspath $(1)) VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) VIEWS_WORK=$(abspath $(2)) \
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_LIBS_SLOW="$(HANDOFF_LIBS_slow)" VIEWS_LIBS_FAST="$(HANDOFF_LIBS_fast)" \
	$(VIEWS_PYTHON) scripts/check_views.py $(3)

.PHONY: check-views check-views-broken view-figures
check-views: $(if $(filter $(HANDOFF),$(VIEWS_DIR)),$(HANDOFF_VIEWS))
	@mkdir -p $(VIEWS_WORK)
	@$(call check_views,$(VIEWS_DIR),$(VIEWS_WORK)) 2>&1 | tee $(VIEWS_WORK)/check_views.log

# Print the outline figures of the LEF and the database, for the documents
view-figures:
	@mkdir -p $(VIEWS_WORK)
	@$(call check_views,$(VIEWS_DIR),$(VIEWS_WORK),--figures) | grep '^FIGURE'

# Damage a copy of the views and pass only if the check fails on each damage
check-views-broken:
	@mkdir -p $(VIEWS_WORK)/broken
	@$(call check_views,$(VIEWS_DIR),$(VIEWS_WORK),--damage $(abspath $(VIEWS_WORK))/broken/views)
	@if VIEWS_ITEMS="lef gds lanes liberty" $(call check_views,$(VIEWS_WORK)/broken/views,$(VIEWS_WORK)/broken) \
	  > $(VIEWS_WORK)/broken/check_views.log 2>&1; then \
	  echo "$@: the check passed on damaged views"; exit 1; fi
	@for line in 'FAIL LEF pins against the netlist: trc_a_valid (output) is missing from the LEF' \
	  'FAIL GDS pin labels against the LEF: pin lane_a0_data\[5\]: label on M5' \
	  'FAIL GDS pin labels against the LEF: the GDS has a label trc_a_valid, which is no LEF pin' \
	  'FAIL lane pin order against the LEF: lane_a0_data\[5\] is at' \
	  'FAIL Liberty ports of llrt_func_slow.lib: s_axi_awvalid (input) is missing from llrt_func_slow.lib'; do \
	  grep -q "^$$line" $(VIEWS_WORK)/broken/check_views.log || { \
	    echo "$@: no line '$$line' in $(VIEWS_WORK)/broken/check_views.log"; exit 1; }; \
	  grep -m 1 "^$$line" $(VIEWS_WORK)/broken/check_views.log; done
	@if VIEWS_ITEMS=timing VIEWS_MODES=shift VIEWS_CORNERS=slow \
	  $(call check_views,$(VIEWS_WORK)/broken/views,$(VIEWS_WORK)/broken/timing) \
	  > $(VIEWS_WORK)/broken/check_timing.log 2>&1; then \
	  echo "$@: the timing check passed on a damaged model"; exit 1; fi
	@line='FAIL port slacks of llrt_shift_slow.lib against flat timing, within 2 ps: timebase setup: 1 of 48 bits beyond 2 ps'; \
	  grep -q "^$$line" $(VIEWS_WORK)/broken/check_timing.log || { \
	    echo "$@: no line '$$line' in $(VIEWS_WORK)/broken/check_timing.log"; exit 1; }; \
	  grep -m 1 "^$$line" $(VIEWS_WORK)/broken/check_timing.log
	@echo "$@: failed as expected"

# Full sign-off from the routed database and GDS, with the hand-off views
# and the own checks built and run beside it. RECORD=1 renews
# runs/signoff.csv. The target fails when the command's verdict is FAIL or an
# own check fails without a pending row.
OWN_CHECKS = report-lanes report-clocks report-cells check-trunk scan-test xstate-test check-views
signoff: $(FLOW_BUILD)/finish.done
	@rm -f build/own_checks.txt build/own_checks.log; touch build/own_checks.txt; \
	( echo "signoff: building the hand-off views"; \
	  $(MAKE) --no-print-directory -j2 handoff HANDOFF_THREADS=2 || echo handoff >> build/own_checks.txt; \
	  for check in $(OWN_CHECKS); do \
	    echo "signoff: running $$check"; \
	    $(MAKE) --no-print-directory $$check || echo $$check >> build/own_checks.txt; \
	  done; echo "signoff: own checks done" ) > build/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/llrt.toml -D flow=$(FLOW_BUILD) -j $(NUM_CORES) --out build/signoff/llrt \
	  $(if $(RECORD),--record); verdict=$$?; \
	wait $$own; \
	grep '^signoff: \|^own checks\|^FAIL\|SCAN\|XSTATE' build/own_checks.log; \
	bash scripts/own_misses.sh build/own_checks.log build/own_checks.txt signoff/pending; own_status=$$?; \
	echo "signoff: command exit $$verdict, own checks exit $$own_status"; \
	test $$verdict -eq 0 -a $$own_status -eq 0

.PHONY: scan-test xstate-test
scan-test: $(FLOW_BUILD)/finish.done
	$(MAKE) -C tests/scan NETLIST=$(CURDIR)/$(RESULTS)/6_final.v

xstate-test:
	$(MAKE) -C tests/xstate

# Unit benches: lane FIFO at every depth, CRC and aligner, tracker group

.PHONY: report-place unit fifo-test crc-test tracker-test model ci
unit: fifo-test crc-test tracker-test

fifo-test:
	$(MAKE) -C tests/fifo

crc-test:
	$(MAKE) -C tests/unit/crc32 all

tracker-test:
	$(MAKE) -C tests/unit/tracker

# Murphi models of the retry protocol, outside CI
model:
	$(MAKE) -C model/murphi model

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# Layout reports
include scripts/reports.mk
