Slice clock tree, routing and ECO
=================================

These runs take ``msc_slice`` (``MISS_ENTRIES`` = 4, 25,354 synthesized
cells) from the placement on the 155.952 x 233.82 um outline to GDS with
``make flow-msc_slice``. The stages after placement are ``cts``, ``route``,
``eco`` and ``eco_hold``, and the layout is streamed to
``build/msc_slice/final.gds``. Timing is at the slow corner for setup and the
fast corner for hold, with 27 and 8 ps of uncertainty and 5% OCV, against
the first-cut port budgets (637 ps outside the slice).

Clock tree
----------

There is one tree from ``clk`` at the middle of the spine edge, estimated on
M5's resistance and built with a 25 ps bound on skew. The builder reported
152 buffers in four levels, 222 to 236 ps of insertion delay and 14 ps of
skew at the slow corner. On the layout of ``aed091b``, before the rebudget,
sign-off measured 218 ps of mean insertion delay at the slow corner (158
typical, 124 fast), 27 ps of skew, 8 ps of port skew and 46 ps of clock slew
at the typical corner. On the release layouts (1.0 and 1.1, the same slice)
it measures 239.4 ps (169.4 typical, 129.9 fast), 30.1 ps of skew, 17.4 ps of
port skew and 35.0 ps of clock slew.

The SRAM clock pins are taken off the net before the tree is built. Hung on
the nearest leaf net afterwards, the two top data SRAMs were 54 and 56 um
from their leaf buffers and came out 70 to 100 ps behind the registers
(351 against 249 ps). Each SRAM now gets a buffer of its own beside its
clock pin, a copy of the nearest leaf buffer fed from the same net. That put
them 30 to 70 ps behind the registers, which the paths through the SRAMs
absorb.

Hold repair after the tree added 873 buffers and on global routes 790, most
of them on the shift paths into SI, which are timed with scan_en free. On an
earlier build of the same flow the SRAM write bus needed hold buffers on 73
of its 2,048 data pins (66 buffers), so no trunk buffers were added by hand.
``scan_en`` has a buffer tree of seven levels.

Routing
-------

Global routing ends without overflow. It reports 13.1% of the die above what
detailed routing can fill, worst at the tag stack beside the clock pin
(123%). Detailed routing on M2 to M6 converged in 26 to 59 s with no
violation, and ``check_antennas`` finds nothing (the kit has no antenna
rules). The whole flow from the netlist to GDS, with the three timing views
and both pictures, takes 5 to 7 minutes on 8 threads.

The first detailed route ended with seven spacing markers on M4 between
the tag SRAMs, whose wide obstructions stood 0.032 um apart. The tag step
is now 11.28 um (see the placement record).

Stream port paths
-----------------

Every run missed only on ``ft_out_ready`` into the 288 main registers of the
stream stage, which load under that ready:

::

   Startpoint: ft_out_ready (input port clocked by clk)
   Endpoint: u_feedthrough.u_skid.main_data[273]$_DFFE_PP_
     0.2967 ^ u_miss.gen_entry[3].buffer[110]$_DFFE_PP_/CLK
     0.6370    0.9337 v input external delay
     ...
     0.0012    1.1607 ^ u_feedthrough.u_skid.main_data[273]$_DFFE_PP_/CLK
                                       -0.0080   slack (VIOLATED)

The enable passes seven cells (about 190 ps) from a pin at the south edge
to a bank at y = 85 to 116 um. Each port path also loses the late and early
derates on the clock (about 12 ps), and the stream stage's leaves arrive 10
to 30 ps before the mean that the budgets count from. The outputs of the same
registers (``ft_out_data``, ``ft_out_valid``) had 14 to 20 ps to spare, and
the data from the north pins 25 ps.

Two trials made it worse and were dropped:

- A region holding the stream stage's registers at y = 60 to 105 um placed
  at -21.6 ps, with ``ft_in_data`` now failing into the same registers.
- A buffer in front of the main registers on each of their 13 leaf nets
  moved the miss to ``ft_out_data`` (-11.2 ps after the tree).

What helped was margin in the repairs: setup is now repaired 15 ps past zero
at placement and 10 ps after the tree and on global routes. The same
floorplan then came out of routing at -0.8 ps instead of -11.9 ps by the
flow's extraction.

The rest is left to the ECO. The constraints pick the reference register of
the port budgets by the corners loaded in the session. Sign-off loads one
corner at a time, so with both loaded the flow read these paths 6 ps better
than sign-off on the same parasitics (-1.9 against -8.0 ps). The ECO
therefore repairs setup in a pass of its own with the slow corner alone,
under 10 ps. Its second pass repairs hold with both corners loaded and setup
held at the same margin. Hold repaired at the fast corner alone had cost up
to 22 ps of slow-corner setup (``noc_req_valid`` into
``u_lookup.u_request.ready_q`` at -21.9 ps).

=========================================  ==========  ==============  ======
run                                        flow (ps)   sign-off (ps)   ends
=========================================  ==========  ==============  ======
no margins, ECO to 0 ps                    -0.8        -0.42           3
margins, ECO found nothing under 0 ps      +0.3        -8.0            63
margins, ECO under 10 ps, both corners     +8.0        -0.88           15
margins, setup ECO at the slow corner      +2.8        -0.27           1
same, with the lane straps                 +10.5       +14.7           0
=========================================  ==========  ==============  ======

The flow's figure is its own extraction at the end of the setup ECO, and
sign-off's is its worst setup slack with the number of failing ends. The
last row is a different placement, since the new straps changed the rows'
free sites.

Three ECO trials on the database of the fourth row changed nothing that
sign-off would see. Reading sign-off's own parasitics, the setup repair found
the path at 0.0 ps and changed no cell, and the register's other sizes
(SDFHx1, x2 and x4 for its SDFHx3) read 1.5 to 2.5 ps worse on that path.
Giving the registers of short port paths a late clock buffer of their own
broke their other paths (-36.3 ps).

Supply drop
-----------

The first whole sign-off run found 4.2% (VDD) and 4.6% (VSS) of static drop
against the slice's 1%, at 97 mW in the workload (78 mW of it the SRAMs):

::

   fail drop/VDD: 4.1861 % (at most 1), 29.3 mV at u_feedthrough.u_skid.spare_data[271]$_DFFE_PP_ (154.629, 96.39)
   fail drop/VSS: 4.5879 % (at most 1), 32.1 mV at u_feedthrough.u_skid.spare_data[265]$_DFFE_PP_ (154.629, 96.66)

The lane's rails ran 21 um east from the strap pair at 134.12 um with no M5
above them, because no strap may lie over a stream pin column. Outside the
lane the worst were the tag SRAMs (1.5 to 1.6%), with one M5 pair over each,
against 0.3% for the data SRAMs under six. The grid now has single-track M5
straps on the free tracks between the pin columns, VDD and VSS one pin pair
apart, at 137.50, 142.68, 147.86 and 153.05 um, and two more pairs over the
tag stack.
After that change a whole run found the drop at 0.80% (VDD) and 0.82%
(VSS), both at the tag SRAMs, but two markers of V5.M5.EN.1 where the
single-track straps end under the top M6 strap. Their V5 vias at that end are
now taken out after the grid is built. The same run failed ``port_buffers``
on four ``ft_in_data`` ports, whose buffers setup repair on global routes had
removed, and the cell on each port net is now kept from the clock tree on.

Sign-off
--------

The last whole run (``signoff run signoff/msc_slice.toml --record``, 30
minutes) gives ``SIGNOFF PASS msc_slice: 27 passed``, with frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. Its figures went
to ``runs/signoff.csv``.

=====================================  ==========  ==========  ============
figure                                 placement   tree        routed, ECO
=====================================  ==========  ==========  ============
setup WNS, slow (ps)                   +29.2       +1.4        +14.8
setup WNS, fast (ps)                   n/a         +99.2       +113.3
hold WNS, slow (ps)                    n/a         +18.3       +17.2
hold WNS, fast (ps)                    n/a         +7.2        +6.8
global route overflow                  0           n/a         0
die above detailed routing's capacity  13.3%       n/a         13.1%
router violations                      n/a         n/a         0
placed cells (no taps, fill, SRAMs)    n/a         n/a         33,452
utilization                            50.1%       50.4%       50.6%
static drop (VDD, VSS)                 n/a         n/a         0.80%, 0.82%
=====================================  ==========  ==========  ============

Placement and tree figures are the flow's, on estimated wires and with an
ideal clock at placement. The routed column is sign-off's, which times the
SRAMs by their typical views only, so paths through them are estimates. The
power behind the drop is 97 mW in the workload, 78 mW of it in the SRAMs.

After the rebudget
------------------

The slice was closed again on the rebudgeted port budgets (the specification,
Port budgets) with the files of ``ef3eb0b``: synthesis, floorplan and every
layout stage ran anew on ``make flow-msc_slice`` with 8 threads, in about six
minutes. The same layout run also filled the rows with the kit's decaps and
wide fillers first, ahead of detailed routing, in place of the two narrow
fillers after it. The five groups whose budget shrank inside the slice
(``scan_out`` 194 ps, ``scan_in`` 229 ps, ``dram_fill_ready`` 239 ps,
``noc_req_ready`` and ``ft_in_ready`` 249 ps) closed without a setup repair of
their own in the ECO, which found nothing to mend after routing.

A whole sign-off run on that layout gave ``SIGNOFF PASS msc_slice: 29
passed`` in 17.4 minutes (1,046 s), against 21 to 30 minutes before:

::

   PASS  slack        36 of 36 items passed, 191 s
   PASS  drc          3 of 3 items passed, 685 s
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 719 s
   PASS  clocks       10 of 10 items passed, 1045 s
   SIGNOFF PASS msc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ===============  ===============
figure                                 ``aed091b``      ``ef3eb0b``
=====================================  ===============  ===============
setup WNS, slow (ps)                   +14.8            +14.0
hold WNS, fast (ps)                    +6.8             +7.0
fill cells (decaps and fillers)        533,812          189,862
placed cells (no taps, fill, SRAMs)    33,452           34,442
static drop (VDD, VSS)                 0.80%, 0.82%     0.82% (worst)
power, workload (estimate)             97.0 mW          97.0 mW
whole sign-off run                     21 to 30 min     17.4 min
=====================================  ===============  ===============

The figures of ``ef3eb0b`` are sign-off's. Its flat timing with the top is in
the top's route record, with the tables by port group.

Not checked
-----------

- The clocks check ran only in the whole sign-off runs (21 to 30 minutes
  each), not between layouts.
- The SRAM GDS is not in the kit, so the SRAMs stay empty cells in
  ``final.gds`` and the checks read them from their LEF.
- The slice's timing views (``make abstract-msc_slice``) were written from
  this layout, but the top has not been timed flat against it here.
