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
	flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/scan_replace.tcl flow/checks.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/config.mk flow/layout.mk flow/scan.tcl flow/supplies.tcl
SETTINGS = depth=$(LLRT_DEPTH) cores=$(NUM_CORES) dont_use=$(DONT_USE_CELLS)

.PHONY: all synth floorplan place place-checks ci-place check-floorplan early clean FORCE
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
	@{ sha256sum $$(filter-out FORCE $(3),$(2)); echo '$(SETTINGS)'; } > $$@.new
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

# Sign-off's early checks on the placed database
EARLY_DB ?= $(CHECK_DB)
early:
	signoff run signoff/llrt.toml --early $(EARLY_DB) --out $(FLOW_BUILD)/early

clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	rm -rf $(STAMPS) $(FLOW_BUILD)/*.done $(FLOW_BUILD)/*.odb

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
