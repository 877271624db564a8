# ECO 1 LAYOUT STAGES
# The ECO starts from the base's routed slice, keeps every cell where it is
# and rewires spare cells. Each stage runs flow/msc_slice_eco1/STAGE.tcl with
# its results in build/msc_slice_eco1/, stamped and sealed like the base's.
#
#   stage    reads                              writes
#   spares   base final.odb, patch gates        spares.tsv, the spare that takes each gate
#   connect  base final.odb, patch edits        connect.odb and .def, the patch connected and
#                                               the changed nets unrouted
#   route    connect.def                        route/wires.txt, the changed nets routed in a
#                                               scratch design where all else is held
#   splice   connect.odb, route/wires.txt       splice.odb, the new wires put into the connected
#                                               database, checked whole
#   finish   splice.odb                         final.odb/def/v/sdc/spef, timing of the changed
#                                               paths, the layout compared with the base's
#
# final.gds is streamed from final.def as the base's is.
FLOW_msc_slice_eco1_INPUTS := flow/msc_slice_eco1/stages.mk
ECO1_BASE_DB := build/msc_slice/final.odb
ECO1_BASE_DEF := build/msc_slice/final.def

$(ECO1_LAYOUT)/%.done $(ECO1_LAYOUT)/abstract/%: PNR_THREADS := 8

# SPARES
$(ECO1_LAYOUT)/spares.hash: FORCE $(ECO1)/patch.tsv $(SLICE_LAST).done
	$(call stamp,flow/msc_slice_eco1/spares.tcl $(FLOW_msc_slice_eco1_INPUTS) $(ECO1)/patch.tsv $(SLICE_LAST).done,msc_slice_eco1 spares)

$(ECO1_LAYOUT)/spares.done: $(ECO1_LAYOUT)/spares.hash
	FLOW_DIR=$(ECO1_LAYOUT) ECO_BASE_DB=$(ECO1_BASE_DB) ECO_PATCH_TSV=$(ECO1)/patch.tsv \
	  $(call run_pnr,flow/msc_slice_eco1/spares.tcl,$(ECO1_LAYOUT)/spares.log)
	$(call seal_stage,$(ECO1_LAYOUT),spares)

$(ECO1_SPARES): $(ECO1_LAYOUT)/spares.done

# CONNECT
$(ECO1_LAYOUT)/connect.hash: FORCE $(ECO1)/edits.tsv $(SLICE_LAST).done
	$(call stamp,flow/msc_slice_eco1/connect.tcl $(FLOW_msc_slice_eco1_INPUTS) $(ECO1)/edits.tsv $(SLICE_LAST).done,msc_slice_eco1 connect)

$(ECO1_LAYOUT)/connect.done: $(ECO1_LAYOUT)/connect.hash
	FLOW_DIR=$(ECO1_LAYOUT) ECO_BASE_DB=$(ECO1_BASE_DB) ECO_EDITS=$(ECO1)/edits.tsv \
	  $(call run_pnr,flow/msc_slice_eco1/connect.tcl,$(ECO1_LAYOUT)/connect.log)
	$(call seal_stage,$(ECO1_LAYOUT),connect)

# ROUTE
$(ECO1_LAYOUT)/route.hash: FORCE $(ECO1_LAYOUT)/connect.done
	$(call stamp,flow/msc_slice_eco1/route.tcl $(FLOW_msc_slice_eco1_INPUTS) $(ECO1_LAYOUT)/connect.done,msc_slice_eco1 route)

$(ECO1_LAYOUT)/route.done: $(ECO1_LAYOUT)/route.hash
	FLOW_DIR=$(ECO1_LAYOUT) $(call run_pnr,flow/msc_slice_eco1/route.tcl,$(ECO1_LAYOUT)/route.log)
	$(call seal_stage,$(ECO1_LAYOUT),route)

# SPLICE
$(ECO1_LAYOUT)/splice.hash: FORCE $(ECO1_LAYOUT)/route.done
	$(call stamp,flow/msc_slice_eco1/splice.tcl $(FLOW_msc_slice_eco1_INPUTS) $(ECO1_LAYOUT)/route.done,msc_slice_eco1 splice)

$(ECO1_LAYOUT)/splice.done: $(ECO1_LAYOUT)/splice.hash
	FLOW_DIR=$(ECO1_LAYOUT) $(call run_pnr,flow/msc_slice_eco1/splice.tcl,$(ECO1_LAYOUT)/splice.log)
	$(call seal_stage,$(ECO1_LAYOUT),splice)

# FINISH
# The final DEF may differ from the base's in the changed nets alone, and the
# final netlist must be the patched netlist that the equivalence check proves.
ECO1_FINISH_INPUTS := flow/msc_slice/setup.tcl flow/lib/routed.tcl constraints/msc_common.sdc \
  constraints/msc_slice.func.sdc eco/def_compare.py eco/patch.py $(ECO1)/msc_slice.v

$(ECO1_LAYOUT)/finish.hash: FORCE $(ECO1_LAYOUT)/splice.done $(ECO1)/msc_slice.v
	$(call stamp,flow/msc_slice_eco1/finish.tcl $(FLOW_msc_slice_eco1_INPUTS) $(ECO1_FINISH_INPUTS) $(ECO1_LAYOUT)/splice.done,msc_slice_eco1 finish)

$(ECO1_LAYOUT)/finish.done: $(ECO1_LAYOUT)/finish.hash
	FLOW_DIR=$(ECO1_LAYOUT) FLOW_PREVIOUS=splice $(call run_pnr,flow/msc_slice_eco1/finish.tcl,$(ECO1_LAYOUT)/finish.log)
	python3 eco/def_compare.py $(ECO1_BASE_DEF) $(ECO1_LAYOUT)/final.def --changed $(ECO1_LAYOUT)/connect/changed_nets.txt \
	  --held M5 M6 --report $(ECO1_LAYOUT)/finish/def_compare.rpt
	python3 eco/patch.py compare $(ECO1)/msc_slice.v $(ECO1_LAYOUT)/final.v
	$(call seal_stage,$(ECO1_LAYOUT),finish)

.PHONY: flow-msc_slice_eco1 $(foreach stage,spares connect route splice finish,flow-msc_slice_eco1-$(stage))
$(foreach stage,spares connect route splice finish,$(eval flow-msc_slice_eco1-$(stage): $(ECO1_LAYOUT)/$(stage).done))

# GDS
# Streamed with the base's script, layer map and cell layouts.
$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/finish.done flow/lib/gds.py
	klayout -zz -rd def_file=$(ECO1_LAYOUT)/final.def -rd gds_file=$@ \
	  -rd technology=$(SLICE_KIT)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
	  -rd cell_gds="$(SLICE_CELL_GDS)" -rd empty_cells="fakeram7_*" -r flow/lib/gds.py \
	  > $(ECO1_LAYOUT)/gds.log 2>&1 || { tail -5 $(ECO1_LAYOUT)/gds.log; exit 1; }

# ABSTRACT
# The base's view script, one corner a session, on the ECO's final database
# and extraction.
ECO1_VIEWS := $(ECO1_LAYOUT)/abstract

$(ECO1_VIEWS)/msc_common.sdc: constraints/msc_common.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO1_VIEWS)/msc_slice.func.sdc: constraints/msc_slice.func.sdc $(ECO1_VIEWS)/msc_common.sdc
	cp $< $@

$(ECO1_VIEWS)/msc_slice.%.lib: $(ECO1_LAYOUT)/finish.done flow/msc_slice/abstract.tcl \
  flow/msc_slice/setup.tcl $(ECO1_VIEWS)/msc_slice.func.sdc
	FLOW_DIR=$(ECO1_LAYOUT) FLOW_PREVIOUS=final SLICE_CORNERS=$* SLICE_SDC=$(ECO1_VIEWS)/msc_slice.func.sdc \
	  $(call run_pnr,flow/msc_slice/abstract.tcl,$(ECO1_VIEWS)/$*.log)

$(ECO1_VIEWS)/msc_slice.lef: $(ECO1_VIEWS)/msc_slice.slow.lib

.PHONY: abstract-msc_slice_eco1
abstract-msc_slice_eco1: $(ECO1_VIEWS)/msc_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(ECO1_VIEWS)/msc_slice.$(corner).lib)

flow-msc_slice_eco1: $(ECO1_LAYOUT)/final.gds abstract-msc_slice_eco1

# PICTURE
# doc/images/eco1_cfg.png is generated here: the config unit's area with the
# changed nets' wires alone.
.PHONY: eco1-picture
eco1-picture: $(ECO1_LAYOUT)/finish.done flow/msc_slice_eco1/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_LAYOUT)/final.def PICTURE_NETS=$(ECO1_LAYOUT)/connect/changed_nets.txt \
	  PICTURE_PNG=doc/images/eco1_cfg.png openroad -exit -no_init flow/msc_slice_eco1/picture.tcl \
	  > $(ECO1_LAYOUT)/picture.log 2>&1 || { tail -5 $(ECO1_LAYOUT)/picture.log; exit 1; }
