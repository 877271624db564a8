# ECO 1 SOURCES
# The patches of eco/eco1/ apply to copies of the RTL, bench and models in
# build/eco1/src/, and the frozen base keeps its own sources.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(ECO1_DIR)/src.done

.PHONY: eco1-src
eco1-src: $(ECO1_SOURCES)

$(ECO1_DIR)/src.hash: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.v tb/* models/*.v)) $(ECO1_PATCHES) eco/eco1_sources.mk,$(ECO1_PATCHES))

$(ECO1_SOURCES): $(ECO1_DIR)/src.hash
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb models $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@
