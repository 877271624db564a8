# ECO 1 SOURCES
# The base's RTL, bench and models stay as they are. The patches of
# eco/eco1/ are applied to copies in build/eco1/src/, which are rewritten
# only when a base file, a patch or this file changes.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE := $(sort $(wildcard rtl/*.v tb/* models/*.v))
ECO1_SOURCES := $(ECO1_DIR)/src.done

.PHONY: eco1-src
eco1-src: $(ECO1_SOURCES)

$(ECO1_DIR)/src.hash: FORCE
	$(call stamp,$(ECO1_BASE) $(ECO1_PATCHES) eco/eco1.mk,$(ECO1_PATCHES))

# A hunk that needs an offset or fuzz, or that is already applied, fails the
# copy, because such a patch no longer says exactly what changes.
$(ECO1_SOURCES): $(ECO1_DIR)/src.hash
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new
	cp -r rtl tb models $(ECO1_SRC).new/
	@for file in $(ECO1_PATCHES); do \
	  echo "patch -p1 < $$file"; \
	  patch -p1 -d $(ECO1_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$file \
	    > $(ECO1_DIR)/patch.log 2>&1; status=$$?; cat $(ECO1_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -i -e offset -e fuzz -e reject -e 'already applied' $(ECO1_DIR)/patch.log; then \
	    echo "eco1-src: $$file does not apply cleanly to the base"; exit 1; \
	  fi; \
	done
	mv $(ECO1_SRC).new $(ECO1_SRC)
	touch $@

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
