# ECO 1 NETLIST
# Synthesis of the patched slice, the patch netlist on the base's routed
# slice and its proof. The patched sources come from $(ECO1_SOURCES).
ECO1 := $(ECO1_DIR)
ECO1_SLICE_RTL = $(addprefix $(ECO1_SRC)/,$(SLICE_RTL))
ECO1_LAYOUT := build/msc_slice_eco1
ECO1_SPARES := $(ECO1_LAYOUT)/spares.tsv

# SYNTHESIS
# The patched slice is synthesized exactly as the base, for the equivalence
# check and sign-off's comparison with the patched layout.
synth-slice-eco1: $(ECO1)/synth/msc_slice/msc_slice.v

$(ECO1)/synth/msc_slice.hash: $(ECO1_SOURCES) FORCE
	$(call stamp,$(ECO1_SLICE_RTL) constraints/msc_common.sdc constraints/msc_slice.func.sdc $(SIGNOFF_SDC) $(TOOL_SCRIPTS),$(SLOW_LIBS))

$(ECO1)/synth/msc_slice/msc_slice.v: $(ECO1)/synth/msc_slice.hash
	$(call run_synth,msc_slice,$(ECO1_SLICE_RTL),,constraints/msc_slice.func.sdc,$(@D))

# PATCH
# The patch is checked against the base's routed netlist, and the layout's
# spare choice then places each gate. The patched netlist is a copy of the
# base's with those spares connected and the named loads moved.
ECO1_PATCH := eco/eco1/msc_slice_patch.v
ECO1_BASE_NETLIST := build/msc_slice/final.v

$(ECO1)/patch.tsv: $(ECO1_PATCH) eco/patch.py $(SLICE_LAST).done
	mkdir -p $(@D)
	python3 eco/patch.py check $(ECO1_PATCH) $(ECO1_BASE_NETLIST) $@

$(ECO1)/msc_slice.v: $(ECO1_PATCH) eco/patch.py $(ECO1_SPARES)
	python3 eco/patch.py apply $(ECO1_PATCH) $(ECO1_BASE_NETLIST) $(ECO1_SPARES) $@ $(ECO1)/edits.tsv \
	  > $(ECO1)/apply.log || { cat $(ECO1)/apply.log; exit 1; }
	cat $(ECO1)/apply.log

$(ECO1)/edits.tsv: $(ECO1)/msc_slice.v

# EQUIVALENCE
# The tree builder's copies of clock gates take flops of a bank apart, which
# leaves the equivalence checker without an answer, so a copy of each
# netlist has them folded back into their gates first. The fold proves each
# copy's enable equal to its gate's. The patched netlist is then proved
# against the patched RTL, with the stages of the patched synthesis as hints,
# and the base's netlist must fail the same check, which shows that the
# proof sees the change.
$(ECO1)/%.folded.v: $(ECO1)/%.v eco/fold_gate_copies.py eco/patch.py
	python3 eco/fold_gate_copies.py $< $@ $(addprefix --lib ,$(SLOW_LIBS))

$(ECO1)/base.v: $(ECO1_BASE_NETLIST) $(SLICE_LAST).done
	mkdir -p $(@D)
	cp $< $@

.PHONY: lec-slice-eco1 lec-slice-eco1-base
lec-slice-eco1: $(ECO1)/msc_slice.folded.v $(ECO1)/synth/msc_slice/msc_slice.v
	tail -n +2 $(ECO1)/synth/msc_slice.hash | sha256sum --quiet -c || { echo "lec-slice-eco1: sources changed after synthesis"; exit 1; }
	$(call run_lec,msc_slice,$(ECO1_SLICE_RTL),,$<,$(ECO1)/lec-slice-eco1,$(ECO1)/synth/msc_slice/stages)

lec-slice-eco1-base: private LEC = $(LEC_EXPECT_DIFFERENCE)
lec-slice-eco1-base: $(ECO1)/base.folded.v $(ECO1)/synth/msc_slice/msc_slice.v
	tail -n +2 $(ECO1)/synth/msc_slice.hash | sha256sum --quiet -c || { echo "lec-slice-eco1-base: sources changed after synthesis"; exit 1; }
	$(call run_lec,msc_slice,$(ECO1_SLICE_RTL),,$<,$(ECO1)/lec-slice-eco1-base,$(ECO1)/synth/msc_slice/stages)
