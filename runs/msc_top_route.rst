Top clock tree, routing and ECO
===============================

These runs take ``msc_top`` from its placement to GDS on the views of the
routed four-entry slice: the LEF, the slow and the fast timing views from
``build/msc_slice/abstract`` and the slice's GDS. The clock tree stage times
both corners, slow for setup and fast for hold, with 5% derates, and every
stage after it reads the constraints with the tree built, so the port
budgets count from the mean arrival at the top's own registers.

Clock tree
----------

A slice's view gives its clock pin a min and max clock tree path (the
earliest register and the latest SRAM). We take their midpoint at the pin's
slew as the arrival of the slice's registers behind its pin. At the slow
corner that is 276 ps on the current view. On the view before it the
midpoint read 243 to 249 ps at the slews that the pins saw, and the slice's
own timing of its routed database put the mean of its registers at 230 ps.

The first trees were built by one call over the top's 9,030 registers and the
four slice pins, with the slices' insertion delay taken into account. The
tree builder then held the top's registers back to the slices, with delay
strings of small buffers, and the registers came out far apart:

::

   [INFO CTS-0901]  Latency 289.3 - 657.4 ps, skew 368.1 ps, largest slew at a register 108.0 ps
   [WARNING CTS-0929] The skew of clk is 133.0 ps (133.0 before), over -max_skew.

Every port budget counts from one reference register near the mean, and
OpenSTA credits no common clock path between that reference and the
capturing register. Each port path therefore pays the derates on the whole
latency (10% of it) plus the capturing register's distance from the mean.
At 578 ps and 133 ps of skew, inputs such as ``dram0_wb_ready`` missed
setup by 111 ps after the ECO.

The tree is now built in three steps:

- The slices' clock pins come off the net, and the tree builder builds and
  evens out a tree over the top's registers alone, without looking at the
  data paths.
- One buffer at the ``clk`` port drives a tree of BUFx24 cells to the four
  slice pins. It reached them at 222 to 241 ps at the slow corner, where a
  tree of the stock cells took 265 ps.
- The register tree's root goes behind a chain of BUFx4 cells, added one at a
  time until the slices' registers meet the top's at the slow corner. The
  chain is common to every top register, so its derates drop out of paths
  between them.

On the slice view of that time (276 ps behind the pin) the chain took five
buffers. The slice's current view puts its registers 215.5 ps behind the pin
at the slow corner and 126.2 ps at the fast one, and the final run needed
two:

::

   cts: slices +42.9 ps against the top registers
   cts: 1 delay buffers, slices +17.5 ps against the top registers
   cts: 2 delay buffers, slices -6.8 ps against the top registers

=========  ==========  ============  ============  ============  ============
corner     top mean    u_slice0      u_slice1      u_slice2      u_slice3
=========  ==========  ============  ============  ============  ============
slow       458.2 ps    -17.0 ps      -17.0 ps      +0.3 ps       +0.3 ps
fast       277.6 ps    -1.6 ps       -1.6 ps       +13.5 ps      +13.5 ps
=========  ==========  ============  ============  ============  ============

Each slice column is the slice pin's arrival plus the midpoint from its view,
against the top's mean, after the repairs of the tree stage. The south slices
sit 17 ps further from the port on the branch (243 against 226 ps at the
slow corner), which the common branch cannot make up. The register tree
spans 429.5 to 488.5 ps by the tree builder's estimate, with 67 ps of skew
left after it was evened out.

Hold
----

The input delays' minimum is 0 (``-min 0``), so at the fast corner every
register behind an input port needs about the derates on its latency (some
30 ps) plus its distance from the mean, and the same holds for outputs
straight from a slice (``ft_out_*`` to the codec ports). Where the hold path
is also the setup path, as for the ready inputs, whose fan-out trees reach
every register of their skid stage, the padding comes out of the setup
budget at the slow corner. In one run seven hold buffers on the path from
``noc1_rsp_ready`` took 280 ps of it.

- The stock cap of 20% of the cells stopped hold repair at 11,789 buffers
  (RSZ-0508). The tree stage keeps that cap, and the route stage repairs the
  rest on global routes without it, hold first, so that setup repair can
  still mend what the padding slowed.
- Padding each input once behind its port (2,260 inputs, 5,592 buffers) left
  setup at -56 ns TNS after the tree stage, because a port's worst register
  set the padding for all of them. We dropped it.
- A hold margin of 0 in place of 5 ps ended at -144.7 ps after the ECO, and
  was dropped too.

Port buffers
------------

The first sign-off timing of the routed top failed the electrical check on
512 inputs that met logic with no buffer between (``codec_rd_in_data`` and
``codec_wr_in_data`` straight into a slice's ``ft_in`` pins, request and
fill data straight into a skid stage's muxes):

::

   fail port_buffers: 512 ports meet logic with no buffer or pad between: codec_rd_in_data[107], ...

The placement now puts a buffer on every input port before global placement
(2,857 BUFx3 cells; the others already had one). The buffer also steadies
the hold padding, which then lands behind it rather than on the port's own
net. With the buffers in, the final run ended at +3.3 ps setup after the ECO,
against -15.5 ps without them on the same scripts. The final run added
18,892 hold buffers over the three stages.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7. The slices' LEF closes
M1 to M6 over their outlines, so M7 is the only signal layer across them. M8
and M9 hold only the supply mesh. The global route ended without overflow on
any layer, the detailed route without violations, and the antenna check found
nothing (the kit has no antenna rules). In this run the fill was plain filler
cells. Since commit ``eb60167`` the fill places decap cells and the widest
fillers first, which brought the release 1.0 layout from 2,071,063 to 552,935
fill cells (see The merged top).

::

   Total wire length = 1329571 um.
   Total wire length on LAYER M3 = 315458 um.
   Total wire length on LAYER M5 = 470414 um.
   Total wire length on LAYER M7 = 263480 um.

The ECO stage reads the routed database, repairs only what fails, locks the
cells that kept their master and reroutes the nets whose pins changed. In the
final run it resized cells on 9 nets for the one failing end (-1.2 ps).

The GDS is merged by KLayout from ``final.def`` with the kit's R and L cell
layouts and the slice's own GDS. The slice's copies of the kit's cells are
skipped, since those are already drawn, so only the empty ``msc_slice`` cell
is filled from it (155.952 x 233.820 um). A check of the merged GDS found the
kit's cells with their shape counts unchanged (INVx2, BUFx2, SDFHx1). The
SRAMs have no layout in the kit and stay empty cells inside the slice. The
merge takes about 3.5 minutes.

Results
-------

Final run on the slice's current views, slow setup and fast hold after each
stage (the route and ECO rows on extracted parasitics). Utilization counts
cells and taps over the core outside the slices.

==========  ========  ========  =========  =========  =========  ===========  ==========
stage       WNS (ps)  TNS (ns)  hold slow  hold fast  cells      utilization  run time
==========  ========  ========  =========  =========  =========  ===========  ==========
place       +55.7     0         n/a        n/a        45,903     9.4%         53 s
cts         -69.8     -3.08     +5.3       +0.4       48,953     9.7%         102 s
route       -1.2      -0.001    +25.9      +4.3       65,207     11.6%        232 s
eco         +3.3      0         +25.8      +4.3       65,207     11.6%        36 s
==========  ========  ========  =========  =========  =========  ===========  ==========

The worst ends after the tree stage are the response ready of port 2 into
its skid stage, which repair on global routes closes. After the ECO the
nearest ends are that same ready input (3.3 ps) and the south-east slice's
scan output to ``scan_out[16]`` at the north edge (5.1 ps).

=========================================  ===========
figure                                     value
=========================================  ===========
standard cells (without taps and fill)     65,207
cell area (without taps and fill)          8,230 um2
clock buffers and inverters                405
global route overflow                      0
detailed route violations                  0
run time, floorplan to ECO                 about 7 min on 6 threads
run time, GDS merge                        about 3.5 min
=========================================  ===========

The runs that decided the present scripts, each after its ECO:

=============================================  ========  ========  =========  =========
run                                            WNS (ps)  TNS (ns)  hold slow  hold fast
=============================================  ========  ========  =========  =========
one tree, slice view of 247 ps (trial)         +5.0      0         +13.2      +5.7
one tree, slice view of 276 ps                 -110.9    -16.07    +4.7       +4.9
register tree and branch, 276 ps               -15.5     -0.89     +12.0      +4.7
same with input buffers, 215 ps                +3.3      0         +25.8      +4.3
=============================================  ========  ========  =========  =========

The slice's view changed between these runs, and on one placement the
repairs alone moved the end result by tens of ps from one setting to the
next, so a single run's figure is no bound.

Sign-off timing
---------------

The sign-off command's slack and electrical checks (``--only
slack,electrical,clocks``) on the routed top with the register tree and
branch, before the input buffers (-15.5 ps by the flow's own extraction),
read:

::

   fail setup/func/SS: -0.029054 ns (at least 0), u_req2.main_data[299]$_DFFE_PP_/QN to u_req1.main_data[181]$_DFFE_PP_/D; 218 of 21596 endpoints miss, by 1.527 ns in all
   fail hold/func/FF: -0.006283 ns (at least 0), u_slice1/noc_rsp_data[222] to u_rsp1.spare_data[222]$_DFFE_PP_/D; 6 of 21596 endpoints miss, by 0.0179 ns in all
   fail port_buffers: 512 ports meet logic with no buffer or pad between: codec_rd_in_data[107], ...

Sign-off times each corner in a session of its own, with a reference
register for that corner, and read setup 14 ps worse than the flow at the
worst end. Its worst path runs through some 30 cells from a register of port
2's request stage to one of port 1's. Its clocks check had not ended after
27 minutes of one session and was stopped, since the layout that it judged
had already been replaced.

The same checks on the final run, with the input buffers:

::

   fail setup/func/SS: -0.001988 ns (at least 0), noc2_rsp_ready to u_rsp2.main_data[114]$_DFFE_PP_/D; 2 of 21596 endpoints miss, by 0.002062 ns in all
   fail port_buffers: 152 ports meet logic with no buffer or pad between: codec_rd_out_data[109], ...

==========================  ===========  ===========  ===========  ===========
check                       func SS      func FF      shift SS     shift FF
==========================  ===========  ===========  ===========  ===========
setup (ps)                  -2.0         +172.5       +3956.3      +4200.1
hold (ps)                   +21.9        +1.8         +21.9        +1.8
==========================  ===========  ===========  ===========  ===========

Hold passes in every mode and corner, and setup misses at two ends of port
2's response ready. The ECO now counts setup as failing under 10 ps and
aims there. On this routed top that took the flow's worst end from -1.2 to
+9.9 ps with hold unchanged, which sign-off has not yet judged.

The 152 outputs are stream outputs straight from the south slices'
``ft_out`` pins. Two trials of output buffers were dropped:

- ``buffer_ports`` on every output (2,844 more buffers) overflowed the global
  route near the north-east scan pins (341% of what detailed routing can
  fill at 287.3, 483.4 um).
- A buffer on each of the 596 outputs that a slice drives (the streams and
  the slices' scan outputs) overflowed near the north-west scan pins (155%
  at 160.7, 489.1 um). On the 580 stream outputs alone the global route
  passed, but repair on it ended at -119.3 ps setup.

The clocks check of this run had not ended when these notes were written.

Not checked
-----------

- Shift mode, which only sign-off times.
- DRC and LVS of the merged GDS, which wait for the whole sign-off run.

Sign-off on the final layout
----------------------------

With the ECO's 10 ps setup margin (commit ``2d78bef``), a sign-off run of
slack and electrical on ``build/msc_top`` reads:

::

   FAIL  electrical   12 of 13 items passed, 1496 s
           fail port_buffers: 152 ports meet logic with no buffer or pad between:
           codec_rd_out_data[109], codec_rd_out_data[110], ... and 147 more
   PASS  slack        36 of 36 items passed, 1498 s

Setup is +3.8 ps at func SS and hold +1.8 ps at func FF; shift has about
3.96 ns of setup. The stream outputs still come straight from the south
slices' ``ft_out`` pins, which is open. The clocks check and the rest of a
whole run were not made.

Output buffers
--------------

Commit ``4f33ecc`` gives each output that a slice or a flop still drives
straight after the last placement repair a buffer 4 um inside its port, in
the margin kept for them, and keeps every output's buffer from later repair.
That is 581 buffers: the 580 stream outputs (repair buffers most of them
later, but by then without a kept cell at the port) and ``scan_out[0]``,
which ended on a flop with a functional load. Unlike the earlier trials,
the buffers are added after the last placement repair at a given place,
so the placer does not spread them, and the route has no overflow at the
end of placement.

==========  ========  ========  =========  =========  =========
stage       WNS (ps)  TNS (ns)  hold slow  hold fast  cells
==========  ========  ========  =========  =========  =========
place       +55.7     0         n/a        n/a        46,484
cts         -58.0     -1.12     +5.9       +5.6       n/a
route       -0.1      -0.0001   +18.4      +5.6       n/a
eco         +10.0     0         +18.4      +5.6       60,893
==========  ========  ========  =========  =========  =========

Flow figures, slow setup and fast hold after each stage's repair; the route
and ECO rows on the flow's extraction. Cell area without taps and fill is
6,663 um2 placed and 7,834 um2 routed. No routing violations; the whole flow
ran in about 6 minutes on 6 threads.

Whole sign-off run on ``4f33ecc``
---------------------------------

A whole run (``signoff run signoff/msc_top.toml -j 8``) on this layout
passed 17 checks in its first 43 minutes and failed two, then was stopped
during DRC, 450 windows of the merged GDS, once the setup miss below had
its fix:

::

   PASS  bench        15 of 15 items passed, 60 s
   PASS  gatesim      24 of 24 items passed, 307 s
   PASS  mutants      2 of 2 items passed, 625 s
   PASS  grid         7 of 7 items passed, 1055 s
   PASS  power        3 of 3 items passed, 1322 s
           pass total: 419.1 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  macros       7 of 7 items passed, 1906 s
   FAIL  electrical   13 of 14 items passed, 2594 s
           pass port_buffers: 0 ports meet logic with no buffer or pad between
           fail pending/port_buffers: nothing fails under the pending row msc_top:electrical:port_buffers: remove the row
   FAIL  slack        35 of 36 items passed, 2598 s
           fail setup/func/SS: -0.009809 ns (at least 0), noc1_rsp_ready to u_cfg.pending[1]$_SDFF_PN0_/D; 1 of 21596 endpoints miss, by 0.009809 ns in all

Every port has its buffer; the electrical failure is the open item that
these buffers closed, which the run had read before it was removed. Hold
passes everywhere, +7.3 ps at its worst (func FF, ``dram1_fill_data[17]``).

The one setup miss is 9.8 ps at ``u_cfg.pending[1]``, from
``noc1_rsp_ready`` at the north edge through three hold buffers, the input
buffer and five gates to the config unit at the middle of the spine. The
flow read the same path at +10.0 ps. Its launch differs: sign-off takes the
input budget from its reference register's late, derated clock arrival,
490.9 ps at ``u_req2.main_data[227]``, where the flow's timer put it at
463.3 ps. So the ECO's setup margin, which counts from the flow's timer,
goes from 10 to 30 ps (``525ed4a``). On the same routed database the ECO then
ends at +30.2 ps setup and +5.9 ps hold, by resizing 47 nets' cells and
adding none.

Whole sign-off run on ``525ed4a``
---------------------------------

The first whole run to reach its verdict (``signoff run
signoff/msc_top.toml -j 8``, 135 minutes, of which the timing audit of
each mode took about 30 minutes on one core):

::

   PASS  lvs          7 of 7 items passed, 2465 s
   PASS  electrical   13 of 13 items passed, 3136 s
   PASS  slack        36 of 36 items passed, 3136 s
           pass setup/func/SS: 0.004678 ns (at least 0), noc3_rsp_ready to u_cfg.pending[3]$_SDFF_PN0_/D
           pass hold/func/FF: 0.006874 ns (at least 0), dram1_fill_data[17] to u_fill1.spare_data[17]$_DFFE_PP_/D
   PASS  drc          3 of 3 items passed, 3499 s
   FAIL  clocks       8 of 10 items passed, 7002 s
           pass port_skew/func/SS/clk: 0.031611 ns (at most 0.04545), ...; 0 of 6780 port registers over
           fail slew/func/TT: 61.074 ps (at most 60), u_rsp2.spare_data[198]$_DFFE_PP_/CLK; 17 of 9030 pins over
   FAIL  ir           0 of 2 items passed, 7598 s
           fail drop/VDD: 3.982 % (at most 2), 27.9 mV at u_slice2 (84.024, 125.013)
           error drop/VSS: power.sources: ['M9', 29.205, 500.0] lies on no wire of VSS
   PASS  routing      6 of 6 items passed, 8091 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL msc_top (not signed off): 27 passed; failed: ir, clocks, record; not applicable: frozen, antenna, rebuilt, faults

The 30 ps ECO margin took sign-off's setup from -9.8 to +4.7 ps; the flow
read +30.2 ps, so the launch offset on port paths is still about 25 ps. Hold
is +6.9 ps at the fast corner. The DRC deck ran on 450 of the die's 2,250
windows, drawn by the command; 402,113 markers in 15 rules that stock blocks
break too were not judged.

Three checks fail:

- Clock slew. All 17 pins over 60 ps at the typical corner sit on one leaf,
  ``clknet_leaf_258_clk``: a BUFx16f at the south end of 26 port registers of
  ``u_rsp2`` that run 60 um up to the north edge. The tree was built with a
  skew bound only. Two trials on the same placement were dropped: a tree with
  a 50 ps slew bound, as the slice has, ended the ECO at -2.5 ps setup in the
  flow; and an ECO that moved every leaf buffer reaching more than 40 um to
  the middle of its sinks moved 117 of them and ended at -12.2 ps hold at the
  fast corner. Neither was signed off.
- Drop on VDD. 27.9 mV (3.98%) at a point inside ``u_slice2``, where the slice
  alone drops 0.80%. The VSS item did not run: the committed bump list still
  held a row of VSS bumps at y = 500 um, beyond the die, from an earlier and
  taller floorplan. ``29a554e`` regenerates the list and makes ``make
  signoff`` refuse a stale one. With it, ``--only ir`` on the same layout
  reads:

  ::

     fail drop/VDD: 3.982 % (at most 2), 27.9 mV at u_slice2 (84.024, 125.013)
     fail drop/VSS: 4.7244 % (at most 2), 33.1 mV at input47 (17.091, 489.78)

  The VSS worst point is an input buffer at the north-west corner. The VSS
  bump rows sit half a pitch off the VDD rows, so the last one lies at
  y = 450 um and its pads reach 456 um, 40 um short of the north edge, where
  the stream input buffers draw their current. The VDD worst point
  lies inside a south slice. Both need the bump plan and the top's grid over
  the slices reworked, which was not done here. Summed with the slice's own
  drop, ``make check-ir`` reads 4.78% on VDD and 5.55% on VSS, against 3%.
- The figure record had no row for the top yet.

Trials toward the two misses, not landed:

- Both rails' bumps on the same rows, VSS offset half a pitch in x only, so
  that each rail has a row 19 um from the north and south edges. On the same
  routed layout ``--only ir`` reads 3.32% on VDD and 3.99% on VSS, both worst
  at the north-west corner's input buffers (``input52`` at 16.7, 490.1 um).
  The corner, where the stream input buffers crowd, needs more than the bump
  rows.
- Leaf clusters of at most 40 um in the register tree: the router left 106
  nets touching another net's metal, which the route stage's extraction
  refused.

Whole sign-off run with the current bump list
---------------------------------------------

A second whole run on the same layout, with the files of ``29a554e`` (the
regenerated bump list and the bench with the config order case) and
``--record``, took 100 minutes:

::

   PASS  mutants      2 of 2 items passed
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   FAIL  ir           0 of 2 items passed, 3168 s
           fail drop/VDD: 3.982 % (at most 2), 27.9 mV at u_slice2 (84.024, 125.013)
           fail drop/VSS: 4.7244 % (at most 2), 33.1 mV at input47 (17.091, 489.78)
   FAIL  clocks       8 of 10 items passed, 5888 s
           fail slew/func/TT: 61.074 ps (at most 60), u_rsp2.spare_data[198]$_DFFE_PP_/CLK; 17 of 9030 pins over
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL msc_top (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Slack, DRC, LVS and the rest read as in the first run. The two misses stand
in ``signoff/pending``; the figure record is now committed.

Clock slew and hold buffers
---------------------------

These runs start from the placement of ``4f33ecc`` (46,484 cells), which is
unchanged, and redo the clock tree, routing and ECO stages. The figures
before are those of the layout of ``525ed4a`` that the whole runs above
judged.

Clock slew
~~~~~~~~~~

The slow leaves sat at the port stage fences. ``place.tcl`` fences the port
registers and the gates beside them into bands at the spine's north and
south ends, and the legalizer keeps every cell that is not a member out of a
fence. The tree builder's leaf buffers are not members, so each leaf of
port registers was driven from just outside its band:

::

   clknet_leaf_258_clk: 26 sinks x 220.482..226.53 y 488.43..494.37; driver clkbuf_leaf_258_clk BUFx16f_ASAP7_75t_L at 227.772 434.16
   region noc_end: 164.0 434.91 285.28 494.91

The 26 registers lie within 6 um of each other, and their buffer stood 60 um
south of them at the fence's edge. The south band's leaves were driven from
its north edge in the same way (``clknet_leaf_0_clk`` from y = 61.8 um). The
fences serve placement only, so ``cts.tcl`` now removes them before the tree
is built, and the buffers stand among their registers. The tree builder's own
figures for the register tree:

::

   before: Latency 417.3 - 475.8 ps, skew 58.4 ps, largest slew at a register 105.8 ps, wire 21008 um
   after:  Latency 446.1 - 451.0 ps, skew 4.9 ps, largest slew at a register 36.4 ps, wire 14043 um

Clock slew at the typical corner was measured on the routed database with
the typical libraries and the slices' typical view, on parasitics extracted
as sign-off extracts them (from the DEF, with its via resistances). On the
layout of ``525ed4a`` this gave 61.08 ps at ``u_rsp2.spare_data[198]``,
exactly what sign-off's own parasitics give there. The flow's extraction,
without via resistance, gives 55.3 ps on the same pin.

======================================  ===============  ===============
typical clock pin slew                  ``525ed4a``      ``8d80cc6``
======================================  ===============  ===============
worst pin                               61.1 ps          25.1 ps
pins over 60 ps                         17               0
pins over 50 ps                         486              0
worst leaf                              leaf 258         leaf 18
widest leaf, driver to farthest sink    63.7 um          46.1 um
median leaf, driver to farthest sink    31.1 um          7.0 um
======================================  ===============  ===============

The leaves now meet the tree builder's aim of 37.5 ps at the slow corner,
which it takes from the libraries. The widest leaf left drives four
registers near the middle of the spine from a BUFx24, and its slew is low. The options that were
tried on the same placement do not enter the scripts:

- ``-max_slew`` sets the aim itself, and 70 or 85 ps only loosened it (202
  and 181 leaf buffers, 163 and 181 ps of largest slew while the fences
  stood). ``-max_slew 37.5``, the aim's own value, built another tree
  (418.3 to 423.8 ps) that needed a third delay buffer.
- ``-max_sink_slew`` of 75 or 90 ps built the same tree as without it while
  the fences stood.
- Without the fences, leaf clusters of at most 30 um spanned 22 um at most,
  but the tree came out at 462.5 to 467.6 ps, the route stage added 11,831
  hold buffers, and the routed top read -2.2 ps before the ECO.

Setup
~~~~~

After the tree, setup reads -69.1 ps (TNS -1.34 ns) against -58.0 ps before.
Both runs fail on the same paths, the scan ports at the north edge to and
from the south slices, about 250 um away:

::

   Startpoint: scan_in[13] (input port clocked by clk)   Endpoint: u_slice2   -69.13   slack (VIOLATED)
   Startpoint: scan_in[17] (input port clocked by clk)   Endpoint: u_slice3   -66.39   slack (VIOLATED)
   Startpoint: u_slice3                                  Endpoint: scan_out[16]   -54.55   slack (VIOLATED)

The slice branch now reaches all four slice pins within 0.1 ps, where the
south slices used to be 17 ps later. Against the top's mean at the slow
corner the south slices' registers moved from +13.0 to +4.1 ps, so an input
captured there lost 9 ps. The mean itself is 29 ps later, and the 5% derates
take 3 ps of that from every port path, since the budgets count from it.
Repair on global routes mends these paths, and after routing the worst end
is the south slices' scan outputs at +11.4 ps, against -0.1 ps before.
Sign-off, which launches port paths some 25 ps later than the flow, finds
its worst end in this group, at +3.4 ps (``scan_in[17]`` into
``u_slice3``). On the layout of ``525ed4a`` its worst end was +4.7 ps, from
``noc3_rsp_ready``. No change was
made for it. Holding the south slices' branch 9 ps later would give it back
to the inputs and take it from the south slices' scan outputs.

Hold buffers
~~~~~~~~~~~~

On global routes the register tree reads about 30 ps later at the fast
corner than it does on the placement estimate or extracted. The mean
register arrival reads 307.0 ps on global routes, 272.8 ps on the placement
estimate, and sign-off read 278.5 ps on the routed top of ``525ed4a``. The
branch to the slices reads only 12 ps later. One path from ``u_slice3`` into
``u_wb3.spare_data[78]`` had +10.9 ps of hold on global routes and +31.3 ps
once extracted. The route stage repairs hold on global routes, so it padded
paths from the slices and between the top's registers that the extracted
layout does not need.

The ECO now takes out such buffers on the extracted layout. A hold buffer
goes when every path through it, at both corners, keeps 10 ps of hold
without the buffer's own delay. Each is judged again just before it goes, so
that two buffers on one path do not count on the same slack. Buffers on a
port's own net are left, since the resizer refuses to remove them. The ECO
then repairs what fails as before:

::

   eco: setup fails, hold met, 0 slew, load and fanout violations, 7848 hold buffers with room to go
   eco: 6852 hold buffers removed
   eco: 6257 nets changed, -6648 cells added
   slack slow: setup WNS 27.4 TNS 0.0, hold WNS 13.4 TNS 0.0 ps
   slack fast: setup WNS 182.3 TNS 0.0, hold WNS 6.9 TNS 0.0 ps

The floor was first the 5 ps hold margin itself (``9a83954``). That removed
7,560 buffers, the ECO ended at +28.1 ps setup and +4.1 ps hold, and
sign-off's slack check (``--only slack,electrical``) passed with little hold
to spare:

::

   pass setup/func/SS: 0.006601 ns (at least 0), scan_in[13] to u_slice2/scan_in[1]
   pass hold/func/FF: 0.000759 ns (at least 0), noc3_req_data[89] to u_req3.main_data[89]$_DFFE_PP_/D

Sign-off launched that input from ``u_rsp2.main_data[133]``, its reference
register at the fast corner, at 264.0 ps, and read hold 3.4 ps under the
flow's figure. The floor is therefore the margin plus 5 ps.

The hold buffers were counted on each routed database by the worst hold path
through each one, with ``scan_en`` free as the flow judges hold:

=============  ==========  ==========  ================================================
class          before      after       reason
=============  ==========  ==========  ================================================
input ports    7,339       3,031       budgets of -min 0 that count from the mean
                                       arrival, with 5% derates on both clock paths and
                                       no common path credited, so each input path must
                                       cover 10% of the latency (about 28 ps at the fast
                                       corner), the hold time, 8 ps of uncertainty and
                                       the capturing register's distance from the mean
top to slice   0           0           the slices' fast view asks for a hold time that
                                       the top's registers meet with 40 ps or more
                                       (worst ``u_req1.main_data[94]`` into
                                       ``noc_req_data[94]``)
slice to top   3,673       0           a slice output leaves 168 ps after the slice
                                       pin, near the capture edge of the top's
                                       registers; the padding came from global routes
streams        12          490         the stream inputs go straight into the slices'
                                       pins with -min 0, and the slices' registers
                                       now sit 22.7 ps behind the top's mean at the
                                       fast corner
other          2,900       278         shift paths into SI (718, now 186), paths
                                       between the top's registers (2,182, now 6) and
                                       86 buffers on paths to output ports, which sit
                                       on a port's net and stay
total          13,924      3,799
=============  ==========  ==========  ================================================

Input ports count ``scan_en`` (180 before, 6 after) and ``scan_in`` (18,
10). Of the 13,924 buffers before, 2,704 came from the tree stage and 11,220
from the route stage. Of the 3,799 left, 778 have between 0 and 5 ps of room
and stand only for the 5 ps hold margin, and 897 have 5 to 10 ps and stand
for the floor. We kept both, because sign-off reads the input ports' hold
below the flow. Another 522 have more room than the floor: 86 sit on a
port's net, and the others had less before their neighbours' nets were
rerouted. The setting
``hold_buffer_percent`` adds no buffers: the tool's cap on hold buffers only
warns.

The streams rose because the slice branch is now balanced. The chain of
delay buffers meets the slices at the slow corner (+4.1 ps), and the branch
of BUFx24 cells scales less than the register tree from there to the fast
corner (+22.7 ps).

Results
~~~~~~~

Slow setup and fast hold after each stage, on the flow's extraction after
routing:

==========  ========================  ========================
stage       ``525ed4a``               ``8d80cc6``
==========  ========================  ========================
cts         -58.0 ps, hold +5.6 ps    -69.1 ps, hold +7.1 ps
route       -0.1 ps, hold +5.6 ps     +11.4 ps, hold +6.4 ps
eco         +30.2 ps, hold +5.9 ps    +27.4 ps, hold +6.9 ps
==========  ========================  ========================

=========================================  ===========  ===========
figure                                     ``525ed4a``  ``8d80cc6``
=========================================  ===========  ===========
routed cells (without taps and fill)       60,893       54,593
cell area (without taps and fill)          7,834 um2    7,316 um2
hold buffers                               13,924       3,799
clock buffers and inverters                405          406
global route overflow                      0            0
detailed route violations                  0            0
=========================================  ===========  ===========

The ECO's setup repair aims at its 30 ps margin and stopped at +27.4 ps.
Before the ECO the routed top reads +11.4 ps, so setup does not rest on that
margin.

Sign-off
~~~~~~~~

Slack and electrical (``--only slack,electrical``) on the layout of
``8d80cc6``:

::

   PASS  electrical   13 of 13 items passed, 1023 s
   PASS  slack        36 of 36 items passed, 1024 s
   pass setup/func/SS: 0.003395 ns (at least 0), scan_in[17] to u_slice3/scan_in[1]
   pass hold/func/FF: 0.005364 ns (at least 0), noc2_req_data[57] to u_req2.main_data[57]$_DFFE_PP_/D

The clocks check (``--only clocks``) on the layout of ``9a83954``, whose
tree is the same, with the row for clock slew still in ``signoff/pending``:

::

   FAIL  clocks       10 of 11 items passed, 3359 s
   pass slew/func/TT: 25.004 ps (at most 60), u_fill1.main_data[84]$_DFFE_PP_/CLK; 0 of 9030 pins over
   pass port_skew/func/SS/clk: 0.0094813 ns (at most 0.04545), init_done[1]$_SDFF_PN0_/CLK at 0.4877, mean 0.4783; 0 of 6780 port registers over
   pass port_skew/func/FF/clk: 0.011143 ns (at most 0.04545), u_cfg.pending[2]$_SDFF_PN0_/CLK at 0.2743, mean 0.2855; 0 of 6780 port registers over
   fail pending/slew/*: nothing fails under the pending row msc_top:clocks:slew/*: remove the row

Clock slew is met, port skew fell from 31.6 to 11.1 ps at its worst corner
and the clock skew figure from 52.2 to 17.5 ps. The row is removed from
``signoff/pending``.

Not done:

- No whole sign-off run was made on this layout.
- The stream inputs' hold buffers (490) follow from balancing the slices at
  the slow corner alone, which was left as it is.
- The route stage still pads hold on global routes, and the ECO takes the
  surplus out again, at the cost of rerouting some 6,000 nets. Repairing hold
  at the route stage with the tree's estimate corrected, or only in the ECO,
  would avoid that, but ``route.tcl`` was not changed here.

The merged top
--------------

The clock tree and hold buffer changes above, the grid of *Top static IR
drop* and the ECO timed on OpenROAD's extraction (*Top timing correlation
with sign-off*) were first built together on the placement of the config
response stage (``9a3c0ee``). That build failed its ECO twice:

- With seven delay buffers in the root chain, as the chain's rule then gave,
  the routed and extracted top read its registers at 530.8 ps at the slow
  corner and the slices' registers at about 509 ps, 21 ps earlier, where the
  tree stage's estimate had put them 11.9 ps later. Input ports that feed a
  slice pin count from the top's mean, so they lost those 21 ps, and the
  ECO ended at -3.7 ps on ``scan_in[14]`` into ``u_slice2/scan_in[2]``, a
  wire from the north edge to the south-west slice through four BUFx12f.
  The chain now stops while the slices are still later than the top by less
  than one buffer's step (``a4afd88``). With six buffers the tree stage reads
  the slices +12.4 ps against the top, and the extracted layout reads the
  top's mean at 499.8 ps and the slices' registers at 495.0 to 500.6 ps.
- With six, the ECO took out its surplus hold buffers and then repaired
  nothing, because it had judged setup and slew before the removal. A removed
  buffer leaves its driver with the buffer's loads, and one AND2x2 was left
  driving 75 pins at 302 ps of slew, with setup at -66 ps. The ECO now judges
  setup, slew and load again after the removal (``989561c``).

Two more kinds of hold buffer came out after that. The resizer refuses to
remove a buffer that drives a cell marked dont touch (the kept port buffers),
which kept 694 buffers on output paths with 20 to 50 ps of hold to spare,
and 515 on the stream paths. The ECO now lifts the mark from the loads while
such a buffer goes (``8c39243``). It also judged no buffer that touched a
port's net, and 84 of those only read an output port's net for the register's
own enable loop (``f74006a``). The ECO of the final layout:

::

   eco: setup met, hold met, 0 slew, load and fanout violations, 11527 hold buffers with room to go
   eco: 10515 hold buffers removed
   eco: after the removal, setup fails, 160 slew, load and fanout violations
   eco: 4855 nets changed, -10504 cells added

Slow setup and fast hold after each stage of the layout of ``f74006a``, on
the placement estimate for the tree, global routes, the router's extraction
after routing and at the end, and OpenROAD's extraction before the ECO:

=========================  ==================  ==================
stage                      setup, slow         hold, fast
=========================  ==================  ==================
cts, after repair          -52.3 ps            +5.4 ps
global route, repaired     -19.9 ps            +5.2 ps
route, extracted           +29.4 ps            +0.8 ps
eco, before (OpenROAD)     +25.6 ps            +2.4 ps
eco, after                 +22.9 ps            +1.7 ps
=========================  ==================  ==================

The hold buffers of that layout by the class of the worst hold path through
each one (``make top-hold-classes``), at either corner with ``scan_en`` free:

=================  =======  ======  ===============================================
class              before   after   reason
=================  =======  ======  ===============================================
input ports        n/a      3,523   budgets of -min 0 that count from the mean
                                    arrival, with 5% derates on both clock paths
                                    and no common path credited (see above); 928
                                    are the only cell on their port's net and
                                    serve as its buffer, so they are not judged
slice to top       n/a      235     less room than the floor: for example
                                    ``u_slice3/dram_wb_data[192]`` into
                                    ``u_wb3.spare_data[192]`` keeps 13.5 ps
streams            n/a      54      stream inputs straight into the slices' pins
                                    with -min 0
shift into SI      n/a      77      shift paths between neighbouring flops
to output ports    n/a      0       came from global routes and the repair order
top to top         n/a      0       came from global routes and the repair order
total              14,404   3,889
=================  =======  ======  ===============================================

The routed top held 14,404 hold buffers before the ECO, 11,256 of them from
the route stage and the rest from the tree stage. The first column is not
split by class, since the count reads the final layout's paths. Placed, the
top has 46,055 cells without taps and slices, and routed 50,332 without
taps and fill (6,970 um2), with 552,935 fill cells.

Sign-off's timing, clocks and drop checks (``--only timing,clocks,ir``) on
the layout of ``8c39243``, which differs from the final one by the 84
buffers, with the slice's views and GDS of the same build:

::

   pass setup/func/SS: 0.025889 ns (at least 0), scan_in[15] to u_slice2/scan_in[3]
   pass hold/func/FF: 0.002955 ns (at least 0), noc2_req_id[5] to u_req2.main_data[295]$_DFFE_PP_/D
   pass slew/func/TT: 25.118 ps (at most 60), u_req3.main_data[84]$_DFFE_PP_/CLK; 0 of 9034 pins over
   pass port_skew/func/SS/clk: 0.00736 ns (at most 0.04545), u_cfg.pending[2]$_SDFF_PN0_/CLK at 0.5071, mean 0.4998; 0 of 6783 port registers over
   pass drop/VDD: 0.636 % (at most 2), 4.45 mV at input560 (427.653, 489.51)
   pass drop/VSS: 0.75371 % (at most 2), 5.28 mV at u_slice1 (365.256, 369.249)

On the final layout its slack check (``--only slack,electrical``) read setup
+25.8 ps and hold +2.7 ps. A first run of the same three checks on the layout
of ``989561c`` read drops of 0.60% and 0.59%, which are void: no sign-off run
of the slice had been made in that build yet, so the check gave the slices
no power (``Total power: 2.91e-02 W`` in ``VDD.log``, against 4.17e-01 W
with the slice's run in place) and still passed, with no note that the
slices were left out.
