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
  data paths (363 to 442 ps in the final run).
- One buffer at the ``clk`` port drives a tree of BUFx24 cells to the four
  slice pins. It reaches them at 222 to 243 ps, where a tree of the stock
  cells took 265 ps.
- The register tree's root goes behind a chain of BUFx4 cells, added one at a
  time until the slices' registers meet the top's at the slow corner. The
  chain is common to every top register, so its derates drop out of paths
  between them.

The final run needed five chain buffers:

::

   cts: slices +132.6 ps against the top registers
   ...
   cts: 5 delay buffers, slices +8.1 ps against the top registers

=========  ==========  ============  ============  ============  ============
corner     top mean    u_slice0      u_slice1      u_slice2      u_slice3
=========  ==========  ============  ============  ============  ============
slow       503.3 ps    -0.0 ps       -0.3 ps       +15.9 ps      +16.1 ps
fast       318.4 ps    -14.2 ps      -14.4 ps      -0.1 ps       +0.0 ps
=========  ==========  ============  ============  ============  ============

Each slice column is the slice pin's arrival plus the midpoint from its view,
against the top's mean, after the repairs of the tree stage. The south slices
sit further from the port, which the common branch cannot make up at both
corners at once.

Hold
----

Input delays have no minimum (``-min 0``), so at the fast corner every
register behind an input port needs about the derates on its latency (some
30 ps) plus its distance from the mean, and the same holds for outputs
straight from a slice (``ft_out_*`` to the codec ports). Hold buffers cost 3
to 4 times their fast delay at the slow corner, and where the hold path is
also the setup path, as for the ready inputs, whose fan-out trees reach
every register of their skid stage, the padding comes out of the setup
budget.

- The stock cap of 20% of the cells stopped hold repair at 11,789 buffers
  (RSZ-0508). The tree stage keeps that cap, and the route stage repairs the
  rest on global routes without it, hold first, so that setup repair can
  still mend what the padding slowed.
- Padding each input once behind its port (2,260 inputs, 5,592 buffers) left
  setup at -56 ns TNS after the tree stage, because a port's worst register
  set the padding for all of them. We dropped it.
- A hold margin of 0 in place of 5 ps ended at -144.7 ps after the ECO, and
  was dropped too.

The final run added 29,751 hold buffers over the three stages.

Routing
-------

Signals route on M2 to M7 and the clock on M4 to M7. The slices' LEF closes
M1 to M6 over their outlines, so M7 is the only signal layer across them. M8
and M9 hold only the supply mesh. The global route ended without overflow on
any layer, the detailed route without violations, and the antenna check found
nothing (the kit has no antenna rules). Fill is plain filler cells.

::

   Total wire length = 1287330 um.
   Total wire length on LAYER M3 = 409577 um.
   Total wire length on LAYER M5 = 403047 um.
   Total wire length on LAYER M7 = 194713 um.

The ECO stage reads the routed database, repairs only what fails, locks the
cells that kept their master and reroutes the nets whose pins changed. In the
final run it repaired setup and hold on 1,803 nets with 750 new buffers.

The GDS is merged by KLayout from ``final.def`` with the kit's R and L cell
layouts and the slice's own GDS. The slice's copies of the kit's cells are
skipped, since those are already drawn, so only the empty ``msc_slice`` cell
is filled from it (155.952 x 233.820 um). The SRAMs have no layout in the kit
and stay empty cells inside the slice. The merge takes about 3 minutes.

Results
-------

Final run, slow setup and fast hold after each stage (the route and ECO rows
on extracted parasitics):

==========  ==========  ==========  ==========  ==========  ==========
stage       WNS (ps)    TNS (ns)    hold slow   hold fast   run time
==========  ==========  ==========  ==========  ==========  ==========
place       +54.4       0           n/a         n/a         49 s
cts         -80.2       -2.06       -89.3       -70.5       67 s
route       -58.2       -6.19       -1.4        -5.6        76 s
eco         -15.5       -0.89       +12.0       +4.7        46 s
==========  ==========  ==========  ==========  ==========  ==========

The clock tree stage ends with hold failing, because its repair stops at the
cap, and the route stage repairs the rest. The worst ends after the ECO are
the south slices' scan outputs to ``scan_out[14]`` to ``scan_out[19]`` at the
north edge, the response ready of port 2 into its skid stage, and scan chain
links between port stages, all within 16 ps.

=========================================  ===========
figure                                     value
=========================================  ===========
standard cells (without taps and fill)     79,545
of them repair and hold buffers            47,285
cell area (without taps and fill)          9,253 um2
clock buffers and inverters                240
global route overflow                      0
detailed route violations                  0
run time, floorplan to ECO                 about 4 min on 6 threads
=========================================  ===========

The same scripts on the slice's views of an hour before (slice insertion
about 247 ps) and one tree over registers and slices ended at +5.0 ps setup and
+5.7 ps hold after the ECO. Run to run, the repairs moved the end result by
tens of ps on the same placement, so a figure from one run is not a bound.

Not checked
-----------

- Shift mode, which only sign-off times.
- DRC and LVS of the merged GDS, which wait for the whole sign-off run.
