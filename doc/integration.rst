=================================
Riverbank-MSC integration notes
=================================

Riverbank-MSC is delivered as one block, ``msc_top``, of 449.28 x 495.99 um
in the ASAP7 PDK on one clock (``clk``, 909 ps). The block holds one hardened
slice partition, ``msc_slice``, placed four times in two columns, and the
125.28 um spine between them. The spine carries the NoC port stages at its
north end, the DRAM channel stages at its south end, the config unit at its
middle and the buffers of the two codec streams. The chip integrates
``msc_top`` alone. The slice's views are delivered as well, because the top's
flat timing and any later ECO need them.

Figures marked "release 1.2 layout" were read from the layouts of the
release 1.2 record run (``runs/release_1.2.rst``), which gates the clock at
both levels. Figures marked "release 1.1 layout" were read from the layout that the
release 1.1 runs rebuilt from a clean checkout (``runs/release_1.1.rst``): its
routed DEFs, its extraction, its timing views, its hand-off and the project's
checks run on it. Its slice is the same as release 1.0's, which commit
``f74006a`` built, to the byte of its DEF, and its top differs by the reset
register at the north end (*Riverbank-MSC specification*, Reset). Figures
marked "layout of f74006a" hold for the slice or the floorplan of both
releases. Other figures name the run record that holds them. A figure that rests on the SRAMs' abstract models, which have a
typical corner only and a stated power, is an estimate and is marked so.

Slice instances
===============

The four instances share the slice's one netlist, constraint set, LEF and set
of timing views. There are no per-instance constraints, fixes or parameter
overrides, and ``MISS_ENTRIES`` keeps the partition's value of 4. The
``slice_id`` straps are tied in the top's netlist.

========  ============  ===========  =====================  =============
instance  ``slice_id``  orientation  origin (x, y) in um    column, row
========  ============  ===========  =====================  =============
u_slice0  0             MY           6.048, 252.096         west, north
u_slice1  1             R0           287.280, 252.096       east, north
u_slice2  2             MY           6.048, 10.176          west, south
u_slice3  3             R0           287.280, 10.176        east, south
========  ============  ===========  =====================  =============

The origins are the lower left corners of the 155.952 x 233.82 um slice in the
routed top (layout of f74006a). The spine runs from x = 162.0 to 287.28 um,
and a column's two slices are 8.1 um apart. In R0 the slice's spine edge is
west, so the MY instances face the spine with their east edge. The die and the
origins are derived from the slice's abstract in *Riverbank-MSC
specification*, Floorplan.

The slice's LEF closes M1 to M6 over its outline except at its pins. The top
routes signals on M2 to M7 and its clock on M4 to M7, so M7 is the only signal
layer over the slices, and M8 and M9 carry the supply mesh alone. The top's
LEF obstructs all layers up to M9, so the chip routes nothing over the
block.

Pins
====

Top pins
--------

The top's 5,711 signal pins lie on the north and south edges, on M3, M5 and
M7. The pins at the spine's ends and the scan pins stand two tracks apart on
each layer, and the stream pins lie on the tracks of the slice pins that they
feed. The east and west edges carry no signal pin. Counts from the top's LEF
(layout of f74006a), with x as the span of pin centres in um:

================================  =====  ===================  =====  =====  =====  =====
group                             edge   x                    M3     M5     M7     pins
================================  =====  ===================  =====  =====  =====  =====
``noc{i}_req_*`` (4 x 302)        north  spine                522    393    293    1,208
``noc{i}_rsp_*`` (4 x 269)        north  spine                468    347    261    1,076
``clk``, ``rst_n``                north  224.622, 224.694     2                    2
scan pins, west segment           north  151.248 to 160.830   11     10     4      25
scan pins, east segment           north  288.648 to 297.990   7      5      4      16
``codec_rd_in_*``                 north  6.696 to 27.486      145    145           290
``codec_wr_in_*``                 north  421.794 to 442.584   145    145           290
``dram{i}_cmd_*`` (4 x 36)        south  spine                65     46     33     144
``dram{i}_wb_*`` (4 x 258)        south  spine                443    337    252    1,032
``dram{i}_fill_*`` (4 x 262)      south  spine                452    341    255    1,048
``codec_rd_out_*``                south  6.696 to 27.486      145    145           290
``codec_wr_out_*``                south  421.794 to 442.584   145    145           290
total                                                         2,550  2,059  1,102  5,711
================================  =====  ===================  =====  =====  =====  =====

Along the north end of the spine the ports run from west to east as NoC port
0, port 2, ``clk`` and ``rst_n``, port 3 and port 1. Along the south end they
run as DRAM channel 2, 0, 1 and 3. The scan pins take 12 um of the north edge
on either side of the spine. The west segment holds ``scan_en`` and scan bits
0 to 7 and 12 to 15 (the top's chains and the west column's), the east
segment bits 8 to 11 and 16 to 19 (the east column's).

Slice pins
----------

The slice's 1,744 signal pins, from its LEF (layout of f74006a):

======================================  =====  ===================  =====
group                                   edge   layers               pins
======================================  =====  ===================  =====
``noc_req_*``                           west   M4 151, M6 151       302
``noc_rsp_*``                           west   M4 135, M6 134       269
``dram_cmd_*``                          west   M4 18, M6 18         36
``dram_wb_*``                           west   M4 129, M6 129       258
``dram_fill_*``                         west   M4 131, M6 131       262
``cfg_*``                               west   M4 12, M6 12         24
``slice_id``                            west   M4 1, M6 1           2
``clk``, ``rst_n``                      west   M4 1, M6 1           2
``scan_en``, ``scan_in``, ``scan_out``  west   M4 5, M6 4           9
``ft_in_*``                             north  M3 145, M5 145       290
``ft_out_*``                            south  M3 145, M5 145       290
======================================  =====  ===================  =====

West is the spine edge in R0. Its 1,164 pins step 0.192 um and alternate
between M4 and M6, with the NoC links in its north half, the DRAM links in its
south half and ``clk`` on M4 at the middle (y = 116.892 um). The stream pins
are 145 pairs of an M3 and an M5 pin at a step of 0.144 um, with centres from
x = 134.514 to 155.304 um.

Codec streams
-------------

The read stream crosses the west column (``codec_rd_in``, u_slice0, u_slice2,
``codec_rd_out``) and the write stream the east column (``codec_wr_in``,
u_slice1, u_slice3, ``codec_wr_out``). Each slice adds one register stage and
the top only buffers, so a word takes two cycles across.

Bit k of a slice's ``ft_in`` and bit k of its ``ft_out`` share one x and one
layer, and the M3 and M5 tracks are symmetric about the slice's middle.
Mirroring therefore keeps a stream bit on one vertical line through both
slices of a column, in MY as in R0, and the two slices' pins meet straight
across the channel. The top's floorplan sets its M3 and M5 track offsets from
the east column's pins and places the west column at the first x (6.048 um)
at which the mirrored pins land on the same tracks. Each top stream port sits
on the track and layer of the slice pin that it feeds, so the north pin and
the south pin of a stream bit have the same x and layer. A block stacked north
or south of Riverbank-MSC must put its stream pins at those x positions and
layers, which the top's LEF gives.

The floorplan check (``make check-floorplan``) tests this on the placed
levels. On the layout of f74006a it passed 31,115 checks on the slice and
19,018 on the top, among them each slice stream pin on the M3 or M5 tracks
in R0 and after MY, bit k north and south at one x, each of the 1,160
top stream ports straight above or below its slice pin, and both channels at
8.1 um. Its bad case, u_slice1 placed MY, failed as it must, with the 290
``codec_wr_in`` pins off their line. A comparison of the routed DEF of the
same layout finds each of the 580 ``codec_*_in`` pins at the x and layer of its
``codec_*_out`` pin.

Timing
======

Subsystem ports
---------------

The chip constrains ``msc_top`` with these budgets, the part of the period
taken outside the block, for inputs and outputs alike:

======================================  =====  ==========  ===========
ports                                   edge   func (ps)   shift (ps)
======================================  =====  ==========  ===========
``noc{i}_*``                            north  450         450
``dram{i}_*``                           south  360         360
``codec_*_in_*``, ``codec_*_out_*``     both   410         410
``rst_n``                               north  450         450
``scan_en``, ``scan_in``, ``scan_out``  north  450         450
======================================  =====  ==========  ===========

The period is 909 ps in func and 5 ns in shift. The minimum delay is 0 ps on
all ports. The delays count from the clock's arrival at a reference register
near the mean of the top's registers, which ``final.sdc`` names as
``-reference_pin``. The chip's side of each link is therefore timed against
the clock as it arrives inside the top, which the top's timing views carry
(see Clock). The constraints drive each input from a BUFx4_ASAP7_75t_L and
load each output with 4 fF, a controller input and a short wire. Setup
uncertainty is 27 ps, hold uncertainty 8 ps, and the derates are 5% early and
late. The constraints hold no false paths, multicycle paths or other
exceptions. ``scan_en`` is held by case analysis at 0 in func and timed as
data in shift, to every scan flop of both levels. Each NoC and DRAM port meets a register of the top's port stages at
the spine's ends, and the codec ports meet the slices' stream registers
through buffers.

``rst_n`` reaches only the top's reset register beside its pin, so it takes
the NoC's budget (*Riverbank-MSC specification*, Reset). Release 1.0 asked
for 250 ps in func instead.

Slice port budgets
------------------

Every slice port is registered inside the slice near its pin, so one set of
budgets holds in all four contexts. After the one rebudget (*Riverbank-MSC
specification*, Port budgets, The rebudget) each interface group has a separate
budget outside the slice in func, and the slice keeps the rest of the 909 ps.
``scan_en`` and ``slice_id`` are untimed in func and keep the first cut of
637 ps. Hold keeps 0 ps outside on all ports, and shift keeps 70% of its 5 ns
outside the slice (3,500 ps) on all ports.

===================  =======  ======  ===================  =======  ======
group                outside  inside  group                outside  inside
===================  =======  ======  ===================  =======  ======
``cfg_addr``         600      309     ``ft_in_data``       620      289
``cfg_data``         555      354     ``ft_in_ready``      660      249
``cfg_id``           590      319     ``ft_in_valid``      580      329
``cfg_src``          570      339     ``ft_out_data``      625      284
``cfg_valid``        530      379     ``ft_out_ready``     585      324
``cfg_write``        545      364     ``ft_out_valid``     580      329
``dram_cmd_addr``    600      309     ``noc_req_addr``     620      289
``dram_cmd_id``      620      289     ``noc_req_data``     600      309
``dram_cmd_ready``   560      349     ``noc_req_id``       580      329
``dram_cmd_size``    605      304     ``noc_req_op``       570      339
``dram_cmd_valid``   600      309     ``noc_req_ready``    660      249
``dram_cmd_write``   590      319     ``noc_req_valid``    590      319
``dram_fill_data``   620      289     ``noc_rsp_data``     610      299
``dram_fill_id``     590      319     ``noc_rsp_err``      560      349
``dram_fill_ready``  670      239     ``noc_rsp_id``       585      324
``dram_fill_valid``  605      304     ``noc_rsp_op``       570      339
``dram_wb_data``     630      279     ``noc_rsp_ready``    575      334
``dram_wb_ready``    570      339     ``noc_rsp_valid``    570      339
``dram_wb_valid``    580      329     ``rst_n``            610      299
``scan_in``          680      229     ``scan_out``         715      194
===================  =======  ======  ===================  =======  ======

Budgets are in ps of the func period. The slice's delivered func constraints
and its ``final.sdc`` carry these figures.

Flat timing
-----------

The budgets are checked by flat timing of both routed levels in all four
contexts (``make check-flat``), in func and shift, at the slow corner for
setup and the fast corner for hold, with each level's extracted parasitics.
Before the rebudget, with the routed slice of ``aed091b`` in the routed top of
``525ed4a`` and all ports at the first cut, all slice pins passed. The worst
setup slack was +37.4 ps at ``u_slice1/dram_fill_ready`` (func, slow) and the
worst hold slack +14.4 ps at ``u_slice0/ft_in_data[224]`` (fast). The table by
port group and context, with the rebudget that it gave, is
``runs/flat_ports_before.rst``. The same table after the rebudget, on the
release 1.0 layouts, is ``runs/flat_ports_after.rst``, and on the release 1.1
layout ``runs/flat_ports_1.1.rst``, with shift's own budgets in its shift
column.

On the release 1.1 layout every pin passes in both modes at both corners:
setup +26.3 ps at ``u_slice2/scan_out[0]`` and hold +9.4 ps at
``u_slice3/dram_wb_data[207]``. Every group stays within its budget in every
context but one: ``scan_out[0]`` of ``u_slice2`` uses 725.0 ps outside, 10.0 ps
over its 715 ps, on a scan path (the slice's last scan flop to the top's
``scan_out[12]``) with +26.3 ps of flat setup slack.

Worst paths
-----------

In func the scan flops' SI arcs stay timed although ``scan_en`` holds the
muxes on their data inputs, so scan paths are among the worst at both levels.
The ``scan_in`` and ``scan_out`` budgets serve only these arcs in func. The
worst setup paths at the slow corner, release 1.1 runs:

=========  ===============================  ==========  ==================================  ==========  ===================
level      worst path                       slack (ps)  worst path that is not a scan path  slack (ps)  source
=========  ===============================  ==========  ==================================  ==========  ===================
msc_slice  ``scan_in[2]`` to an SI pin      +14.0       miss entry valid to request data    +21.9       slice sign-off
msc_top    ``dram0_wb_ready`` to ``u_wb0``  +33.7       the same                            +33.7       top sign-off
flat       inside ``u_slice2``              +15.0       the same                            +15.0       ``make check-flat``
=========  ===============================  ==========  ==================================  ==========  ===================

The slice's worst path ends at ``u_cfg.in_addr[2]`` SI, and its worst path
that is not a scan path runs from ``u_miss.gen_entry[1].valid`` to
``u_lookup.u_request.main_data[231]`` D. The top's worst path, from
``dram0_wb_ready`` to ``u_wb0.main_data[234]`` D, is not a scan path. In the
flat timing the worst path is the slice's same path inside ``u_slice2``.

The top's next path, +33.9 ps, is a scan path (``scan_in[18]`` into
``u_slice3``). The project's own session of each level on sign-off's
parasitics (``make check-paths``) finds the same paths that are not scan
paths, at +21.8 ps in the slice and +30.3 ps in the top. On the same
parasitics, loads and slews it reads single cells of the top's path up to
6.6 ps apart from sign-off, in both directions, and it reads output ends
pessimistic, so its figures are a cross-check, not the sign-off figures.

Scan enable in shift
--------------------

``scan_en`` is timed as data in shift, from the top's pin with the NoC's
450 ps through the top's tree and each slice's tree to every scan flop's SE
pin and every clock gate's test enable. On the release 1.2 layout the latest
scan flop is a feedthrough skid flop of ``u_slice0`` at 3723.6 ps, +1716.6 ps
at the slow corner, the worst SE slew is 258.0 ps (179.9 ps at the fast
corner), and the top's tree uses 1265.2 to 1562.2 ps of the slice's 2775 ps
(``make check-flat``, shift). Sign-off's shift timing, which reaches the
gates' SE pins, passed at both levels. The rest of this section gives the
release 1.1 layout. The flat timing of the release 1.1 layout (``make check-flat``, shift)
reads at each level the latest arrival at an SE pin, the worst slack against
the 5 ns period, and the worst slew at the SE pins:

=========  ==========  ==================  ==========  ================  ================
level      scan flops  latest arrival, SS  slack, SS   worst slew, SS    worst slew, FF
=========  ==========  ==================  ==========  ================  ================
msc_top    9,035       2299.2 ps           +3077.2 ps  215.8 ps          117.9 ps
u_slice0   6,193       2387.5 ps           +2990.5 ps  144.1 ps          82.0 ps
u_slice1   6,193       2378.5 ps           +2998.8 ps  144.1 ps          82.0 ps
u_slice2   6,193       2754.6 ps           +2622.8 ps  144.1 ps          82.0 ps
u_slice3   6,193       2788.6 ps           +2588.2 ps  144.1 ps          82.0 ps
=========  ==========  ==================  ==========  ================  ================

The farthest scan flop in time is ``u_wbgather.u_wb.spare_data[254]`` of
``u_slice3``, at +2588.2 ps (sign-off of the top reads +2589.8 ps at
``u_slice3/scan_en``). The slews stay within the 320 ps that the cells allow.
The trees are built for slew and fanout, not for delay, since the budget
leaves more than 2.5 ns. The slice's own shift budget for ``scan_en`` is
2775 ps outside (*Riverbank-MSC specification*, The rebudget), of which the
top's tree uses 961.1 to 1372.0 ps.

Clock
=====

There is one clock, with no generated clocks or other domains. Inside each
level it runs through latch-based clock gates, whose test enable is
``scan_en`` (*Riverbank-MSC specification*, Clock gating): 1,033 in a slice,
its 16 SRAM gates, 215 bank gates and 802 copies that the tree builder made,
and 305 in the top.
Shift uses the same pin at 5 ns. ``clk`` enters on M3 at x = 224.622 um on
the north edge.

Inside a slice
--------------

A slice's tree starts at its ``clk`` pin, on M4 at the middle of its spine
edge. In the top that pin lies at x = 162.0 um in the west column and
287.28 um in the east column, at y = 368.988 um in the north row and
127.068 um in the south row. The slice's timing views give the pin a
min_clock_tree_path, its earliest register, and a max_clock_tree_path, its
latest sink. The figures below are for a rising clock at 20 ps of pin slew,
without derates, from ``build/msc_slice/abstract/msc_slice.{slow,typical,fast}.lib``
(release 1.2 layout; release 1.1's were 217.3 and 271.3 ps at the slow
corner):

=======  ========  ========  ========
corner   min (ps)  max (ps)  midpoint
=======  ========  ========  ========
slow     276.7     327.6     302.2
typical  199.7     233.8     216.8
fast     152.7     181.6     167.2
=======  ========  ========  ========

Each SRAM is clocked through its own gate and a buffer beside its clock pin
(*Riverbank-MSC specification*, Clocking), at 337 to 354 ps at the slow
corner, against a mean of 316.0 ps at the registers (release 1.2 layout,
``make gating-report-msc_slice``). The
top balances its tree against the midpoint at the slew that the pin sees.
Because the SRAM models have a typical corner only, the slow and fast figures
through an SRAM are estimates.

The top's tree
--------------

The top builds its tree in three parts (*Riverbank-MSC specification*,
Clocking). The figures are from the clock tree stage of the release 1.1 layout:

- a register tree over the top's 9,035 registers alone, built without timing
  to a 25 ps skew bound (352.4 to 356.2 ps and 3.8 ps of skew by the tree
  builder's estimate)
- a separate branch, a BUFx16f at the ``clk`` port driving a tree of BUFx24
  cells to the four slice clock pins (211.3 to 211.5 ps by estimate)
- a chain of BUFx4 cells in front of the register tree's root, added one at a
  time until the slices' registers, pin arrival plus the view's midpoint, meet
  the top's mean at the slow corner

The chain stops while the slices are still later than the top by less than
one buffer's step, because routing and extraction put the top's registers
later than the estimate does. On the release 1.1 layout it took five buffers,
which moved the slices from +157.0 to +29.5 ps against the top's registers.
After the stage's repairs the balance report
(``build/msc_top/cts/balance.rpt``, placement estimate) reads alike for the
four slices, within 0.1 ps:

=======  ===========  =========  ===================  ===============  ===========
corner   top mean     slice pin  inside (at 20.2 ps)  slice registers  against top
=======  ===========  =========  ===================  ===============  ===========
slow     499.1 ps     260.2 ps   244.4 ps             504.6 ps         +5.5 ps
fast     305.5 ps     173.9 ps   136.7 ps             310.6 ps         +5.1 ps
=======  ===========  =========  ===================  ===============  ===========

On the extracted release 1.1 layout the arrivals below are each midway
between early and late, the top's from sign-off's clock sinks and the
slices' from the flat timing session of both levels (func). A slice counts
6,209 registers, its 16 SRAMs among them:

=======  ========================  ====================
corner   top registers, mean       slice registers,
         (range)                   mean of each
=======  ========================  ====================
slow     501.0 (496.9 to 506.7)    502.0 to 503.3
fast     306.9 (302.8 to 314.2)    307.7 to 309.2
=======  ========================  ====================

Each slice's registers sit within 2.3 ps of the top's mean at both corners.
On the release 1.2 layout the top's registers average 542.5 ps at the slow
corner and 331.6 ps at the fast corner, with 28.2 and 36.8 ps of skew
(``make gating-report-msc_top``), and the flat timing puts each slice's
registers at 563 to 601 ps at the slow corner.

Port registers
--------------

The project's port clock check (``make check-port-clocks``) takes, for each
link pin of each instance, the rising clock arrival at the registers that
launch into it and capture from it, on both sides of the boundary, from the
flat timing session at the slow corner. Skew is the latest capture less the
earliest launch, and it must stay within 45.45 ps, sign-off's port skew bar.
On the release 1.2 layout the late, derated arrivals and the worst skew of
each instance read:

========  ============  ===============================
instance  arrival (ps)  worst skew, capture less launch
========  ============  ===============================
u_slice0  564 to 601    +34.1 ps at ``noc_rsp_ready``
u_slice1  564 to 601    +33.5 ps at ``noc_rsp_ready``
u_slice2  563 to 599    +31.7 ps at ``noc_rsp_ready``
u_slice3  566 to 599    +28.8 ps at ``rst_n``
========  ============  ===============================

In release 1.1 the worst skew was 18.9 to 20.4 ps, at ``rst_n``. Sign-off's
clocks check on the top's port registers reads, on the release 1.2 layout,
19.9 ps of port skew at its worst corner against 45.45 ps, and 35.1 ps of
clock slew at the typical corner against 60 ps.

For the chip
------------

The chip balances its clock tree against the insertion in the top's timing
views, the min and max clock tree paths of ``clk``. At 20 ps of slew at the
port the views give (release 1.2 layout; release 1.1's were 454.7 and
515.4 ps at the slow corner):

=======  ========  ========
corner   min (ps)  max (ps)
=======  ========  ========
slow     504.6     575.2
typical  379.0     435.9
fast     303.1     356.2
=======  ========  ========

The views carry setup and hold arcs on ``scan_en`` for shift, where it is
timed as data, since they are written with it free.

Power
=====

Supply pins
-----------

=========  ==========  =====  ===========================================================
level      pins        layer  shape
=========  ==========  =====  ===========================================================
msc_slice  VDD 43,     M6     0.288 um straps across the slice (x = 0.54 to 155.412 um),
           VSS 44             east to west, VDD and VSS pairs 0.384 um apart, a pair
                              every 5.4 um
msc_top    VDD 72,     M9     2.0 um straps the full height of the die, 6.25 um apart on
           VSS 72             each rail
=========  ==========  =====  ===========================================================

The figures are from both LEFs (layout of f74006a). The slice's straps run
east to west, so their y positions, and the top's stacks onto them, are the
same in R0 and MY. The top's LEF also lists, as pin shapes of both rails, the
ends of its M7 straps on the north and south edges (104 a rail) and of its M8
straps on the east and west edges (180 a rail). The block is fed through the
bumps on M9 alone.

Inside the top, M9 and M8 form the mesh, an M8 pair lies over each pair of
slice M6 pins, M7 pairs stand on each slice's midline and carry the current
down to the slices' M6 pins, and the spine has a grid on M1 to M6. The
layers and widths are tabled in *Riverbank-MSC specification*, Power.

Bumps
-----

The bump plan is that of *Riverbank-MSC specification*, Power, Bumps. The
grid of f74006a places 90 bumps a rail with 16 um pads in nine columns at
x = 34.024, 84.024, 134.024, 184.024, 224.640, 265.256, 315.256, 365.256 and
415.256 um, and 20 rows 25 um apart from y = 10.495 to 485.495 um. Along a
column the rails alternate, and neighbouring columns start on opposite rails,
so each rail has a bump in every 50 um square. Each pad feeds the two M9
straps of its rail under it. The drop analysis takes its sources from the
bump list that the top's grid stage writes
(``build/msc_top/pdn/power_sources.toml``), and the committed copy matches
that of f74006a.

Static drop
-----------

The 3% static drop limit per rail is shared between the levels, 2.0% to the
top and 1.0% to the slice, at the typical corner (0.70 V):

================  =========  =========  =====  =========================================
level             VDD        VSS        limit  run
================  =========  =========  =====  =========================================
msc_slice         0.45%      0.46%      1.0%   slice sign-off, release 1.2 run
msc_top           0.92%      0.84%      2.0%   top sign-off, release 1.2 run
sum               1.37%      1.30%      3.0%   ``make check-ir``, release 1.2 run
================  =========  =========  =====  =========================================

The records are ``runs/msc_slice_route.rst``, ``runs/msc_top_ir.rst`` and
``runs/release_1.2.rst``. All three rows are estimates, since they rest on
the SRAMs' stated power.

Power at the workload
---------------------

============================  ===================  ==========================================
figure                        value                source
============================  ===================  ==========================================
subsystem, workload, typical  209.0 mW (estimate)  top sign-off, release 1.2 run
one slice, workload, typical  48.0 mW (estimate)   slice sign-off, release 1.2 run
SRAMs of one slice            35.0 mW (estimate)   slice sign-off, the SRAMs' part
SRAMs' stated power           28 mW a slice        3.0 mW per 64x256, 0.5 mW per 64x21
SRAM models' own power        7.0 mW a slice       slice sign-off, at the workload's activity
current                       0.30 A a rail        the subsystem's power at 0.70 V
============================  ===================  ==========================================

Sign-off counts each SRAM with its model's own power at the workload's
activity and the stated figure added on top, so the drop and the
subsystem's total are taken at the larger of the two SRAM figures. Release
1.1 counted 417.2 mW for the subsystem and 50.2 mW of SRAM model power a
slice, and the bump plan and the current per bump of the specification
(6.6 mA on average, 9.5 mA over a slice) were sized at that power. Most of
the saving is the SRAM models' clock-pin energy, which the models count on
every edge with chip enable low as well, so a real SRAM saves less. All
power figures are estimates, because the SRAMs' power rests on abstract,
typical-only models and the logic's comes from the activity of the
testbench's workload run.

By group, from the same runs:

.. include:: power_by_group.rst
   :start-line: 3

Reset and initialisation
========================

``rst_n`` is synchronous and active low, and the NoC and the DRAM controller
must take the same reset. It must arrive at the top's pin within the budget
given under Timing. The top registers it once and resets one edge after the
NoC and the controller, which must hold their valids and readys low in every
cycle after an edge with ``rst_n`` low. At the ports (*Riverbank-MSC
interface*, Reset and initialisation):

==============================================  ==============  ==================================================
ports                                           in reset        after ``rst_n`` rises
==============================================  ==============  ==================================================
``noc{i}_req_ready``                            low             high 64 to 80 cycles after, once slice i has swept
                                                                its tags
``dram{i}_fill_ready``, ``codec_*_in_ready``    low             high after the second edge with ``rst_n`` high
valids of the design                            low             low until a response, a command, a victim beat or
                                                                a stream word leaves
requests, fill beats and codec words            not taken       a request or codec word presented in the first
                                                                cycle is taken once its ready rises
==============================================  ==============  ==================================================

A reset drops every transfer in flight, sends no response for a request
accepted before it and loses the cache contents, dirty data included. It
returns ``LINE_SIZE`` to 32 B and clears ``PARITY_ERRORS`` and
``PARITY_INJECT``. A fill beat must not arrive before a read command has been
issued after reset. The sequence is:

1. Run ``clk`` and hold ``rst_n`` low for at least one rising edge. The top's
   reset register takes it at that edge, the port registers are reset at the
   next one, and the slices' inner logic at the one after.
2. Release ``rst_n``. Each slice sweeps its tag SRAMs for 64 cycles.
3. Wait for ``noc{i}_req_ready`` on each port.
4. If a line size other than 32 B is wanted, write ``LINE_SIZE`` through any
   NoC port and wait for its response.
5. Start traffic. Every sector is invalid, so the first accesses miss.

In reset here means every cycle after an edge at which the block resets, the
edges that follow one with ``rst_n`` low. In the cycle after the first edge
with ``rst_n`` low the ports still show their values from before.

The codec streams run from the third cycle after the release and need no
initialisation.

Scan
====

The block has 20 chains, shifted at 5 ns with ``scan_en`` high. ``scan_en``
reaches every flop at both levels and is buffered as a tree in each level,
and shift times it as data (see Timing, Scan enable in shift).
Chain lengths are from the scan reports of the release 1.1 layout
(``build/msc_top/place/scan_chains.txt`` and
``build/msc_slice/place/scan_chains.txt``):

===============  ========  =====  ========================  ====================
top bits         level     chain  flops                     scan pins
===============  ========  =====  ========================  ====================
0, 1, 2, 3       msc_top   0..3   2,258, 2,259, 2,259,      west of the spine
                                  2,259
4, 5, 6, 7       u_slice0  0..3   1,548, 1,548, 1,548,      west of the spine
                                  1,549
8, 9, 10, 11     u_slice1  0..3   as u_slice0               east of the spine
12, 13, 14, 15   u_slice2  0..3   as u_slice0               west of the spine
16, 17, 18, 19   u_slice3  0..3   as u_slice0               east of the spine
===============  ========  =====  ========================  ====================

Bit 4 + 4i + k of ``scan_in`` and ``scan_out`` is chain k of slice i. The top
has 9,035 scan flops and each slice 6,193. The longest chain has 2,259 flops,
so a load takes 2,259 shift cycles, about 11.3 us at 5 ns.

Within a level the flops are sorted by y and cut into balanced chains, north
first, so chain 0 is the northernmost band. Each chain runs in stripes about
12 um high, east then west, in an even number of stripes, so it begins and
ends at the west end of its band. In the slice that is the spine edge, where
its scan pins are. The reports list each chain's flops in shift order. The
project's scan shift check passes through all 20 chains on the routed
netlists of the release 1.1 layout.

Scan shift corrupts the flops' contents, so ``rst_n`` must be asserted after
shift before functional operation.

Hand-off views
==============

``make handoff`` builds each level's views from a clean checkout into
``build/handoff/LEVEL/`` and writes ``build/handoff/MANIFEST`` with the
sha256 and the size of each file. The slice's one abstract, netlist and
constraint set serve all four instances.

==================================  ============================================  ============================================
file                                msc_slice                                     msc_top
==================================  ============================================  ============================================
``LEVEL.gds``                       the slice alone                               the top with the four slices merged in
``LEVEL.lef``                       abstract that the top reads                   abstract for the chip
``LEVEL.{slow,typical,fast}.lib``   timing view per corner, one corner a          timing view per corner, one corner a
                                    session, with the clock tree paths            session, with the clock tree paths
``LEVEL.v``                         Verilog, scan stitched, one netlist for the   Verilog of the top's cells with the four
                                    four instances                                slices as instances
``LEVEL.{SS,TT,FF}.spef``           the router's extraction of the final layout   OpenROAD's extraction of the final layout
``LEVEL.func.sdc``,                 each mode as a routed session resolves it,    each mode as a routed session resolves it,
``LEVEL.shift.sdc``                 with the rebudget's budgets                   with the subsystem budgets
==================================  ============================================  ============================================

The constraint files in ``constraints/`` find the port budgets' reference
register with the sign-off command's own SDC procedures, which are not part
of the hand-off. The hand-off SDC of each mode is therefore written by a
routed session of its level at the slow corner, with parasitics, and names
that register as ``-reference_pin``. Sign-off picks the register again at
each corner. The timing views are written from constraints without the
driving cell, so their arcs start at the pin. The kit has one set of
extraction rules, so each level's three SPEF files hold the same
extraction. The timing views of both levels cover func.

The top's views and SPEF come from OpenROAD's extraction of its final DEF,
which reads the clock trunk and the spine's long wires as sign-off does
(*Top timing correlation with sign-off*, ``runs/msc_top_correlation.rst``).
On the release layout the hand-off holds 22 files and the MANIFEST.

Spare cells and ECOs
====================

Both levels hold spare groups on a regular grid (*Riverbank-MSC
specification*, Spare cells), so that a later fix of the logic changes metal
and vias only. ECO 1, the clear-on-read ``PARITY_ERRORS``, was made that way
on the base of release 1.3, and a later ECO is applied the same way:

1. The base stays frozen. Its RTL, bench, model and layout scripts do not
   change, and ``make`` rebuilds its routed database exactly at the pinned
   thread counts. If the base must change, every ECO is made again on the
   new base.
2. The RTL change, the model's and the bench's are patches in
   ``eco/ecoN/``, which ``make ecoN-src`` applies to copies in
   ``build/ecoN/src/``. A patch that needs an offset or fuzz fails, since it
   no longer says exactly what changes. The bench patch adds a test that
   fails on the base RTL.
3. The patched RTL is synthesized with the base's recipe. The patch netlist
   (``eco/eco1/msc_slice_patch.v`` for ECO 1) is written by hand in the base
   netlist's names: its gates of the spare mix, the nets they read, and for
   each new net the load pins that move to it from an old net. Only the
   named loads move. A counter flop's inverted output is also the next scan
   flop's scan input, so moving every load of such a net would put the new
   gate on the scan chain. The patched netlist is proved equal to the
   synthesized patched RTL, and the base's netlist must fail the same proof.
4. The ECO's layout stages (``flow/msc_slice_eco1/``) read the base's routed
   database. Each patch gate takes the nearest free spare of its type, the
   patch is connected, and the changed nets alone are routed, in a scratch
   design read from the base DEF in which every other net, the clock first,
   is held as special wiring on every layer. Only the new wires are put
   back. The final DEF is compared with the base's, and the stage fails on
   any cell added, removed or moved, on any other net changed and on any
   wire changed on M5 and M6.
5. The ECO level has its own sign-off configuration
   (``signoff/msc_slice_eco1.toml``, ``signoff/msc_top_eco1.toml``) with the
   base's locked limits, a ``[frozen]`` table that starts from the base's
   routed DEF, and its own goals (no cell added, removed or moved, and the
   count of rerouted nets). The top's ECO level keeps the base top's cells
   and wires and takes the ECO slice's GDS and views. Its configuration has
   no ``[frozen]`` table: the top's own layout is the base top's byte for
   byte, and sign-off refuses a frozen start that equals the final layout.
   The ECO's frozen figures are judged at the slice, and ``make
   check-top-eco1-unchanged`` holds the top's final DEF and netlist to the
   base top's.
6. ``make signoff`` builds and signs off the base levels, then the ECO
   levels, and runs the project's checks on both sets of views.

A net that the patch only reads gains a load, so it is routed again whole.
Such a net must not run on the held layers: in ECO 1 the response mux's
select of register 1 and every buffered copy of ``rst_n`` run on M5, so the
patch ORs the select's inputs again in a spare and takes ``rst_n`` from the
reset register's own output, which runs on M1 and M2.

The ECO levels' views stand where the base's do, under
``build/msc_slice_eco1/`` and ``build/msc_top_eco1/``. The hand-off of
``make handoff`` holds the base's views and the 1.2 GHz grade's.

Speed grades
============

The block comes in two grades with the same function, ports and pins. The
1.1 GHz grade (``msc_slice``, ``msc_top``, and ECO 1 on them) is the base of
release 1.3. The 1.2 GHz grade (``msc_slice_1200``, ``msc_top_1200``) is
built from the RTL as ECO 1 left it, so both have the clear-on-read
``PARITY_ERRORS``. A SoC takes one grade, and its logic on the block's
links runs on the block's clock.

What the SoC must meet
----------------------

======================================  ==============  ==============
ports, func                             1.1 GHz (ps)    1.2 GHz (ps)
======================================  ==============  ==============
period                                  909             833
``noc{i}_*``                            450             412.3
``dram{i}_*``                           360             329.9
``codec_*_in_*``, ``codec_*_out_*``     410             375.7
``rst_n``                               450             412.3
``scan_in``, ``scan_out``               450             412.3
======================================  ==============  ==============

Each budget of the 1.2 GHz grade is the 1.1 GHz budget's share of the period
(49.5%, 39.6% and 45.1%). Shift is the same in both grades: 5 ns, the
1.1 GHz budgets on every port, and ``scan_en`` as data to every scan flop.
Minimum delays, drivers, loads, uncertainty, derates and the reference
register are as under Timing. The grade's own constraints are
``constraints/msc_top_1200.func.sdc``; ``make handoff`` writes them resolved
on the grade's routed top as ``build/handoff/msc_top_1200/msc_top.func.sdc``.

Pin compatibility
-----------------

The grades' slices have the same abstract: every pin's name, direction,
use, layer, shape and place, the macro's size, origin, class and symmetry,
and the outline of each routing and cut layer's obstructions, and their
Liberty views the same pins and directions. ``make check-pin-compat``
compares the grade's slice abstract with the base's and fails on any
difference (it rejects a copy with one pin moved). The grade's LEF also
obstructs the SLVT implant layers, which the top neither places nor routes
on. The tops share the die, pins and pin order, since the grade's top is
built with the base's floorplan and pin scripts, so the two tops' LEFs are
interchangeable in the SoC floorplan. The grade's views stand under
``build/msc_slice_1200/`` and ``build/msc_top_1200/``, and in
``build/handoff/msc_slice_1200/`` and ``build/handoff/msc_top_1200/``.

The 256-row derivative
======================

``msc_top_x4`` holds four times the base's capacity (256 KB) on the same
ports, clock, budgets, latency and function as ECO 1 (*Riverbank-MSC
specification*, The 256-row derivative). Each sub-array is one
``fakeram7_256x256`` data SRAM and one ``fakeram7_256x32`` tag SRAM, so the
block holds 64 SRAM macros, as the base does. A SoC takes either block; the
derivative's own views stand under ``build/msc_slice_x4/``,
``build/msc_top_x4/`` and ``build/handoff/msc_slice_x4/``,
``build/handoff/msc_top_x4/``, with the same files as the base's (Hand-off
views).

Outline and pins
----------------

=========  ========================  ========  ===========================================
level      outline (um)              area      orientation in the top
=========  ========================  ========  ===========================================
slice      202.608 x 304.02 (1:1.5)  61,597    u_slice0, u_slice2 MY (west), u_slice1,
                                               u_slice3 R0 (east)
top        542.592 x 636.39          345,300   as placed by the SoC
=========  ========================  ========  ===========================================

The top has the base top's ports by name, direction and width (``make
check-ports-x4`` compares the two synthesized tops), on the same edges, in
the same order and on the same layers, spread over its larger outline. As
built (x in um from the top's west edge; the top's DEF and LEF give each
pin's place):

=====================================  ======  ================  ==================
group                                  edge    x (um)            layers
=====================================  ======  ================  ==================
``codec_rd_*`` (in north, out south)   N, S    9.67 to 37.42     M5
``codec_wr_*`` (in north, out south)   N, S    505.18 to 532.92  M5
``noc2``, ``noc0``, ``noc3``,          north   209.70 to 332.90  M3, M5, M7
``noc1`` (west to east)
``clk``, ``rst_n``                     north   271.27, 271.33    M5, M3
``scan_en``, ``scan_in``,              north   197.90 to 344.63  M3, M5, M7
``scan_out``
``dram2``, ``dram0``, ``dram1``,       south   209.70 to 332.90  M3, M5, M7
``dram3`` (west to east)
=====================================  ======  ================  ==================

A pin of the derivative therefore does not stand where the base's does: a
SoC floorplan is made for one block or the other. Inside the slice the
spine-edge pins (M4 and M6) run, north to south: scan at the north end, NoC
response and request, configuration with ``clk`` at the middle, then DRAM
command, fill and write-back. The stream pins stand on M5 over column C, bit
k of ``ft_in`` (north) and of ``ft_out`` (south) at the same x (171.24 to
198.98 um in R0), so that stacked slices meet across the 8.2 um channel.

Power
-----

The slice's supply pins are its M6 straps, as in the base, and the top's
its M9 straps, fed through the bumps of ``signoff/msc_top_x4.power.toml``
(generated by ``make top-x4-power-sources`` from the top's grid). Power and
drop at the workload (release 1.5 record run on 6eae97e; an estimate, since
the SRAM models are typical only):

=====================  ============  ============  ===========
figure                 slice         top           goal
=====================  ============  ============  ===========
power at the workload  64.9 mW       279.0 mW      75, 328 mW
of which SRAMs         50.7 mW       259.7 mW
static drop VDD / VSS  0.67 / 0.71%  0.72 / 0.70%  1.0%, 2.0%
=====================  ============  ============  ===========

The stated SRAM power of the lock is 4.5 mW for a 256x256 and 0.8 mW for a
256x32 macro.

Reset
-----

After ``rst_n`` rises each slice sweeps all 256 rows of its eight tag SRAMs,
so ``noc{i}_req_ready`` rises no earlier than 256 and no later than 272
cycles after ``rst_n`` rises (the base: 64 and 80), and a SoC that waits for it needs no other change. Every other step of Reset and
initialisation holds as written.

Assumptions at the ports
========================

The block assumes of the chip:

- the budgets, drivers and loads under Timing, with the chip's wires and
  registers outside the block inside those budgets
- a clock whose insertion at the chip's registers on these links matches the
  top's timing view
- ``rst_n`` within the NoC's 450 ps, shared with the NoC and the DRAM
  controller, which hold their valids and readys low in reset
- the link protocol of *Riverbank-MSC interface*, Links and DRAM channel
  protocol, among it that the controller takes write commands and writeback
  beats without waiting for one another and returns each read's beats in
  ascending sector order
- the DRAM controller at the south end of the spine, the NoC at its north
  end, and any block stacked on the streams at the stream pins' x and layers
- supply through the bumps of the bump list, with the chip's drop ahead of the
  bumps outside the block's 3%
- no chip wiring over the block on any layer

Left to integration
===================

- the chip's clock tree, its balance against the top's view and the skew
  across the block's ports
- the chip's timing across the block's ports with the chip's parasitics
- the real SRAM macros in place of the kit's abstract ones, with their layout,
  their timing at every corner and their power, after which the block's
  timing, drop and power must be judged again
- DRC over the whole die, LVS with the SRAMs' layout, and the chip's drop
- scan access to the 20 chains and the reset after shift

Not checked
===========

- The SRAMs are empty cells in both GDS files, because the kit has no SRAM
  layout. DRC and LVS read them from their LEF.
- Sign-off's DRC deck ran on the windows that the command drew, not the
  whole die: 77 of the slice's 384 windows and 450 of the top's 2,250 in
  the release 1.1 runs (``runs/release_1.1.rst``).
- The SRAMs have a typical timing view only. The slow and fast views of the
  slice, and all paths through an SRAM, use that data with 10% derates, so
  they are estimates.
- The drop analysis draws each slice's current along its midline rather than
  over its M6 pins, and the pad and its cuts down to M9 are not drawn
  (``runs/msc_top_ir.rst``). It also gives the slices no power, without a
  note, when no sign-off run of the slice is in place; ``make signoff`` runs
  the slice first.
- The kit has no antenna rules, so the antenna checks had nothing to judge.
- Output ports read 25 to 89 ps worse in the flow's timing than at sign-off,
  and shift mode was not compared with sign-off path by path
  (``runs/msc_top_correlation.rst``).

Known limits
============

- A reset loses the cache contents, dirty data included. There is no flush or
  invalidate operation, so the cache is not coherent with DRAM traffic that
  bypasses it, such as the codec's uncached streams.
- Only the tags are protected by parity. A dirty sector whose tag word goes
  bad loses its data, and the response of the request that finds it carries
  ``err``. The data SRAMs have no protection.
- ``PARITY_ERRORS`` saturates at 255.
- Writes are full 32 B sectors, with no byte mask.
- ``LINE_SIZE`` is global. A change made through one port applies to all four
  slices, and requests of other ports may see the old or the new value.
- Responses return in any order. The NoC matches them by id and must keep
  taking responses for requests to progress.
