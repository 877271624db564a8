Top static IR drop
==================

The top's drop is judged by sign-off's ``ir`` check at the typical corner
(0.70 V, 419 mW on the workload), fed at the bump points that
``signoff/msc_top.power.toml`` lists. The limit is 2.0% (14.0 mV) for the
top alone and 3.0% summed with the slice, which drops 0.80% on VDD and 0.82%
on VSS.

Where the drop came from
------------------------

We read ``VDD.voltage.csv``, ``VDD.current.csv`` and the VSS pair of the
whole sign-off run on the layout of ``525ed4a`` with the bump list of
``29a554e`` (3.98% on VDD, 4.72% on VSS), and the Tcl that the check ran.

Each slice is given 97.0 mW. The check does not spread it over the slice's
M6 pins. It draws the slice's current at one node in the middle of each M6
pin, so all of it enters the top's grid along a single line at the slice's
midline (x = 84.024 um in the west column, 365.256 um in the east). Over
``u_slice2`` two M6 segments of about 1.6 mA meet at every midline node, one
node for each of the 43 VDD pins (3.2 mA a pin, 139 mA a slice), while the
M6 segments a few um away carry about 0.1 mA. The voltage file reports the
slice as one terminal at its worst midline node, (84.024, 125.013) in
``u_slice2``.

To split the drop we followed the current from each worst point to a bump,
taking at every node the branch with the most current, and summed I x R per
layer with R from each segment's length and width and the sheet and cut
resistances of the check's Tcl. The sums come out 5% (VDD) and 3% (VSS) above
the reported drops, close enough to apportion them:

================================  ================  ================  ================
part                              VDD, u_slice2     VDD, u_slice3     VSS, NW corner
================================  ================  ================  ================
reported drop                     27.9 mV (3.98%)   21.5 mV (3.07%)   33.1 mV (4.72%)
bump and mesh (M9, M8, V8)        21.0 mV           8.7 mV            6.1 mV
stack (M7, V7, V6, and M6 up      8.3 mV            12.5 mV           0.2 mV
to the first V6)
spine and corner strips           n/a               n/a               27.9 mV
(M1, M2, V1 to V5, M5)
path sum                          29.3 mV           21.3 mV           34.2 mV
================================  ================  ================  ================

- Over the slices the midline's current had to cross the mesh sideways.
  The VDD bumps stood 24 and 26 um either side of the west midline, so M8
  carried it 23 um from the bump column at x = 110.455 um (15.6 mV), and M9
  brought it from the bump (5.3 mV). The nearest VDD M7 straps were 3.0 and
  3.3 um from the midline, so 6.5 mV fell along the slice's own M6 pin
  before the first via. In the east column the straps stood 3.2 and 3.0 um
  off the midline, and 2.2 mA of a pin's current took the longer side
  towards the bump column (9.4 mV on M6).
- At the north-west corner the stream input buffers sit in the lane, where
  the spine's M5 straps are kept out for the stream wires. Their M2 rails
  ran from x = 17 um to the first M5 strap at 33.78 um, and 16.7 um of
  0.018 um M2 rail took 23.4 mV. The bumps added only 6.1 mV there.

Every region of both rails, worst terminal each:

===============================  ================  ================
region                           VDD               VSS
===============================  ================  ================
slices (midline node)            3.98%             3.18%
stream corners                   3.63%             4.72%
lanes and channel outside them   3.34%             2.48%
spine                            1.68%             2.12%
===============================  ================  ================

Design
------

The rework follows the split. Each part of the path got its own fix:

- Bumps. Nine columns, one over each slice midline, 50 um either side of it
  and one down the middle of the spine. Along a column a bump comes every
  25 um with the rails alternating, and neighbouring columns start on
  opposite rails, so each rail keeps 90 bumps, one in every 50 um square.
  Both rails have rows 10.5 um inside the north and south edges. A pad now
  feeds every M9 strap of its rail under it (two), at three points each.
- Mesh. M9 straps are 2.0 um wide (the most that M9 allows) every 6.25 um
  per rail, against 1.6 um every 12.5 um. M8 straps are 1.6 um every 5.4 um,
  one VDD and VSS pair over each pair of slice M6 pins, the VDD strap 1.11 um
  above its pin and the VSS strap 1.11 um below its own, which keeps the
  1.0 um wide-metal spacing between them. The two rows of slices sit on
  different phases of 5.4 um, so each row has its own set.
- Stacks. M7 straps stand in VDD and VSS pairs, 0.072 um apart, every
  6.25 um, placed so that one pair straddles each slice's midline. The
  midline current then rises straight through V6, M7 and V7 into the M8
  pair above the pin. The east midline lies 45 pitches from the west one,
  within 0.02 um.
- Stream corners. The lane blockages now leave windows for 0.024 um M5
  straps on free tracks, VDD and VSS one pin pair apart, every 36 pairs,
  as in the slice's lane. Each strap takes the free track on the side away
  from the nearer M3 stream wire, so the single-cut stack below it clears
  that wire by 0.024 um. Four pairs stand in each lane.

Trial 1 (``61da4a5``)
---------------------

The flow ran from the floorplan to GDS without a routing violation and the
ECO ended at +22.9 ps setup (slow) and +2.1 ps hold (fast) on the flow's
extraction, against +30.2 and +5.9 ps on ``525ed4a``.

The first ``--only ir`` run (``build/signoff/ir_1``) is void. Building the
top had streamed ``build/msc_slice/final.gds`` anew, since the GDS script
was newer than the GDS, and the check then gave each slice no power at all
(``Total power: 3.07e-02 W`` in ``VDD.log``, against 4.19e-01 W), with no
note in its report. It read 1.43% and 1.35% on the top's own cells alone.
With the slice GDS put back to the one that the slice's sign-off run read,
``build/signoff/ir_1b`` gave each slice its 97.0 mW again:

::

   pass drop/VDD: 1.4413 % (at most 2), 10.1 mV at clkbuf_leaf_381_clk (160.974, 488.97)
   pass drop/VSS: 1.3529 % (at most 2), 9.47 mV at clkbuf_leaf_349_clk (161.352, 489.24)

``make check-ir`` with these reports: ``IR PASS: summed drop VDD 2.24 %,
VSS 2.17 %``.

===============================  ==============  ==============
region, worst terminal           VDD             VSS
===============================  ==============  ==============
slices (midline node)            0.55%           0.75%
stream corners                   0.95%           0.93%
lanes and channel outside them   0.58%           0.49%
spine                            1.30%           1.28%
strips and channel over slices   1.44%           1.35%
===============================  ==============  ==============

The midline current now rises on the M7 pair at the midline: of the 140 mA
through V6 over ``u_slice0``, 127 mA crosses between x = 80 and 90 um, up to
5.3 mA a via. The new worst point is a group of clock leaf buffers in the strip
between the north-west slice and the north edge, where the spine begins.
Along its path 89% of the drop lies below M7: 3.2 mV on the rails, 3.3 mV in
the V1 to V5 cuts, 3.8 mV on an M5 strap and 0.5 mV on M6, against 1.0 mV
on M8. The
regular M6 pair below that strip falls inside the slices' 2 um halo, so the
strip kept one M6 pair at its top edge, and its M5 straps ran 4.4 um down to
the rows.

Trial 2 (``aff9e21``)
---------------------

One more M6 pair stood in the middle of that strip, across the whole die.
Routing did not close: the router left 37 violations (shorts and
end-of-line spacing on M2 to M4, two shorts on M6), 34 of them between
x = 161.7 and 164.9 um at the north edge, the very corner that the pair was
meant to relieve, where the spine's north-west ports and clock buffers
crowd. The route stage's extraction then refused the layout:

::

   [WARNING DRT-9910] 37 violations are left after 9 rounds; this call does not close the route.
   [ERROR RCX-0577] 35 faults of the layout; no parasitics are kept.

The drop was not judged. The pair was taken back, and the design of trial 1
stands.

Summary
-------

Drops from ``signoff run signoff/msc_top.toml --only ir``, sums from ``make
check-ir`` with the slice's 0.80% and 0.82%, and setup, hold and routing
violations from the flow (``build/msc_top/eco.log``, slow setup and fast
hold on the flow's extraction):

==================  =======  ======  ======  =======  =======  =======  ======  ==========
run                 commit   VDD     VSS     VDD sum  VSS sum  setup    hold    violations
==================  =======  ======  ======  =======  =======  =======  ======  ==========
whole run, before   525ed4a  3.98%   4.72%   4.78%    5.55%    +30.2    +5.9    0
trial 1, void       61da4a5  1.43%   1.35%   n/a      n/a      +22.9    +2.1    0
trial 1             61da4a5  1.44%   1.35%   2.24%    2.17%    +22.9    +2.1    0
trial 2             aff9e21  n/a     n/a     n/a      n/a      n/a      n/a     37
==================  =======  ======  ======  =======  =======  =======  ======  ==========

The void run is the one whose slices drew no power. Both rails now meet
2.0% at the top and 3.0% summed, so the open items on the drop and on the
summed drop are removed from ``signoff/pending``.

The check still draws each slice's current along its midline, which the
silicon spreads over the whole length of the M6 pins. The grid holds even
that, so no row for the check is needed. We did not compute the drop with
the spread current.

Not checked here:

- No whole sign-off run was made on this grid, so slack, DRC beyond the run
  below, LVS and the rest stand as last run on ``525ed4a``.
- The ECO ended at +22.9 ps setup, short of its 30 ps margin. *Top clock
  tree, routing and ECO* puts sign-off's launch on port paths about 25 ps
  earlier than the flow's, so sign-off setup may read near zero on this
  layout. Hold ended
  at +2.1 ps in the flow.
- The bump points are 1.6 um squares on the M9 straps under each pad. The
  pad itself and its cuts down to M9 are not drawn, and their resistance is
  not counted.
- The path sums that split the drop use our own estimate of each
  segment's resistance and follow the largest current, so they apportion
  the reported drop and do not replace it. At the stream corner of trial 1
  such a path summed to only 3.6 mV against 6.7 mV reported, and we give no
  split there.

Release layout
--------------

The record run of release 1.0 (``561da51``, ``runs/release_1.0.rst``) judged
the same grid on the final layout, with each slice's 97.12 mW from the
slice's run:

::

   pass drop/VDD: 0.636 % (at most 2), 4.45 mV at input560 (427.653, 489.51)
   pass drop/VSS: 0.75371 % (at most 2), 5.28 mV at u_slice1 (365.256, 369.249)
   IR PASS: summed drop VDD 1.43 %, VSS 1.57 % (msc_slice VDD 0.80 %, VSS 0.82 %; msc_top VDD 0.64 %, VSS 0.75 %)

The clock leaf buffers that were the worst point of trial 1 stood at the
port stage fences' edge in the strip north of the slices. Once the fences
came down before the tree (*Top clock tree, routing and ECO*, Clock slew),
the leaf buffers stand among their registers in the spine, and the worst
points are now the north-east stream input buffers on VDD and a slice's
midline node on VSS. We did not split the new drop by path.
