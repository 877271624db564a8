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

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` on ``e3ecadf``, the commit
that adds the record, from a clean checkout in a new build folder, ended
with exit 0 after 112 minutes:

::

   SIGNOFF PASS msc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS msc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS msc_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS msc_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS msc_slice_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS msc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: sign-off runs and checks took 93 minutes
   make signoff: the six sign-off runs and the project checks on the base, ECO and grade levels ended without a failure

``record`` passed at every level (27 of 27 items), and the three sets of
project checks ran inside ``make signoff`` and passed. The routed DEFs are
those of the record run (sha256 ``3713d5cf``, ``e5e7dbdb``, ``6193cd65``,
and for the grade ``249336ba`` slice and ``0f22a559`` top).

The grade against the 1.1 GHz base
----------------------------------

Both columns from the record run on ``9cfc58b``. Timing at SS for setup and
FF for hold, on sign-off's extraction; power, drop and figures through the
SRAMs rest on their typical-only models and stated power, so they are
estimates.

=====================================  ===================  ===================  ===================  ===================
figure                                 msc_slice            msc_slice_1200       msc_top              msc_top_1200
=====================================  ===================  ===================  ===================  ===================
period                                 909 ps               833 ps               909 ps               833 ps
setup slack                            +3.1 ps              +8.9 ps              +33.1 ps             +16.7 ps
hold slack                             +2.8 ps              +3.5 ps              +5.3 ps              +7.0 ps
worst setup path                       ``scan_in[2]`` to    ``ft_in_data[21]``   ``scan_in[13..19]``  ``scan_in[18]`` to
                                       ``u_cfg`` SI         to the stream skid   to the slices        ``u_slice3``
worst path that is not a scan path     +5.6 ps              +8.9 ps              +64.2 ps (own)       +27.9 ps (own)
cells placed                           31,945               30,859               47,395               44,499
SLVT cells                             0                    238 (0.8%)           0                    59 (0.1%)
cell area                              4,994 um2            4,840 um2            6,600 um2            6,326 um2
power                                  48.19 mW             48.99 mW             209.46 mW            213.54 mW
of which leakage                       2.08 mW              2.09 mW              0.02 mW              0.02 mW
static drop VDD / VSS                  0.53 / 0.59%         0.60 / 0.59%         1.07 / 0.99%         0.98 / 0.86%
clock insertion, mean at SS            301.0 ps             222.4 ps             543.5 ps             457.7 ps
clock skew / port skew                 33.9 / 19.8 ps       31.4 / 21.5 ps       18.9 / 12.6 ps       18.4 / 9.7 ps
clock gates (RTL's and copies)         1,063                816                  305                  305
gated flops per gate                   5.5                  7.2                  29.4                 29.4
worst gating setup SS / hold FF        +20.6 / +29.8 ps     +12.4 / +51.6 ps     +84.5 / +39.8 ps     +27.9 / +50.6 ps
worst SRAM enable, gating setup SS     +43.6 ps             +17.1 ps             n/a                  n/a
=====================================  ===================  ===================  ===================  ===================

The drop summed over both levels is 1.58% on VDD and 1.44% on VSS in the
grade (1.59% and 1.58% in the base), against 3%. Power by group is in
``doc/power_by_group_1200.rst`` (``make power-table-1200``). The worst path
that is not a scan path at the top is the project's own session (``make
check-paths``), since sign-off's worst paths there are scan paths. Insertion,
skew, gate counts and gating slack come from ``make check-gating`` on each
set of views. The grade's tree was built with the base's settings (25 ps
bound, gate copies, SRAM buffers): on the grade's placement the tree builder
copied 247 fewer gates, and insertion came out 79 ps shorter in the slice and
86 ps shorter at the top. No tree setting was changed for the grade.

SLVT by class, from ``make vt-report-1200``:

::

   msc_slice: 238 SLVT cells of 30875 (0.8%), fill, taps and decaps left out
     gen_sub -> u_miss          50    (tag SRAM read into the miss entries)
     u_miss -> u_rdsel          38
     u_miss -> gen_sub          27
     u_lookup -> u_lookup       20
   msc_top: 59 SLVT cells of 44503 (0.1%)
     scan_in -> u_slice2        10    (the scan wire chains)
     u_wb2 -> scan_out           8
     u_cfg -> u_req1             6

Scan wires of R19, from ``make scan-wires-1200`` (pin to pin, SS, on the
routed top's extraction; the base's wire to ``u_slice3`` took 223.5 ps):

::

   from                   to                       wire ps  slack ps
   scan_in[13]            u_slice2/scan_in[1]        148.0      25.6
   scan_in[14]            u_slice2/scan_in[2]        142.6      23.9
   scan_in[18]            u_slice3/scan_in[2]        150.1      16.6
   u_slice2/scan_out[1]   scan_out[13]               164.4      27.2
   (16 wires, 142.6 to 167.4 ps)

Closure by class
----------------

The grade was closed in a working build, each layout judged by sign-off's
``slack`` and ``electrical`` checks (about a minute a level), before the
record run.

- The first grade layouts ran at 909 ps: a pattern rule's ``private
  export`` does not reach a recipe in this make, so the stages read the
  base's constraints. The stages now get the grade's settings on their
  command line.
- Slice, first run at 833 ps with SLVT freed for setup repair: setup
  +12.0 ps, hold +2.1 ps, but 5,615 SLVT cells, because repair resizes every
  cell before detailed routing, most on paths that meet. With repair held
  to the cells of failing paths (``-few_cells``): 329 SLVT cells, setup
  +3.6 ps, hold +1.1 ps. The classes of that first run were the static
  ``slice_id`` straps (-47.0 ps, a first cut of 637 ps leaves 196 ps at
  833), the tag SRAM read into the miss entries (-39.7 ps), the lookup's
  gate enables (-32.7 ps) and ``ft_in_data`` into the stream skid
  (-21.2 ps); the straps went to the first cut of 70% of 833 ps (583 ps),
  and the others closed in repair at the grade's own period.
- ``ft_in_valid`` took the generated table's 515 ps. Sign-off then failed
  hold at SS by 1.1 ps on ``ft_in_data[191]`` into the stream skid, which
  the flow read 5.6 ps better: its routed repairs picked the port budgets'
  reference register before extraction. Read again on the extracted wires,
  the flow's slow and fast corners met by 6.2 and 3.4 ps while sign-off's
  typical corner missed by 0.1 ps; with 6 ps of hold kept in hand, hold is
  +3.5 ps.
- Top: SLVT rows needed SLVT fillers (``DPL-0050``). On repair's own scan
  wires the top met setup by 5.9 ps, but the wires took up to 247 ps. Three
  builds of the chains: BUFx12f at 60 um, kept from repair, took 254 ps and
  missed by 62 ps; at 110 um they took 166 ps, but the wires into the
  slices' longer scan paths missed by 19 ps and repair put a BUFx3 at a
  chain's end; with the chains' nets kept but their cells sized by repair,
  the top missed by 1.2 ps at sign-off. A buffer beside each driving pin
  made it worse. Held on M5 to M7 by the layout tool's net layer command
  (``tools/pnr_hooks.tcl``), the wires take 142 to 167 ps and the top meets
  setup by 16.7 ps.

Project checks
--------------

Base (``make signoff``'s ``checks``), ECO 1 and the grade (run by hand on the
record run's views, see above), all passing. Grade excerpts:

::

   SCAN PASS: 20 chains shift, longest 2259 flops
   FOURSTATE PASS: no control output unknown at 4773 edges after reset
   FLAT PASS: func SS: 6972 slice pins in 4 contexts, worst setup slack 8.5 ps at u_slice3/scan_in[2], worst hold slack 15.2 ps ...
   FLAT PASS: func FF: ... worst hold slack 11.5 ps at u_slice2/dram_wb_data[86]
   PATHS PASS: msc_slice func SS: worst setup path 10.3 ps from gen_sub[7].u_tag.u_ram/rd_out[0] to u_miss.gen_entry[2].beats_left[2] ...
   PATHS PASS: msc_top func SS: worst setup path 16.6 ps from scan_in[18] to u_slice3/scan_in[2], worst path that is not a scan path 27.9 ps ...
   CLOCKS PASS: at most 41.65 ps of skew: ... skew +22.9 ps at dram_cmd_ready ...
   IR PASS: summed drop VDD 1.58 %, VSS 1.44 % (msc_slice VDD 0.60 %, VSS 0.59 %; msc_top VDD 0.98 %, VSS 0.86 %)
   SLVT PASS: msc_slice 238 of 30807 (0.8 %), msc_top 59 of 44343 (0.1 %)
   GATING PASS: msc_slice: 75 banks of 816 gates, worst gating setup 12.4 ps ..., 16 SRAM enables, worst 17.1 ps
   SPARES PASS: msc_top: 148 groups of 15 cells, 2220 spares, worst distance 19.7 um against 20.0 um
   PINS PASS: build/msc_slice_1200/abstract/msc_slice.lef matches build/msc_slice/abstract/msc_slice.lef: 1746 pins ...

The grade's flat check at a cut period of 624 ps (``make
check-flat-fails-1200``) rejects the copy with 1,290 pins of negative setup
slack, and the pin check rejects a copy of the grade LEF with ``cfg_addr[0]``
moved. The two grades' tops were compared the same way after the record run
(``make check-pin-compat-top``, added after ``e3ecadf``, so the release run
does not run it; the script is the one that rejected the moved pin):
``PINS PASS: build/msc_top_1200/abstract/msc_top.lef matches
build/msc_top/abstract/msc_top.lef: 5713 pins, SIZE 449.28 BY 495.99``.
``make handoff`` on the record run's build wrote both grades' views (44
files, ``build/handoff/MANIFEST``). The flat tables after the rebudget are in
``runs/flat_ports_1200_after.rst`` (before: ``runs/flat_ports_1200_before.rst``).
Four groups use more than their outside budget in a context, each with
positive flat setup slack: ``scan_in`` of ``u_slice0``, ``u_slice1`` and
``u_slice2`` (612.8, 621.7 and 609.5 ps against 605, +27.2, +23.6 and
+11.2 ps), ``dram_fill_ready`` of ``u_slice1`` (585.7 against 565, +53.3 ps)
and ``dram_wb_valid`` of ``u_slice1`` (568.9 against 560, +51.0 ps). The
budgets were not moved, since the rebudget is made once.

Not checked
-----------

The SRAMs stay empty cells with typical-only timing; sign-off's DRC ran on
its sampled windows, as in every release; the grade's abstract carries SLVT
implant obstructions that the base's does not, which the pin check notes and
does not compare.
