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
	$(call stamp,$(ECO1_BASE) $(ECO1_PATCHES) eco/eco1_sources.mk,$(ECO1_PATCHES))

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
