=================================
Riverbank-MSC integration notes
=================================

Riverbank-MSC is delivered as one block, ``msc_top``, built from one hardened
slice partition placed four times around a spine. The chip integrates
``msc_top`` only. The slice views are delivered as well, because the top's
flat timing and any later ECO need them.

Delivered views
===============

The Makefile builds these views for both levels from a clean checkout.

==========  ==========================================  ==========================================
view        msc_slice                                   msc_top
==========  ==========================================  ==========================================
GDS         the slice alone                             the top with the four slices merged in
LEF         abstract used by the top                    abstract for the chip
Liberty     timing view at the slow and fast corners,   timing view at the slow and fast corners,
            with the slice's clock insertion delay      for the chip
netlist     Verilog, scan stitched, one netlist for     Verilog of the top's own cells, with the
            all four instances                          four slices as instances
SPEF        the slice's parasitics at each corner       the top's parasitics at each corner
SDC         func and shift, with the slice budgets      func and shift, with the subsystem I/O
                                                        budgets
==========  ==========================================  ==========================================

Sizes and budgets in these notes are derived in *Riverbank-MSC
specification*. Measured results are listed in the run table.

Slice instances
===============

The four instances share the slice's one netlist, constraint set, LEF and
timing view. There are no per-instance constraints, fixes or parameter
overrides. ``MISS_ENTRIES`` keeps the value chosen for the partition.

========  ============  ===========  =====================  =============
instance  ``slice_id``  orientation  origin (x, y) in um    column, row
========  ============  ===========  =====================  =============
u_slice0  0             MY           6.048, 252.096         west, north
u_slice1  1             R0           287.28, 252.096        east, north
u_slice2  2             MY           6.048, 10.176          west, south
u_slice3  3             R0           287.28, 10.176         east, south
========  ============  ===========  =====================  =============

The origins are derived by the top's floorplan script for the 155.952 x
233.82 um slice, on a 449.28 x 495.99 um die, and have not yet been through a
top placement. In R0 the slice's spine edge is west, so the MY instances face the
spine with their east edge. The ``slice_id`` straps are tied in the top's
netlist, so the slice's netlist is the same for all four.

Timing
======

The chip constrains ``msc_top`` with these I/O budgets, the part of the
909 ps period taken outside the block:

===================================  ===========  ======================
link                                 edge         external delay (ps)
===================================  ===========  ======================
NoC request and response             north        450
DRAM command, writeback and fill     south        360
codec stream in                      north        410
codec stream out                     south        410
===================================  ===========  ======================

The minimum external delay is 0 ps on all ports. Inside the block each slice
port is budgeted as the specification's section Port budgets describes, and
the budgets are checked by flat timing across both levels in all four
contexts. The mirrored instances sit at different distances from the DRAM
end of the spine, so the north slices have the long DRAM links and the south
slices the long NoC links. One budget set covers the worst of the four.

The top's delivered SDC contains only the top's own constraints. The chip
needs no exception for this block, and the block contains none without a
written reason in its SDC.

Clock
=====

``clk`` enters at the north end of the spine. The top's tree drives the four
slice clock pins, at the middle of each slice's spine edge, and the top's own
registers. It is balanced against the insertion delay in the slice's timing
view, so the registers at both ends of a slice link see nearly the same
arrival. The chip balances its own tree against the insertion delay in the
top's timing view. There are no clock gates, generated clocks or other clock
domains. Shift mode uses the same pin at 5 ns.

Supply
======

The top's supply mesh is on M8 and M9 and is fed at the interposer's supply
bumps over the block. Inside the block it reaches the slices' M6 straps and
the spine's grid by via stacks through M7. The block uses every layer up to
M9, so the chip routes no wires over it. The block's static IR-drop share is 3% per rail, counted
from the bumps. The chip's own drop ahead of the bumps is outside that share.

The slice's M6 straps run east to west, so their y positions, and the top's
via stacks onto them, are the same in R0 and MY.

Codec streams
=============

The codec's uncached streams cross the block north to south, the read stream
in the west column and the write stream in the east column. Each slice adds
one register stage, and the top only buffers, so a word takes two cycles
across.

The stream pins of the top lie at the same x as the slices' lane pins, with
the same alternation between M3 and M5, so the stream enters and leaves the
block in straight lines. The north pins (``codec_*_in``) and the south pins
(``codec_*_out``) of one stream have the same x. A block stacked north or
south of Riverbank-MSC must put its stream pins at those x positions and
layers, which the top's LEF gives. Each slice has its north and south stream
pins at the same x, so the alignment holds in the mirrored west column as in
the east column.

Scan
====

The block has 20 chains. Bits [3:0] of ``scan_in`` and ``scan_out`` are the
top's own chains, and bits [4+4i+3:4+4i] are the four chains of slice i.
``scan_en`` reaches every flop at both levels and is buffered as a tree in each
level. Shift runs at 5 ns. The chain lengths are counted at scan insertion and
recorded with the netlist. The scan pins are on the north edge beside the
spine.

After shift, ``rst_n`` must be asserted before functional operation.

Reset and initialisation
========================

``rst_n`` is synchronous and active low, and the NoC and the DRAM controller
must take the same reset. It must arrive at the top's pin within 250 ps of
the clock edge, which suits a reset register in the SoC beside the north
edge. The sequence is:

1. Run ``clk`` and hold ``rst_n`` low for at least one rising edge. The port
   registers are reset at that edge, and the slices' inner logic at the next
   one.
2. Release ``rst_n``. Each slice sweeps its tag SRAMs for 64 cycles.
3. Wait for ``noc{i}_req_ready`` on each port. It rises within 80 cycles of
   the release.
4. If a line size other than 32 B is wanted, write ``LINE_SIZE`` through any
   NoC port and wait for its response.
5. Start traffic. Every sector is invalid, so the first accesses miss.

The codec streams run from the second cycle after the release and need no
initialisation.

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
- The SRAM timing and power figures rest on the kit's abstract SRAM models,
  which have one typical corner, so the figures derived from them are
  estimates.
