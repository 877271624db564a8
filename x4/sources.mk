# DERIVATIVE SOURCES
# The 256-row derivative is built from copies: the base, ECO 1's patches
# (build/eco1/src/), then the patches of x4/, with the two SRAM models of
# x4/models/ added. The copies in build/x4/src/ are rewritten only when a
# base file, a patch, a model or this file changes.
X4_DIR := build/x4
X4_SRC := $(X4_DIR)/src
X4_PATCHES := $(sort $(wildcard x4/*.patch))
X4_MODELS := $(sort $(wildcard x4/models/*.v))
X4_SOURCES := $(X4_DIR)/src.done

.PHONY: x4-src
x4-src: $(X4_SOURCES)

$(X4_DIR)/src.hash: $(ECO1_SOURCES) FORCE
	$(call stamp,$(ECO1_BASE) $(ECO1_PATCHES) $(X4_PATCHES) $(X4_MODELS) eco/eco1_sources.mk x4/sources.mk,$(X4_PATCHES))

$(X4_SOURCES): $(X4_DIR)/src.hash
	rm -rf $(X4_SRC) $(X4_SRC).new && mkdir -p $(X4_SRC).new
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/models $(X4_SRC).new/
	$(call exact_patches,$(X4_SRC).new,$(X4_PATCHES),$(X4_DIR)/patch.log,x4-src)
	$(if $(X4_MODELS),cp $(X4_MODELS) $(X4_SRC).new/models/)
	mv $(X4_SRC).new $(X4_SRC)
	touch $@
