# Layout reports

# Inputs: the final database, its parasitics and the functional constraints.
# Give an empty SPEF (REPORT_SPEF_SLOW= REPORT_SPEF_FAST=) with an earlier
# database, and the reports estimate parasitics from placement.
REPORT_RESULTS ?= $(RESULTS)
REPORT_DB ?= $(REPORT_RESULTS)/6_final.odb
REPORT_SPEF_SLOW ?= $(REPORT_RESULTS)/6_final.spef
REPORT_SPEF_FAST ?= $(REPORT_RESULTS)/6_final.spef
REPORT_SDC ?= constraints/llrt_func.sdc
REPORT_POWER_TOML ?= signoff/llrt.power.toml
REPORT_OUT := build/reports
REPORT_OPENROAD := openroad -no_init -exit -threads 2

# Liberty of each corner, as the flow's own configuration lists it
report_flow_variable = $(wordlist 2,1000,$(shell env -u MAKEFLAGS -u MFLAGS $(MAKE) -s --no-print-directory \
	-C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-$(1)))
REPORT_LIBS_SS = $(call report_flow_variable,WC_NLDM_LIB_FILES) $(call report_flow_variable,ADDITIONAL_LIBS)
REPORT_LIBS_FF = $(call report_flow_variable,BC_NLDM_LIB_FILES) $(call report_flow_variable,ADDITIONAL_LIBS)

# Run one report at one corner: script, corner (ss or ff), log name, settings
define report_run
set -o pipefail; mkdir -p $(dir $(REPORT_OUT)/$(3)); \
env REPORT_DB=$(abspath $(REPORT_DB)) REPORT_SDC=$(abspath $(REPORT_SDC)) REPORT_CORNER=$(2) \
  REPORT_LIBS="$(if $(filter ss,$(2)),$(REPORT_LIBS_SS),$(REPORT_LIBS_FF))" \
  REPORT_SPEF=$(abspath $(if $(filter ss,$(2)),$(REPORT_SPEF_SLOW),$(REPORT_SPEF_FAST))) \
  REPORT_OUT=$(CURDIR)/$(REPORT_OUT)/$(basename $(3)) $(4) \
  $(REPORT_OPENROAD) scripts/reports/$(1).tcl 2>&1 | tee $(REPORT_OUT)/$(3).log
endef

# Run a report on a bad input and pass only if it fails with the expected
# line: script, log name, expected line, settings
define report_broken
@echo "$@: expecting '$(3)'"
@if $(call report_run,$(1),ss,$(2),$(4)); then \
  echo "$@: the report passed on a bad input"; exit 1; fi; \
if ! grep -q '$(3)' $(REPORT_OUT)/$(2).log; then \
  echo "$@: the report failed, but without '$(3)'; see $(REPORT_OUT)/$(2).log"; exit 1; fi; \
grep '^FAIL' $(REPORT_OUT)/$(2).log | head -n 5; \
echo "$@: failed as expected"
endef

.PHONY: reports report-lanes report-clocks report-cells power-sources power-sources-check \
	reports-broken report-lanes-broken report-clocks-broken report-cells-broken
reports: report-lanes report-clocks report-cells

# Lane capture at SS and FF
report-lanes:
	@status=0; \
	$(call report_run,lanes,ss,lanes_ss) || status=1; \
	$(call report_run,lanes,ff,lanes_ff) || status=1; \
	exit $$status

# Clock trees at SS and FF
report-clocks:
	@status=0; \
	$(call report_run,clocks,ss,clocks_ss) || status=1; \
	$(call report_run,clocks,ff,clocks_ff) || status=1; \
	exit $$status

# Cell mix and utilization, from the database alone
report-cells:
	@$(call report_run,cells,ss,cells)

# Sign-off's feed points
power-sources:
	@$(call report_run,power_sources,ss,power_sources,REPORT_TOML=$(CURDIR)/$(REPORT_POWER_TOML))

# Read the feed points into a scratch copy of the sign-off configuration
power-sources-check:
	@mkdir -p $(REPORT_OUT)/signoff
	sed 's|"signoff/llrt.power.toml"|"$(REPORT_POWER_TOML)"|' \
	  signoff/llrt.toml > $(REPORT_OUT)/signoff/llrt.toml
	grep -q '$(REPORT_POWER_TOML)' $(REPORT_OUT)/signoff/llrt.toml
	signoff validate $(REPORT_OUT)/signoff/llrt.toml

# Each report on a bad input, which it must fail
reports-broken: report-lanes-broken report-clocks-broken report-cells-broken

report-lanes-broken:
	$(call report_broken,lanes,broken/lanes_flops,^FAIL lane_a0_flops,REPORT_LANE_FLOPS=273)

report-clocks-broken:
	$(call report_broken,clocks,broken/clocks_skew,^FAIL core_clk_skew_ss,REPORT_CORE_SKEW_PS=1)

report-cells-broken:
	$(call report_broken,cells,broken/cells_slvt,^FAIL slvt_share,REPORT_SLVT_PCT=0.1)

# Hold endpoints of the ECO's hold sessions by class, at FF in each mode
# Each mode reads the database that its session started from, with the
# routed parasitics that the session read, and credits the session's hold
# buffers from the database that it wrote. An empty REPORT_HOLD_AFTER_*
# leaves the buffer column out.
REPORT_HOLD_RESULTS ?= $(REPORT_RESULTS)
REPORT_HOLD_SPEF ?= $(REPORT_HOLD_RESULTS)/5_4_eco.spef
REPORT_HOLD_DB_FUNC ?= $(REPORT_HOLD_RESULTS)/5_4_eco_clock.odb
REPORT_HOLD_AFTER_FUNC ?= $(REPORT_HOLD_RESULTS)/5_4_eco_hold.odb
REPORT_HOLD_DB_SHIFT ?= $(REPORT_HOLD_RESULTS)/5_4_eco_hold.odb
REPORT_HOLD_AFTER_SHIFT ?= $(REPORT_HOLD_RESULTS)/5_4_eco_shift.odb
REPORT_HOLD_MARGIN ?= 10

hold_settings = REPORT_MODE=$(1) REPORT_DB=$(abspath $(2)) REPORT_AFTER_DB=$(abspath $(3)) \
	REPORT_SPEF=$(abspath $(REPORT_HOLD_SPEF)) REPORT_SDC=$(CURDIR)/constraints/llrt_$(1).sdc \
	REPORT_HOLD_MARGIN=$(REPORT_HOLD_MARGIN)

.PHONY: report-hold-classes report-hold-classes-broken
report-hold-classes:
	@status=0; \
	$(call report_run,hold_classes,ff,hold_classes_func,$(call hold_settings,func,$(REPORT_HOLD_DB_FUNC),$(REPORT_HOLD_AFTER_FUNC))) || status=1; \
	$(call report_run,hold_classes,ff,hold_classes_shift,$(call hold_settings,shift,$(REPORT_HOLD_DB_SHIFT),$(REPORT_HOLD_AFTER_SHIFT))) || status=1; \
	exit $$status

report-hold-classes-broken:
	$(call report_broken,hold_classes,broken/hold_classes_spef,^FAIL REPORT_SPEF,REPORT_MODE=func \
	  REPORT_SPEF=$(CURDIR)/$(REPORT_OUT)/broken/missing.spef)
