# SLICE OF THE 256-ROW DERIVATIVE
# The base slice's stages on the derivative's RTL (build/x4/src), with a
# floorplan and supply grid of its own and the derivative's constraints and
# settings. Its results go to build/msc_slice_x4/.
X4_SLICE := build/msc_slice_x4
X4_SLICE_SDC := constraints/msc_slice_x4.func.sdc
X4_SLICE_SETTINGS := flow/msc_slice_x4/settings.tcl
X4_SRAMS := fakeram7_256x256 fakeram7_256x32

msc_slice_x4_STAGES := $(msc_slice_STAGES)
msc_slice_x4_SCRIPTS := msc_slice
X4_SLICE_LAST := $(X4_SLICE)/$(lastword $(msc_slice_x4_STAGES))

FLOW_msc_slice_x4_INPUTS := $(filter-out constraints/msc_slice.func.sdc,$(FLOW_msc_slice_INPUTS)) \
  $(X4_SLICE_SDC) $(X4_SLICE_SETTINGS) $(PNR_HOOKS) flow/msc_slice_x4/stages.mk
$(foreach stage,$(msc_slice_STAGES),$(eval FLOW_msc_slice_x4_$(stage)_INPUTS := $(FLOW_msc_slice_$(stage)_INPUTS)))

$(X4_SLICE)/%.done $(X4_SLICE)/abstract/%: PNR_THREADS := 8
msc_slice_x4_ENV := SLICE_SDC=$(X4_SLICE_SDC) FLOW_SETTINGS=$(X4_SLICE_SETTINGS) FLOW_HOOKS=$(PNR_HOOKS)
$(X4_SLICE)/eco.done: private export SLICE_CORNERS := slow

# SYNTHESIS
# The slow corner's cells as for the base, with the derivative's SRAMs.
X4_SLOW_LIBS := $(filter-out %/fakeram7_64x256.lib %/fakeram7_64x21.lib,$(SLOW_LIBS)) \
  $(foreach sram,$(X4_SRAMS),$(ASAP7_LIB)/$(sram).lib)
X4_SLICE_RTL = $(addprefix $(X4_SRC)/,$(SLICE_RTL))
X4_SLICE_NETLIST := $(SYNTH_DIR)/msc_slice_x4/msc_slice_x4.v

.PHONY: synth-slice-x4
synth-slice-x4: $(X4_SLICE_NETLIST)

$(SYNTH_DIR)/msc_slice_x4.hash: $(X4_SOURCES) FORCE
	$(call stamp,$(X4_SLICE_RTL) constraints/msc_common.sdc $(X4_SLICE_SDC) $(SIGNOFF_SDC) $(TOOL_SCRIPTS),$(X4_SLOW_LIBS))

$(X4_SLICE_NETLIST): SLOW_LIBS := $(X4_SLOW_LIBS)
$(X4_SLICE_NETLIST): $(SYNTH_DIR)/msc_slice_x4.hash
	$(call run_synth,msc_slice_x4,$(X4_SLICE_RTL),,$(X4_SLICE_SDC),$(@D))

# ABSTRACT
# As the base's: one session a corner, from constraints without
# set_driving_cell.
X4_SLICE_VIEWS := $(X4_SLICE)/abstract

$(X4_SLICE_VIEWS)/msc_common.sdc: constraints/msc_common.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(X4_SLICE_VIEWS)/msc_slice_x4.func.sdc: $(X4_SLICE_SDC) $(X4_SLICE_VIEWS)/msc_common.sdc
	cp $< $@

$(X4_SLICE_VIEWS)/msc_slice_x4.%.lib: $(X4_SLICE_LAST).done flow/msc_slice/abstract.tcl \
  flow/msc_slice/setup.tcl $(X4_SLICE_SETTINGS) $(X4_SLICE_VIEWS)/msc_slice_x4.func.sdc
	FLOW_DIR=$(X4_SLICE) FLOW_PREVIOUS=$(notdir $(X4_SLICE_LAST)) SLICE_CORNERS=$* \
	  SLICE_SDC=$(X4_SLICE_VIEWS)/msc_slice_x4.func.sdc FLOW_SETTINGS=$(X4_SLICE_SETTINGS) \
	  $(call run_pnr,flow/msc_slice/abstract.tcl,$(X4_SLICE_VIEWS)/$*.log)

$(X4_SLICE_VIEWS)/msc_slice_x4.lef: $(X4_SLICE_VIEWS)/msc_slice_x4.slow.lib

.PHONY: abstract-msc_slice_x4
abstract-msc_slice_x4: $(X4_SLICE_VIEWS)/msc_slice_x4.lef \
  $(foreach corner,$(SLICE_VIEW_CORNERS),$(X4_SLICE_VIEWS)/msc_slice_x4.$(corner).lib)

# GDS
X4_SLICE_LEFS := $(filter-out %/fakeram7_64x256.lef %/fakeram7_64x21.lef,$(SLICE_LEFS)) \
  $(foreach sram,$(X4_SRAMS),$(SLICE_KIT)/lef/$(sram).lef)

$(X4_SLICE)/final.gds: $(X4_SLICE_LAST).done flow/lib/gds.py
	klayout -zz -rd def_file=$(X4_SLICE)/final.def -rd gds_file=$@ \
	  -rd technology=$(SLICE_KIT)/KLayout/asap7.lyt -rd lef_files="$(X4_SLICE_LEFS)" \
	  -rd cell_gds="$(SLICE_CELL_GDS)" -rd empty_cells="fakeram7_*" -r flow/lib/gds.py \
	  > $(X4_SLICE)/gds.log 2>&1 || { tail -5 $(X4_SLICE)/gds.log; exit 1; }

flow-msc_slice_x4: $(X4_SLICE)/final.gds

# PICTURES
# doc/images/slice_x4_placed.png and slice_x4_routed.png are generated here
# from the derivative's placed and routed slice.
.PHONY: slice-x4-pictures
slice-x4-pictures: $(X4_SLICE)/place.done $(X4_SLICE_LAST).done
	mkdir -p doc/images
	for view in place:placed final:routed; do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(X4_SLICE)/$${view%%:*}.def PICTURE_PNG=doc/images/slice_x4_$${view##*:}.png \
	    PICTURE_MACROS="$(X4_SRAMS)" openroad -exit -no_init flow/lib/picture.tcl \
	    > $(X4_SLICE)/picture.log 2>&1 || { tail -5 $(X4_SLICE)/picture.log; exit 1; }; \
	done
