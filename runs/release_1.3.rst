Release 1.3 sign-off
====================

Release 1.3 puts spare cells into both base layouts and makes the first
functional change after release 1.2, a clear-on-read ``PARITY_ERRORS``, as
a metal-only ECO on them. Four levels were built and signed off from clean
checkouts placed where the sign-off command finds the locked limits, each in
a new build folder, with the sign-off command's 12 cores and the flow's
pinned thread counts (8 for the slice's stages and the ECO's, 6 for the
top's):

- The record run, ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on
  ``c1f26ff``, built the base levels from the RTL and the ECO levels on them,
  signed off ``msc_slice``, ``msc_top``, ``msc_slice_eco1`` and
  ``msc_top_eco1`` in that order, wrote their figures to
  ``runs/signoff.csv`` and ran the project's checks on the base's views and
  again on the ECO's. It ended with exit 0 after 68 minutes: ``SIGNOFF
  PASS`` at ``msc_slice``, ``msc_top`` and ``msc_slice_eco1``, ``SIGNOFF
  OPEN`` at ``msc_top_eco1`` with only its frozen check open (a tool row,
  below), and every project check passing on both sets of views.
- The release run, ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on
  ``48af504``, the commit that adds that record. Its result is given under
  Release run below.

A first record run on ``93470fc`` stopped short in the ECO levels: ``make
signoff`` did not write the patched sources or synthesize the patched
slice, which the ECO configurations name, and the ECO slice's sign-off
failed on the missing files (``design``, ``bench``, ``equiv`` and the rest
could not run). The target now builds both, and the base levels had passed in that run
with the same figures.

Record run
----------

::

   SIGNOFF PASS msc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msc_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN msc_top_eco1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   make signoff: all four sign-off runs and the project checks on the base and ECO levels ended without a failure

ECO slice excerpts:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 46 s
   PASS  slack        36 of 36 items passed, 70 s
   PASS  frozen       10 of 10 items passed, 78 s
   PASS  rtl          6 of 6 items passed, 185 s
   PASS  routing      6 of 6 items passed, 263 s
   PASS  bench        15 of 15 items passed, 326 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30
            setup_slack_ns=0.003875 hold_slack_ns=0.003741 power_mw=48.194

ECO top excerpts:

::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  frozen       0 of 1 items passed, 11 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  bench        15 of 15 items passed, 84 s
   PASS  slack        36 of 36 items passed, 235 s
   PASS  gatesim      24 of 24 items passed, 287 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: setup_slack_ns=0.03317 hold_slack_ns=0.005329 power_mw=209.47

Base against release 1.2
------------------------

The RTL, model, bench, constraints and budgets are those of release 1.2.
Only the layout scripts changed, to add the spares (and the spare flops'
clock pins on their ties, and their Vt). The placement moved with the
spares, so each path's slack moved too.

===============================  ==================  ==================  ==================  ==================
figure                           slice 1.2           slice 1.3 base      top 1.2             top 1.3 base
===============================  ==================  ==================  ==================  ==================
setup slack, SS                  +13.9 ps            +3.1 ps             +32.9 ps            +33.1 ps
hold slack, FF                   +5.2 ps             +2.8 ps             +4.5 ps             +5.3 ps
static drop, worst rail          0.46%               0.59%               0.92%               1.07%
power at the workload            47.99 mW            48.19 mW            208.95 mW           209.46 mW
cell area                        4,877.1 um2         4,994.0 um2         6,610.5 um2         6,599.8 um2
placed cells (sign-off)          31,057              31,945              48,922              47,395
spare groups / cells             none                49 / 735            none                148 / 2,220
clock latency (sign-off)         n/a                 299.8 ps            n/a                 543.6 ps
clock skew / port skew           35.6 / 21.7 ps      33.9 / 19.8 ps      36.8 / 19.9 ps      18.9 / 12.6 ps
clock slew, typical              35.0 ps             36.5 ps             35.1 ps             30.2 ps
gating setup SS / hold FF        +25.3 / +29.5 ps    +20.6 / +29.8 ps    +62.8 / +35.4 ps    +84.5 / +39.8 ps
worst SRAM enable, SS            +38.9 ps            +42.7 ps            n/a                 n/a
===============================  ==================  ==================  ==================  ==================

Over both levels, flat timing in all four contexts gives setup +27.7 ps at
the slice pins (+17.5 ps in release 1.2) and hold +11.0 ps (+7.5 ps); the
worst path that is not a scan path has +30.5 ps. The drop summed over both
levels is 1.59% on VDD and 1.58% on VSS (1.37% and 1.30%), against 3%. Skew
across the slice pins is at most 28.2 ps, against 45.45 ps.

The slice's worst setup path is the scan path ``scan_in[2]`` into
``u_cfg.in_data[6]``, which was release 1.1's headline path too. It carries
three hold buffers for the input's hold at the fast corner, which setup
repair cannot take out, and the register's clock now arrives a little
earlier; the flow read it at +9.9 ps. The worst path that is not a scan path
has +6.1 ps (``noc_req_addr[21]`` into the lookup's request skid). The
slice's hold is now set by ``ft_in_data[21]`` into the feedthrough skid, at
+2.8 ps; the flow's hold repair aims at 0 ps and left +3.3 ps. Flat timing,
which judges the slice in its four contexts, improved on both.

The grid's first form rounded its counts down and placed the groups without
regard to the placement regions. The spare report then found 28 slice cells
beyond 20 um (worst 20.8 um at the die edges) and 11,535 top cells (worst
158.1 um, in the port margins and in the port-stage bands, whose regions
pushed groups out). The counts are now rounded up and a group joins the
region that it falls in.

Spares
------

``make spare-report`` (``build/LEVEL/spares.rpt``):

::

   SPARES PASS: msc_slice: 49 groups of 15 cells, 735 spares, worst distance 17.5 um against 20.0 um
   SPARES PASS: msc_top: 148 groups of 15 cells, 2220 spares, worst distance 19.7 um against 20.0 um

The floorplan check on the placed base, with the spare flops left off the
chains and counted:

::

   slice: 31115 passed, 0 failed, 98 spare flops with tied clocks left off the chains
   top: 19018 passed, 0 failed, 296 spare flops with tied clocks left off the chains

ECO 1
-----

The patch netlist (``eco/eco1/msc_slice_patch.v``) takes 13 spares of the
slice's base. The details are in ``doc/eco1_slice.rst``.

================  ========  =============  ================
spare             type      group at       patch gate
================  ========  =============  ================
spare_g28_ao220   AO22x1    (10.8, 142.8)  eco1_select_copy
spare_g28_nor21   NOR2xp33  (10.8, 142.8)  eco1_read
spare_g22_oai220  OAI22xp5  (10.9, 116.9)  eco1_sum
spare_g22_inv0    INVx2     (10.9, 116.9)  eco1_keep
spare_g17_inv0    INVx2     (11.2, 90.5)   eco1_reset
spare_g29_nand20  NAND2xp5  (25.9, 142.8)  eco1_load_n
spare_g29_inv0    INVx2     (25.9, 142.8)  eco1_load
spare_g22_inv1    INVx2     (10.9, 116.9)  eco1_count_bit0
spare_g29_inv1    INVx2     (25.9, 142.8)  eco1_count_bit2
spare_g22_ao221   AO22x1    (10.9, 116.9)  eco1_next_bit0
spare_g22_ao220   AO22x1    (10.9, 116.9)  eco1_next_bit1
spare_g29_ao220   AO22x1    (25.9, 142.8)  eco1_next_bit2
spare_g29_ao221   AO22x1    (25.9, 142.8)  eco1_next_bit3
================  ========  =============  ================

By type: 5 AO22, 5 INV, 1 NOR2, 1 NAND2 and 1 OAI22. The 30 changed nets
are the 13 new nets, the four old next-state nets of bits 0 to 3 and
``_15255_``, eight base nets that gain a pin, and the tie nets of groups 17,
22, 28 and 29. Only the four flops' D pins and the five high-bit mux pins
move; the counter flops' QN nets keep their scan and response loads.

The ECO stage's own comparison of the final DEF with the base's:

::

   cells added 0, removed 0, moved 0
   nets rerouted 30, reconnected 30, allowed to change 30
   special net statements changed 0
   nets changed outside the list 0
   changed nets left without wires 0
   nets with other wires on M5 M6 0

Masks, from ``make eco1-gds-layers`` (layer/datatype of the kit's map, area
of the XOR of base and ECO):

::

   19/0 (M1) same
   20/0 (M2) changed 1.4615 um2 in 190 polygons
   21/0 (V1) changed 0.0392 um2 in 121 polygons
   25/0 (V2) changed 0.1059 um2 in 327 polygons
   30/0 (M3) changed 7.7487 um2 in 293 polygons
   35/0 (V3) changed 0.1123 um2 in 260 polygons
   40/0 (M4) changed 3.2433 um2 in 129 polygons
   45/0 (V4), 50/0 (M5), 55/0 (V5), 60/0 (M6) same
   6 of 38 layers changed

Every base layer (wells, diffusion, gate, V0 and the cell layers) is the
same, so the change needs the masks of M2 to M4 and V1 to V3.

Changed paths, from the flow's timer on the ECO's extraction
(``build/msc_slice_eco1/finish/changed_nets.rpt``):

========  ===============  ===============
corner    setup            hold
========  ===============  ===============
slow      +77.7 ps         +138.0 ps
fast      +478.7 ps        +64.0 ps
========  ===============  ===============

Hold and clock insertion, base against ECO, from the sign-off runs (R15):

=========================  ==============  ==============  ==============  ==============
figure                     slice base      slice ECO 1     top base        top ECO 1
=========================  ==============  ==============  ==============  ==============
setup slack, SS            +3.1 ps         +3.9 ps         +33.1 ps        +33.2 ps
hold slack, FF             +2.8 ps         +3.7 ps         +5.3 ps         +5.3 ps
clock latency (mean)       299.8 ps        300.0 ps        543.6 ps        543.6 ps
clock skew                 33.9 ps         33.9 ps         18.9 ps         18.9 ps
port skew                  19.8 ps         19.7 ps         12.6 ps         12.6 ps
power at the workload      48.19 mW        48.19 mW        209.46 mW       209.47 mW
=========================  ==============  ==============  ==============  ==============

The slice's clock tree, its wires and every other net are unchanged, and the
slice's latency moved by 0.2 ps, within the extraction's noise around the
changed nets. Its worst setup and hold paths are the base's, and their
slack moved by under 1 ps with the port budgets' reference register. The
top's figures are those of the base within 0.1 ps, since only the slice's
views changed under it. Skew across the slice pins in flat timing is at
most 28.2 ps in both.

.. figure:: ../doc/images/eco1_cfg.png
   :width: 300

   The config unit's area of the ECO slice with the changed nets' wires
   alone (``make eco1-picture``).

Project checks
--------------

``make signoff`` ran the project's checks on the base's views and then, with
``make checks-eco1``, on the ECO's. Base:

::

   SCAN PASS: 4 chains shift, longest 1549 flops
   SCAN PASS: 20 chains shift, longest 2259 flops
   FOURSTATE PASS: no control output unknown at 4773 edges after reset
   FLAT PASS: func SS: ... worst setup slack 27.7 ps at u_slice3/scan_in[2], ... worst path that is not a scan path 30.5 ps
   FLAT PASS: func FF: ... worst hold slack 11.0 ps at u_slice2/dram_wb_data[131]
   FLAT PASS: shift SS: ... worst setup slack 1745.6 ps at u_slice0/scan_en
   PATHS PASS: msc_slice func SS: worst setup path 3.7 ps from scan_in[2] ..., not a scan path 6.1 ps
   PATHS PASS: msc_top func SS: worst setup path 17.1 ps from u_slice2/scan_out[0] ..., not a scan path 64.2 ps
   CLOCKS PASS: at most 45.45 ps of skew: ... skew +28.2 ps at noc_req_data[221] ...
   IR PASS: summed drop VDD 1.59 %, VSS 1.58 % (msc_slice VDD 0.53 %, VSS 0.59 %; msc_top VDD 1.07 %, VSS 0.99 %)
   GATING PASS: msc_slice: 75 banks of 1063 gates, worst gating setup 20.6 ps, worst gating hold 29.8 ps, 16 SRAM enables, worst 43.6 ps
   GATING PASS: msc_top: 41 banks of 305 gates, worst gating setup 84.5 ps, worst gating hold 39.8 ps
   SPARES PASS: msc_slice: 49 groups of 15 cells, 735 spares, worst distance 17.5 um against 20.0 um
   SPARES PASS: msc_top: 148 groups of 15 cells, 2220 spares, worst distance 19.7 um against 20.0 um

ECO 1 (R17: scan shift and flat timing on the ECO slice and top):

::

   31115 passed, 0 failed                       (floorplan, slice, final)
   19018 passed, 0 failed                       (floorplan, top, final)
   SCAN PASS: 4 chains shift, longest 1549 flops
   SCAN PASS: 20 chains shift, longest 2259 flops
   FOURSTATE PASS: no control output unknown at 4773 edges after reset   (patched RTL, bench and model)
   FLAT PASS: func SS: ... worst setup slack 26.1 ps at u_slice3/scan_in[2], ... not a scan path 30.4 ps
   FLAT PASS: func FF: ... worst hold slack 11.0 ps at u_slice2/dram_wb_data[131]
   CLOCKS PASS: at most 45.45 ps of skew: ... skew +28.2 ps at noc_req_data[221] ...
   IR PASS: summed drop VDD 1.59 %, VSS 1.58 %
   GATING PASS: msc_slice: ... 16 SRAM enables, worst 42.7 ps
   make lec-slice-eco1: the equivalence checker proves the ECO netlist equal to the patched RTL (exit 0)
   make lec-slice-eco1-base: the base netlist is found not equal to the patched RTL (exit 1, as expected)
   rejected as expected: BENCH FAIL: 10 errors in test clearonread seed 1   (base RTL)
   6 of 38 layers changed
   FROZEN PASS: the top of ECO 1 keeps the base top's final.def final.v

The new test's failing line on the base RTL:

::

   ERROR cycle 212: port 1 id 08 op 2 addr 000000001 accepted at cycle 206: PARITY_ERRORS read err 0 data 02, expected 0

No port group of the base uses more than its outside budget in any context
now (``runs/flat_ports_1.3.rst``, generated by ``make flat-table`` from this
run); release 1.2 had five over by up to 8.2 ps.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` from a clean checkout of
``48af504`` rebuilt the same routed DEFs as the record run (slice sha256
``3713d5cf...``, top ``e5e7dbdb...``, ECO slice ``6193cd65...``) and gave:

::

   SIGNOFF PASS msc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS msc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS msc_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL msc_top_eco1 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
   ERROR frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   make signoff: failed: msc_top_eco1(exit 1)

Every recorded figure of the four levels was as recorded (``record`` passed
at each level), and every project check passed on both sets of views, in 69
minutes. The release bars allow no open item, so the frozen tool row of the
ECO top, which the record run showed as ``SIGNOFF OPEN``, is a failure
there, and ``make signoff`` ended with exit 2. That row is the one item of
release 1.3 that is not signed off; ``make check-top-eco1-unchanged``
passed in its place.

A first release run on the same commit, started with a CI run beside it,
stopped when the machine's disk filled; old build folders were removed and
both were run again. CI (``.ci/run`` on a clean clone of ``4fe2c47`` with an
empty ``HOME``, documents only after ``48af504``) ended ``14 passed, 0
failed`` in 10 minutes.

Not checked
-----------

- Sign-off's frozen check did not judge the top of ECO 1: it refuses a start
  equal to the final layout, which the unchanged top is, and measures no
  figure (``signoff/pending``). ``make check-top-eco1-unchanged`` holds the
  ECO top's DEF and netlist to the base top's instead.
- The equivalence checker reads copies of the slice's netlists in which the
  tree builder's gate copies are folded into their gates.
- DRC ran on sign-off's sampled windows, as in earlier releases.
