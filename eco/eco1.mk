# ECO 1 BENCH RUNS
# The bench's file list with the patched bench and model, over the patched
# RTL (eco1) or over the base's (base). The clock gate is a kit cell, so the
# cell models come along.
ECO1_TESTS := clearonread errors config
ECO1_BENCH := $(ECO1_DIR)/bench

.PHONY: eco1-bench eco1-bench-base-fails $(addprefix eco1-bench-,$(ECO1_TESTS))

$(ECO1_BENCH)/eco1/msc_tb.f $(ECO1_BENCH)/base/msc_tb.f: $(ECO1_BENCH)/%/msc_tb.f: $(ECO1_SOURCES)
	@mkdir -p $(@D)
	@sed -e 's#^tb/#$(ECO1_SRC)/tb/#' $(if $(filter eco1,$*),-e 's#^rtl/#$(ECO1_SRC)/rtl/#') tb/msc_tb.f > $@
	@test $$(grep -c '^$(ECO1_SRC)/tb/' $@) -eq 2 || { echo "BENCH FAIL: $@ lacks the patched bench or model"; exit 1; }
	@test $(if $(filter eco1,$*),-z,-n) "$$(grep '^rtl/' $@)" || { echo "BENCH FAIL: $@ reads the wrong RTL"; exit 1; }

eco1-bench: $(addprefix eco1-bench-,$(ECO1_TESTS))

$(addprefix eco1-bench-,$(ECO1_TESTS)): eco1-bench-%: $(ECO1_BENCH)/eco1/msc_tb.f $(CELL_MODELS)
	@printf '%s\n' -f $< $(CHECKS_DIR)/cells/asap7_L.v +test=$* +seed=1 > $(ECO1_BENCH)/eco1/$*.f
	@$(CHECK_LIMIT) $(call check_sim,$(ECO1_BENCH)/eco1/$*.f,msc_tb,$(CHECK_THREADS)) \
	  > $(ECO1_BENCH)/eco1/$*.log 2>&1; $(call result,$(ECO1_BENCH)/eco1/$*.log,BENCH)

# The patched bench over the base's RTL, where a read does not clear the
# count, must fail. Its first error is printed for the run record.
eco1-bench-base-fails: $(ECO1_BENCH)/base/msc_tb.f $(CELL_MODELS)
	@printf '%s\n' -f $< $(CHECKS_DIR)/cells/asap7_L.v +test=clearonread +seed=1 > $(ECO1_BENCH)/base/clearonread.f
	@$(CHECK_LIMIT) $(call check_sim,$(ECO1_BENCH)/base/clearonread.f,msc_tb,$(CHECK_THREADS)) \
	  > $(ECO1_BENCH)/base/clearonread.log 2>&1; $(call rejected,$(ECO1_BENCH)/base/clearonread.log,BENCH)
	@grep -m1 '^ERROR' $(ECO1_BENCH)/base/clearonread.log | grep PARITY_ERRORS \
	  || { echo "BENCH FAIL: the base's first error is not a PARITY_ERRORS read"; exit 1; }

# CI
# The ECO top's coverage and mutants, about six minutes more, are run by hand.
ci-bench-eco1: $(ECO1_SOURCES) eco1-bench-base-fails
	signoff run signoff/msc_top_eco1.toml $(SIGNOFF_FLAGS) --only lock,design,bench --out $(CI_OUT)/bench-top-eco1
	signoff run signoff/msc_slice_eco1.toml $(SIGNOFF_FLAGS) --only lock,design,bench --out $(CI_OUT)/bench-slice-eco1

# MASKS
# Which masks ECO 1 changed, from a layer by layer comparison of the base's
# and the ECO's slice GDS, in build/msc_slice_eco1/gds_layers.txt.
.PHONY: eco1-gds-layers
eco1-gds-layers: build/msc_slice/final.gds $(ECO1_LAYOUT)/final.gds eco/gds_layers.py
	klayout -zz -rd base=build/msc_slice/final.gds -rd eco=$(ECO1_LAYOUT)/final.gds \
	  -rd report=$(ECO1_LAYOUT)/gds_layers.txt -r eco/gds_layers.py > $(ECO1_LAYOUT)/gds_layers.log 2>&1 \
	  || { tail -5 $(ECO1_LAYOUT)/gds_layers.log; exit 1; }
	tail -1 $(ECO1_LAYOUT)/gds_layers.txt
