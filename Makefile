FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner, LVT and RVT, with the SRAM macros last.
SLOW_LIBS := $(foreach vt,LVT RVT,\
               $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
               $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeram7_64x21.lib

include tools/tools.mk
include tools/eco.mk

# MODELS
ifneq ($(wildcard proto/model.mk),)
include proto/model.mk
else
model:
	@echo "model: proto/model.mk is missing"; exit 1
endif

.PHONY: all synth synth-slice synth-top lec-slice lec-slice-place lec-top model signoff test FORCE
all: synth

# CONTENT STAMPS
# A stamp holds the sha256 of every input and the settings, and is rewritten
# only when that text changes. Stages depend on stamps, so touching a file
# redoes nothing while editing it redoes everything downstream.
# $(call stamp,input files,settings)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# SOURCES
SYNTH_DIR := build/synth
TOP_ONLY_RTL := rtl/msc_top.v rtl/msc_spine_cfg.v
SLICE_RTL = $(filter-out $(TOP_ONLY_RTL),$(sort $(wildcard rtl/*.v)))
TOP_RTL := $(TOP_ONLY_RTL) rtl/msc_skid.v rtl/msc_gated_bank.v rtl/msc_clock_gate.v rtl/msc_slice.v
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# SYNTHESIS
# The slice is hardened once, so the top is built with it as a black box.
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/msc_slice/msc_slice.v
synth-top: $(SYNTH_DIR)/msc_top/msc_top.v

$(SYNTH_DIR)/msc_slice.hash: FORCE
	$(call stamp,$(SLICE_RTL) constraints/msc_common.sdc constraints/msc_slice.func.sdc $(SIGNOFF_SDC) $(TOOL_SCRIPTS),$(SLOW_LIBS))

$(SYNTH_DIR)/msc_slice/msc_slice.v: $(SYNTH_DIR)/msc_slice.hash
	$(call run_synth,msc_slice,$(SLICE_RTL),,constraints/msc_slice.func.sdc,$(@D))

$(SYNTH_DIR)/msc_top.hash: FORCE
	$(call stamp,$(TOP_RTL) constraints/msc_common.sdc constraints/msc_top.func.sdc $(SIGNOFF_SDC) $(TOOL_SCRIPTS),$(SLOW_LIBS))

$(SYNTH_DIR)/msc_top/msc_top.v: $(SYNTH_DIR)/msc_top.hash
	$(call run_synth,msc_top,$(TOP_RTL),msc_slice,constraints/msc_top.func.sdc,$(@D))

# EQUIVALENCE
# A source edited after synthesis would make the reference differ from the
# netlist, so the check first holds the sources to the synthesis stamp.
lec-slice: $(SYNTH_DIR)/msc_slice/msc_slice.v
	tail -n +2 $(SYNTH_DIR)/msc_slice.hash | sha256sum --quiet -c || { echo "lec-slice: sources changed after synthesis"; exit 1; }
	$(call run_lec,msc_slice,$(SLICE_RTL),,$<,$(SYNTH_DIR)/lec-slice,$(SYNTH_DIR)/msc_slice/stages)

lec-top: $(SYNTH_DIR)/msc_top/msc_top.v
	tail -n +2 $(SYNTH_DIR)/msc_top.hash | sha256sum --quiet -c || { echo "lec-top: sources changed after synthesis"; exit 1; }
	$(call run_lec,msc_top,$(TOP_RTL),msc_slice,$<,$(SYNTH_DIR)/lec-top,$(SYNTH_DIR)/msc_top/stages)

# The placed slice has its scan flops swapped in and its chains stitched.
lec-slice-place: build/msc_slice/place.done $(SYNTH_DIR)/msc_slice/msc_slice.v
	tail -n +2 $(SYNTH_DIR)/msc_slice.hash | sha256sum --quiet -c || { echo "lec-slice-place: sources changed after synthesis"; exit 1; }
	$(call run_lec,msc_slice,$(SLICE_RTL),,build/msc_slice/place.v,$(SYNTH_DIR)/lec-slice-place,$(SYNTH_DIR)/msc_slice/stages)

# LAYOUT
# Each level runs flow/LEVEL/STAGE.tcl for the stages listed below, in order,
# with its results in build/LEVEL/. A stage script finds its level, folder,
# netlist and previous stage in FLOW_LEVEL, FLOW_DIR, FLOW_NETLIST and
# FLOW_PREVIOUS. It is redone when its script, FLOW_<level>_INPUTS (settings
# that the level's scripts read), FLOW_<level>_<stage>_INPUTS (files that this
# stage alone sources) or the results of the stage before change. The level's
# stages.mk lists them in LEVEL_STAGES and may add its own rules.
TOP_SLICE_LEF := build/msc_slice/abstract/msc_slice.lef
TOP_SLICE_LIB := build/msc_slice/abstract/msc_slice.slow.lib
TOP_SLICE_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

include flow/msc_slice/stages.mk
include flow/msc_top/stages.mk

# ECO 1, on the routed base slice
include eco/eco1_sources.mk
include x4/sources.mk
include x4/bench.mk
include eco/eco1_netlist.mk
include flow/msc_slice_eco1/stages.mk

# A stage's results are the files STAGE.* and the folder STAGE/ in its level's
# folder. Their sums go into STAGE.done, rewritten only when they change; an
# unchanged STAGE.done is touched, so that it stays newer than its stamp.
# $(call seal_stage,folder,stage)
define seal_stage
	cd $(1) && { find $(2) -type f 2>/dev/null; ls $(2).* 2>/dev/null | grep -v -e '\.log$$' -e '\.hash' -e '\.done'; } \
	  | sort | xargs -r sha256sum > $(2).done.new
	cd $(1) && test -s $(2).done.new || { echo "$(2) left no results in $(1)"; rm -f $(2).done.new; exit 1; }
	cd $(1) && if cmp -s $(2).done.new $(2).done; then rm $(2).done.new; touch $(2).done; else mv $(2).done.new $(2).done; fi
endef

# A speed grade runs the scripts of its base level (LEVEL_SCRIPTS) on a
# netlist of its own (LEVEL_NETLIST), with its settings in the environment
# (LEVEL_ENV). A derivative may also have a stage script of its own in
# flow/LEVEL/, which then replaces the base level's.
level_scripts = flow/$(or $($(1)_SCRIPTS),$(1))
level_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) $(call level_scripts,$(1))/$(2).tcl)
level_netlist = $(or $($(1)_NETLIST),$(SYNTH_DIR)/$(1)/$(1).v)

# $(call flow_stage,level,stage,previous stage)
define flow_stage
build/$(1)/$(2).hash: FORCE $(if $(3),build/$(1)/$(3).done,$(call level_netlist,$(1)))
	$$(call stamp,$(call level_script,$(1),$(2)) $$(FLOW_$(1)_INPUTS) $$(FLOW_$(1)_$(2)_INPUTS) $(if $(3),build/$(1)/$(3).done,$(call level_netlist,$(1))),$(1) $(2) $$($(1)_ENV))

build/$(1)/$(2).done: build/$(1)/$(2).hash
	FLOW_LEVEL=$(1) FLOW_DIR=build/$(1) FLOW_NETLIST=$(call level_netlist,$(1)) FLOW_PREVIOUS=$(3) $$($(1)_ENV) \
	  $$(call run_pnr,$(call level_script,$(1),$(2)),build/$(1)/$(2).log)
	$$(call seal_stage,build/$(1),$(2))

.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2): build/$(1)/$(2).done
endef

# $(call previous_word,word,list)
previous_word = $(if $(filter $(1),$(word 2,$(2))),$(firstword $(2)),$(if $(word 2,$(2)),$(call previous_word,$(1),$(wordlist 2,$(words $(2)),$(2)))))

# $(call flow_level,level)
define flow_level
$(foreach stage,$($(1)_STAGES),$(eval $(call flow_stage,$(1),$(stage),$(call previous_word,$(stage),$($(1)_STAGES)))))

.PHONY: flow-$(1)
flow-$(1): $(if $($(1)_STAGES),build/$(1)/$(lastword $($(1)_STAGES)).done)
endef

$(eval $(call flow_level,msc_slice))
$(eval $(call flow_level,msc_top))

# 1.2 GHZ GRADE
# The same block on the RTL as ECO 1 left it, closed at 833 ps in the same
# outline and pins.
include flow/msc_slice_1200/stages.mk
include flow/msc_top_1200/stages.mk
$(eval $(call flow_level,msc_slice_1200))
$(eval $(call flow_level,msc_top_1200))

# 256-ROW DERIVATIVE
# Four times the capacity in its own outline, on the RTL as ECO 1 left it,
# at 1.1 GHz.
include flow/msc_slice_x4/stages.mk
include flow/msc_top_x4/stages.mk
$(eval $(call flow_level,msc_slice_x4))
$(eval $(call flow_level,msc_top_x4))

# CLOCK GATING REPORT
# For a routed level: insertion delay and skew at the registers, gated and
# free apart, the gating checks of every bank and the SRAM gates' enables,
# in build/LEVEL/gating.rpt.
.PHONY: gating-report-msc_slice gating-report-msc_top
gating-report-msc_slice: $(SLICE_LAST).done flow/lib/gating_report.tcl
	GATING_LEVEL=msc_slice GATING_REPORT=build/msc_slice/gating.rpt GATING_SPEF=build/msc_slice/final.spef \
	  FLOW_DIR=build/msc_slice FLOW_PREVIOUS=$(notdir $(SLICE_LAST)) \
	  $(call run_pnr,flow/lib/gating_report.tcl,build/msc_slice/gating.log)
	cat build/msc_slice/gating.rpt

gating-report-msc_top: $(TOP_FINAL_RC)/SS.spef flow/lib/gating_report.tcl
	GATING_LEVEL=msc_top GATING_REPORT=build/msc_top/gating.rpt TOP_SPEF_DIR=$(TOP_FINAL_RC) \
	  FLOW_DIR=build/msc_top FLOW_PREVIOUS=eco \
	  $(call run_pnr,flow/lib/gating_report.tcl,build/msc_top/gating.log)
	cat build/msc_top/gating.rpt

# HAND-OFF VIEWS
# Each level's GDS, abstract LEF, Liberty, netlist, parasitics and
# constraints go to build/handoff/LEVEL/. The top's views, like the slice's,
# are written one corner a session from constraints without set_driving_cell.
HANDOFF := build/handoff
TOP_VIEWS := build/msc_top/abstract
TOP_VIEW_CORNERS := slow typical fast

$(TOP_VIEWS)/msc_common.sdc: constraints/msc_common.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS)/msc_top.func.sdc: constraints/msc_top.func.sdc $(TOP_VIEWS)/msc_common.sdc
	cp $< $@

$(TOP_VIEWS)/msc_top.%.lib: build/msc_top/eco.done $(TOP_FINAL_RC)/SS.spef $(TOP_SLICE_TYPICAL_LIB) flow/msc_top/abstract.tcl flow/msc_top/setup.tcl $(TOP_VIEWS)/msc_top.func.sdc
	FLOW_DIR=build/msc_top FLOW_PREVIOUS=eco TOP_VIEW_CORNER=$* TOP_SDC=$(TOP_VIEWS)/msc_top.func.sdc TOP_SPEF_DIR=$(TOP_FINAL_RC) \
	  $(call run_pnr,flow/msc_top/abstract.tcl,$(TOP_VIEWS)/$*.log)

$(TOP_VIEWS)/msc_top.lef: $(TOP_VIEWS)/msc_top.slow.lib

# The constraint files call sign-off's helper for the port budgets' reference
# register, so each mode's constraints are handed off as a routed session
# resolves them, at the slow corner, with the reference pin written out.
HANDOFF_SDC_DIR := build/handoff_sdc
MODES := func shift

$(HANDOFF_SDC_DIR)/msc_slice.%.sdc: $(SLICE_LAST).done flow/msc_slice/handoff_sdc.tcl flow/msc_slice/setup.tcl \
  constraints/msc_slice.%.sdc constraints/msc_common.sdc
	mkdir -p $(@D)
	FLOW_DIR=build/msc_slice FLOW_PREVIOUS=$(notdir $(SLICE_LAST)) SLICE_CORNERS=slow SLICE_SDC=constraints/msc_slice.$*.sdc \
	  HANDOFF_SDC=$@ $(call run_pnr,flow/msc_slice/handoff_sdc.tcl,$(HANDOFF_SDC_DIR)/msc_slice.$*.log)

$(HANDOFF_SDC_DIR)/msc_top.%.sdc: build/msc_top/eco.done $(TOP_FINAL_RC)/SS.spef flow/msc_top/handoff_sdc.tcl \
  flow/msc_top/setup.tcl constraints/msc_top.%.sdc constraints/msc_common.sdc
	mkdir -p $(@D)
	FLOW_DIR=build/msc_top FLOW_PREVIOUS=eco TOP_SDC=constraints/msc_top.$*.sdc TOP_SPEF_DIR=$(TOP_FINAL_RC) \
	  HANDOFF_SDC=$@ $(call run_pnr,flow/msc_top/handoff_sdc.tcl,$(HANDOFF_SDC_DIR)/msc_top.$*.log)

# The grade's func constraints are its own; shift is the base's, resolved on
# the grade's layouts.
GRADE_MODE_SDC = $(if $(filter func,$(1)),$(2),constraints/$(3).shift.sdc)

$(HANDOFF_SDC_DIR)/msc_slice_1200.%.sdc: $(GRADE_SLICE_LAST).done flow/msc_slice/handoff_sdc.tcl flow/msc_slice/setup.tcl \
  $(GRADE_SLICE_SDC) constraints/msc_slice.shift.sdc constraints/msc_common.sdc
	mkdir -p $(@D)
	FLOW_DIR=$(GRADE_SLICE) FLOW_PREVIOUS=$(notdir $(GRADE_SLICE_LAST)) SLICE_CORNERS=slow FLOW_SETTINGS=$(GRADE_SLICE_SETTINGS) \
	  SLICE_SDC=$(call GRADE_MODE_SDC,$*,$(GRADE_SLICE_SDC),msc_slice) \
	  HANDOFF_SDC=$@ $(call run_pnr,flow/msc_slice/handoff_sdc.tcl,$(HANDOFF_SDC_DIR)/msc_slice_1200.$*.log)

$(HANDOFF_SDC_DIR)/msc_top_1200.%.sdc: $(GRADE_TOP)/eco.done $(GRADE_TOP_FINAL_RC)/SS.spef flow/msc_top/handoff_sdc.tcl \
  flow/msc_top/setup.tcl $(GRADE_TOP_SDC) constraints/msc_top.shift.sdc constraints/msc_common.sdc
	mkdir -p $(@D)
	FLOW_DIR=$(GRADE_TOP) FLOW_PREVIOUS=eco $(GRADE_TOP_ENV) TOP_SDC=$(call GRADE_MODE_SDC,$*,$(GRADE_TOP_SDC),msc_top) \
	  TOP_SPEF_DIR=$(GRADE_TOP_FINAL_RC) HANDOFF_SDC=$@ $(call run_pnr,flow/msc_top/handoff_sdc.tcl,$(HANDOFF_SDC_DIR)/msc_top_1200.$*.log)

# The derivative's func constraints are its own (the top's are the base's);
# shift is the base's, resolved on the derivative's layouts.
X4_MODE_SDC = $(if $(filter func,$(1)),$(2),constraints/$(3).shift.sdc)

$(HANDOFF_SDC_DIR)/msc_slice_x4.%.sdc: $(X4_SLICE_LAST).done flow/msc_slice/handoff_sdc.tcl flow/msc_slice/setup.tcl \
  $(X4_SLICE_SETTINGS) $(X4_SLICE_SDC) constraints/msc_slice.shift.sdc constraints/msc_common.sdc
	mkdir -p $(@D)
	FLOW_DIR=$(X4_SLICE) FLOW_PREVIOUS=$(notdir $(X4_SLICE_LAST)) SLICE_CORNERS=slow FLOW_SETTINGS=$(X4_SLICE_SETTINGS) \
	  SLICE_SDC=$(call X4_MODE_SDC,$*,$(X4_SLICE_SDC),msc_slice) \
	  HANDOFF_SDC=$@ $(call run_pnr,flow/msc_slice/handoff_sdc.tcl,$(HANDOFF_SDC_DIR)/msc_slice_x4.$*.log)

$(HANDOFF_SDC_DIR)/msc_top_x4.%.sdc: $(X4_TOP)/eco.done $(X4_TOP_FINAL_RC)/SS.spef flow/msc_top/handoff_sdc.tcl \
  flow/msc_top/setup.tcl $(X4_TOP_SETTINGS) constraints/msc_top.%.sdc constraints/msc_common.sdc
	mkdir -p $(@D)
	FLOW_DIR=$(X4_TOP) FLOW_PREVIOUS=eco $(X4_TOP_ENV) TOP_SDC=constraints/msc_top.$*.sdc \
	  TOP_SPEF_DIR=$(X4_TOP_FINAL_RC) HANDOFF_SDC=$@ $(call run_pnr,flow/msc_top/handoff_sdc.tcl,$(HANDOFF_SDC_DIR)/msc_top_x4.$*.log)

# The kit has one set of extraction rules, so each corner's SPEF is the same
# extraction under the corner's name.
.PHONY: handoff
handoff: build/msc_slice/final.gds build/msc_top/final.gds abstract-msc_slice \
  $(TOP_VIEWS)/msc_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/msc_top.$(corner).lib) \
  $(foreach level,msc_slice msc_top,$(foreach mode,$(MODES),$(HANDOFF_SDC_DIR)/$(level).$(mode).sdc)) \
  $(GRADE_SLICE)/final.gds $(GRADE_TOP)/final.gds abstract-msc_slice_1200 \
  $(GRADE_TOP_VIEWS)/msc_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(GRADE_TOP_VIEWS)/msc_top.$(corner).lib) \
  $(foreach level,msc_slice_1200 msc_top_1200,$(foreach mode,$(MODES),$(HANDOFF_SDC_DIR)/$(level).$(mode).sdc)) \
  $(X4_SLICE)/final.gds $(X4_TOP)/final.gds abstract-msc_slice_x4 \
  $(X4_TOP_VIEWS)/msc_top_x4.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(X4_TOP_VIEWS)/msc_top_x4.$(corner).lib) \
  $(foreach level,msc_slice_x4 msc_top_x4,$(foreach mode,$(MODES),$(HANDOFF_SDC_DIR)/$(level).$(mode).sdc))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/msc_slice $(HANDOFF)/msc_top
	cp build/msc_slice/final.gds $(HANDOFF)/msc_slice/msc_slice.gds
	cp build/msc_slice/final.v $(HANDOFF)/msc_slice/msc_slice.v
	for corner in SS TT FF; do cp build/msc_slice/final.spef $(HANDOFF)/msc_slice/msc_slice.$$corner.spef; done
	cp $(SLICE_VIEWS)/msc_slice.lef $(SLICE_VIEWS)/msc_slice.*.lib $(HANDOFF_SDC_DIR)/msc_slice.*.sdc $(HANDOFF)/msc_slice/
	cp build/msc_top/final.gds $(HANDOFF)/msc_top/msc_top.gds
	cp build/msc_top/final.v $(HANDOFF)/msc_top/msc_top.v
	for corner in SS TT FF; do cp $(TOP_FINAL_RC)/$$corner.spef $(HANDOFF)/msc_top/msc_top.$$corner.spef; done
	cp $(TOP_VIEWS)/msc_top.lef $(TOP_VIEWS)/msc_top.*.lib $(HANDOFF_SDC_DIR)/msc_top.*.sdc $(HANDOFF)/msc_top/
	mkdir -p $(HANDOFF)/msc_slice_1200 $(HANDOFF)/msc_top_1200
	cp $(GRADE_SLICE)/final.gds $(HANDOFF)/msc_slice_1200/msc_slice.gds
	cp $(GRADE_SLICE)/final.v $(HANDOFF)/msc_slice_1200/msc_slice.v
	for corner in SS TT FF; do cp $(GRADE_SLICE)/final.spef $(HANDOFF)/msc_slice_1200/msc_slice.$$corner.spef; done
	cp $(GRADE_SLICE_VIEWS)/msc_slice.lef $(GRADE_SLICE_VIEWS)/msc_slice.*.lib $(HANDOFF)/msc_slice_1200/
	for mode in $(MODES); do cp $(HANDOFF_SDC_DIR)/msc_slice_1200.$$mode.sdc $(HANDOFF)/msc_slice_1200/msc_slice.$$mode.sdc; done
	cp $(GRADE_TOP)/final.gds $(HANDOFF)/msc_top_1200/msc_top.gds
	cp $(GRADE_TOP)/final.v $(HANDOFF)/msc_top_1200/msc_top.v
	for corner in SS TT FF; do cp $(GRADE_TOP_FINAL_RC)/$$corner.spef $(HANDOFF)/msc_top_1200/msc_top.$$corner.spef; done
	cp $(GRADE_TOP_VIEWS)/msc_top.lef $(GRADE_TOP_VIEWS)/msc_top.*.lib $(HANDOFF)/msc_top_1200/
	for mode in $(MODES); do cp $(HANDOFF_SDC_DIR)/msc_top_1200.$$mode.sdc $(HANDOFF)/msc_top_1200/msc_top.$$mode.sdc; done
	mkdir -p $(HANDOFF)/msc_slice_x4 $(HANDOFF)/msc_top_x4
	cp $(X4_SLICE)/final.gds $(HANDOFF)/msc_slice_x4/msc_slice_x4.gds
	cp $(X4_SLICE)/final.v $(HANDOFF)/msc_slice_x4/msc_slice_x4.v
	for corner in SS TT FF; do cp $(X4_SLICE)/final.spef $(HANDOFF)/msc_slice_x4/msc_slice_x4.$$corner.spef; done
	cp $(X4_SLICE_VIEWS)/msc_slice_x4.lef $(X4_SLICE_VIEWS)/msc_slice_x4.*.lib $(HANDOFF_SDC_DIR)/msc_slice_x4.*.sdc $(HANDOFF)/msc_slice_x4/
	cp $(X4_TOP)/final.gds $(HANDOFF)/msc_top_x4/msc_top_x4.gds
	cp $(X4_TOP)/final.v $(HANDOFF)/msc_top_x4/msc_top_x4.v
	for corner in SS TT FF; do cp $(X4_TOP_FINAL_RC)/$$corner.spef $(HANDOFF)/msc_top_x4/msc_top_x4.$$corner.spef; done
	cp $(X4_TOP_VIEWS)/msc_top_x4.lef $(X4_TOP_VIEWS)/msc_top_x4.*.lib $(HANDOFF_SDC_DIR)/msc_top_x4.*.sdc $(HANDOFF)/msc_top_x4/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | sed 's#^\./##' \
	  | while read -r file; do printf '%s  %12d  %s\n' "$$(sha256sum "$$file" | cut -d' ' -f1)" "$$(stat -c %s "$$file")" "$$file"; done > MANIFEST
	cat $(HANDOFF)/MANIFEST

# ECO 1
# A metal-only change on the routed base: the slice's stage rewires spare
# cells, and the top takes the ECO slice into its GDS and views.
include flow/msc_top_eco1/stages.mk
$(TOP_ECO1)/abstract/%: PNR_THREADS := 6

# SIGN-OFF
# signoff rebuilds the base levels to GDS, the ECO levels on them and the
# 1.2 GHz grade's levels, judges each slice before its top, then runs the
# project's own checks on each set of views. Each run and the checks go on
# past a failure so that every check is seen, and the target fails at the end
# if any of them failed.
include tests/checks.mk
include eco/eco1.mk

# SIGNOFF_FLAGS passes options to every run, such as --release or --record.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS ?= msc_slice msc_top msc_slice_eco1 msc_top_eco1 msc_slice_1200 msc_top_1200 msc_slice_x4 msc_top_x4
GRADE_LEVELS := msc_slice_1200 msc_top_1200

# $(call signoff_levels,levels,check targets,what)
define signoff_levels
	@failed=""; started=$$(date +%s); \
	for level in $(1); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed $$level(exit $$?)"; \
	done; \
	$(foreach checks,$(2),$(MAKE) --no-print-directory -k $(checks) $(CHECK_VARS_$(checks)) || failed="$$failed $(checks)(exit $$?)";) \
	echo "make signoff: sign-off runs and checks took $$(( ($$(date +%s) - started) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: $(3) ended without a failure"
endef

SIGNOFF_BUILD := flow-msc_slice abstract-msc_slice flow-msc_top check-power-sources flow-msc_slice_eco1 flow-msc_top_eco1 \
  $(ECO1_SOURCES) synth-slice-eco1
GRADE_BUILD := flow-msc_slice_1200 abstract-msc_slice_1200 flow-msc_top_1200 check-power-sources-1200

X4_LEVELS := msc_slice_x4 msc_top_x4
X4_BUILD := $(X4_SOURCES) flow-msc_slice_x4 abstract-msc_slice_x4 flow-msc_top_x4 check-power-sources-x4

signoff: $(SIGNOFF_BUILD) $(GRADE_BUILD) $(X4_BUILD)
	$(call signoff_levels,$(SIGNOFF_LEVELS),checks checks-eco1 checks-1200 checks-x4 check-release-1.4,the eight sign-off runs and the project checks on the base$(comma) ECO$(comma) grade and derivative levels)

# The 256-row derivative alone.
.PHONY: signoff-x4
signoff-x4: $(X4_BUILD)
	$(call signoff_levels,$(X4_LEVELS),checks-x4,the derivative's sign-off runs and its project checks)

# The 1.2 GHz grade alone.
.PHONY: signoff-1200
signoff-1200: $(GRADE_BUILD)
	$(call signoff_levels,$(GRADE_LEVELS),checks-1200,the grade's sign-off runs and its project checks)

# The project's own checks on the routed levels, with extracted parasitics.
ROUTED_CHECK_VARS := SLICE_STAGE=final TOP_STAGE=final \
  SLICE_SPEF=build/msc_slice/final.spef TOP_SPEF=build/msc_top/final_rc/SS.spef
CHECK_VARS_checks := $(ROUTED_CHECK_VARS)

# CI
# Each check is a target of its own. test runs them all, goes on past a
# failure and ends with the count of passed and failed checks.
CI_CHECKS := ci-synth ci-lec-synth ci-validate ci-bench-slice ci-bench-top ci-bench-eco1 ci-bench-1200 ci-place ci-lec-place \
  ci-early-slice ci-early-top ci-early-slice-1200 ci-floorplan ci-floorplan-bad ci-fourstate ci-outline ci-x4-src ci-bench-x4
CI_OUT := build/ci
# The slice's abstract is written from its placement, so nothing is routed.
CI_VARS := SLICE_LAST=build/msc_slice/place

test:
	@passed=0; failed=0; failures=""; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check $(CI_VARS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed checks:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: test $(CI_CHECKS)
ci-synth: synth
ci-lec-synth: lec-slice lec-top

ci-validate:
	for level in $(SIGNOFF_LEVELS); do signoff validate signoff/$$level.toml || exit 1; done
	signoff lock

# Coverage and mutants are taken over every module from the top's bench, so
# the slice's own configuration runs the bench alone.
ci-bench-slice:
	signoff run signoff/msc_slice.toml --only lock,design,bench --out $(CI_OUT)/bench-slice
ci-bench-top:
	signoff run signoff/msc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench-top

# CI lays out both levels through placement, the slice first, since the top
# reads the abstract that is written from the placed slice here.
ci-place:
	$(MAKE) --no-print-directory flow-msc_slice-place
	$(MAKE) --no-print-directory abstract-msc_slice
	$(MAKE) --no-print-directory flow-msc_top-place
ci-lec-place: lec-slice-place

ci-early-slice: flow-msc_slice-place
	signoff run signoff/msc_slice.toml --early build/msc_slice/place.def --out $(CI_OUT)/early-slice
ci-early-top: flow-msc_top-place
	signoff run signoff/msc_top.toml --early build/msc_top/place.def --out $(CI_OUT)/early-top

# The 1.2 GHz grade: both levels' lock, design and bench, and the slice placed
# with its early sign-off.
ci-bench-1200: $(ECO1_SOURCES)
	signoff run signoff/msc_slice_1200.toml --only lock,design,bench --out $(CI_OUT)/bench-slice-1200
	signoff run signoff/msc_top_1200.toml --only lock,design,bench --out $(CI_OUT)/bench-top-1200
ci-early-slice-1200: flow-msc_slice_1200-place
	signoff run signoff/msc_slice_1200.toml --early $(GRADE_SLICE)/place.def --out $(CI_OUT)/early-slice-1200

# The derivative: its sources from the base and ECO 1 by the exact-patch
# rule, both levels' lock, design and bench, and its new tests failing on a
# 6-row copy.
ci-x4-src: $(X4_SOURCES)
ci-bench-x4: $(X4_SOURCES) x4-bench-6rows-fails
	signoff run signoff/msc_slice_x4.toml --only lock,design,bench --out $(CI_OUT)/bench-slice-x4
	signoff run signoff/msc_top_x4.toml --only lock,design,bench --out $(CI_OUT)/bench-top-x4

ci-floorplan: check-floorplan
ci-floorplan-bad: check-floorplan-fails
ci-fourstate: check-fourstate check-fourstate-fails
ci-outline: check-outline check-outline-fails check-slvt check-slvt-fails

FORCE:
