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
# $(call exact_patches,folder,patches,log,what)
define exact_patches
	@for file in $(2); do \
	  echo "patch -p1 < $$file"; \
	  patch -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$file \
	    > $(3) 2>&1; status=$$?; cat $(3); \
	  if [ $$status -ne 0 ] || grep -q -i -e offset -e fuzz -e reject -e 'already applied' $(3); then \
	    echo "$(4): $$file does not apply cleanly"; exit 1; \
	  fi; \
	done
endef

$(ECO1_SOURCES): $(ECO1_DIR)/src.hash
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new
	cp -r rtl tb models $(ECO1_SRC).new/
	$(call exact_patches,$(ECO1_SRC).new,$(ECO1_PATCHES),$(ECO1_DIR)/patch.log,eco1-src)
	mv $(ECO1_SRC).new $(ECO1_SRC)
	touch $@
