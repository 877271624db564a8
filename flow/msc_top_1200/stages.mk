# TOP OF THE 1.2 GHZ GRADE
# The top's own stages and scripts on the grade slice's abstract, with the
# grade's constraints and settings. Its results go to build/msc_top_1200/.
GRADE_TOP := build/msc_top_1200
GRADE_TOP_SDC := constraints/msc_top_1200.func.sdc
GRADE_TOP_SETTINGS := flow/msc_top_1200/settings.tcl

msc_top_1200_STAGES := $(msc_top_STAGES)
msc_top_1200_SCRIPTS := msc_top
msc_top_1200_NETLIST := $(SYNTH_DIR)/msc_top_1200/msc_top.v

GRADE_TOP_SLICE_LEF := $(GRADE_SLICE_VIEWS)/msc_slice.lef
GRADE_TOP_SLICE_LIB := $(GRADE_SLICE_VIEWS)/msc_slice.slow.lib
GRADE_TOP_SLICE_FAST_LIB := $(GRADE_SLICE_VIEWS)/msc_slice.fast.lib
GRADE_TOP_SLICE_TYPICAL_LIB := $(GRADE_SLICE_VIEWS)/msc_slice.typical.lib

FLOW_msc_top_1200_INPUTS := constraints/msc_common.sdc $(GRADE_TOP_SDC) flow/msc_top/setup.tcl flow/msc_top/settings.tcl \
  $(GRADE_TOP_SETTINGS) $(PNR_HOOKS) flow/lib/scan.tcl flow/lib/repair.tcl $(GRADE_TOP_SLICE_LEF) $(GRADE_TOP_SLICE_LIB) \
  $(GRADE_TOP_SLICE_FAST_LIB) flow/msc_top_1200/stages.mk
$(foreach stage,$(msc_top_STAGES),$(eval FLOW_msc_top_1200_$(stage)_INPUTS := $(FLOW_msc_top_$(stage)_INPUTS)))

# Every stage and view of the grade's top reads the grade's slice views.
GRADE_TOP_ENV := TOP_SDC=$(GRADE_TOP_SDC) FLOW_SETTINGS=$(GRADE_TOP_SETTINGS) FLOW_HOOKS=$(PNR_HOOKS) TOP_SLICE_LEF=$(GRADE_TOP_SLICE_LEF) \
  TOP_SLICE_LIB=$(GRADE_TOP_SLICE_LIB) TOP_SLICE_FAST_LIB=$(GRADE_TOP_SLICE_FAST_LIB) \
  TOP_SLICE_TYPICAL_LIB=$(GRADE_TOP_SLICE_TYPICAL_LIB)
$(GRADE_TOP)/%.done $(GRADE_TOP)/abstract/%: PNR_THREADS := 6
msc_top_1200_ENV := $(GRADE_TOP_ENV)

$(GRADE_TOP)/floorplan.hash: $(GRADE_TOP_SLICE_LEF) $(GRADE_TOP_SLICE_LIB) $(GRADE_TOP_SLICE_FAST_LIB)

# SYNTHESIS
.PHONY: synth-top-1200
synth-top-1200: $(msc_top_1200_NETLIST)

GRADE_TOP_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

$(SYNTH_DIR)/msc_top_1200.hash: $(ECO1_SOURCES) FORCE
	$(call stamp,$(GRADE_TOP_RTL) constraints/msc_common.sdc $(GRADE_TOP_SDC) $(SIGNOFF_SDC) $(TOOL_SCRIPTS),$(SLOW_LIBS))

$(msc_top_1200_NETLIST): $(SYNTH_DIR)/msc_top_1200.hash
	$(call run_synth,msc_top,$(GRADE_TOP_RTL),msc_slice,$(GRADE_TOP_SDC),$(@D))

# GDS
# The kit's cells of every flavour that the grade uses, and the grade
# slice's own GDS.
GRADE_TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(GRADE_TOP_SLICE_LEF)
GRADE_TOP_CELL_GDS := $(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(GRADE_TOP)/final.gds: $(GRADE_TOP)/$(lastword $(msc_top_1200_STAGES)).done $(GRADE_SLICE)/final.gds flow/lib/gds.py
	klayout -zz -rd def_file=$(GRADE_TOP)/final.def -rd gds_file=$@ \
	  -rd technology=$(TOP_KIT)/KLayout/asap7.lyt -rd lef_files="$(GRADE_TOP_LEFS)" \
	  -rd cell_gds="$(GRADE_TOP_CELL_GDS)" -rd block_gds=$(GRADE_SLICE)/final.gds -rd block_cells=msc_slice \
	  -rd empty_cells="fakeram7_*" -r flow/lib/gds.py \
	  > $(GRADE_TOP)/gds.log 2>&1 || { tail -5 $(GRADE_TOP)/gds.log; exit 1; }

# ROUTED PARASITICS
# As the base's: OpenROAD's extraction with the platform's via resistances.
GRADE_TOP_ECO_RC := $(GRADE_TOP)/route_rc
GRADE_TOP_FINAL_RC := $(GRADE_TOP)/final_rc

$(GRADE_TOP_ECO_RC)/SS.spef $(GRADE_TOP_FINAL_RC)/SS.spef: TOP_LEFS := $(GRADE_TOP_LEFS)
$(GRADE_TOP_ECO_RC)/SS.spef: $(GRADE_TOP)/route.done
	$(call extract_top,$(GRADE_TOP)/route.def)

$(GRADE_TOP_FINAL_RC)/SS.spef: $(GRADE_TOP)/eco.done
	$(call extract_top,$(GRADE_TOP)/final.def)

$(GRADE_TOP)/eco.done: $(GRADE_TOP_ECO_RC)/SS.spef
$(GRADE_TOP)/eco.done: private export TOP_SPEF_DIR := $(GRADE_TOP_ECO_RC)

flow-msc_top_1200: $(GRADE_TOP)/final.gds $(GRADE_TOP_FINAL_RC)/SS.spef

# VIEWS
# The grade top's own abstract and timing views, one corner a session, from
# constraints without set_driving_cell.
GRADE_TOP_VIEWS := $(GRADE_TOP)/abstract

$(GRADE_TOP_VIEWS)/msc_common.sdc: constraints/msc_common.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(GRADE_TOP_VIEWS)/msc_top_1200.func.sdc: $(GRADE_TOP_SDC) $(GRADE_TOP_VIEWS)/msc_common.sdc
	cp $< $@

$(GRADE_TOP_VIEWS)/msc_top.%.lib: $(GRADE_TOP)/eco.done $(GRADE_TOP_FINAL_RC)/SS.spef $(GRADE_TOP_SLICE_TYPICAL_LIB) \
  flow/msc_top/abstract.tcl flow/msc_top/setup.tcl $(GRADE_TOP_SETTINGS) $(GRADE_TOP_VIEWS)/msc_top_1200.func.sdc
	FLOW_DIR=$(GRADE_TOP) FLOW_PREVIOUS=eco TOP_VIEW_CORNER=$* $(GRADE_TOP_ENV) \
	  TOP_SDC=$(GRADE_TOP_VIEWS)/msc_top_1200.func.sdc TOP_SPEF_DIR=$(GRADE_TOP_FINAL_RC) \
	  $(call run_pnr,flow/msc_top/abstract.tcl,$(GRADE_TOP_VIEWS)/$*.log)

$(GRADE_TOP_VIEWS)/msc_top.lef: $(GRADE_TOP_VIEWS)/msc_top.slow.lib

# PICTURES
# doc/images/top_1200_placed.png and top_1200_routed.png are generated here
# from the grade's placed and routed top.
.PHONY: top-1200-pictures
top-1200-pictures: $(GRADE_TOP)/place.done $(GRADE_TOP)/$(lastword $(msc_top_1200_STAGES)).done
	mkdir -p doc/images
	for view in place:placed final:routed; do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(GRADE_TOP))/$${view%%:*}.def \
	    PICTURE_PNG=$(abspath doc/images)/top_1200_$${view##*:}.png TOP_SLICE_LEF=$(GRADE_TOP_SLICE_LEF) \
	    openroad -exit -no_init flow/msc_top/picture.tcl > $(GRADE_TOP)/picture.log 2>&1 \
	    || { tail -5 $(GRADE_TOP)/picture.log; exit 1; }; \
	done

# SUPPLY BUMPS
# The grade has the base's die and grid, so its bumps are the base's
# signoff/msc_top.power.toml, which this check holds to the grade's grid.
.PHONY: check-power-sources-1200
check-power-sources-1200: $(GRADE_TOP)/pdn.done
	{ echo "$(TOP_POWER_HEADER)"; cat $(GRADE_TOP)/pdn/power_sources.toml; } | cmp -s - signoff/msc_top.power.toml \
	  || { echo "check-power-sources-1200: the grade top's grid no longer matches signoff/msc_top.power.toml"; exit 1; }

# SLVT REPORT
# SLVT cells of each grade level by unit and by the class of the worst setup
# path through them, in build/LEVEL/vt.rpt.
.PHONY: vt-report-1200
vt-report-1200: $(GRADE_SLICE_LAST).done $(GRADE_TOP)/eco.done $(GRADE_TOP_FINAL_RC)/SS.spef flow/lib/vt_report.tcl
	VT_LEVEL=msc_slice VT_REPORT=$(GRADE_SLICE)/vt.rpt VT_SPEF=$(GRADE_SLICE)/final.spef FLOW_DIR=$(GRADE_SLICE) \
	  FLOW_PREVIOUS=$(notdir $(GRADE_SLICE_LAST)) SLICE_SDC=$(GRADE_SLICE_SDC) FLOW_SETTINGS=$(GRADE_SLICE_SETTINGS) \
	  $(call run_pnr,flow/lib/vt_report.tcl,$(GRADE_SLICE)/vt.log)
	VT_LEVEL=msc_top VT_REPORT=$(GRADE_TOP)/vt.rpt FLOW_DIR=$(GRADE_TOP) FLOW_PREVIOUS=eco $(GRADE_TOP_ENV) \
	  TOP_SPEF_DIR=$(GRADE_TOP_FINAL_RC) $(call run_pnr,flow/lib/vt_report.tcl,$(GRADE_TOP)/vt.log)
	cat $(GRADE_SLICE)/vt.rpt $(GRADE_TOP)/vt.rpt

# SCAN WIRE DELAYS
# Each scan wire between a north pin and slices 2 and 3, pin to pin, in
# build/msc_top_1200/scan_wires.rpt.
.PHONY: scan-wires-1200
scan-wires-1200: $(GRADE_TOP)/eco.done $(GRADE_TOP_FINAL_RC)/SS.spef flow/msc_top/scan_wires.tcl
	FLOW_DIR=$(GRADE_TOP) FLOW_PREVIOUS=eco $(GRADE_TOP_ENV) TOP_SPEF_DIR=$(GRADE_TOP_FINAL_RC) \
	  SCAN_WIRE_REPORT=$(GRADE_TOP)/scan_wires.rpt $(call run_pnr,flow/msc_top/scan_wires.tcl,$(GRADE_TOP)/scan_wires.log)
	cat $(GRADE_TOP)/scan_wires.rpt
