Runs
====

Every run that reached placement or later. WNS and TNS are setup at the slow
corner (SS, 0.63 V, 100 C) with 27 ps uncertainty and 5% OCV; before the clock
tree the clock is ideal and hold is not judged. Overflow is global routing's.
Cells are placed standard cells without taps, end caps and SRAMs, or routed
ones without fill for the routed rows. Routed rows give sign-off's setup at
the slow corner and hold at the fast corner, except the two trial rows of the
merged top, which give the ECO's own figure at its end; no sign-off run was
made on those. The 1.2 GHz trial rows give sign-off's slack check alone, on
layouts of a working build at the named commit's scripts with the change of
the row; ``release_1.4.rst`` tells what each decided. The derivative's
rows (x4) give sign-off's slack check where ``x4_layouts.rst`` names one,
and the flow's own last figure otherwise.

==============================  =========  ========  ========  ========  =========  =====  ======  ===========  ==========
run                             commit     stage     WNS (ps)  TNS (ns)  hold (ps)  ovfl   DRC     cells        area (um2)
==============================  =========  ========  ========  ========  =========  =====  ======  ===========  ==========
slice, 8 entries, first         3f4f7df    place     -64.1     -35.8     n/a        0      n/a     41,312       n/a
slice, 8 entries, link regions  3cce5bd    place     -22.2     -7.4      n/a        0      n/a     41,312       n/a
slice, 8 entries, final2        3066010    place     -26.5     -10.2     n/a        0      n/a     41,568       n/a
slice, 4 entries, 162 x 243     3193d07    place     +24.1     0.0       n/a        0       n/a     31,408       17,986
slice, 155.952 x 233.82         6db7237    place     +27.2     0.0       n/a        0      n/a     31,489       17,989
slice, tag step 11.28           c37f0f3    place     +24.3     0.0       n/a        0      n/a     31,776       18,014
slice, routed, ECO to 0 ps      e48edc0    eco       -0.42     -0.001    +0.6       0      0       n/a          n/a
slice, repair margins           44ff452    eco       -8.0      -0.094    +6.1       0      0       34,239       18,273
slice, ECO under 10 ps          aee1923    eco       -0.88     -0.006    +6.1       0      0       34,239       18,274
slice, ECO by corner            04db87a    eco_hold  -0.27     -0.0003   +6.1       0      0       34,294       18,278
slice, lane and tag straps      ec90013    eco_hold  +14.7     0.0       +7.0       0      2       34,122       18,252
slice, final                    aed091b    eco_hold  +14.8     0.0       +6.8       0      0       33,452       18,225
top, older slice views, trial   2dae3e9    eco       +5.0      0.0       +5.7       0      0       n/a          n/a
top, one tree over slices       2dae3e9    eco       -110.9    -16.07    +4.7       0      n/a     n/a          n/a
top, register tree and branch   83a6583    place     +54.4     0.0       n/a        0      n/a     43,730       6,414
top, register tree and branch   83a6583    eco       -15.5     -0.89     +4.7       0      0       79,545       9,253
top, input buffers              498cb27    place     +55.7     0.0       n/a        0      n/a     45,903       6,604
top, input buffers              498cb27    eco       +3.3      0.0       +4.3       0      0       65,207       8,230
top, ECO setup margin 10 ps     2d78bef    eco       +3.8      0.0       +1.8       0      0       65,199       n/a
top, output buffers             4f33ecc    place     +55.7     0.0       n/a        0      n/a     46,484       6,663
top, output buffers             4f33ecc    eco       -9.8      -0.010    +7.3       0      n/a     60,893       7,834
top, ECO setup margin 30 ps     525ed4a    eco       +4.7      0.0       +6.9       0      0       60,893       7,834
slice, rebudget                 ef3eb0b    eco_hold  +14.0     0.0       +7.0       0      0       34,442       18,267
top, merged, 7 chain buffers    n/a        eco       -3.7      n/a       n/a        0      n/a     n/a          n/a
top, 6 chain buffers            a4afd88    eco       -66       n/a       n/a        0      n/a     n/a          n/a
top, repair after removal       989561c    eco       +25.8     0.0       +2.9       0      n/a     51,625       7,078
top, kept port buffers' loads   8c39243    eco       +25.9     0.0       +3.0       0      n/a     50,416       n/a
slice, record run of 1.0        561da51    eco_hold  +14.0     0.0       +7.0       0      0       34,442       18,267
top, record run of 1.0          561da51    eco       +25.8     0.0       +2.7       0      0       50,332       6,970
slice, record run of 1.1        0a0270c    eco_hold  +14.0     0.0       +7.0       0      0       34,442       18,267
top, record run of 1.1          0a0270c    eco       +33.7     0.0       +9.3       0      0       48,842       6,870
slice, gated, leaf-fed SRAMs    4f281cb    eco_hold  -16.1     -0.1      n/a        0      n/a     n/a          n/a
slice, record run of 1.2        37816c4    eco_hold  +13.9     0.0       +5.2       0      0       31,057       17,980
top, record run of 1.2          37816c4    eco       +32.9     0.0       +4.5       0      0       48,922       6,610
slice, spares, record 1.3       c1f26ff    eco_hold  +3.1      0.0       +2.8       0      0       31,945       17,937
top, spares, record 1.3         c1f26ff    eco       +33.1     0.0       +5.3       0      0       47,395       6,600
slice ECO 1, record 1.3         c1f26ff    finish    +3.9      0.0       +3.7       0      0       31,945       17,937
top ECO 1, record 1.3           c1f26ff    copy      +33.2     0.0       +5.3       0      0       47,395       6,600
slice 1.2 GHz, SLVT freed       35012d3    eco_hold  +12.0     0.0       +2.1       n/a    n/a     n/a          n/a
slice 1.2 GHz, SLVT few cells   35012d3    eco_hold  +3.6      0.0       +1.1       n/a    n/a     n/a          n/a
top 1.2 GHz, repair's scan      3ab72bf    eco       +5.9      0.0       +9.8       n/a    n/a     n/a          n/a
top 1.2 GHz, chains M2-M4       b5284bf    eco       -1.2      0.0       +6.3       n/a    n/a     n/a          n/a
top 1.2 GHz, chains M5-M7       b5284bf    eco       +11.6     0.0       +8.4       n/a    n/a     n/a          n/a
slice 1.2 GHz, ft_in_valid 515  d8a5c94    eco_hold  +6.6      0.0       -1.1       n/a    n/a     n/a          n/a
slice 1.2 GHz, hold 6 ps kept   9cfc58b    eco_hold  +8.9      0.0       +3.5       n/a    n/a     n/a          n/a
slice, record 1.4               9cfc58b    eco_hold  +3.1      0.0       +2.8       0      0       31,945       17,937
top, record 1.4                 9cfc58b    eco       +33.1     0.0       +5.3       0      0       47,395       6,600
slice ECO 1, record 1.4         9cfc58b    finish    +3.9      0.0       +3.7       0      0       31,945       17,937
top ECO 1, record 1.4           9cfc58b    copy      +33.2     0.0       +5.3       0      0       47,395       6,600
slice 1.2 GHz, record 1.4       9cfc58b    eco_hold  +8.9      0.0       +3.5       0      0       30,859       17,783
top 1.2 GHz, record 1.4         9cfc58b    eco       +16.7     0.0       +7.0       0      0       44,499       6,326
slice x4, first                 2c72873    place     -6.4      -0.027    n/a        0      n/a     n/a          n/a
slice x4, first                 2c72873    eco_hold  -22.9     -1.487    +0.4       n/a    6       n/a          n/a
slice x4, tag gap, SLVT         fde4eef    place     -113.7    -8.361    n/a        0      n/a     n/a          n/a
slice x4, tag gap, SLVT         fde4eef    eco_hold  -29.6     -1.706    +4.0       n/a    n/a     n/a          n/a
top x4, on the slice above      fde4eef    eco       -26.2     -0.745    +6.6       n/a    n/a     n/a          n/a
slice x4, rebudget              4c19ff5    place     -225.9    -19.565   n/a        0      n/a     n/a          n/a
slice x4, rebudget              4c19ff5    eco_hold  -88.5     -5.784    +5.0       n/a    n/a     n/a          n/a
top x4, on the slice above      4c19ff5    eco       +6.0      0.0       +14.5      n/a    n/a     n/a          n/a
slice x4, stream region         5fafe83    place     -204.9    -19.200   n/a        0      n/a     n/a          n/a
slice x4, stream region         5fafe83    eco_hold  -57.2     -19.04    +5.2       n/a    n/a     n/a          n/a
top x4, on the slice above      5fafe83    eco       -31.7     -2.892    +5.5       n/a    n/a     n/a          n/a
==============================  =========  ========  ========  ========  =========  =====  ======  ===========  ==========

Records:

- ``msc_slice_place.rst``: first slice placements, the link register banks
  and the cell count that set ``MISS_ENTRIES``, and the outline for four
  entries.
- ``msc_slice_route.rst``: the slice's clock tree, routing and ECO, the
  stream port paths and the supply drop. Its routed rows give sign-off's
  slow-corner setup and fast-corner hold, and sign-off's DRC count where a
  whole run was made (else the router's).
- ``msc_top_place.rst``: the top floorplan on the routed slice's outline and
  the placements that made the spine ends routable.
- ``msc_top_route.rst``: the top's clock tree against the slices' insertion
  delay, hold at the ports, routing, the ECO and the merged GDS.
- ``flat_timing_before.rst``: the first flat timing of both routed levels
  in the four contexts, before the rebudget.
- ``flat_ports_before.rst`` and ``flat_ports_after.rst``: flat timing by port
  group in every context, before and after the rebudget, generated by ``make
  flat-table``. ``flat_ports_1.1.rst`` is the same table on the release 1.1
  layout, with shift's own budgets.
- ``msc_top_correlation.rst``: the flow's timing against sign-off's on the
  top's port paths, and the extraction that closed the gap.
- ``msc_top_ir.rst``: where the top's drop came from and the grid and bump
  plan that fixed it.
- ``release_1.0.rst``: the release run of both levels and the project's
  checks, with excerpts of both sign-off reports.
- ``release_1.1.rst``: the record and release runs of release 1.1, the failing
  run of ``make signoff`` on a bad configuration, and excerpts of both
  sign-off reports.
- ``release_1.2.rst``: the record and release runs of release 1.2 with clock
  gating, the gates' checks and clock trees before and after, and the runs
  that decided the W stage's enable, the SRAM gates' place in the tree and
  the gate copies. ``flat_ports_1.2.rst`` is the flat table of its layout.
  ``power_1.1.csv`` holds release 1.1's power by group, which the power table
  sets beside the run's own.
- ``release_1.3.rst``: the record and release runs of release 1.3, the base
  with spare cells against release 1.2, and ECO 1 on it: spares used, changed
  nets, masks, changed paths, frozen figures, and hold and insertion before
  and after. ``flat_ports_1.3.rst`` is the flat table of its base layout.
- ``release_1.4.rst``: the record and release runs of release 1.4, the
  1.2 GHz grade against the 1.1 GHz base, SLVT by class, the scan wires of
  the grade, and the closure of the grade by class with the attempts that
  missed. ``flat_ports_1200_before.rst`` is the flat timing at 833 ps from
  which the grade's slice budgets were made, and ``flat_ports_1200_after.rst``
  the grade's own after the rebudget.
- ``x4_layouts.rst``: the 256-row derivative's first layouts, the class
  tables of its first placed runs, the rebudget, the six attempts and the
  closing class table. ``flat_ports_x4_before.rst`` is the flat timing from
  which its slice budgets were made, and ``flat_ports_x4_after.rst`` its own
  after the rebudget (release 1.5 record run).
- ``release_1.5.rst``: the release 1.5 record run of all eight levels, and
  the derivative against the 1.1 GHz base.
- ``slice_cfg_valid.rst``: the grade and derivative slices signed off again
  with ``cfg_valid`` held to its own budget.
