# ECO RECIPES
# A check that must find a difference runs eqcheck through lec_differs.sh,
# which passes only on its NOT-EQUIVALENT verdict, so that an undecided run
# (exit 2) or a pass fails it.
LEC_EXPECT_DIFFERENCE := $(CURDIR)/tools/lec_differs.sh $(LEC)
