# SLICE LAYOUT STAGES
# Each stage runs flow/msc_slice/STAGE.tcl on the database of the stage before
# and leaves STAGE.odb and STAGE.def (and the folder STAGE/ for reports) in
# build/msc_slice/. The first stage reads the synthesized netlist.
#
#   stage      reads                          writes
#   floorplan  netlist, func constraints      outline, rows, tracks, macros, taps, pins
#   pdn        floorplan.odb                  M1/M2 rails, M5/M6 straps, SRAM grids
#   place      pdn.odb                        scan swap and stitch, placement, repair,
#                                             place.v, place/scan_chains.txt
#   cts        place.odb                      clock tree, SRAM clock buffers, setup
#                                             and hold repair at both corners
#   route      cts.odb                        global route and repair, detailed route,
#                                             fill
#   eco        route.odb                      last setup and slew repairs on the routed
#                                             database at the slow corner
#   eco_hold   eco.odb                        last hold and slew repairs at both
#                                             corners, final.odb/def/v/sdc/spef
#
# final.gds is streamed from final.def with the kit's cell layouts.
msc_slice_STAGES := floorplan pdn place cts route eco eco_hold
FLOW_msc_slice_INPUTS := constraints/msc_common.sdc constraints/msc_slice.func.sdc \
  flow/msc_slice/setup.tcl flow/lib/scan.tcl flow/lib/repair.tcl flow/msc_slice/stages.mk
SLICE_LAST := build/msc_slice/$(lastword $(msc_slice_STAGES))

# Files that a stage sources besides setup.tcl. The hold pass is eco.tcl run
# again, so an edit that changes only that pass must redo it even when the
# setup pass comes out the same.
FLOW_msc_slice_floorplan_INPUTS := flow/lib/floorplan.tcl
FLOW_msc_slice_place_INPUTS := flow/lib/clock_gates.tcl flow/lib/spares.tcl
FLOW_msc_slice_cts_INPUTS := flow/lib/clock_gates.tcl
FLOW_msc_slice_route_INPUTS := flow/lib/routed.tcl
FLOW_msc_slice_eco_INPUTS := flow/lib/routed.tcl flow/lib/eco.tcl
FLOW_msc_slice_eco_hold_INPUTS := flow/msc_slice/eco.tcl $(FLOW_msc_slice_eco_INPUTS)

build/msc_slice/%.done build/msc_slice/abstract/%: PNR_THREADS := 8

# The setup ECO loads the slow corner alone, so that the port budgets count
# from that corner's own reference register as at sign-off. The setting is
# private, since the stages before would otherwise inherit it.
build/msc_slice/eco.done: private export SLICE_CORNERS := slow

# ABSTRACT
# The top reads the routed slice as a LEF and one Liberty view per corner. Each
# corner has a session of its own, and the views are written from constraints
# without set_driving_cell, whose input cell would add its delay to every arc.
SLICE_VIEWS := build/msc_slice/abstract
SLICE_VIEW_CORNERS := slow typical fast

$(SLICE_VIEWS)/msc_common.sdc: constraints/msc_common.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(SLICE_VIEWS)/msc_slice.func.sdc: constraints/msc_slice.func.sdc $(SLICE_VIEWS)/msc_common.sdc
	cp $< $@

$(SLICE_VIEWS)/msc_slice.%.lib: $(SLICE_LAST).done flow/msc_slice/abstract.tcl \
  flow/msc_slice/setup.tcl $(SLICE_VIEWS)/msc_slice.func.sdc
	FLOW_DIR=build/msc_slice FLOW_PREVIOUS=$(notdir $(SLICE_LAST)) SLICE_CORNERS=$* SLICE_SDC=$(SLICE_VIEWS)/msc_slice.func.sdc \
	  $(call run_pnr,flow/msc_slice/abstract.tcl,$(SLICE_VIEWS)/$*.log)

# The LEF comes out of the slow corner's session.
$(SLICE_VIEWS)/msc_slice.lef: $(SLICE_VIEWS)/msc_slice.slow.lib

.PHONY: abstract-msc_slice
abstract-msc_slice: $(SLICE_VIEWS)/msc_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/msc_slice.$(corner).lib)

# PICTURE
# doc/images/slice_placed.png is generated here from the placed slice.
.PHONY: slice-picture
slice-picture: build/msc_slice/place.done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/msc_slice/place.def PICTURE_PNG=doc/images/slice_placed.png \
	  PICTURE_MACROS="fakeram7_64x256 fakeram7_64x21" openroad -exit -no_init flow/lib/picture.tcl \
	  > build/msc_slice/picture.log 2>&1 || { tail -5 build/msc_slice/picture.log; exit 1; }

# GDS
# The layout is streamed with the platform's layer map, its cells kept as
# instances of the kit's layouts. The SRAMs have no layout in the kit and stay
# empty cells, which the checks read from their LEF.
SLICE_KIT := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(SLICE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_KIT)/lef/fakeram7_64x256.lef $(SLICE_KIT)/lef/fakeram7_64x21.lef
SLICE_CELL_GDS := $(foreach vt,R L SL,$(SLICE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/msc_slice/final.gds: $(SLICE_LAST).done flow/lib/gds.py
	klayout -zz -rd def_file=build/msc_slice/final.def -rd gds_file=$@ \
	  -rd technology=$(SLICE_KIT)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
	  -rd cell_gds="$(SLICE_CELL_GDS)" -rd empty_cells="fakeram7_*" -r flow/lib/gds.py \
	  > build/msc_slice/gds.log 2>&1 || { tail -5 build/msc_slice/gds.log; exit 1; }

flow-msc_slice: build/msc_slice/final.gds

# doc/images/slice_routed.png is generated here from the routed slice.
.PHONY: slice-routed-picture
slice-routed-picture: $(SLICE_LAST).done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/msc_slice/final.def PICTURE_PNG=doc/images/slice_routed.png \
	  PICTURE_MACROS="fakeram7_64x256 fakeram7_64x21" openroad -exit -no_init flow/lib/picture.tcl \
	  > build/msc_slice/routed_picture.log 2>&1 || { tail -5 build/msc_slice/routed_picture.log; exit 1; }
