# TOP LAYOUT
msc_top_STAGES := floorplan pins pdn place

# The slice enters the top as its abstract: the LEF and the slow timing view.
TOP_SLICE_VIEWS ?= build/msc_slice/abstract.done
TOP_SLICE_LEF ?= build/msc_slice/abstract/msc_slice.lef
TOP_SLICE_LIB ?= build/msc_slice/abstract/msc_slice_slow.lib
TOP_SDC := constraints/msc_top.func.sdc

FLOW_msc_top_INPUTS := constraints/msc_common.sdc $(TOP_SDC) flow/msc_top/setup.tcl flow/msc_top/settings.tcl \
  flow/lib/scan.tcl $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TOP_SLICE_LEF TOP_SLICE_LIB TOP_SDC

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

# FLOORPLAN CHECK
CHECK_SLICE_DEF ?= build/msc_slice/place.def
CHECK_SLICE_DONE ?= build/msc_slice/place.done

# $(call check_floorplan,level,def,log)
define check_floorplan
	( CHECK_LEVEL=$(1) CHECK_DEF=$(abspath $(2)) \
	  openroad -exit -no_init tests/check_floorplan.tcl > $(3) 2>&1; status=$$?; \
	  grep -e '^FAIL' -e 'passed,' $(3) | head -40; exit $$status )
endef

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(CHECK_SLICE_DONE) build/msc_top/place.done
	$(call check_floorplan,slice,$(CHECK_SLICE_DEF),build/msc_top/check_slice.log)
	$(call check_floorplan,top,build/msc_top/place.def,build/msc_top/check_top.log)

# The bad case mirrors u_slice1 in the placed top, and the check must reject it.
check-floorplan-fails: build/msc_top/place.done
	sed -f tests/cases/top_slice1_mirrored.sed build/msc_top/place.def > build/msc_top/check_bad.def
	CHECK_LEVEL=top CHECK_DEF=$(abspath build/msc_top/check_bad.def) \
	  openroad -exit -no_init tests/check_floorplan.tcl > build/msc_top/check_bad.log 2>&1 \
	  && { echo "check-floorplan-fails: a mirrored u_slice1 passed"; exit 1; } || true
	grep -e '^FAIL' -e 'passed,' build/msc_top/check_bad.log | head -20
	grep -q '^FAIL top: u_slice1 is MY, not R0' build/msc_top/check_bad.log
