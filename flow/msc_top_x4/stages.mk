# TOP OF THE 256-ROW DERIVATIVE
# The top's own stages and scripts on the derivative slice's abstract, with
# the base's constraints and the derivative's settings. Its results go to
# build/msc_top_x4/.
X4_TOP := build/msc_top_x4
X4_TOP_SETTINGS := flow/msc_top_x4/settings.tcl

msc_top_x4_STAGES := $(msc_top_STAGES)
msc_top_x4_SCRIPTS := msc_top
msc_top_x4_NETLIST := $(SYNTH_DIR)/msc_top_x4/msc_top_x4.v

X4_TOP_SLICE_LEF := $(X4_SLICE_VIEWS)/msc_slice_x4.lef
X4_TOP_SLICE_LIB := $(X4_SLICE_VIEWS)/msc_slice_x4.slow.lib
X4_TOP_SLICE_FAST_LIB := $(X4_SLICE_VIEWS)/msc_slice_x4.fast.lib
X4_TOP_SLICE_TYPICAL_LIB := $(X4_SLICE_VIEWS)/msc_slice_x4.typical.lib

FLOW_msc_top_x4_INPUTS := constraints/msc_common.sdc $(TOP_SDC) flow/msc_top/setup.tcl flow/msc_top/settings.tcl \
  $(X4_TOP_SETTINGS) $(PNR_HOOKS) flow/lib/scan.tcl flow/lib/repair.tcl $(X4_TOP_SLICE_LEF) $(X4_TOP_SLICE_LIB) \
  $(X4_TOP_SLICE_FAST_LIB) flow/msc_top_x4/stages.mk
$(foreach stage,$(msc_top_STAGES),$(eval FLOW_msc_top_x4_$(stage)_INPUTS := $(FLOW_msc_top_$(stage)_INPUTS)))

# Every stage and view of the derivative's top reads the derivative slice's
# views.
X4_TOP_ENV := TOP_SDC=$(TOP_SDC) FLOW_SETTINGS=$(X4_TOP_SETTINGS) FLOW_HOOKS=$(PNR_HOOKS) TOP_SLICE_LEF=$(X4_TOP_SLICE_LEF) \
  TOP_SLICE_LIB=$(X4_TOP_SLICE_LIB) TOP_SLICE_FAST_LIB=$(X4_TOP_SLICE_FAST_LIB) \
  TOP_SLICE_TYPICAL_LIB=$(X4_TOP_SLICE_TYPICAL_LIB)
$(X4_TOP)/%.done $(X4_TOP)/abstract/%: PNR_THREADS := 6
msc_top_x4_ENV := $(X4_TOP_ENV)

$(X4_TOP)/floorplan.hash: $(X4_TOP_SLICE_LEF) $(X4_TOP_SLICE_LIB) $(X4_TOP_SLICE_FAST_LIB)

# SYNTHESIS
.PHONY: synth-top-x4
synth-top-x4: $(msc_top_x4_NETLIST)

X4_TOP_RTL = $(addprefix $(X4_SRC)/,$(TOP_RTL))

$(SYNTH_DIR)/msc_top_x4.hash: $(X4_SOURCES) FORCE
	$(call stamp,$(X4_TOP_RTL) constraints/msc_common.sdc $(TOP_SDC) $(SIGNOFF_SDC) $(TOOL_SCRIPTS),$(X4_SLOW_LIBS))

$(msc_top_x4_NETLIST): SLOW_LIBS := $(X4_SLOW_LIBS)
$(msc_top_x4_NETLIST): $(SYNTH_DIR)/msc_top_x4.hash
	$(call run_synth,msc_top_x4,$(X4_TOP_RTL),msc_slice_x4,$(TOP_SDC),$(@D))

# GDS
# The kit's cells of every flavour, and the derivative slice's own GDS.
X4_TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(X4_TOP_SLICE_LEF)
X4_TOP_CELL_GDS := $(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(X4_TOP)/final.gds: $(X4_TOP)/$(lastword $(msc_top_x4_STAGES)).done $(X4_SLICE)/final.gds flow/lib/gds.py
	klayout -zz -rd def_file=$(X4_TOP)/final.def -rd gds_file=$@ \
	  -rd technology=$(TOP_KIT)/KLayout/asap7.lyt -rd lef_files="$(X4_TOP_LEFS)" \
	  -rd cell_gds="$(X4_TOP_CELL_GDS)" -rd block_gds=$(X4_SLICE)/final.gds -rd block_cells=msc_slice_x4 \
	  -rd empty_cells="fakeram7_*" -r flow/lib/gds.py \
	  > $(X4_TOP)/gds.log 2>&1 || { tail -5 $(X4_TOP)/gds.log; exit 1; }

# ROUTED PARASITICS
# As the base's: OpenROAD's extraction with the platform's via resistances.
X4_TOP_ECO_RC := $(X4_TOP)/route_rc
X4_TOP_FINAL_RC := $(X4_TOP)/final_rc

$(X4_TOP_ECO_RC)/SS.spef $(X4_TOP_FINAL_RC)/SS.spef: TOP_LEFS := $(X4_TOP_LEFS)
$(X4_TOP_ECO_RC)/SS.spef: $(X4_TOP)/route.done
	$(call extract_top,$(X4_TOP)/route.def)

$(X4_TOP_FINAL_RC)/SS.spef: $(X4_TOP)/eco.done
	$(call extract_top,$(X4_TOP)/final.def)

$(X4_TOP)/eco.done: $(X4_TOP_ECO_RC)/SS.spef
$(X4_TOP)/eco.done: private export TOP_SPEF_DIR := $(X4_TOP_ECO_RC)

flow-msc_top_x4: $(X4_TOP)/final.gds $(X4_TOP_FINAL_RC)/SS.spef

# VIEWS
# The derivative top's own abstract and timing views, one corner a session,
# from constraints without set_driving_cell.
X4_TOP_VIEWS := $(X4_TOP)/abstract

$(X4_TOP_VIEWS)/msc_common.sdc: constraints/msc_common.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(X4_TOP_VIEWS)/msc_top.func.sdc: $(TOP_SDC) $(X4_TOP_VIEWS)/msc_common.sdc
	cp $< $@

$(X4_TOP_VIEWS)/msc_top_x4.%.lib: $(X4_TOP)/eco.done $(X4_TOP_FINAL_RC)/SS.spef $(X4_TOP_SLICE_TYPICAL_LIB) \
  flow/msc_top/abstract.tcl flow/msc_top/setup.tcl $(X4_TOP_SETTINGS) $(X4_TOP_VIEWS)/msc_top.func.sdc
	FLOW_DIR=$(X4_TOP) FLOW_PREVIOUS=eco TOP_VIEW_CORNER=$* $(X4_TOP_ENV) \
	  TOP_SDC=$(X4_TOP_VIEWS)/msc_top.func.sdc TOP_SPEF_DIR=$(X4_TOP_FINAL_RC) \
	  $(call run_pnr,flow/msc_top/abstract.tcl,$(X4_TOP_VIEWS)/$*.log)

$(X4_TOP_VIEWS)/msc_top_x4.lef: $(X4_TOP_VIEWS)/msc_top_x4.slow.lib

# PICTURES
# doc/images/top_x4_placed.png and top_x4_routed.png are generated here from
# the derivative's placed and routed top.
.PHONY: top-x4-pictures
top-x4-pictures: $(X4_TOP)/place.done $(X4_TOP)/$(lastword $(msc_top_x4_STAGES)).done
	mkdir -p doc/images
	for view in place:placed final:routed; do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(X4_TOP))/$${view%%:*}.def \
	    PICTURE_PNG=$(abspath doc/images)/top_x4_$${view##*:}.png TOP_SLICE_LEF=$(X4_TOP_SLICE_LEF) \
	    openroad -exit -no_init flow/msc_top/picture.tcl > $(X4_TOP)/picture.log 2>&1 \
	    || { tail -5 $(X4_TOP)/picture.log; exit 1; }; \
	done

# SUPPLY BUMPS
# signoff/msc_top_x4.power.toml is generated here from the derivative top's
# grid, and check-power-sources-x4 fails when the committed copy is stale.
X4_TOP_POWER_HEADER := \# Generated by make top-x4-power-sources from the derivative top's M9 straps and bump plan.

.PHONY: top-x4-power-sources check-power-sources-x4
top-x4-power-sources: $(X4_TOP)/pdn.done
	{ echo "$(X4_TOP_POWER_HEADER)"; cat $(X4_TOP)/pdn/power_sources.toml; } > signoff/msc_top_x4.power.toml

check-power-sources-x4: $(X4_TOP)/pdn.done
	{ echo "$(X4_TOP_POWER_HEADER)"; cat $(X4_TOP)/pdn/power_sources.toml; } | cmp -s - signoff/msc_top_x4.power.toml \
	  || { echo "check-power-sources-x4: signoff/msc_top_x4.power.toml is stale, run make top-x4-power-sources"; exit 1; }

# PATH CLASSES
# The worst setup path of each class that the larger outline lengthens, on
# the placed and the routed levels, in build/LEVEL/classes_STAGE.rpt.
.PHONY: classes-x4-place classes-x4-final
classes-x4-place: $(X4_SLICE)/place.done $(X4_TOP)/place.done flow/lib/class_report.tcl
	CLASS_LEVEL=msc_slice CLASS_REPORT=$(X4_SLICE)/classes_place.rpt FLOW_DIR=$(X4_SLICE) FLOW_PREVIOUS=place \
	  $(msc_slice_x4_ENV) $(call run_pnr,flow/lib/class_report.tcl,$(X4_SLICE)/classes_place.log)
	CLASS_LEVEL=msc_top CLASS_REPORT=$(X4_TOP)/classes_place.rpt FLOW_DIR=$(X4_TOP) FLOW_PREVIOUS=place \
	  $(X4_TOP_ENV) $(call run_pnr,flow/lib/class_report.tcl,$(X4_TOP)/classes_place.log)
	cat $(X4_SLICE)/classes_place.rpt $(X4_TOP)/classes_place.rpt

classes-x4-final: $(X4_SLICE_LAST).done $(X4_TOP)/eco.done $(X4_TOP_FINAL_RC)/SS.spef flow/lib/class_report.tcl
	CLASS_LEVEL=msc_slice CLASS_REPORT=$(X4_SLICE)/classes_final.rpt CLASS_SPEF=$(X4_SLICE)/final.spef FLOW_DIR=$(X4_SLICE) \
	  FLOW_PREVIOUS=$(notdir $(X4_SLICE_LAST)) $(msc_slice_x4_ENV) $(call run_pnr,flow/lib/class_report.tcl,$(X4_SLICE)/classes_final.log)
	CLASS_LEVEL=msc_top CLASS_REPORT=$(X4_TOP)/classes_final.rpt FLOW_DIR=$(X4_TOP) FLOW_PREVIOUS=eco TOP_SPEF_DIR=$(X4_TOP_FINAL_RC) \
	  $(X4_TOP_ENV) $(call run_pnr,flow/lib/class_report.tcl,$(X4_TOP)/classes_final.log)
	cat $(X4_SLICE)/classes_final.rpt $(X4_TOP)/classes_final.rpt

# SLVT REPORT AND SCAN WIRE DELAYS
# As the grade's: SLVT cells of each derivative level by unit and class, in
# build/LEVEL/vt.rpt, and each scan wire between a north pin and slices 2
# and 3, pin to pin, in build/msc_top_x4/scan_wires.rpt.
.PHONY: vt-report-x4 scan-wires-x4
vt-report-x4: $(X4_SLICE_LAST).done $(X4_TOP)/eco.done $(X4_TOP_FINAL_RC)/SS.spef flow/lib/vt_report.tcl
	VT_LEVEL=msc_slice VT_REPORT=$(X4_SLICE)/vt.rpt VT_SPEF=$(X4_SLICE)/final.spef FLOW_DIR=$(X4_SLICE) \
	  FLOW_PREVIOUS=$(notdir $(X4_SLICE_LAST)) $(msc_slice_x4_ENV) \
	  $(call run_pnr,flow/lib/vt_report.tcl,$(X4_SLICE)/vt.log)
	VT_LEVEL=msc_top VT_REPORT=$(X4_TOP)/vt.rpt FLOW_DIR=$(X4_TOP) FLOW_PREVIOUS=eco $(X4_TOP_ENV) \
	  TOP_SPEF_DIR=$(X4_TOP_FINAL_RC) $(call run_pnr,flow/lib/vt_report.tcl,$(X4_TOP)/vt.log)
	cat $(X4_SLICE)/vt.rpt $(X4_TOP)/vt.rpt

scan-wires-x4: $(X4_TOP)/eco.done $(X4_TOP_FINAL_RC)/SS.spef flow/msc_top/scan_wires.tcl
	FLOW_DIR=$(X4_TOP) FLOW_PREVIOUS=eco $(X4_TOP_ENV) TOP_SPEF_DIR=$(X4_TOP_FINAL_RC) \
	  SCAN_WIRE_REPORT=$(X4_TOP)/scan_wires.rpt $(call run_pnr,flow/msc_top/scan_wires.tcl,$(X4_TOP)/scan_wires.log)
	cat $(X4_TOP)/scan_wires.rpt
