# SLICE OF THE 1.2 GHZ GRADE
# The slice's own stages and scripts, on the RTL as ECO 1 left it,
# synthesized for 833 ps, with the grade's constraints and settings. Its
# results go to build/msc_slice_1200/.
GRADE_SLICE := build/msc_slice_1200
GRADE_SLICE_SDC := constraints/msc_slice_1200.func.sdc
GRADE_SLICE_SETTINGS := flow/msc_slice_1200/settings.tcl

msc_slice_1200_STAGES := $(msc_slice_STAGES)
msc_slice_1200_SCRIPTS := msc_slice
msc_slice_1200_NETLIST := $(SYNTH_DIR)/msc_slice_1200/msc_slice.v
GRADE_SLICE_LAST := $(GRADE_SLICE)/$(lastword $(msc_slice_1200_STAGES))

FLOW_msc_slice_1200_INPUTS := $(filter-out constraints/msc_slice.func.sdc,$(FLOW_msc_slice_INPUTS)) \
  $(GRADE_SLICE_SDC) $(GRADE_SLICE_SETTINGS) flow/msc_slice_1200/stages.mk
$(foreach stage,$(msc_slice_STAGES),$(eval FLOW_msc_slice_1200_$(stage)_INPUTS := $(FLOW_msc_slice_$(stage)_INPUTS)))

$(GRADE_SLICE)/%.done $(GRADE_SLICE)/abstract/%: PNR_THREADS := 8
msc_slice_1200_ENV := SLICE_SDC=$(GRADE_SLICE_SDC) FLOW_SETTINGS=$(GRADE_SLICE_SETTINGS)
$(GRADE_SLICE)/eco.done: private export SLICE_CORNERS := slow

# SYNTHESIS
.PHONY: synth-slice-1200
synth-slice-1200: $(msc_slice_1200_NETLIST)

$(SYNTH_DIR)/msc_slice_1200.hash: $(ECO1_SOURCES) FORCE
	$(call stamp,$(ECO1_SLICE_RTL) constraints/msc_common.sdc $(GRADE_SLICE_SDC) $(SIGNOFF_SDC) $(TOOL_SCRIPTS),$(SLOW_LIBS))

$(msc_slice_1200_NETLIST): $(SYNTH_DIR)/msc_slice_1200.hash
	$(call run_synth,msc_slice,$(ECO1_SLICE_RTL),,$(GRADE_SLICE_SDC),$(@D))

# ABSTRACT
# As the base's: one session a corner, from constraints without
# set_driving_cell.
GRADE_SLICE_VIEWS := $(GRADE_SLICE)/abstract

$(GRADE_SLICE_VIEWS)/msc_common.sdc: constraints/msc_common.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(GRADE_SLICE_VIEWS)/msc_slice_1200.func.sdc: $(GRADE_SLICE_SDC) $(GRADE_SLICE_VIEWS)/msc_common.sdc
	cp $< $@

$(GRADE_SLICE_VIEWS)/msc_slice.%.lib: $(GRADE_SLICE_LAST).done flow/msc_slice/abstract.tcl \
  flow/msc_slice/setup.tcl $(GRADE_SLICE_SETTINGS) $(GRADE_SLICE_VIEWS)/msc_slice_1200.func.sdc
	FLOW_DIR=$(GRADE_SLICE) FLOW_PREVIOUS=$(notdir $(GRADE_SLICE_LAST)) SLICE_CORNERS=$* \
	  SLICE_SDC=$(GRADE_SLICE_VIEWS)/msc_slice_1200.func.sdc FLOW_SETTINGS=$(GRADE_SLICE_SETTINGS) \
	  $(call run_pnr,flow/msc_slice/abstract.tcl,$(GRADE_SLICE_VIEWS)/$*.log)

$(GRADE_SLICE_VIEWS)/msc_slice.lef: $(GRADE_SLICE_VIEWS)/msc_slice.slow.lib

.PHONY: abstract-msc_slice_1200
abstract-msc_slice_1200: $(GRADE_SLICE_VIEWS)/msc_slice.lef \
  $(foreach corner,$(SLICE_VIEW_CORNERS),$(GRADE_SLICE_VIEWS)/msc_slice.$(corner).lib)

# GDS
$(GRADE_SLICE)/final.gds: $(GRADE_SLICE_LAST).done flow/lib/gds.py
	klayout -zz -rd def_file=$(GRADE_SLICE)/final.def -rd gds_file=$@ \
	  -rd technology=$(SLICE_KIT)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
	  -rd cell_gds="$(SLICE_CELL_GDS)" -rd empty_cells="fakeram7_*" -r flow/lib/gds.py \
	  > $(GRADE_SLICE)/gds.log 2>&1 || { tail -5 $(GRADE_SLICE)/gds.log; exit 1; }

flow-msc_slice_1200: $(GRADE_SLICE)/final.gds

# PICTURES
# doc/images/slice_1200_placed.png and slice_1200_routed.png are generated
# here from the grade's placed and routed slice.
.PHONY: slice-1200-pictures
slice-1200-pictures: $(GRADE_SLICE)/place.done $(GRADE_SLICE_LAST).done
	mkdir -p doc/images
	for view in place:placed final:routed; do \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_SLICE)/$${view%%:*}.def PICTURE_PNG=doc/images/slice_1200_$${view##*:}.png \
	    PICTURE_MACROS="fakeram7_64x256 fakeram7_64x21" openroad -exit -no_init flow/lib/picture.tcl \
	    > $(GRADE_SLICE)/picture.log 2>&1 || { tail -5 $(GRADE_SLICE)/picture.log; exit 1; }; \
	done
