Release 1.2 sign-off
====================

Release 1.2 gates the clock to bring the workload's power under the goals
that the locked limits now hold, at most 60 mW for the slice and 270 mW for
the subsystem. It was built and signed off from clean checkouts placed where
the sign-off command finds the locked limits, each in a new build folder,
with the sign-off command's 12 cores and the flow's pinned thread counts (8
for the slice's stages, 6 for the top's):

- The record run, ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on
  ``37816c4``, built both levels from the RTL, signed off the slice and then
  the top, wrote both levels' figures to ``runs/signoff.csv`` and ran the
  project's checks on the same layouts. It ended with exit 0 after 35
  minutes.
- The release run, ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on
  ``2726139``, the commit that adds that record, did the same with the
  release bars, which compare every figure with that record and allow no
  open item. It ended with exit 0 after 34 minutes.

Between ``37816c4`` and ``2726139`` only documents, run records and the tools
notes changed. Both runs rebuilt the same routed DEFs, the slice's (sha256
``82590f22...``) and the top's (``6cfdb9b7...``).

Record run
----------

::

   SIGNOFF PASS msc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: both sign-off runs and the project checks ended without a failure

Slice excerpts:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  slack        36 of 36 items passed, 80 s
   PASS  rtl          6 of 6 items passed, 146 s
   PASS  power        3 of 3 items passed, 294 s
   PASS  ir           2 of 2 items passed, 369 s
   PASS  gatesim      24 of 24 items passed, 428 s
   PASS  clocks       10 of 10 items passed, 468 s
   PASS  mutants      2 of 2 items passed, 484 s
           note: survivor 13 (all): rtl/msc_lookup.v:202: u_lookup.head_op[1] stuck at 0 in 'head_op == 2'd0', ...
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 89 s
   figures: power_mw=47.985 setup_slack_ns=0.013902 hold_slack_ns=0.005232 ...
   drop/VDD 0.44614 % (at most 1), 3.12 mV at clkbuf_leaf_129_clk (149.904, 108.27)
   drop/VSS 0.458 % (at most 1), 3.21 mV at output1322 (150.876, 84.24)

Top excerpts:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  power        3 of 3 items passed, 312 s
           note: each msc_slice counts with the 47.99 mW of its own run
   PASS  mutants      2 of 2 items passed, 434 s
           note: survivor 3 (all): rtl/msc_skid.v:49: u_cmd2.u_main.d[27] stuck at 0 ...
           note: survivor 4 (all): rtl/msc_rr_arbiter.v:16: u_slice0.u_miss.u_victim_arbiter.above[2] inverted ...
           note: survivor 108 (control): rtl/msc_rr_arbiter.v:26: u_slice0.u_miss.u_sector_arbiter.advance inverted ...
           note: survivor 109 (control): rtl/msc_skid.v:76: u_slice0.u_wbgather.u_wb.spare_valid_next stuck at 0 ...
   PASS  ir           2 of 2 items passed, 615 s
   PASS  clocks       10 of 10 items passed, 937 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: power_mw=208.954 setup_slack_ns=0.032899 hold_slack_ns=0.004533 ...
   drop/VDD 0.92471 % (at most 2), 6.47 mV at hold22034 (17.847, 489.51)
   drop/VSS 0.84286 % (at most 2), 5.9 mV at hold21959 (17.577, 489.78)

The slice's sign-off took 8.1 minutes and the top's 19.8, by their last
checks' times. The ``faults`` check planted the slice copy that takes the
data SRAM output a cycle late (``tests/cases/sram_late_capture.patch``), and
the bench failed on it. The same copy, run by hand on the RTL, failed all 12
bench runs with the new SRAM models, and also with release 1.1's models, since
the copy's later slot changes the result buffer's credits as well; so it shows
that the bench catches a late capture, not that only the new X would.

Project checks
--------------

::

   31115 passed, 0 failed            (floorplan, slice)
   19018 passed, 0 failed            (floorplan, top)
   SCAN PASS: 4 chains shift, longest 1549 flops
   SCAN PASS: 20 chains shift, longest 2259 flops
   FOURSTATE PASS: no control output unknown at 4773 edges after reset
   FLAT PASS: func SS: 6972 slice pins in 4 contexts, worst setup slack 17.5 ps at u_slice2/scan_out[1], worst hold slack 19.3 ps at u_slice1/noc_rsp_data[165], worst path that is not a scan path 27.8 ps from u_slice1/gen_sub[4].u_tag.u_ram/rd_out[11] to u_slice1/u_miss.gen_entry[3].beats_left[1]$_SDFFE_PP0P_/D
   FLAT PASS: func FF: 6972 slice pins in 4 contexts, worst setup slack 183.5 ps at u_slice2/scan_in[1], worst hold slack 7.5 ps at u_slice3/dram_wb_data[207]
   FLAT PASS: shift SS: ... worst setup slack 1713.9 ps at u_slice0/scan_en, ... scan_en latest at 3723.6 ps at u_slice0/u_feedthrough.u_skid.u_main.gen_group[7].data[27]$_DFF_P_/SE (slack 1716.6 ps), worst SE slew 258.0 ps
   FLAT PASS: shift FF: ... worst setup slack 3036.2 ps at u_slice0/scan_en, ... worst SE slew 179.9 ps
   PATHS PASS: msc_slice func SS: worst setup path 16.0 ps from ft_in_data[266] to u_feedthrough.u_skid.u_spare.gen_group[8].data[10]$_DFF_P_/D, worst path that is not a scan path 16.0 ps (the same)
   PATHS PASS: msc_top func SS: worst setup path 10.5 ps from u_slice2/scan_out[1] to scan_out[13], worst path that is not a scan path 50.4 ps from u_cfg.pending[0]$_SDFF_PN0_/QN to u_cfg.u_broadcast.gen_group[0].data[11]$_DFF_P_/D
   OUTLINE PASS: slice 155.95 x 233.82 um, ratio 1:1.499, 19577 cells and macros at 44.8 % of the core
   SLVT PASS: msc_slice 0 of 31054 (0.0 %), msc_top 0 of 48914 (0.0 %)
   LAYERS PASS: msc_slice 34169 routed nets, signals to M6, supply to M6; msc_top 55209 routed nets, signals to M7, supply to M9
   CLOCKS PASS: at most 45.45 ps of skew: u_slice0 insertion 564..601 ps, skew +34.1 ps at noc_rsp_ready; ... u_slice3 insertion 566..599 ps, skew +28.8 ps at rst_n
   IR PASS: summed drop VDD 1.37 %, VSS 1.30 % (msc_slice VDD 0.45 %, VSS 0.46 %; msc_top VDD 0.92 %, VSS 0.84 %)

``make check-paths`` reads the top's worst setup path 10.5 ps from a slice's
``scan_out[1]`` to the top's ``scan_out[13]``, a scan path; sign-off's own
figure for the top is +32.9 ps, since its views time the slice ports by their
arcs. ``runs/flat_ports_1.2.rst`` (``make flat-table``),
``doc/power_by_group.rst`` (``make power-table``) and the four pictures in
``doc/images/`` were made from this run's build.

Gates and clock trees
---------------------

The figures below are from ``make gating-report-LEVEL`` on the record run's
routed levels, with the router's extraction for the slice and OpenROAD's for
the top, the same parasitics that the layout's last stage reads. The release
1.1 column is the same report on the layouts that a clean checkout of
``e12b2ab`` rebuilt on this machine, to the byte of release 1.1's DEFs.
Arrivals are the midpoint of early and late, as the port budgets take them.

============================================  ===========  ===========  ===========  ===========
insertion delay and skew (ps)                 slice 1.1    slice 1.2    top 1.1      top 1.2
============================================  ===========  ===========  ===========  ===========
slow, free registers: count                   6,193        358          9,035        76
slow, free registers: mean, skew              239.1, 29.4  317.4, 18.8  501.0, 9.9   532.2, 12.8
slow, gated registers: count                  none         5,835        none         8,959
slow, gated registers: mean, skew             none         316.0, 37.8  none         542.6, 22.2
slow, all registers: skew                     29.4         37.8         9.9          28.2
slow, port registers: widest gap to the mean  16.4         11.6         5.3          17.9
fast, free registers: mean, skew              128.8, 20.6  169.2, 11.4  307.0, 11.4  326.5, 26.7
fast, gated registers: mean, skew             none         171.6, 22.7  none         331.7, 35.0
fast, all registers: skew                     20.6         22.7         11.4         36.8
============================================  ===========  ===========  ===========  ===========

The slice's insertion rose by about 77 ps at the slow corner: each gate and
the buffer that the tree puts behind it add a level. The top's tree balances
against the slice view's insertion, so the top's registers moved later with
it. Sign-off's clocks check passed at both levels (slice 35.6 ps of clock
skew, 21.7 ps of port skew, 35.0 ps of clock slew at typical; top 36.8,
19.9 and 35.1 ps).

Gating checks, worst slack per level over every gate and copy, in ps:

=========  =====  =============================  ============================  ===========  ==========
level      gates  setup, slow                    hold, slow                    setup, fast  hold, fast
=========  =====  =============================  ============================  ===========  ==========
msc_slice  1,033  +25.3, ``u_lookup.u_request``  +61.5, ``u_miss.u_cmd_skid``  +144.9       +29.5
msc_top    305    +62.8, ``u_req3``              +91.4, ``u_req0``             +225.5       +35.4
=========  =====  =============================  ============================  ===========  ==========

The slice's 1,033 gates are its 16 SRAM gates, the 215 bank gates of the RTL
and 802 copies that the tree builder made of bank gates whose flops lay far
apart. A bank gate leads its flops by 21.3 to 156.1 ps at the slow corner,
the widest where a copy still drives a spread cluster (``u_miss`` line
buffers); the top's gates lead by 64.4 to 98.3 ps. Sign-off's ``slack`` check,
which times the gating checks of every gate at both corners in both modes,
passed at both levels.

By bank, with the copies counted among the gates: flops a gate is the
bank's flops over its gates, setup and hold are the worst gating checks, and
the lead is the gate's clock ahead of its flops at the slow corner. The tree
builder copied most where a bank's flops lie along the data that they hold
(the W stage and the line buffers, three to four flops a gate); the skid
entries along the spine edge and the top's port stages kept about 30 a gate.

==========================================  =====  =====  ============  ========  =======  ==============
slice bank                                  flops  gates  flops a gate  setup SS  hold FF  lead SS
==========================================  =====  =====  ============  ========  =======  ==============
``u_cfg.u_line_size``                       2      2      1             +446.6    +74.2    21.3 to 21.3
``u_cfg.u_response``                        19     5      4             +359.8    +107.9   29.4 to 29.4
``u_feedthrough.u_skid``                    576    100    6             +30.3     +46.0    31.9 to 36.0
``u_fill.u_fill``                           520    18     29            +27.8     +42.8    91.1 to 99.4
``u_fill.u_pending``                        289    80     4             +89.6     +127.8   141.8 to 141.8
``u_lookup.u_redo``                         37     10     4             +374.9    +109.8   30.6 to 30.6
``u_lookup.u_request``                      600    20     30            +25.3     +43.3    133.4 to 133.9
``u_lookup.u_w_stage``                      288    84     3             +151.1    +99.8    133.8 to 133.8
``u_lookup.u_write_data``                   256    47     5             +74.8     +92.6    129.6 to 129.6
``u_miss.gen_entry[*].gen_slot[*].u_slot``  308    109    3             +80.6     +56.3    23.8 to 31.9
``u_miss.gen_entry[*].u_buffer``            1024   248    4             +65.5     +103.2   129.0 to 156.1
``u_miss.gen_entry[*].u_fields``            188    35     5             +390.9    +86.1    29.0 to 129.6
``u_miss.u_cmd_skid``                       68     11     6             +109.2    +29.5    28.6 to 57.4
``u_miss.u_replay``                         25     7      4             +90.3     +102.9   26.6 to 26.6
``u_miss.u_sort``                           45     10     4             +139.1    +113.0   34.8 to 34.8
``u_miss.u_victim``                         22     8      3             +119.1    +95.4    25.0 to 25.0
``u_rdsel.u_response``                      534    54     10            +57.3     +55.5    92.6 to 139.1
``u_rdsel.u_slot*``                         534    114    5             +97.4     +77.1    136.1 to 141.5
``u_wbgather.u_wb``                         512    55     9             +41.7     +59.8    67.0 to 88.6
==========================================  =====  =====  ============  ========  =======  ==============

=====================  =====  =====  ============  ========  =======  ============
top bank               flops  gates  flops a gate  setup SS  hold FF  lead SS
=====================  =====  =====  ============  ========  =======  ============
``u_cfg.u_broadcast``  23     1      23            +356.7    +117.1   64.4 to 64.4
``u_cmd*``             272    16     17            +143.5    +35.4    65.7 to 67.0
``u_fill*``            2080   72     29            +137.8    +39.5    69.5 to 73.4
``u_req*``             2400   80     30            +62.8     +43.6    72.7 to 98.3
``u_rsp*``             2136   72     30            +72.5     +43.0    68.6 to 72.4
``u_wb*``              2048   64     32            +169.8    +35.8    68.2 to 72.8
=====================  =====  =====  ============  ========  =======  ============

Each SRAM enable path at the slow corner (R11). "Due before" is the time by which the
enable must settle ahead of the macro's clock edge (the gate's lead, its
setup and the 27 ps uncertainty), against the plan's estimate of about
170 ps. The clock slew is at the macro's pin, against its 227 ps limit.

=====================  ==========  ===============  ================  ==============  ===============
SRAM                   slack (ps)  due before (ps)  macro clock (ps)  gate lead (ps)  clock slew (ps)
=====================  ==========  ===============  ================  ==============  ===============
``gen_sub[0].u_data``  +57.6       201.3            340.4             99.4            36.4
``gen_sub[0].u_tag``   +58.3       198.6            349.4             98.6            36.0
``gen_sub[1].u_data``  +52.5       202.7            354.4             92.1            31.0
``gen_sub[1].u_tag``   +67.7       190.5            350.3             100.1           37.4
``gen_sub[2].u_data``  +40.3       197.8            352.0             98.1            36.7
``gen_sub[2].u_tag``   +69.1       183.4            340.1             97.0            36.0
``gen_sub[3].u_data``  +51.6       200.8            348.0             98.9            36.7
``gen_sub[3].u_tag``   +79.8       199.7            352.0             98.9            36.1
``gen_sub[4].u_data``  +43.4       199.0            339.9             98.5            36.0
``gen_sub[4].u_tag``   +89.4       190.1            347.5             91.4            30.4
``gen_sub[5].u_data``  +55.6       196.9            337.2             91.0            30.1
``gen_sub[5].u_tag``   +71.5       192.2            344.0             96.3            36.1
``gen_sub[6].u_data``  +41.3       200.1            351.9             91.2            30.5
``gen_sub[6].u_tag``   +70.2       194.2            347.0             97.5            36.7
``gen_sub[7].u_data``  +38.9       193.9            346.2             91.1            30.3
``gen_sub[7].u_tag``   +55.3       192.4            341.3             96.6            36.0
=====================  ==========  ===============  ================  ==============  ===============

The enables are due 183 to 203 ps ahead of the macro's edge, 13 to 33 ps
more than the plan's estimate, mostly the gate's setup when the enable's
slew is high, and each meets its check.

Before and after
----------------

=======================================  ================  ================  ================  ================
figure                                   slice 1.1         slice 1.2         top 1.1           top 1.2
=======================================  ================  ================  ================  ================
power at the workload (estimate)         97.13 mW          47.99 mW          417.18 mW         208.95 mW
setup / hold slack                       +14.0 / +7.0 ps   +13.9 / +5.2 ps   +33.7 / +9.3 ps   +32.9 / +4.5 ps
static drop, VDD and VSS (estimate)      0.80% / 0.82%     0.45% / 0.46%     0.71% / 0.75%     0.92% / 0.84%
cells, synthesized                       25,421            19,561            31,940            23,171
cells, routed (no fill, taps, macros)    34,442            31,057            48,842            48,922
cell area                                5,163.4 um2       4,877.1 um2       6,870.1 um2       6,610.5 um2
clock gates                              0                 1,033             0                 305
line and branch coverage                 100%              100% (409, 196)   100% (550, 259)   100% (457, 223)
mutants, all and control                 29/30, 20/20      29/30, 20/20      28/30, 19/20      28/30, 18/20
flat setup at the slice pins / hold      +26.3 / +9.4 ps   +17.5 / +7.5 ps
summed drop, VDD and VSS                 1.51% / 1.57%     1.37% / 1.30%
whole make signoff                       50.3 min          35 min
=======================================  ================  ================  ================  ================

The feedback muxes went with the gates: the slice synthesizes to 23% fewer
cells and routes to 10% fewer, with 5.5% less cell area, although it now
holds 1,033 gates. The top's drop rose, with its worst point at hold buffers
of the north-west port corner, and stays under half of its 2.0% share. The
top's lines and branches fell in number because the skid's data registers
now sit in the gated bank's one module. Power by group is in
``doc/power_by_group.rst``: of the slice's 49.1 mW saved, 43.2 mW is the SRAM
models' clock-pin energy, which the models charge on every edge with chip
enable low as well, so a real SRAM would save less.

Flat timing against the budgets (``runs/flat_ports_1.2.rst``): five port
groups use more than their outside budget in one context, each with
positive flat setup slack. ``scan_out`` of ``u_slice2`` uses 721.4 ps of
715 (+17.5 ps) and of ``u_slice3`` 717.2 ps (+29.1 ps), ``scan_in`` of
``u_slice3`` 683.4 ps of 680 (+38.2 ps), ``dram_cmd_addr`` of ``u_slice0``
608.2 ps of 600 (+105.4 ps) and ``dram_wb_data`` of ``u_slice1`` 631.6 ps of
630 (+81.1 ps). The slice's registers now sit later behind their gates, which
moves the mean arrival that the budgets count from. The budgets stand, since
the rebudget is made once. In shift, ``scan_en`` uses 1265.2 to 1562.2 ps of
its 2775 ps outside the slices.

Runs that decided something
---------------------------

Each ran in a working tree, on the layouts of the commits named.

- With ideal clocks at the slice's placement, joining ``in_valid`` to the
  skid data enables left the worst skid enable check at +137.7 ps
  (``ft_in_valid`` into the feedthrough's main entry), against a gate lead of
  about 70 ps, so it joined (``ef08242``).
- The first routed slice with every bank gated (``4f281cb``) missed setup at
  SS in sign-off by 16.1 ps, from a tag SRAM through the compare to the W
  stage's gates, and 25 endpoints in all failed. The W stage's enable now
  takes every write in T (``1a5deaf``).
- On the same layout the SRAM gates were fed after the tree from the
  nearest leaf nets of free flops. With most flops gated, those few nets took
  the gates' load, and the macros and the registers beside them came 100 ps
  late: skew at SS was 118.6 ps, the port registers strayed 72.9 ps from the
  mean, and input port paths failed by up to 12.7 ps. With the SRAM gates
  and their buffers in place before the tree, as sinks like the bank gates,
  and gate copies for spread groups, skew fell to 37.8 ps and sign-off's
  slack passed (``e6f2996``).
- Dealing each bank's flops out among its gates by place gave clusters as
  tight as the copies do, but ``make lec-slice-place`` had no answer for
  that netlist (exit 2, no relation between the registers found), also with
  ``cloned_gates: allow``, with paired registers, with the reset named, and
  in mode settled. The flow keeps the RTL's groups and lets the tree builder
  copy gates, which the placed netlist's proof does not see and sign-off's
  ``equiv`` and ``rtl`` checks passed on.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` from a clean checkout of
``2726139``, in a new build folder placed where the lock check applies,
built both levels from the RTL, signed off the slice and then the top, and
ran the project's checks. It ended with exit 0 after 34 minutes (the slice's
sign-off 8.4 minutes and the top's 19.2, by their last checks' times):

::

   SIGNOFF PASS msc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS msc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         3 of 3 items passed, 0 s      (each level)
   PASS  goals        2 of 2 items passed, 0 s      (slice; the top's 5 of 5)
   PASS  record       27 of 27 items passed, 0 s    (each level)
   make signoff: both sign-off runs and the project checks ended without a failure

Against the record run, ``record`` is judged at both levels and passes, and
no check was left not run. Every project check printed the same lines as in
the record run, and the power figures were the same, 47.985 mW for the
slice and 208.954 mW for the subsystem.

CI, ``.ci/run`` on a clean clone of ``2726139`` with an empty ``HOME``, ended
``13 passed, 0 failed`` in 6 minutes.
