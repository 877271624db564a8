# TOP OF ECO 1
# ECO 1 changes metal inside the slice alone. The top keeps the base's cells
# and wires, so its database, DEF, netlist and parasitics are the base's,
# copied into build/msc_top_eco1/. The GDS is merged again with the ECO
# slice's GDS, and the top's timing views are written again on the ECO
# slice's views, one corner a session as for the base.
TOP_ECO1 := build/msc_top_eco1
SLICE_ECO1_VIEWS := build/msc_slice_eco1/abstract
TOP_ECO1_SLICE_LEF := $(SLICE_ECO1_VIEWS)/msc_slice.lef
TOP_ECO1_SLICE_GDS := build/msc_slice_eco1/final.gds
TOP_ECO1_BASE := build/msc_top/final.odb build/msc_top/final.def build/msc_top/final.v build/msc_top/final.sdc \
  $(TOP_FINAL_RC)/SS.spef $(TOP_FINAL_RC)/TT.spef $(TOP_FINAL_RC)/FF.spef

$(TOP_ECO1)/copy.hash: FORCE build/msc_top/eco.done $(TOP_FINAL_RC)/SS.spef
	$(call stamp,$(TOP_ECO1_BASE),msc_top_eco1 copy)

# The copy of the base's final database also stands as eco.odb, the name
# under which the top's setup script reads a routed top.
$(TOP_ECO1)/copy.done: $(TOP_ECO1)/copy.hash
	rm -rf $(TOP_ECO1)/final.* $(TOP_ECO1)/eco.odb $(TOP_ECO1)/final_rc
	mkdir -p $(TOP_ECO1)/final_rc
	cp build/msc_top/final.odb build/msc_top/final.def build/msc_top/final.v build/msc_top/final.sdc $(TOP_ECO1)/
	cp build/msc_top/final.odb $(TOP_ECO1)/eco.odb
	cp $(TOP_FINAL_RC)/SS.spef $(TOP_FINAL_RC)/TT.spef $(TOP_FINAL_RC)/FF.spef $(TOP_ECO1)/final_rc/
	touch $@

$(TOP_ECO1)/gds.hash: FORCE $(TOP_ECO1)/copy.done $(TOP_ECO1_SLICE_GDS) $(TOP_ECO1_SLICE_LEF)
	$(call stamp,$(TOP_ECO1)/final.def $(TOP_ECO1_SLICE_GDS) $(TOP_ECO1_SLICE_LEF) flow/lib/gds.py,msc_top_eco1 gds)

$(TOP_ECO1)/final.gds: $(TOP_ECO1)/gds.hash
	klayout -zz -rd def_file=$(TOP_ECO1)/final.def -rd gds_file=$@ \
	  -rd technology=$(TOP_KIT)/KLayout/asap7.lyt \
	  -rd lef_files="$(filter-out $(TOP_SLICE_LEF),$(TOP_LEFS)) $(TOP_ECO1_SLICE_LEF)" \
	  -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds=$(TOP_ECO1_SLICE_GDS) -rd block_cells=msc_slice \
	  -rd empty_cells="fakeram7_*" -r flow/lib/gds.py \
	  > $(TOP_ECO1)/gds.log 2>&1 || { tail -5 $(TOP_ECO1)/gds.log; exit 1; }

# TIMING VIEWS
$(TOP_ECO1)/views.hash: FORCE $(TOP_ECO1)/copy.done $(TOP_ECO1_SLICE_LEF) $(TOP_VIEWS)/msc_top.func.sdc $(TOP_VIEWS)/msc_common.sdc
	$(call stamp,$(TOP_ECO1)/final.odb $(wildcard $(SLICE_ECO1_VIEWS)/msc_slice.*) \
	  $(TOP_VIEWS)/msc_top.func.sdc $(TOP_VIEWS)/msc_common.sdc flow/msc_top/abstract.tcl flow/msc_top/setup.tcl \
	  flow/msc_top/settings.tcl,msc_top_eco1 views)

$(TOP_ECO1)/abstract/msc_top.%.lib: $(TOP_ECO1)/views.hash $(TOP_VIEWS)/msc_top.func.sdc
	FLOW_DIR=$(TOP_ECO1) FLOW_PREVIOUS=eco TOP_VIEW_CORNER=$* TOP_SDC=$(TOP_VIEWS)/msc_top.func.sdc \
	  TOP_SPEF_DIR=$(TOP_ECO1)/final_rc TOP_SLICE_LEF=$(TOP_ECO1_SLICE_LEF) \
	  TOP_SLICE_LIB=$(SLICE_ECO1_VIEWS)/msc_slice.slow.lib TOP_SLICE_FAST_LIB=$(SLICE_ECO1_VIEWS)/msc_slice.fast.lib \
	  TOP_SLICE_TYPICAL_LIB=$(SLICE_ECO1_VIEWS)/msc_slice.typical.lib \
	  $(call run_pnr,flow/msc_top/abstract.tcl,$(TOP_ECO1)/abstract.$*.log)

$(TOP_ECO1)/abstract/msc_top.lef: $(TOP_ECO1)/abstract/msc_top.slow.lib

.PHONY: flow-msc_top_eco1
flow-msc_top_eco1: $(TOP_ECO1)/final.gds $(TOP_ECO1)/abstract/msc_top.lef \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_ECO1)/abstract/msc_top.$(corner).lib)
