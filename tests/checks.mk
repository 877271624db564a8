# PROJECT CHECKS
include tools/checks.mk

CHECKS_DIR := build/own_checks
CHECK_THREADS := 4
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Module names and SRAM macros of the levels under check, data SRAM first.
# A derivative passes its own; the base's are the defaults.
SLICE_MODULE ?= msc_slice
TOP_MODULE ?= msc_top
SLICE_SRAMS ?= fakeram7_64x256 fakeram7_64x21
SRAM_MODEL_DIR ?= models
CHECK_ENV = PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_SRAMS="$(SLICE_SRAMS)" CHECK_SLICE_MODULE=$(SLICE_MODULE) \
  CHECK_TOP_MODULE=$(TOP_MODULE)

# A run that hangs is stopped after 30 minutes and fails for want of a result.
CHECK_LIMIT := timeout 1800

# Inputs: the placed levels now, the routed ones once they exist. An ECO
# level has its own folder.
SLICE_DIR ?= build/msc_slice
TOP_DIR ?= build/msc_top
SLICE_STAGE ?= place
TOP_STAGE ?= place
SLICE_NETLIST ?= $(SLICE_DIR)/$(SLICE_STAGE).v
SLICE_CHAINS ?= build/msc_slice/place/scan_chains.txt
TOP_CHAINS ?= build/msc_top/place/scan_chains.txt
SLICE_SPEF ?=
TOP_SPEF ?=
SLICE_ABSTRACT_LEF ?= build/msc_slice/abstract/msc_slice.lef
SLICE_ABSTRACT_LIB ?= build/msc_slice/abstract/msc_slice.slow.lib
SIGNOFF_REPORTS ?= build/signoff
SLICE_SIGNOFF_DIR ?= $(SIGNOFF_REPORTS)/msc_slice
TOP_SIGNOFF_DIR ?= $(SIGNOFF_REPORTS)/msc_top
SLICE_SIGNOFF_REPORT ?= $(SLICE_SIGNOFF_DIR)/report.json
TOP_SIGNOFF_REPORT ?= $(TOP_SIGNOFF_DIR)/report.json

# Constraints and settings of the levels under check. A grade passes its
# own; the base's are the defaults. Shift is the same in every grade.
SLICE_FUNC_SDC ?= constraints/msc_slice.func.sdc
SLICE_SHIFT_SDC ?= constraints/msc_slice.shift.sdc
TOP_FUNC_SDC ?= constraints/msc_top.func.sdc
TOP_SHIFT_SDC ?= constraints/msc_top.shift.sdc
SLICE_FLOW_SETTINGS ?=
TOP_FLOW_SETTINGS ?=

# CLOCK PERIOD
# The func period is read from the top's constraints unless it is given.
# Flat timing, worst paths and the gating check fail when the constraints
# that they read set another, and the port skew bar is 5% of it.
# $(call sdc_period,constraints): the value of their set clock_period line
sdc_period = $(shell awk '$$1 == "set" && $$2 == "clock_period" {print $$3; exit}' $(1) 2>/dev/null)
CLOCK_PERIOD_PS ?= $(call sdc_period,$(TOP_FUNC_SDC))

# $(call check_period,word,constraints,period in ps)
define check_period
	awk -v given="$(call sdc_period,$(2))" -v expected="$(3)" \
	  'BEGIN {exit !(given ~ /^[0-9.]+$$/ && expected != "" && given + 0 == expected + 0)}' \
	  || { echo "$(1) FAIL: $(2) does not set clock_period $(or $(3),'') ($$(grep -m1 '^set clock_period' $(2)))"; exit 1; }
endef

# $(call cut_period,constraints,copy): the copy with a shorter clock. A case
# that changes nothing fails, since the copy would then pass for a cut one.
define cut_period
	sed -f tests/cases/top_short_period.sed $(1) > $(2); \
	  ! cmp -s $(1) $(2) || { echo "tests/cases/top_short_period.sed changes nothing in $(1)"; exit 1; }
endef

# The top writes no Verilog of its own placement, so the flat timing step
# writes it from the database.
TOP_NETLIST ?= $(firstword $(wildcard $(TOP_DIR)/$(TOP_STAGE).v) $(CHECKS_DIR)/flat/msc_top.v)

.PHONY: checks checks-fail check-paths check-paths-fails check-scan check-scan-slice check-scan-top check-fourstate check-flat \
  check-outline check-slvt check-layers check-port-clocks check-ir \
  check-scan-fails check-fourstate-fails check-flat-fails check-outline-fails check-slvt-fails \
  check-layers-fails check-ir-fails

# check-floorplan reads the placed levels of the same build, since outline,
# pins, channels and keep-outs no longer change after placement.
checks: check-floorplan check-scan check-fourstate check-flat check-paths check-outline check-slvt check-layers check-port-clocks check-ir \
  check-gating spare-report
# Each of these feeds a bad input from tests/cases and passes only when the
# check rejects it.
checks-fail: check-scan-fails check-fourstate-fails check-flat-fails check-paths-fails check-outline-fails check-slvt-fails \
  check-layers-fails check-ir-fails check-port-clocks-fails check-bench-fails check-gating-fails spare-report-fails \
  check-top-eco1-unchanged-fails check-period-fails check-flat-fails-1200 check-pin-compat-fails check-release-1.4-fails \
  check-ports-x4-fails check-outline-x4-fails check-floorplan-x4-fails

# RESULT LINES
# $(call result,log,word): prints the log's result line and passes only on
# a zero exit with PASS. A log without a result line fails.
define result
	status=$$?; line=$$(grep -h -m1 -e '^$(2) PASS' -e '^$(2) FAIL' $(1)); \
	if [ -z "$$line" ]; then echo "$(2) FAIL: no result in $(1)"; tail -5 $(1); exit 1; fi; \
	echo "$$line"; [ $$status -eq 0 ] && case "$$line" in "$(2) PASS"*) true;; *) false;; esac
endef

# $(call rejected,log,word): the same for a bad input, which must end with a
# non-zero exit and a FAIL line.
define rejected
	status=$$?; line=$$(grep -h -m1 -e '^$(2) PASS' -e '^$(2) FAIL' $(1)); \
	case "$$line" in "$(2) FAIL"*) [ $$status -ne 0 ];; *) false;; esac \
	  || { echo "$(2) check did not reject a bad input (exit $$status): $$line"; exit 1; }; \
	echo "rejected as expected: $$line"
endef

# CELL MODELS
# The kit has behavioural models of its RVT cells only, with empty modules for
# the taps, fillers and decaps. The LVT and SLVT cells behave alike, so their
# models are the RVT ones renamed.
CELL_MODELS := $(foreach vt,R L SL,$(CHECKS_DIR)/cells/asap7_$(vt).v)

$(CHECKS_DIR)/cells/asap7_%.v:
	@mkdir -p $(@D)
	@for file in $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(CHECK_PLATFORM)/verilog/stdcell/empty.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; \
	done > $@

# SCAN SHIFT
# $(call scan_list,file,netlists,defines and plusargs)
define scan_list
	mkdir -p $(CHECKS_DIR)
	printf '%s\n' +define+SCAN_SLICE_MODULE=$(SLICE_MODULE) +define+SCAN_TOP_MODULE=$(TOP_MODULE) $(3) $(CELL_MODELS) \
	  $(addprefix $(SRAM_MODEL_DIR)/,$(addsuffix .v,$(SLICE_SRAMS))) $(2) tests/scan_shift_tb.sv > $(1)
endef

check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CELL_MODELS)
	@$(call scan_list,$(CHECKS_DIR)/scan_slice.f,$(SLICE_NETLIST),+slice_chains=$(SLICE_CHAINS))
	@$(CHECK_LIMIT) $(call check_sim,$(CHECKS_DIR)/scan_slice.f,scan_shift_tb,$(CHECK_THREADS),netlist) \
	  > $(CHECKS_DIR)/scan_slice.log 2>&1; $(call result,$(CHECKS_DIR)/scan_slice.log,SCAN)

check-scan-top: $(CELL_MODELS) $(if $(wildcard $(TOP_DIR)/$(TOP_STAGE).v),,$(CHECKS_DIR)/flat/contexts.csv)
	@$(call scan_list,$(CHECKS_DIR)/scan_top.f,$(SLICE_NETLIST) $(TOP_NETLIST),\
	  +define+SCAN_TOP +slice_chains=$(SLICE_CHAINS) +top_chains=$(TOP_CHAINS))
	@$(CHECK_LIMIT) $(call check_sim,$(CHECKS_DIR)/scan_top.f,scan_shift_tb,$(CHECK_THREADS),netlist) \
	  > $(CHECKS_DIR)/scan_top.log 2>&1; $(call result,$(CHECKS_DIR)/scan_top.log,SCAN)

# The first scan flop of the slice loses its scan enable.
check-scan-fails: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f tests/cases/slice_scan_enable_cut.sed $(SLICE_NETLIST) > $(CHECKS_DIR)/bad/scan_slice.v
	@$(call scan_list,$(CHECKS_DIR)/bad/scan_slice.f,$(CHECKS_DIR)/bad/scan_slice.v,+slice_chains=$(SLICE_CHAINS))
	@$(CHECK_LIMIT) $(call check_sim,$(CHECKS_DIR)/bad/scan_slice.f,scan_shift_tb,$(CHECK_THREADS),netlist) \
	  > $(CHECKS_DIR)/bad/scan_slice.log 2>&1; $(call rejected,$(CHECKS_DIR)/bad/scan_slice.log,SCAN)

# FOUR-STATE RESET
# The testbench's reset test, watched by a monitor of the top's control outputs.
# The clock gates are kit cells, whose LVT models come with the cell models.
# CHECK_SOURCES names a patched copy of rtl/, tb/ and models/ to run instead.
CHECK_SOURCES ?=
FOURSTATE_BENCH := $(if $(CHECK_SOURCES),$(CHECKS_DIR)/sources/fourstate.f,tb/fourstate.f)

check-fourstate: $(CELL_MODELS) $(if $(CHECK_SOURCES),$(FOURSTATE_BENCH))
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' -f $(FOURSTATE_BENCH) $(CHECKS_DIR)/cells/asap7_L.v tests/fourstate_check.sv > $(CHECKS_DIR)/fourstate.f
	@$(CHECK_LIMIT) $(call check_sim,$(CHECKS_DIR)/fourstate.f,fourstate_check,$(CHECK_THREADS)) \
	  > $(CHECKS_DIR)/fourstate.log 2>&1; $(call result,$(CHECKS_DIR)/fourstate.log,FOURSTATE)

# The copy's file lists name their files from the repository's root, so each
# entry gets the copy's folder in front.
$(CHECKS_DIR)/sources/fourstate.f: FORCE
	@mkdir -p $(@D)
	@for list in fourstate msc_tb; do test -f $(CHECK_SOURCES)/tb/$$list.f \
	  || { echo "FOURSTATE FAIL: $(CHECK_SOURCES)/tb/$$list.f is missing"; exit 1; }; done
	@sed -E 's#^(rtl|tb|models)/#$(CHECK_SOURCES)/\1/#' $(CHECK_SOURCES)/tb/msc_tb.f > $(@D)/msc_tb.f
	@sed -E -e 's#^-f tb/msc_tb\.f$$#-f $(@D)/msc_tb.f#' -e 's#^(rtl|tb|models)/#$(CHECK_SOURCES)/\1/#' \
	  $(CHECK_SOURCES)/tb/fourstate.f > $@

# The skid register's main valid loses its reset, or the top registers rst_n
# twice, so that its outputs are first known one edge late.
FOURSTATE_BAD_CASES := skid_valid_no_reset:rtl/msc_skid.v reset_registered_twice:rtl/msc_top.v

check-fourstate-fails: $(addprefix check-fourstate-fails-,$(foreach case,$(FOURSTATE_BAD_CASES),$(firstword $(subst :, ,$(case)))))

$(foreach case,$(FOURSTATE_BAD_CASES),\
  $(eval check-fourstate-fails-$(firstword $(subst :, ,$(case))): FOURSTATE_BAD_FILE := $(lastword $(subst :, ,$(case)))))
check-fourstate-fails-%: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/bad/fourstate-$*
	@sed -f tests/cases/$*.sed $(FOURSTATE_BAD_FILE) > $(CHECKS_DIR)/bad/fourstate-$*/$(notdir $(FOURSTATE_BAD_FILE))
	@! cmp -s $(FOURSTATE_BAD_FILE) $(CHECKS_DIR)/bad/fourstate-$*/$(notdir $(FOURSTATE_BAD_FILE)) \
	  || { echo "FOURSTATE FAIL: tests/cases/$*.sed changes nothing in $(FOURSTATE_BAD_FILE)"; exit 1; }
	@sed 's#^$(FOURSTATE_BAD_FILE)$$#$(CHECKS_DIR)/bad/fourstate-$*/$(notdir $(FOURSTATE_BAD_FILE))#' tb/msc_tb.f \
	  > $(CHECKS_DIR)/bad/fourstate-$*/msc_tb.f
	@grep -q '^$(CHECKS_DIR)/bad/fourstate-$*/$(notdir $(FOURSTATE_BAD_FILE))$$' $(CHECKS_DIR)/bad/fourstate-$*/msc_tb.f \
	  || { echo "FOURSTATE FAIL: tb/msc_tb.f lists no $(FOURSTATE_BAD_FILE)"; exit 1; }
	@sed 's#^-f tb/msc_tb.f$$#-f $(CHECKS_DIR)/bad/fourstate-$*/msc_tb.f#' tb/fourstate.f > $(CHECKS_DIR)/bad/fourstate-$*/bench.f
	@printf '%s\n' -f $(CHECKS_DIR)/bad/fourstate-$*/bench.f $(CHECKS_DIR)/cells/asap7_L.v tests/fourstate_check.sv \
	  > $(CHECKS_DIR)/bad/fourstate-$*/fourstate.f
	@$(CHECK_LIMIT) $(call check_sim,$(CHECKS_DIR)/bad/fourstate-$*/fourstate.f,fourstate_check,$(CHECK_THREADS)) \
	  > $(CHECKS_DIR)/bad/fourstate-$*/fourstate.log 2>&1; $(call rejected,$(CHECKS_DIR)/bad/fourstate-$*/fourstate.log,FOURSTATE)

# BENCH ORDER AND RESET CHECKS
# Each case names its sed script, the file that it changes and the run that
# must fail on the copy. The order cases freeze one round-robin pointer of a
# slice's response or replay arbiter. The reset cases move the subsystem's
# reset one edge early, with the spine on rst_n itself as in release 1.0, or
# one edge late, with rst_n registered twice.
BENCH_BAD_CASES := response_entry_fixed_priority:rtl/msc_rdsel.v:misstable \
  response_class_fixed_priority:rtl/msc_rdsel.v:misstable replay_fixed_priority:rtl/msc_miss.v:misstable \
  reset_from_pin:rtl/msc_top.v:reset reset_registered_twice:rtl/msc_top.v:reset

.PHONY: check-bench-fails
check-bench-fails: $(addprefix check-bench-fails-,$(foreach case,$(BENCH_BAD_CASES),$(firstword $(subst :, ,$(case)))))

$(foreach case,$(BENCH_BAD_CASES),\
  $(eval check-bench-fails-$(word 1,$(subst :, ,$(case))): BENCH_BAD_FILE := $(word 2,$(subst :, ,$(case))))\
  $(eval check-bench-fails-$(word 1,$(subst :, ,$(case))): BENCH_BAD_TEST := $(word 3,$(subst :, ,$(case)))))
check-bench-fails-%: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/bad/bench-$*
	@sed -f tests/cases/$*.sed $(BENCH_BAD_FILE) > $(CHECKS_DIR)/bad/bench-$*/$(notdir $(BENCH_BAD_FILE))
	@! cmp -s $(BENCH_BAD_FILE) $(CHECKS_DIR)/bad/bench-$*/$(notdir $(BENCH_BAD_FILE)) \
	  || { echo "BENCH FAIL: tests/cases/$*.sed changes nothing in $(BENCH_BAD_FILE)"; exit 1; }
	@sed 's#^$(BENCH_BAD_FILE)$$#$(CHECKS_DIR)/bad/bench-$*/$(notdir $(BENCH_BAD_FILE))#' tb/msc_tb.f > $(CHECKS_DIR)/bad/bench-$*/msc_tb.f
	@printf '%s\n' -f $(CHECKS_DIR)/bad/bench-$*/msc_tb.f $(CHECKS_DIR)/cells/asap7_L.v +test=$(BENCH_BAD_TEST) \
	  > $(CHECKS_DIR)/bad/bench-$*/run.f
	@$(CHECK_LIMIT) $(call check_sim,$(CHECKS_DIR)/bad/bench-$*/run.f,msc_tb,$(CHECK_THREADS)) \
	  > $(CHECKS_DIR)/bad/bench-$*/bench.log 2>&1; $(call rejected,$(CHECKS_DIR)/bad/bench-$*/bench.log,BENCH)

# FLAT TIMING
# Each level writes its netlist and parasitics from its own database, then
# one session links the top with the four slices and times it flat.
FLAT_DIR := $(CHECKS_DIR)/flat

$(FLAT_DIR)/budgets.func.csv: FORCE
	@mkdir -p $(@D)
	@FLAT_LEVEL=msc_slice FLAT_DB=$(SLICE_DIR)/$(SLICE_STAGE).odb FLAT_OUT=$(@D) FLAT_SPEF=$(SLICE_SPEF) \
	  FLAT_SDC=$(SLICE_FUNC_SDC) $(CHECK_ENV) $(CHECK_LIMIT) $(call check_pnr,tests/flat_level.tcl,$(CHECK_THREADS)) \
	  > $(@D)/msc_slice.log 2>&1 || { echo "FLAT FAIL: the slice's netlist and parasitics were not written"; tail -3 $(@D)/msc_slice.log; exit 1; }

# Each mode has its own slice budgets, so shift's are recorded in a second
# session on the same netlist and parasitics.
$(FLAT_DIR)/budgets.shift.csv: $(FLAT_DIR)/budgets.func.csv
	@FLAT_LEVEL=msc_slice FLAT_DB=$(SLICE_DIR)/$(SLICE_STAGE).odb FLAT_OUT=$(@D) FLAT_BUDGETS_ONLY=1 \
	  FLAT_SDC=$(SLICE_SHIFT_SDC) $(CHECK_ENV) $(CHECK_LIMIT) $(call check_pnr,tests/flat_level.tcl,$(CHECK_THREADS)) \
	  > $(@D)/msc_slice.shift.log 2>&1 || { echo "FLAT FAIL: the slice's shift budgets were not written"; tail -3 $(@D)/msc_slice.shift.log; exit 1; }

$(FLAT_DIR)/contexts.csv: FORCE
	@mkdir -p $(@D)
	@FLAT_LEVEL=msc_top FLAT_DB=$(TOP_DIR)/$(TOP_STAGE).odb FLAT_OUT=$(@D) FLAT_SPEF=$(TOP_SPEF) \
	  FLAT_SDC=$(TOP_FUNC_SDC) FLAT_SLICE_LIB=$(SLICE_ABSTRACT_LIB) $(CHECK_ENV) \
	  $(CHECK_LIMIT) $(call check_pnr,tests/flat_level.tcl,$(CHECK_THREADS)) \
	  > $(@D)/msc_top.log 2>&1 || { echo "FLAT FAIL: the top's netlist and parasitics were not written"; tail -3 $(@D)/msc_top.log; exit 1; }

# Both modes at both corners, each in a session of its own: setup at the slow
# corner, hold at the fast one, from the same netlists and parasitics.
FLAT_RUNS := func-SS func-FF shift-SS shift-FF

check-flat: $(addprefix check-flat-,$(FLAT_RUNS))

# The slice's budgets and the top's clock come from the two levels'
# constraints, which must set the same period in each mode.
flat_mode = $(if $(filter func,$(firstword $(subst -, ,$*))),FUNC,SHIFT)
flat_period = $(if $(filter FUNC,$(flat_mode)),$(CLOCK_PERIOD_PS),$(call sdc_period,$(TOP_SHIFT_SDC)))

$(addprefix check-flat-,$(FLAT_RUNS)): check-flat-%: $(FLAT_DIR)/budgets.func.csv $(FLAT_DIR)/budgets.shift.csv $(FLAT_DIR)/contexts.csv
	@$(call check_period,FLAT,$(SLICE_$(flat_mode)_SDC),$(flat_period))
	@$(call check_period,FLAT,$(TOP_$(flat_mode)_SDC),$(flat_period))
	@mkdir -p $(FLAT_DIR)/$*
	@FLAT_IN=$(FLAT_DIR) FLAT_OUT=$(FLAT_DIR)/$* FLAT_CORNER=$(lastword $(subst -, ,$*)) \
	  FLAT_SDC=$(TOP_$(flat_mode)_SDC) $(CHECK_ENV) \
	  $(CHECK_LIMIT) $(call check_pnr,tests/flat_timing.tcl,$(CHECK_THREADS)) > $(FLAT_DIR)/$*/flat.log 2>&1; \
	  $(call result,$(FLAT_DIR)/$*/flat.log,FLAT)

# The same netlists and parasitics against a clock 209 ps shorter at the slow
# corner (700 ps in the base), and with 60 ps of hold uncertainty in place of
# 8 at the fast corner.
check-flat-fails: $(FLAT_DIR)/budgets.func.csv $(FLAT_DIR)/budgets.shift.csv $(FLAT_DIR)/contexts.csv
	@mkdir -p $(CHECKS_DIR)/bad/flat $(CHECKS_DIR)/bad/flat-hold
	@cp $(FLAT_DIR)/*.csv $(FLAT_DIR)/*.v $(FLAT_DIR)/*.spef $(CHECKS_DIR)/bad/flat/
	@cp constraints/msc_common.sdc $(CHECKS_DIR)/bad/flat/
	@$(call cut_period,$(TOP_FUNC_SDC),$(CHECKS_DIR)/bad/flat/$(notdir $(TOP_FUNC_SDC)))
	@FLAT_OUT=$(CHECKS_DIR)/bad/flat FLAT_SDC=$(CHECKS_DIR)/bad/flat/$(notdir $(TOP_FUNC_SDC)) $(CHECK_ENV) \
	  $(CHECK_LIMIT) $(call check_pnr,tests/flat_timing.tcl,$(CHECK_THREADS)) > $(CHECKS_DIR)/bad/flat/flat.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/flat/flat.log,FLAT)
	@sed -f tests/cases/hold_uncertainty.sed constraints/msc_common.sdc > $(CHECKS_DIR)/bad/flat-hold/msc_common.sdc
	@cmp -s constraints/msc_common.sdc $(CHECKS_DIR)/bad/flat-hold/msc_common.sdc \
	  && { echo "FLAT check case: tests/cases/hold_uncertainty.sed changed nothing"; exit 1; } || true
	@cp $(TOP_FUNC_SDC) $(CHECKS_DIR)/bad/flat-hold/
	@FLAT_IN=$(FLAT_DIR) FLAT_OUT=$(CHECKS_DIR)/bad/flat-hold FLAT_CORNER=FF \
	  FLAT_SDC=$(CHECKS_DIR)/bad/flat-hold/$(notdir $(TOP_FUNC_SDC)) $(CHECK_ENV) \
	  $(CHECK_LIMIT) $(call check_pnr,tests/flat_timing.tcl,$(CHECK_THREADS)) > $(CHECKS_DIR)/bad/flat-hold/flat.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/flat-hold/flat.log,FLAT)

# WORST PATHS BY LEVEL
# Each level's database with the slow-corner parasitics of its sign-off run,
# in func: the worst setup path and the worst one that is not a scan path.
# Sign-off's own database is of a schema that the layout tool cannot read, so
# the flow's database of the same layout stands in for it.
PATHS_DIR := $(CHECKS_DIR)/paths
PATHS_SDC_msc_slice = $(SLICE_FUNC_SDC)
PATHS_SDC_msc_top = $(TOP_FUNC_SDC)
PATHS_msc_top = PATHS_SLICE_LIB=$(SLICE_ABSTRACT_LIB)
PATHS_DB_msc_slice = $(SLICE_DIR)/$(SLICE_STAGE).odb
PATHS_DB_msc_top = $(TOP_DIR)/$(TOP_STAGE).odb
PATHS_SPEF_msc_slice = $(SLICE_SIGNOFF_DIR)/parasitics/SS.spef
PATHS_SPEF_msc_top = $(TOP_SIGNOFF_DIR)/parasitics/SS.spef

check-paths: check-paths-msc_slice check-paths-msc_top

check-paths-msc_slice check-paths-msc_top: check-paths-%:
	@$(call check_period,PATHS,$(PATHS_SDC_$*),$(CLOCK_PERIOD_PS))
	@mkdir -p $(PATHS_DIR)
	@PATHS_LEVEL=$* PATHS_DB=$(PATHS_DB_$*) PATHS_SPEF=$(PATHS_SPEF_$*) PATHS_SDC=$(PATHS_SDC_$*) \
	  PATHS_REPORT=$(PATHS_DIR)/$*.rpt $(PATHS_$*) $(CHECK_ENV) \
	  $(CHECK_LIMIT) $(call check_pnr,tests/level_paths.tcl,$(CHECK_THREADS)) > $(PATHS_DIR)/$*.log 2>&1; \
	  $(call result,$(PATHS_DIR)/$*.log,PATHS)

# The slice against a clock 209 ps shorter.
check-paths-fails:
	@mkdir -p $(CHECKS_DIR)/bad/paths
	@cp constraints/msc_common.sdc $(CHECKS_DIR)/bad/paths/
	@$(call cut_period,$(SLICE_FUNC_SDC),$(CHECKS_DIR)/bad/paths/$(notdir $(SLICE_FUNC_SDC)))
	@PATHS_LEVEL=msc_slice PATHS_DB=$(PATHS_DB_msc_slice) \
	  PATHS_SPEF=$(PATHS_SPEF_msc_slice) PATHS_SDC=$(CHECKS_DIR)/bad/paths/$(notdir $(SLICE_FUNC_SDC)) \
	  $(CHECK_ENV) $(CHECK_LIMIT) $(call check_pnr,tests/level_paths.tcl,$(CHECK_THREADS)) > $(CHECKS_DIR)/bad/paths/paths.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/paths/paths.log,PATHS)

# FLAT TABLES
# runs/flat_ports_before.rst and runs/flat_ports_after.rst are generated here,
# by port group, from the four flat runs. FLAT_REBUDGET=1 adds the budgets
# that the run gives.
FLAT_TABLE ?= $(FLAT_DIR)/flat_ports.rst
FLAT_TABLE_TITLE ?= Flat timing by port group
FLAT_TABLE_NOTE ?= Layouts as built in build/.

.PHONY: flat-table
flat-table:
	python3 tests/flat_table.py $(FLAT_DIR) $(FLAT_TABLE) "$(FLAT_TABLE_TITLE)" "$(FLAT_TABLE_NOTE)"

# GRADE REBUDGET
# runs/flat_ports_1200_before.rst, from which the grade's slice budgets are
# made: the base's routed levels timed flat at 833 ps, with the grade top's
# budgets and, as the first cut, the base's slice budgets. The runs that miss
# are part of the table, so their results are printed and not judged here.
GRADE_BEFORE_DIR := build/own_checks_1200_before
GRADE_BEFORE_VARS = CHECKS_DIR=$(GRADE_BEFORE_DIR) SLICE_STAGE=final TOP_STAGE=final \
  SLICE_SPEF=build/msc_slice/final.spef TOP_SPEF=build/msc_top/final_rc/SS.spef \
  SLICE_FUNC_SDC=$(GRADE_BEFORE_DIR)/sdc/msc_slice.func.sdc TOP_FUNC_SDC=$(GRADE_BEFORE_DIR)/sdc/msc_top.func.sdc

.PHONY: flat-table-1200-before
flat-table-1200-before: $(SLICE_LAST).done build/msc_top/eco.done $(TOP_FINAL_RC)/SS.spef abstract-msc_slice
	rm -rf $(GRADE_BEFORE_DIR) && mkdir -p $(GRADE_BEFORE_DIR)/sdc
	sed 's/^set clock_period 909$$/set clock_period 833/' constraints/msc_slice.func.sdc > $(GRADE_BEFORE_DIR)/sdc/msc_slice.func.sdc
	cp $(GRADE_TOP_SDC) $(GRADE_BEFORE_DIR)/sdc/msc_top.func.sdc
	cp constraints/msc_common.sdc $(GRADE_BEFORE_DIR)/sdc/
	-$(MAKE) --no-print-directory -k check-flat $(GRADE_BEFORE_VARS)
	FLAT_REBUDGET=1 $(MAKE) --no-print-directory flat-table FLAT_DIR=$(GRADE_BEFORE_DIR)/flat FLAT_TABLE=runs/flat_ports_1200_before.rst \
	  FLAT_TABLE_TITLE="Flat timing by port group at 833 ps, before the grade's rebudget" \
	  FLAT_TABLE_NOTE="The base's routed levels timed at 833 ps with the grade top's budgets and the base's slice budgets as the first cut."

# DERIVATIVE, AFTER THE REBUDGET
# runs/flat_ports_x4_after.rst: the flat timing of the derivative's levels
# with its own slice budgets, from the flat run of make checks-x4 (which must
# have run on the same build). X4_FLAT_NOTE names the run.
X4_FLAT_NOTE ?= Layouts as built in build/.

.PHONY: flat-table-x4-after
flat-table-x4-after:
	@test -d $(X4_CHECKS_DIR)/flat || { echo "flat-table-x4-after: no flat run in $(X4_CHECKS_DIR), run make checks-x4 first"; exit 1; }
	FLAT_REBUDGET=1 $(MAKE) --no-print-directory flat-table FLAT_DIR=$(X4_CHECKS_DIR)/flat FLAT_TABLE=runs/flat_ports_x4_after.rst \
	  FLAT_TABLE_TITLE="Flat timing of the 256-row derivative by port group, after its rebudget" \
	  FLAT_TABLE_NOTE="$(X4_FLAT_NOTE)"

# POWER TABLE
# doc/power_by_group.rst is generated here from a whole sign-off run of both
# levels.
POWER_TABLE ?= doc/power_by_group.rst
POWER_TABLE_NOTE ?= Sign-off run of the layouts as built in build/.

.PHONY: power-table power-table-1200
power-table:
	python3 tests/power_table.py $(SIGNOFF_REPORTS) runs/power_1.1.csv $(POWER_TABLE) "$(POWER_TABLE_NOTE)"

# doc/power_by_group_1200.rst: the 1.2 GHz grade beside the 1.1 GHz levels of
# the same sign-off run.
power-table-1200:
	POWER_GRADE=1200 python3 tests/power_table.py $(SIGNOFF_REPORTS) runs/power_1.1.csv doc/power_by_group_1200.rst "$(POWER_TABLE_NOTE)"

# PORT REGISTER CLOCKS
# Written by the flat timing run once the levels have clock trees.
# Skew is the capturing registers' latest rising clock arrival less the
# launching registers' earliest, across each slice pin. Its bar is sign-off's
# port skew bar, 5% of the func period, here taken across both levels.
PORT_SKEW_MAX_PS = $(shell awk -v period="$(CLOCK_PERIOD_PS)" 'BEGIN {if (period + 0 > 0) print 0.05 * period}')

check-port-clocks: check-flat-func-SS
	@test -n "$(PORT_SKEW_MAX_PS)" || { echo "CLOCKS FAIL: no func period in $(TOP_FUNC_SDC)"; exit 1; }
	@python3 tests/report_port_clocks.py $(FLAT_DIR)/func-SS/port_clocks.csv $(PORT_SKEW_MAX_PS) > $(CHECKS_DIR)/port_clocks.log 2>&1; \
	  $(call result,$(CHECKS_DIR)/port_clocks.log,CLOCKS)

# One link pin with 60 ps of skew.
check-port-clocks-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	@test -n "$(PORT_SKEW_MAX_PS)" || { echo "CLOCKS FAIL: no func period in $(TOP_FUNC_SDC)"; exit 1; }
	@python3 tests/report_port_clocks.py tests/cases/port_clocks_skewed.csv $(PORT_SKEW_MAX_PS) > $(CHECKS_DIR)/bad/port_clocks.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/port_clocks.log,CLOCKS)

# SLICE OUTLINE AND STARTING UTILIZATION
# The slice's height over its width, its starting utilization and its size
# in um, each against the plan of the level under check.
SLICE_FLOORPLAN_DEF ?= build/msc_slice/floorplan.def
OUTLINE_RATIO ?= 1.5
OUTLINE_UTILIZATION ?= 0.46
OUTLINE_SIZE ?= 156.2 234.3
OUTLINE_ENV = OUTLINE_RATIO=$(OUTLINE_RATIO) OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION) OUTLINE_SIZE="$(OUTLINE_SIZE)"

check-outline:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(SLICE_FLOORPLAN_DEF) $(OUTLINE_ENV) $(CHECK_ENV) $(CHECK_LIMIT) \
	  $(call check_pnr,tests/check_slice_outline.tcl,$(CHECK_THREADS)) > $(CHECKS_DIR)/outline.log 2>&1; \
	  $(call result,$(CHECKS_DIR)/outline.log,OUTLINE)

check-outline-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f tests/cases/slice_square_outline.sed $(SLICE_FLOORPLAN_DEF) > $(CHECKS_DIR)/bad/outline.def
	@CHECK_DEF=$(CHECKS_DIR)/bad/outline.def $(OUTLINE_ENV) $(CHECK_ENV) $(CHECK_LIMIT) \
	  $(call check_pnr,tests/check_slice_outline.tcl,$(CHECK_THREADS)) > $(CHECKS_DIR)/bad/outline.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/outline.log,OUTLINE)

# SLVT SHARE
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEFS="$(SLICE_MODULE) $(SLICE_DIR)/$(SLICE_STAGE).def $(TOP_MODULE) $(TOP_DIR)/$(TOP_STAGE).def" \
	  CHECK_SLICE_LEF=$(SLICE_ABSTRACT_LEF) $(CHECK_ENV) $(CHECK_LIMIT) $(call check_pnr,tests/check_vt_share.tcl,$(CHECK_THREADS)) \
	  > $(CHECKS_DIR)/slvt.log 2>&1; $(call result,$(CHECKS_DIR)/slvt.log,SLVT)

# Every RVT and LVT cell of the slice turned into its SLVT twin.
check-slvt-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f tests/cases/slice_all_slvt.sed $(SLICE_DIR)/$(SLICE_STAGE).def > $(CHECKS_DIR)/bad/slvt.def
	@CHECK_DEFS="msc_slice $(CHECKS_DIR)/bad/slvt.def" CHECK_SLICE_LEF=$(SLICE_ABSTRACT_LEF) $(CHECK_ENV) \
	  $(CHECK_LIMIT) $(call check_pnr,tests/check_vt_share.tcl,$(CHECK_THREADS)) \
	  > $(CHECKS_DIR)/bad/slvt.log 2>&1; $(call rejected,$(CHECKS_DIR)/bad/slvt.log,SLVT)

# ROUTING LAYERS
# Judged on the routed DEFs only; a placed one has no signal wires to judge.
ROUTED_SLICE_DEF ?= $(SLICE_DIR)/final.def
ROUTED_TOP_DEF ?= $(TOP_DIR)/final.def

check-layers:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/check_layers.py $(SLICE_MODULE)=$(ROUTED_SLICE_DEF) $(TOP_MODULE)=$(ROUTED_TOP_DEF) > $(CHECKS_DIR)/layers.log 2>&1; \
	  $(call result,$(CHECKS_DIR)/layers.log,LAYERS)

# One signal net of the placed slice given a wire on M8.
check-layers-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f tests/cases/slice_net_on_m8.sed $(SLICE_DIR)/place.def > $(CHECKS_DIR)/bad/layers.def
	@python3 tests/check_layers.py msc_slice=$(CHECKS_DIR)/bad/layers.def > $(CHECKS_DIR)/bad/layers.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/layers.log,LAYERS)

# IR DROP OVER BOTH LEVELS
check-ir:
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/check_ir_sum.py $(SLICE_MODULE)=$(SLICE_SIGNOFF_REPORT) \
	  $(TOP_MODULE)=$(TOP_SIGNOFF_REPORT) > $(CHECKS_DIR)/ir.log 2>&1; \
	  $(call result,$(CHECKS_DIR)/ir.log,IR)

# Drops of 1.2 % in the slice and 1.9 % in the top.
check-ir-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	@python3 tests/check_ir_sum.py msc_slice=tests/cases/ir_over_limit/msc_slice.json \
	  msc_top=tests/cases/ir_over_limit/msc_top.json > $(CHECKS_DIR)/bad/ir.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/ir.log,IR)

# FLOORPLAN OF FINAL VIEWS
# The floorplan check of the placed levels, on final DEFs, for levels that are
# not placed here, such as an ECO's. A derivative names the folder of its
# own slice scripts, which the check searches for the slice's settings before
# the base's, its top settings and the plan file that gives its own rules.
SLICE_FLOW_DIR ?=
FLOORPLAN_PLAN ?=
FLOORPLAN_ENV = CHECK_SRAMS="$(SLICE_SRAMS)" $(if $(SLICE_FLOW_DIR),CHECK_SLICE_FLOW=$(SLICE_FLOW_DIR)) \
  $(if $(TOP_FLOW_SETTINGS),CHECK_TOP_SETTINGS=$(TOP_FLOW_SETTINGS)) $(if $(FLOORPLAN_PLAN),CHECK_PLAN=$(FLOORPLAN_PLAN))
.PHONY: check-floorplan-final
check-floorplan-final:
	@mkdir -p $(CHECKS_DIR)
	@for def in $(ROUTED_SLICE_DEF) $(ROUTED_TOP_DEF); do test -f $$def || { echo "FAIL: $$def is missing"; exit 1; }; done
	@export $(FLOORPLAN_ENV); $(call check_floorplan,slice,$(ROUTED_SLICE_DEF),$(CHECKS_DIR)/floorplan_slice.log)
	@export $(FLOORPLAN_ENV) TOP_SLICE_LEF=$(SLICE_ABSTRACT_LEF); \
	  $(call check_floorplan,top,$(ROUTED_TOP_DEF),$(CHECKS_DIR)/floorplan_top.log)

# CLOCK GATING
# The gating report of each routed level passes when every bank's enable is
# timed at both corners with no negative setup or hold slack and, in the
# slice, every SRAM enable is met.
GATING_DIR := $(CHECKS_DIR)/gating
SLICE_ABSTRACT_VIEWS = TOP_SLICE_LEF=$(SLICE_ABSTRACT_LEF) TOP_SLICE_LIB=$(SLICE_ABSTRACT_LIB) \
  TOP_SLICE_FAST_LIB=$(SLICE_ABSTRACT_LIB:.slow.lib=.fast.lib) TOP_SLICE_TYPICAL_LIB=$(SLICE_ABSTRACT_LIB:.slow.lib=.typical.lib)

# The top's setup script takes the clock tree as built only for the stages
# cts, route and eco, so a final top is read from eco.odb, the same database.
GATING_SDC_msc_slice = $(SLICE_FUNC_SDC)
GATING_SDC_msc_top = $(TOP_FUNC_SDC)
GATING_msc_slice = FLOW_DIR=$(SLICE_DIR) FLOW_PREVIOUS=$(SLICE_STAGE) SLICE_SDC=$(SLICE_FUNC_SDC) \
  $(if $(SLICE_FLOW_SETTINGS),FLOW_SETTINGS=$(SLICE_FLOW_SETTINGS)) $(if $(SLICE_SPEF),GATING_SPEF=$(SLICE_SPEF))
GATING_msc_top = FLOW_DIR=$(TOP_DIR) FLOW_PREVIOUS=$(if $(filter final,$(TOP_STAGE)),eco,$(TOP_STAGE)) TOP_SDC=$(TOP_FUNC_SDC) \
  $(if $(TOP_FLOW_SETTINGS),FLOW_SETTINGS=$(TOP_FLOW_SETTINGS)) \
  $(if $(TOP_SPEF),TOP_SPEF_DIR=$(patsubst %/,%,$(dir $(TOP_SPEF)))) $(SLICE_ABSTRACT_VIEWS)

.PHONY: check-gating check-gating-msc_slice check-gating-msc_top check-gating-fails

check-gating: check-gating-msc_slice check-gating-msc_top

check-gating-msc_slice check-gating-msc_top: check-gating-%:
	@$(call check_period,GATING,$(GATING_SDC_$*),$(CLOCK_PERIOD_PS))
	@mkdir -p $(GATING_DIR)
	@GATING_LEVEL=$* GATING_REPORT=$(GATING_DIR)/$*.rpt $(GATING_$*) $(CHECK_ENV) \
	  $(CHECK_LIMIT) $(call check_pnr,flow/lib/gating_report.tcl,$(CHECK_THREADS)) > $(GATING_DIR)/$*.log 2>&1 \
	  || { echo "GATING FAIL: $*: the gating report did not finish"; tail -3 $(GATING_DIR)/$*.log; exit 1; }
	@python3 tests/check_gating.py $* $(GATING_DIR)/$*.rpt > $(GATING_DIR)/$*.check 2>&1; \
	  $(call result,$(GATING_DIR)/$*.check,GATING)

# The slice against a clock 209 ps shorter.
check-gating-fails:
	@mkdir -p $(CHECKS_DIR)/bad/gating
	@cp constraints/msc_common.sdc $(CHECKS_DIR)/bad/gating/
	@$(call cut_period,$(SLICE_FUNC_SDC),$(CHECKS_DIR)/bad/gating/$(notdir $(SLICE_FUNC_SDC)))
	@GATING_LEVEL=msc_slice GATING_REPORT=$(CHECKS_DIR)/bad/gating/msc_slice.rpt $(GATING_msc_slice) \
	  SLICE_SDC=$(CHECKS_DIR)/bad/gating/$(notdir $(SLICE_FUNC_SDC)) $(CHECK_ENV) \
	  $(CHECK_LIMIT) $(call check_pnr,flow/lib/gating_report.tcl,$(CHECK_THREADS)) > $(CHECKS_DIR)/bad/gating/msc_slice.log 2>&1 \
	  || { echo "GATING check case: the gating report did not finish"; tail -3 $(CHECKS_DIR)/bad/gating/msc_slice.log; exit 1; }
	@python3 tests/check_gating.py msc_slice $(CHECKS_DIR)/bad/gating/msc_slice.rpt > $(CHECKS_DIR)/bad/gating/check.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/gating/check.log,GATING)

# SPARE CELLS
# Each routed level's spares by type and by group, each unit's distance to its
# nearest groups and the worst distance from a standard cell to a group, in
# build/LEVEL/spares.rpt.
SPARE_DEF_msc_slice ?= build/msc_slice/final.def
SPARE_DEF_msc_top ?= build/msc_top/final.def
SPARE_DIR_msc_slice ?= build/msc_slice
SPARE_DIR_msc_top ?= build/msc_top

.PHONY: spare-report spare-report-msc_slice spare-report-msc_top spare-report-fails

spare-report: spare-report-msc_slice spare-report-msc_top

spare-report-msc_slice: $(SPARE_DEF_msc_slice)
spare-report-msc_top: $(SPARE_DEF_msc_top)
spare-report-msc_slice spare-report-msc_top: spare-report-%:
	@mkdir -p $(SPARE_DIR_$*)
	@SPARE_LEVEL=$* SPARE_DEF=$(SPARE_DEF_$*) SPARE_REPORT=$(SPARE_DIR_$*)/spares.rpt SPARE_SLICE_LEF=$(SLICE_ABSTRACT_LEF) \
	  $(CHECK_ENV) $(CHECK_LIMIT) $(call check_pnr,tests/spare_report.tcl,$(CHECK_THREADS)) > $(SPARE_DIR_$*)/spares.log 2>&1; \
	  status=$$?; cat $(SPARE_DIR_$*)/spares.rpt 2>/dev/null; test $$status -eq 0; \
	  $(call result,$(SPARE_DIR_$*)/spares.log,SPARES)

# The routed slice without the group spare_g24.
spare-report-fails:
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f tests/cases/slice_spare_group_removed.sed $(SPARE_DEF_msc_slice) > $(CHECKS_DIR)/bad/spares.def
	@SPARE_LEVEL=msc_slice SPARE_DEF=$(CHECKS_DIR)/bad/spares.def SPARE_REPORT=$(CHECKS_DIR)/bad/spares.rpt $(CHECK_ENV) \
	  $(CHECK_LIMIT) $(call check_pnr,tests/spare_report.tcl,$(CHECK_THREADS)) > $(CHECKS_DIR)/bad/spares.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/spares.log,SPARES)
	@grep -q '^  spare_g24 is missing$$' $(CHECKS_DIR)/bad/spares.rpt \
	  || { echo "SPARES check case: the report does not find spare_g24 missing"; exit 1; }

# ECO 1
# The checks of the routed base, on the final views of the ECO levels and in
# a folder of their own. The ECO slice keeps the base's scan chains, and the
# four-state run reads the patched sources in $(ECO1_SRC).
ECO1_SLICE_DIR ?= build/msc_slice_eco1
ECO1_TOP_DIR ?= build/msc_top_eco1
ECO1_SIGNOFF_REPORTS ?= $(SIGNOFF_REPORTS)
ECO1_CHECKS_DIR ?= build/own_checks_eco1
ECO1_CHECK_VARS = CHECKS_DIR=$(ECO1_CHECKS_DIR) SLICE_DIR=$(ECO1_SLICE_DIR) TOP_DIR=$(ECO1_TOP_DIR) \
  SLICE_STAGE=final TOP_STAGE=final SLICE_SPEF=$(ECO1_SLICE_DIR)/final.spef TOP_SPEF=$(ECO1_TOP_DIR)/final_rc/SS.spef \
  SLICE_ABSTRACT_LEF=$(ECO1_SLICE_DIR)/abstract/msc_slice.lef SLICE_ABSTRACT_LIB=$(ECO1_SLICE_DIR)/abstract/msc_slice.slow.lib \
  SLICE_SIGNOFF_REPORT=$(ECO1_SIGNOFF_REPORTS)/msc_slice_eco1/report.json \
  TOP_SIGNOFF_REPORT=$(ECO1_SIGNOFF_REPORTS)/msc_top_eco1/report.json CHECK_SOURCES=$(ECO1_SRC)
ECO1_CHECKS := check-floorplan-final check-scan check-fourstate check-flat check-port-clocks check-layers check-slvt \
  check-ir check-gating lec-slice-eco1 lec-slice-eco1-base eco1-bench-base-fails eco1-gds-layers \
  check-top-eco1-unchanged

.PHONY: checks-eco1
checks-eco1: $(ECO1_SOURCES)
	@$(MAKE) --no-print-directory -k $(ECO1_CHECKS) $(ECO1_CHECK_VARS)

# TOP OF ECO 1 UNCHANGED
# Sign-off's frozen check refuses a start equal to the final layout, so this
# check stands in at the top of ECO 1: its final DEF and netlist must equal
# the base top's.
TOP_ECO1_SAME := final.def final.v
ECO1_BASE_TOP_DIR ?= build/msc_top

.PHONY: check-top-eco1-unchanged check-top-eco1-unchanged-fails
check-top-eco1-unchanged:
	@mkdir -p $(CHECKS_DIR)
	@{ for file in $(TOP_ECO1_SAME); do \
	    if cmp -s $(ECO1_BASE_TOP_DIR)/$$file $(ECO1_TOP_DIR)/$$file; then echo "same: $$file"; \
	    else echo "FROZEN FAIL: $(ECO1_TOP_DIR)/$$file differs from $(ECO1_BASE_TOP_DIR)/$$file"; exit 1; fi; \
	  done; echo "FROZEN PASS: the top of ECO 1 keeps the base top's $(TOP_ECO1_SAME)"; } > $(CHECKS_DIR)/top_eco1_unchanged.log 2>&1; \
	  $(call result,$(CHECKS_DIR)/top_eco1_unchanged.log,FROZEN)

# A copy of the ECO top's DEF with one routed segment of the clock net moved.
check-top-eco1-unchanged-fails:
	@mkdir -p $(CHECKS_DIR)/bad/top_eco1
	@sed -f tests/cases/top_clock_wire_moved.sed $(ECO1_TOP_DIR)/final.def > $(CHECKS_DIR)/bad/top_eco1/final.def
	@cp $(ECO1_TOP_DIR)/final.v $(CHECKS_DIR)/bad/top_eco1/
	@$(MAKE) --no-print-directory check-top-eco1-unchanged ECO1_TOP_DIR=$(CHECKS_DIR)/bad/top_eco1 \
	  CHECKS_DIR=$(CHECKS_DIR)/bad/top_eco1 > $(CHECKS_DIR)/bad/top_eco1.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/top_eco1/top_eco1_unchanged.log,FROZEN)

# The slice's func constraints with a shorter clock than the top's. The
# worst paths must stop at the period before any timing is run.
.PHONY: check-period-fails
check-period-fails:
	@mkdir -p $(CHECKS_DIR)/bad/period
	@cp constraints/msc_common.sdc $(CHECKS_DIR)/bad/period/
	@$(call cut_period,$(SLICE_FUNC_SDC),$(CHECKS_DIR)/bad/period/$(notdir $(SLICE_FUNC_SDC)))
	@$(MAKE) --no-print-directory check-paths-msc_slice SLICE_FUNC_SDC=$(CHECKS_DIR)/bad/period/$(notdir $(SLICE_FUNC_SDC)) \
	  CHECKS_DIR=$(CHECKS_DIR)/bad/period > $(CHECKS_DIR)/bad/period/paths.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/period/paths.log,PATHS)
	@grep -q '^PATHS FAIL: .* does not set clock_period' $(CHECKS_DIR)/bad/period/paths.log \
	  || { echo "PATHS check case: the worst paths did not stop at the period"; exit 1; }

# 1.2 GHZ GRADE
# The base's checks on the final views of the grade's levels, with the
# grade's func constraints and settings, in a folder of their own. The grade
# is built from the RTL as ECO 1 left it, so the four-state run reads the
# patched sources. Its spare reports go to the grade levels' own folders.
GRADE_SLICE_DIR ?= $(GRADE_SLICE)
GRADE_TOP_DIR ?= $(GRADE_TOP)
GRADE_SIGNOFF_REPORTS ?= $(SIGNOFF_REPORTS)
GRADE_CHECKS_DIR ?= build/own_checks_1200
GRADE_CHECK_VARS = CHECKS_DIR=$(GRADE_CHECKS_DIR) SLICE_DIR=$(GRADE_SLICE_DIR) TOP_DIR=$(GRADE_TOP_DIR) \
  SLICE_STAGE=final TOP_STAGE=final SLICE_SPEF=$(GRADE_SLICE_DIR)/final.spef TOP_SPEF=$(GRADE_TOP_DIR)/final_rc/SS.spef \
  SLICE_CHAINS=$(GRADE_SLICE_DIR)/place/scan_chains.txt TOP_CHAINS=$(GRADE_TOP_DIR)/place/scan_chains.txt \
  SLICE_ABSTRACT_LEF=$(GRADE_SLICE_DIR)/abstract/msc_slice.lef SLICE_ABSTRACT_LIB=$(GRADE_SLICE_DIR)/abstract/msc_slice.slow.lib \
  SLICE_FLOORPLAN_DEF=$(GRADE_SLICE_DIR)/floorplan.def \
  SLICE_SIGNOFF_DIR=$(GRADE_SIGNOFF_REPORTS)/msc_slice_1200 TOP_SIGNOFF_DIR=$(GRADE_SIGNOFF_REPORTS)/msc_top_1200 \
  SLICE_FUNC_SDC=$(GRADE_SLICE_SDC) TOP_FUNC_SDC=$(GRADE_TOP_SDC) \
  SLICE_FLOW_SETTINGS=$(GRADE_SLICE_SETTINGS) TOP_FLOW_SETTINGS=$(GRADE_TOP_SETTINGS) \
  SPARE_DEF_msc_slice=$(GRADE_SLICE_DIR)/final.def SPARE_DEF_msc_top=$(GRADE_TOP_DIR)/final.def \
  SPARE_DIR_msc_slice=$(GRADE_SLICE) SPARE_DIR_msc_top=$(GRADE_TOP) CHECK_SOURCES=$(ECO1_SRC)
GRADE_CHECKS := check-floorplan-final check-scan check-fourstate check-flat check-paths check-port-clocks check-ir \
  check-outline check-layers check-slvt check-gating spare-report check-pin-compat check-pin-compat-top

.PHONY: checks-1200 check-flat-fails-1200
checks-1200: $(ECO1_SOURCES)
	@$(MAKE) --no-print-directory -k $(GRADE_CHECKS) $(GRADE_CHECK_VARS)

check-flat-fails-1200:
	@$(MAKE) --no-print-directory check-flat-fails $(GRADE_CHECK_VARS)

# PIN COMPATIBILITY
# The grade drops into the base's place in the SoC, so its slice abstract
# must keep the base's macro, pins and obstructed layers, and its timing
# views the base's pins. Antenna figures and timing may differ.
PIN_COMPAT_BASE_VIEWS ?= build/msc_slice/abstract
PIN_COMPAT_VIEWS ?= $(GRADE_SLICE_DIR)/abstract
PIN_COMPAT_CORNERS := slow typical fast

# $(call pin_compat,views,log)
define pin_compat
	python3 tests/check_pin_compat.py --tech $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach corner,$(PIN_COMPAT_CORNERS),--lib $(PIN_COMPAT_BASE_VIEWS)/msc_slice.$(corner).lib $(1)/msc_slice.$(corner).lib) \
	  $(PIN_COMPAT_BASE_VIEWS)/msc_slice.lef $(1)/msc_slice.lef > $(2) 2>&1
endef

# The tops of the two grades, which the SoC floorplan takes in turn: the
# grade top's abstract and slow view against the base top's.
PIN_COMPAT_TOP_BASE_VIEWS ?= build/msc_top/abstract
PIN_COMPAT_TOP_VIEWS ?= $(GRADE_TOP_DIR)/abstract

# The tops' views are built here if missing: make signoff builds no view of
# the base top, and the release 1.5 record run's check stopped on its LEF.
.PHONY: check-pin-compat-top
check-pin-compat-top: $(if $(filter build/msc_top/abstract,$(PIN_COMPAT_TOP_BASE_VIEWS)),$(TOP_VIEWS)/msc_top.lef) \
  $(if $(filter $(GRADE_TOP_DIR)/abstract,$(PIN_COMPAT_TOP_VIEWS)),$(GRADE_TOP_VIEWS)/msc_top.lef)
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/check_pin_compat.py --tech $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --lib $(PIN_COMPAT_TOP_BASE_VIEWS)/msc_top.slow.lib $(PIN_COMPAT_TOP_VIEWS)/msc_top.slow.lib \
	  $(PIN_COMPAT_TOP_BASE_VIEWS)/msc_top.lef $(PIN_COMPAT_TOP_VIEWS)/msc_top.lef > $(CHECKS_DIR)/pin_compat_top.log 2>&1; \
	  $(call result,$(CHECKS_DIR)/pin_compat_top.log,PINS)

.PHONY: check-pin-compat check-pin-compat-fails
check-pin-compat:
	@mkdir -p $(CHECKS_DIR)
	@$(call pin_compat,$(PIN_COMPAT_VIEWS),$(CHECKS_DIR)/pin_compat.log); \
	  $(call result,$(CHECKS_DIR)/pin_compat.log,PINS)

# cfg_addr[0] moved down the spine edge in a copy of the abstract.
check-pin-compat-fails:
	@mkdir -p $(CHECKS_DIR)/bad/pins
	@sed -f tests/cases/slice_pin_moved.sed $(PIN_COMPAT_VIEWS)/msc_slice.lef > $(CHECKS_DIR)/bad/pins/msc_slice.lef
	@! cmp -s $(PIN_COMPAT_VIEWS)/msc_slice.lef $(CHECKS_DIR)/bad/pins/msc_slice.lef \
	  || { echo "PINS FAIL: tests/cases/slice_pin_moved.sed changes nothing in $(PIN_COMPAT_VIEWS)/msc_slice.lef"; exit 1; }
	@for corner in $(PIN_COMPAT_CORNERS); do \
	  ln -sf $(abspath $(PIN_COMPAT_VIEWS))/msc_slice.$$corner.lib $(CHECKS_DIR)/bad/pins/msc_slice.$$corner.lib; done
	@$(call pin_compat,$(CHECKS_DIR)/bad/pins,$(CHECKS_DIR)/bad/pins/pin_compat.log); \
	  $(call rejected,$(CHECKS_DIR)/bad/pins/pin_compat.log,PINS)
	@grep -q '^  LEF: pin cfg_addr\[0\] ' $(CHECKS_DIR)/bad/pins/pin_compat.log \
	  || { echo "PINS check case: the check does not name cfg_addr[0]"; exit 1; }

# RELEASE 1.4 UNCHANGED
# The derivative is built from patched copies of the sources, so the base's,
# ECO 1's and the grade's netlists and routed DEFs must stay as release 1.4
# built them. RELEASE_DIR names the build folder whose files are compared;
# in this build the netlists are made first if they are missing.
RELEASE_SUMS := tests/release_1.4.sha256
RELEASE_DIR ?= build
RELEASE_NETLISTS := $(shell awk '$$2 ~ /(^|\/)synth\// {print $$2}' $(RELEASE_SUMS))
RELEASE_DEFS := $(shell awk '$$2 ~ /\/final\.def$$/ {print $$2}' $(RELEASE_SUMS))

# $(call release_check,what,files)
define release_check
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(2) | awk 'FNR == NR {wanted[$$1]; next} $$2 in wanted' - $(RELEASE_SUMS) > $(CHECKS_DIR)/release_1.4_$(1).sha256
	@log=$(abspath $(CHECKS_DIR))/release_1.4_$(1).log; \
	  ( cd $(RELEASE_DIR) && sha256sum -c $(abspath $(CHECKS_DIR))/release_1.4_$(1).sha256 ) > $$log 2>&1; \
	  same=$$(grep -c ': OK$$' $$log); \
	  faults=$$(sed -n -e 's/: FAILED open or read$$/ is missing/p' -e 's/: FAILED$$/ differs/p' $$log | paste -sd, - | sed 's/,/, /g'); \
	  if [ -z "$$faults" ] && [ $$same -eq $(words $(2)) ]; then \
	    echo "RELEASE PASS: the $$same $(1) of release 1.4 are unchanged in $(RELEASE_DIR)" >> $$log; \
	  else \
	    echo "RELEASE FAIL: $(1) in $(RELEASE_DIR) against release 1.4: $${faults:-$$same of $(words $(2)) listed}" >> $$log; false; \
	  fi; \
	  $(call result,$$log,RELEASE)
endef

.PHONY: check-release-1.4 check-release-1.4-netlists check-release-1.4-defs check-release-1.4-fails
check-release-1.4: check-release-1.4-netlists check-release-1.4-defs

check-release-1.4-netlists: $(if $(filter build,$(RELEASE_DIR)),$(addprefix build/,$(RELEASE_NETLISTS)))
	$(call release_check,netlists,$(RELEASE_NETLISTS))

# The routed DEFs are never built here: a missing one fails.
check-release-1.4-defs:
	$(call release_check,DEFs,$(RELEASE_DEFS))

# A copy of the five netlists in which one cell of the top is RVT for LVT,
# one byte.
RELEASE_BAD_DIR := $(CHECKS_DIR)/bad/release_1.4

check-release-1.4-fails: $(if $(filter build,$(RELEASE_DIR)),$(addprefix build/,$(RELEASE_NETLISTS)))
	@rm -rf $(RELEASE_BAD_DIR) && mkdir -p $(RELEASE_BAD_DIR)/build
	@cd $(RELEASE_DIR) && cp --parents $(RELEASE_NETLISTS) $(abspath $(RELEASE_BAD_DIR))/build/
	@sed -f tests/cases/top_cell_vt_changed.sed $(RELEASE_DIR)/synth/msc_top/msc_top.v > $(RELEASE_BAD_DIR)/build/synth/msc_top/msc_top.v
	@test "$$(cmp -l $(RELEASE_DIR)/synth/msc_top/msc_top.v $(RELEASE_BAD_DIR)/build/synth/msc_top/msc_top.v | wc -l)" -eq 1 \
	  || { echo "RELEASE check case: tests/cases/top_cell_vt_changed.sed does not change exactly one byte"; exit 1; }
	@$(MAKE) --no-print-directory check-release-1.4-netlists RELEASE_DIR=$(RELEASE_BAD_DIR)/build CHECKS_DIR=$(RELEASE_BAD_DIR) \
	  > $(RELEASE_BAD_DIR)/make.log 2>&1; $(call rejected,$(RELEASE_BAD_DIR)/release_1.4_netlists.log,RELEASE)
	@grep -q '^RELEASE FAIL: .*synth/msc_top/msc_top.v differs' $(RELEASE_BAD_DIR)/release_1.4_netlists.log \
	  || { echo "RELEASE check case: the check does not name synth/msc_top/msc_top.v"; exit 1; }

# DERIVATIVE PORTS
# The 256-row derivative takes the base's place in the SoC, so its top must
# keep the base top's ports. The two synthesized netlists are compared: they
# are what the layouts are built from, and their port widths are plain
# numbers, where the RTL's follow from parameters.
PORTS_BASE_NETLIST ?= $(SYNTH_DIR)/msc_top/msc_top.v
PORTS_X4_NETLIST ?= $(SYNTH_DIR)/msc_top_x4/msc_top_x4.v

.PHONY: check-ports-x4 check-ports-x4-fails
check-ports-x4: $(PORTS_BASE_NETLIST) $(PORTS_X4_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/check_ports.py $(PORTS_BASE_NETLIST) msc_top $(PORTS_X4_NETLIST) msc_top_x4 \
	  > $(CHECKS_DIR)/ports_x4.log 2>&1; $(call result,$(CHECKS_DIR)/ports_x4.log,PORTS)

# noc2_rsp_err renamed throughout a copy of the derivative's netlist.
check-ports-x4-fails: $(PORTS_BASE_NETLIST) $(PORTS_X4_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bad/ports_x4
	@sed -f tests/cases/top_port_renamed.sed $(PORTS_X4_NETLIST) > $(CHECKS_DIR)/bad/ports_x4/msc_top_x4.v
	@! cmp -s $(PORTS_X4_NETLIST) $(CHECKS_DIR)/bad/ports_x4/msc_top_x4.v \
	  || { echo "PORTS FAIL: tests/cases/top_port_renamed.sed changes nothing in $(PORTS_X4_NETLIST)"; exit 1; }
	@python3 tests/check_ports.py $(PORTS_BASE_NETLIST) msc_top $(CHECKS_DIR)/bad/ports_x4/msc_top_x4.v msc_top_x4 \
	  > $(CHECKS_DIR)/bad/ports_x4/ports.log 2>&1; $(call rejected,$(CHECKS_DIR)/bad/ports_x4/ports.log,PORTS)
	@grep -q '^  noc2_rsp_err (output) is missing$$' $(CHECKS_DIR)/bad/ports_x4/ports.log \
	  || { echo "PORTS check case: the check does not name noc2_rsp_err"; exit 1; }

# 256-ROW DERIVATIVE
# The base's checks on the final views of the derivative's levels, with its
# own modules, SRAMs, outline, slice constraints and settings, in a folder of
# their own. Its top keeps the base top's ports and budgets, and so its
# constraints, and shift is the base's at both levels. The derivative is
# built from the RTL as ECO 1 and its own patches left it, so the four-state
# run and the scan shift read build/x4/src. Its spare reports go to the
# levels' own folders.
X4_SLICE_DIR ?= $(X4_SLICE)
X4_TOP_DIR ?= $(X4_TOP)
X4_TOP_SDC ?= $(TOP_SDC)
X4_SIGNOFF_REPORTS ?= $(SIGNOFF_REPORTS)
X4_CHECKS_DIR ?= build/own_checks_x4
X4_CHECK_VARS = CHECKS_DIR=$(X4_CHECKS_DIR) SLICE_DIR=$(X4_SLICE_DIR) TOP_DIR=$(X4_TOP_DIR) \
  SLICE_MODULE=msc_slice_x4 TOP_MODULE=msc_top_x4 SLICE_SRAMS="$(X4_SRAMS)" SRAM_MODEL_DIR=$(X4_SRC)/models \
  OUTLINE_SIZE="208 312" \
  SLICE_STAGE=final TOP_STAGE=final SLICE_SPEF=$(X4_SLICE_DIR)/final.spef TOP_SPEF=$(X4_TOP_DIR)/final_rc/SS.spef \
  SLICE_CHAINS=$(X4_SLICE_DIR)/place/scan_chains.txt TOP_CHAINS=$(X4_TOP_DIR)/place/scan_chains.txt \
  SLICE_ABSTRACT_LEF=$(X4_SLICE_DIR)/abstract/msc_slice_x4.lef \
  SLICE_ABSTRACT_LIB=$(X4_SLICE_DIR)/abstract/msc_slice_x4.slow.lib SLICE_FLOORPLAN_DEF=$(X4_SLICE_DIR)/floorplan.def \
  SLICE_SIGNOFF_DIR=$(X4_SIGNOFF_REPORTS)/msc_slice_x4 TOP_SIGNOFF_DIR=$(X4_SIGNOFF_REPORTS)/msc_top_x4 \
  SLICE_FUNC_SDC=$(X4_SLICE_SDC) TOP_FUNC_SDC=$(X4_TOP_SDC) \
  SLICE_FLOW_SETTINGS=$(X4_SLICE_SETTINGS) TOP_FLOW_SETTINGS=$(X4_TOP_SETTINGS) SLICE_FLOW_DIR=flow/msc_slice_x4 \
  FLOORPLAN_PLAN=tests/floorplan_x4.tcl \
  SPARE_DEF_msc_slice=$(X4_SLICE_DIR)/final.def SPARE_DEF_msc_top=$(X4_TOP_DIR)/final.def \
  SPARE_DIR_msc_slice=$(X4_SLICE) SPARE_DIR_msc_top=$(X4_TOP) CHECK_SOURCES=$(X4_SRC)
X4_CHECKS := check-floorplan-final check-scan check-fourstate check-flat check-paths check-port-clocks check-ir \
  check-outline check-layers check-slvt check-gating spare-report check-ports-x4

.PHONY: checks-x4 check-outline-x4-fails checks-x4-fail
checks-x4: $(X4_SOURCES)
	@$(MAKE) --no-print-directory -k $(X4_CHECKS) $(X4_CHECK_VARS)

# The derivative's own bad inputs.
checks-x4-fail: check-outline-x4-fails check-floorplan-x4-fails check-ports-x4-fails

# The derivative's slice made square, and given the first plan's outline
# of 180 x 358 um (1:2), in copies of its floorplan.
X4_OUTLINE_BAD_CASES := slice_square_outline slice_x4_first_plan_outline

check-outline-x4-fails:
	@$(MAKE) --no-print-directory $(addprefix check-outline-x4-fails-,$(X4_OUTLINE_BAD_CASES)) $(X4_CHECK_VARS)

check-outline-x4-fails-%:
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f tests/cases/$*.sed $(SLICE_FLOORPLAN_DEF) > $(CHECKS_DIR)/bad/outline-$*.def
	@! cmp -s $(SLICE_FLOORPLAN_DEF) $(CHECKS_DIR)/bad/outline-$*.def \
	  || { echo "OUTLINE FAIL: tests/cases/$*.sed changes nothing in $(SLICE_FLOORPLAN_DEF)"; exit 1; }
	@CHECK_DEF=$(CHECKS_DIR)/bad/outline-$*.def $(OUTLINE_ENV) $(CHECK_ENV) $(CHECK_LIMIT) \
	  $(call check_pnr,tests/check_slice_outline.tcl,$(CHECK_THREADS)) > $(CHECKS_DIR)/bad/outline-$*.log 2>&1; \
	  $(call rejected,$(CHECKS_DIR)/bad/outline-$*.log,OUTLINE)

# Copies of the derivative's final slice DEF with tag SRAM 0 turned to face
# west, with stream bit 0 moved west off column C, and with scan_en moved into
# the south half. The floorplan check must name each fault.
X4_FLOORPLAN_BAD_CASES := slice_x4_tag_turned slice_x4_stream_moved slice_x4_scan_moved
X4_FLOORPLAN_FAULT_slice_x4_tag_turned := FAIL slice: gen_sub\[0\].u_tag.u_ram is R0, column A wants MY
X4_FLOORPLAN_FAULT_slice_x4_stream_moved := FAIL slice: 2 stream pins are not over data column C
X4_FLOORPLAN_FAULT_slice_x4_scan_moved := FAIL slice: scan pins are not at the north end of the spine edge

.PHONY: check-floorplan-x4-fails
check-floorplan-x4-fails:
	@$(MAKE) --no-print-directory $(addprefix check-floorplan-x4-fails-,$(X4_FLOORPLAN_BAD_CASES)) $(X4_CHECK_VARS)

check-floorplan-x4-fails-%:
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -f tests/cases/$*.sed $(ROUTED_SLICE_DEF) > $(CHECKS_DIR)/bad/floorplan-$*.def
	@! cmp -s $(ROUTED_SLICE_DEF) $(CHECKS_DIR)/bad/floorplan-$*.def \
	  || { echo "FAIL: tests/cases/$*.sed changes nothing in $(ROUTED_SLICE_DEF)"; exit 1; }
	@export $(FLOORPLAN_ENV); $(call check_floorplan,slice,$(CHECKS_DIR)/bad/floorplan-$*.def,$(CHECKS_DIR)/bad/floorplan-$*.log) \
	  && { echo "check-floorplan-x4-fails: $* passed"; exit 1; } || true
	@grep -qxF '$(X4_FLOORPLAN_FAULT_$*)' $(CHECKS_DIR)/bad/floorplan-$*.log \
	  || { echo "check-floorplan-x4-fails: $* is not named by the check"; exit 1; }
	@echo "rejected as expected: $(X4_FLOORPLAN_FAULT_$*)"
