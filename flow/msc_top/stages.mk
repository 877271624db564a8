# TOP LAYOUT
# Each stage leaves STAGE.odb and STAGE.def in build/msc_top/. The pdn stage adds
# pdn/power_sources.toml, place adds place/ with its timing, congestion and
# scan chain reports, and cts, route and eco add their report folders. The
# eco stage also writes final.odb, final.def, final.v, final.sdc and
# final.spef, and final.gds is merged from final.def below. final_rc/ holds
# OpenROAD's extraction of final.def, which the own checks and the hand-off read.
msc_top_STAGES := floorplan pins pdn place cts route eco

build/msc_top/%.done: PNR_THREADS := 6

# The slice enters the top as its abstract: the LEF, the slow timing view and,
# behind the clock tree, the fast one.
TOP_SLICE_LEF ?= build/msc_slice/abstract/msc_slice.lef
TOP_SLICE_LIB ?= build/msc_slice/abstract/msc_slice.slow.lib
TOP_SLICE_FAST_LIB ?= build/msc_slice/abstract/msc_slice.fast.lib
TOP_SLICE_TYPICAL_LIB ?= build/msc_slice/abstract/msc_slice.typical.lib
TOP_SLICE_VIEWS ?= $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
TOP_SDC := constraints/msc_top.func.sdc

FLOW_msc_top_INPUTS := constraints/msc_common.sdc $(TOP_SDC) flow/msc_top/setup.tcl flow/msc_top/settings.tcl \
  flow/lib/scan.tcl flow/lib/repair.tcl $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)

# Files that a stage sources besides setup.tcl
FLOW_msc_top_place_INPUTS := flow/lib/clock_gates.tcl flow/lib/spares.tcl
FLOW_msc_top_route_INPUTS := flow/lib/routed.tcl
FLOW_msc_top_eco_INPUTS := flow/lib/routed.tcl flow/lib/eco.tcl

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TOP_SLICE_LEF TOP_SLICE_LIB TOP_SLICE_FAST_LIB TOP_SLICE_TYPICAL_LIB TOP_SDC

build/msc_top/floorplan.hash: $(TOP_SLICE_VIEWS)

# PICTURE
# doc/images/top_placed.png is generated here from the placed top.
.PHONY: top-picture
top-picture: build/msc_top/place.done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath build/msc_top/place.def) \
	  PICTURE_PNG=$(abspath doc/images/top_placed.png) \
	  openroad -exit -no_init flow/msc_top/picture.tcl > build/msc_top/picture.log 2>&1 \
	  || { tail -5 build/msc_top/picture.log; exit 1; }

# GDS
# The top is streamed with the platform's layer map. The kit's cells fill the
# DEF's cell placeholders and the slice's own GDS fills msc_slice. The SRAMs
# inside the slice have no layout in the kit and stay empty cells.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SLICE_LEF)
TOP_CELL_GDS := $(foreach vt,R L,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_SLICE_GDS ?= build/msc_slice/final.gds

build/msc_top/final.gds: build/msc_top/$(lastword $(msc_top_STAGES)).done $(TOP_SLICE_GDS) flow/lib/gds.py
	klayout -zz -rd def_file=build/msc_top/final.def -rd gds_file=$@ \
	  -rd technology=$(TOP_KIT)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	  -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds=$(TOP_SLICE_GDS) -rd block_cells=msc_slice \
	  -rd empty_cells="fakeram7_*" -r flow/lib/gds.py \
	  > build/msc_top/gds.log 2>&1 || { tail -5 build/msc_top/gds.log; exit 1; }


# ROUTED PARASITICS
# The ECO times the routed top on OpenROAD's extraction of route.def, with the
# platform's via resistances, as sign-off extracts it. The router's own
# extraction gives the upper clock nets and the spine's long wires about a
# fifth less wire delay, so the mean clock arrival that the port budgets count
# from came out 25 ps early at the slow corner. The final layout is extracted
# the same way for the project's own checks and the hand-off. The kit has one
# set of rules, so both corners read the same file.
TOP_ECO_RC := build/msc_top/route_rc
TOP_FINAL_RC := build/msc_top/final_rc
TOP_VIA_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3   # setRC.tcl's, in ohms

# $(call extract_top,def)
define extract_top
	rm -rf $(@D) && mkdir -p $(@D)
	{ for lef in $(TOP_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $(1)"; \
	  echo 'foreach {layer ohms} {$(TOP_VIA_OHMS)} { [[ord::get_db_tech] findLayer $$layer] setResistance $$ohms }'; \
	  echo "extract_parasitics -ext_model_file $(TOP_KIT)/rcx_patterns.rules"; \
	  echo "write_spef $@"; } > $(@D)/extract.tcl
	openroad -exit -no_init -threads $(PNR_THREADS) $(@D)/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -5 $(@D)/extract.log; exit 1; }
	cp $@ $(@D)/FF.spef
	cp $@ $(@D)/TT.spef
endef

$(TOP_ECO_RC)/SS.spef: build/msc_top/route.done
	$(call extract_top,build/msc_top/route.def)

$(TOP_FINAL_RC)/SS.spef: build/msc_top/eco.done
	$(call extract_top,build/msc_top/final.def)

build/msc_top/eco.done: $(TOP_ECO_RC)/SS.spef
build/msc_top/eco.done: private export TOP_SPEF_DIR := $(TOP_ECO_RC)

flow-msc_top: build/msc_top/final.gds $(TOP_FINAL_RC)/SS.spef

# doc/images/top_routed.png is generated here from the routed top.
.PHONY: top-routed-picture
top-routed-picture: build/msc_top/$(lastword $(msc_top_STAGES)).done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath build/msc_top/final.def) \
	  PICTURE_PNG=$(abspath doc/images/top_routed.png) \
	  openroad -exit -no_init flow/msc_top/picture.tcl > build/msc_top/routed_picture.log 2>&1 \
	  || { tail -5 build/msc_top/routed_picture.log; exit 1; }

# FLOORPLAN CHECK
CHECK_SLICE_DEF ?= build/msc_slice/place.def
CHECK_SLICE_DONE ?= build/msc_slice/place.done
CHECK_TOP_DEF ?= build/msc_top/place.def
CHECK_TOP_DONE ?= build/msc_top/place.done

# $(call check_floorplan,level,def,log)
define check_floorplan
	( CHECK_LEVEL=$(1) CHECK_DEF=$(abspath $(2)) \
	  openroad -exit -no_init tests/check_floorplan.tcl > $(3) 2>&1; status=$$?; \
	  grep -e '^FAIL' -e 'passed,' $(3) | head -40; exit $$status )
endef

.PHONY: check-floorplan check-floorplan-fails check-floorplan-fails-mirrored check-floorplan-fails-spare-clock
check-floorplan: $(CHECK_SLICE_DONE) $(CHECK_TOP_DONE)
	$(call check_floorplan,slice,$(CHECK_SLICE_DEF),build/msc_top/check_slice.log)
	$(call check_floorplan,top,$(CHECK_TOP_DEF),build/msc_top/check_top.log)

# The bad cases mirror u_slice1 in the placed top, and clock one spare flop of
# the placed slice from clk, off its tie. The check must reject both.
check-floorplan-fails: check-floorplan-fails-mirrored check-floorplan-fails-spare-clock

check-floorplan-fails-mirrored: $(CHECK_TOP_DONE)
	sed -f tests/cases/top_slice1_mirrored.sed $(CHECK_TOP_DEF) > build/msc_top/check_bad.def
	CHECK_LEVEL=top CHECK_DEF=$(abspath build/msc_top/check_bad.def) \
	  openroad -exit -no_init tests/check_floorplan.tcl > build/msc_top/check_bad.log 2>&1 \
	  && { echo "check-floorplan-fails: a mirrored u_slice1 passed"; exit 1; } || true
	grep -e '^FAIL' -e 'passed,' build/msc_top/check_bad.log | head -20
	grep -q '^FAIL top: u_slice1 is MY, not R0' build/msc_top/check_bad.log

check-floorplan-fails-spare-clock: $(CHECK_SLICE_DONE)
	sed -f tests/cases/slice_spare_flop_clocked.sed $(CHECK_SLICE_DEF) > build/msc_top/check_bad_spare.def
	! cmp -s $(CHECK_SLICE_DEF) build/msc_top/check_bad_spare.def \
	  || { echo "check-floorplan-fails: tests/cases/slice_spare_flop_clocked.sed changes nothing"; exit 1; }
	CHECK_LEVEL=slice CHECK_DEF=$(abspath build/msc_top/check_bad_spare.def) \
	  openroad -exit -no_init tests/check_floorplan.tcl > build/msc_top/check_bad_spare.log 2>&1 \
	  && { echo "check-floorplan-fails: a spare flop on clk passed"; exit 1; } || true
	grep -e '^FAIL' -e 'passed,' -e '^  spare' -e ' spare flops' build/msc_top/check_bad_spare.log | head -20
	grep -q '^FAIL slice: 1 flops are on no chain' build/msc_top/check_bad_spare.log
	grep -q '^  spare_g5_dff0 is on no chain, and its clock is not on a tie' build/msc_top/check_bad_spare.log

# SUPPLY BUMPS
# signoff/msc_top.power.toml is generated here from the top's grid.
# check-power-sources fails when the committed copy no longer matches the grid,
# as it did once the die had shrunk and a row of VSS bumps lay beyond its edge.
TOP_POWER_HEADER := \# Generated by make top-power-sources from the top's M9 straps and bump plan.

.PHONY: top-power-sources check-power-sources
top-power-sources: build/msc_top/pdn.done
	{ echo "$(TOP_POWER_HEADER)"; cat build/msc_top/pdn/power_sources.toml; } > signoff/msc_top.power.toml

check-power-sources: build/msc_top/pdn.done
	{ echo "$(TOP_POWER_HEADER)"; cat build/msc_top/pdn/power_sources.toml; } | cmp -s - signoff/msc_top.power.toml \
	  || { echo "check-power-sources: signoff/msc_top.power.toml is stale, run make top-power-sources"; exit 1; }

# HOLD BUFFERS
# Counts the final top's hold buffers by the class of the worst hold path
# through each one, for the route record.
.PHONY: top-hold-classes
top-hold-classes: $(TOP_FINAL_RC)/SS.spef
	FLOW_DIR=build/msc_top FLOW_PREVIOUS=eco TOP_SPEF_DIR=$(TOP_FINAL_RC) \
	  $(call run_pnr,flow/msc_top/hold_classes.tcl,build/msc_top/hold_classes.log)
	grep '^hold buffers:' build/msc_top/hold_classes.log
