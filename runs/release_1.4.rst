Release 1.4 sign-off
====================

Release 1.4 adds the 1.2 GHz grade (``msc_slice_1200``, ``msc_top_1200``)
beside the 1.1 GHz base and ECO 1, and drops the ECO top's frozen table.
Six levels were built and signed off from a clean checkout placed where the
sign-off command finds the locked limits, in a new build folder, with the
sign-off command's 12 cores and the flow's pinned thread counts (8 for the
slice's stages, 6 for the top's).

Record run
----------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` on ``9cfc58b`` built every
level from the RTL (the grade from the RTL as ECO 1 left it), signed off
``msc_slice``, ``msc_top``, ``msc_slice_eco1``, ``msc_top_eco1``,
``msc_slice_1200`` and ``msc_top_1200`` in that order, and wrote their
figures to ``runs/signoff.csv``, in 86 minutes:

::

   SIGNOFF PASS msc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msc_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msc_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS msc_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: sign-off runs and checks took 77 minutes
   make signoff: failed: checks-eco1(exit 127) checks-1200(exit 127)

The project's checks on the base's views ran and passed. Those on the ECO's
and the grade's views did not start: the recipe that strings the three check
sets together put a backslash before the second and third ``make`` call, and
the shell looked for a program named `` make`` (exit 127). The recipe was
mended (``make signoff`` of the next commit), and both sets were then run
with ``make -k checks-eco1`` and ``make -k checks-1200`` in the same
checkout and build, on the record run's views. Both passed (exit 0).

The base and ECO levels rebuilt the same routed DEFs as the release 1.3
release run: the sha256 of ``build/msc_slice/final.def`` is
``3713d5cf...``, of ``build/msc_top/final.def`` ``e5e7dbdb...`` and of
``build/msc_slice_eco1/final.def`` ``6193cd65...``, compared file by file,
and every base and ECO figure of ``runs/signoff.csv`` is the release 1.3
figure (``record`` at the release run compares them).
