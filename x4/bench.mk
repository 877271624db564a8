# DERIVATIVE BENCH
# The derivative's own tests, on its sources and on a copy whose slice has
# ROW_BITS 6. That copy is still a working cache, of 64 rows with an 18-bit
# tag, so a test that only compares data passes there. Each of these tests
# sees where a sector is held and must fail on it.
X4_TESTS := rowbits allrows tagbits
X4_BENCH := $(X4_DIR)/bench
X4_ROWS6 := $(X4_BENCH)/rows6
X4_CELLS = $(CHECKS_DIR)/cells/asap7_L.v
X4_ROWS6_SED ?= tests/cases/x4_slice_six_row_bits.sed

.PHONY: x4-bench x4-bench-6rows-fails $(addprefix x4-bench-,$(X4_TESTS))

# $(call x4_bench_run,sources,folder,test): one run of the bench on a copy of
# the sources, with its log in the folder
define x4_bench_run
	@mkdir -p $(2)
	@$(MAKE) -s --no-print-directory $(X4_CELLS)
	@sed -E 's#^(rtl|tb|models)/#$(1)/\1/#' $(1)/tb/msc_tb.f > $(2)/msc_tb.f
	@grep -q '^$(1)/models/fakeram7_256x32\.v$$' $(2)/msc_tb.f \
	  || { echo "BENCH FAIL: $(2)/msc_tb.f lacks the derivative's SRAM models"; exit 1; }
	@printf '%s\n' -f $(2)/msc_tb.f $(X4_CELLS) +test=$(3) +seed=1 > $(2)/$(3).f
	@$(CHECK_LIMIT) $(call check_sim,$(2)/$(3).f,msc_tb,$(CHECK_THREADS)) > $(2)/$(3).log 2>&1
endef

x4-bench: $(addprefix x4-bench-,$(X4_TESTS))

$(addprefix x4-bench-,$(X4_TESTS)): x4-bench-%: $(X4_SOURCES)
	$(call x4_bench_run,$(X4_SRC),$(X4_BENCH)/x4,$*); $(call result,$(X4_BENCH)/x4/$*.log,BENCH)

# SIX ROW BITS
# The bench as it is stops at the first reset of the copy, whose 64-cycle
# sweep raises request ready early. A second copy of the bench takes 64
# cycles in its reset checks, so that each test reaches its own checks.
$(X4_ROWS6)/src.done: $(X4_SOURCES) $(X4_ROWS6_SED) tests/cases/x4_bench_64_row_sweep.sed FORCE
	rm -rf $(X4_ROWS6) && mkdir -p $(X4_ROWS6)
	cp -r $(X4_SRC) $(X4_ROWS6)/src
	sed -f $(X4_ROWS6_SED) $(X4_SRC)/rtl/msc_slice.v > $(X4_ROWS6)/src/rtl/msc_slice.v
	! cmp -s $(X4_SRC)/rtl/msc_slice.v $(X4_ROWS6)/src/rtl/msc_slice.v \
	  || { echo "BENCH FAIL: $(X4_ROWS6_SED) changes nothing in the slice"; exit 1; }
	cp -r $(X4_ROWS6)/src $(X4_ROWS6)/sweep64
	sed -f tests/cases/x4_bench_64_row_sweep.sed $(X4_SRC)/tb/msc_tb.sv > $(X4_ROWS6)/sweep64/tb/msc_tb.sv
	test $$(diff $(X4_SRC)/tb/msc_tb.sv $(X4_ROWS6)/sweep64/tb/msc_tb.sv | grep -c '^>') -eq 2 \
	  || { echo "BENCH FAIL: tests/cases/x4_bench_64_row_sweep.sed does not change both sweep lengths"; exit 1; }
	touch $@

# Each case names the copy, the test and what its first error must say.
X4_ROWS6_CASES := rowbits:sweep64:rowbits allrows:sweep64:allrows tagbits:sweep64:tagbits sweep:src:allrows
X4_FIRST_ERROR_rowbits := differ only in bits [17:16]
X4_FIRST_ERROR_allrows := of every sector of 256 filled rows
X4_FIRST_ERROR_tagbits := written with every tag bit set and clear
X4_FIRST_ERROR_sweep := of the tag sweep

x4-bench-6rows-fails: $(addprefix x4-bench-6rows-fails-,$(foreach case,$(X4_ROWS6_CASES),$(firstword $(subst :, ,$(case)))))

$(foreach case,$(X4_ROWS6_CASES),\
  $(eval x4-bench-6rows-fails-$(word 1,$(subst :, ,$(case))): X4_ROWS6_COPY := $(word 2,$(subst :, ,$(case))))\
  $(eval x4-bench-6rows-fails-$(word 1,$(subst :, ,$(case))): X4_ROWS6_TEST := $(word 3,$(subst :, ,$(case)))))
x4-bench-6rows-fails-%: $(X4_ROWS6)/src.done
	$(call x4_bench_run,$(X4_ROWS6)/$(X4_ROWS6_COPY),$(X4_ROWS6)/$*,$(X4_ROWS6_TEST)); \
	  $(call rejected,$(X4_ROWS6)/$*/$(X4_ROWS6_TEST).log,BENCH)
	@grep -m1 '^ERROR' $(X4_ROWS6)/$*/$(X4_ROWS6_TEST).log | grep -F '$(X4_FIRST_ERROR_$*)' \
	  || { echo "BENCH FAIL: the first error of case $* does not say '$(X4_FIRST_ERROR_$*)'"; exit 1; }
