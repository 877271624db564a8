=============================
Riverbank-MSC release notes
=============================

Release 1.5
===========

Release 1.5 adds a 256-row derivative, ``msc_slice_x4`` and ``msc_top_x4``,
with four times the capacity (one ``fakeram7_256x256`` and one
``fakeram7_256x32`` a sub-array, 256 KB in all) in its own 1:1.5 outline, on
the base's ports, clock, budgets, latency and ECO 1's function. The base,
ECO 1 and the 1.2 GHz grade stay as released: their netlists and routed DEFs
are release 1.4's (``make check-release-1.4``).

What landed, by item of the release's plan:

1. Lock: the derivative's locked limits (``signoff/msc_slice_x4.limits.toml``,
   ``signoff/msc_top_x4.limits.toml``).
2. Sources (R20): ``make x4-src`` builds the derivative from copies of the
   base and ECO 1's patches by the exact-patch rule, with the patches of
   ``x4/`` (``ROW_BITS`` = 8, the new SRAM wrappers and models, the tops
   ``msc_slice_x4`` and ``msc_top_x4``, model and bench at 256 rows).
   ``make check-release-1.4`` holds the five released netlists and six routed
   DEFs to release 1.4's sums and rejects a one-byte change.
3. Function: row [17:10], tag [33:18], tag word in [18:0] of 32 bits with
   even parity, a 256-row reset sweep; specification, interface and
   verification notes brought up to date.
4. Bench: all 12 runs at both derivative levels; ``rowbits``, ``allrows``
   and ``tagbits`` fail on a copy with 6 row bits (``make
   x4-bench-6rows-fails``); coverage 100%, mutants 29 of 30 and 19 or 20 of
   20, each survivor answered in the verification notes.
5. Configurations of both levels, with the late-capture and row-bit faults
   patched into the derivative's copy, and the top's own supply bumps.
6. Floorplan (R21, R22, R24): slice 202.608 x 304.02 um at 46% with three
   data columns, the compact tag block, the stream over column C and its
   register in a band about the middle of column C's free third, scan pins
   at the north end; top 542.592 x 636.39 um with 8.2 um channels and the
   scan wires to slices 2 and 3 built for delay on M5 to M7.
7. Path classes of the first placed runs and of the closing layout in the
   run record ``runs/x4_layouts.rst``; every class closed at its cause.
8. Pipeline (R23): no stage added, no skid stage and no registered group tag
   read.
9. Constraints and clock: the derivative's slice budgets made once by the
   rebudget's method (``runs/flat_ports_x4_before.rst``), with the after
   table ``runs/flat_ports_x4_after.rst`` (``make flat-table-x4-after``).
10. Project checks: ``make checks-x4`` on the derivative's final views,
    ``make check-ports-x4`` against the base top, ``make checks-x4-fail``.
11. Sign-off: see the record run below.
12. ``make signoff`` builds and signs off eight levels and runs the four
    sets of project checks and the release 1.4 guard; ``make signoff-x4``
    does the derivative alone; CI adds the derivative's sources and bench.
13. Hand-off: ``make handoff`` writes the derivative's views under
    ``build/handoff/msc_slice_x4/`` and ``build/handoff/msc_top_x4/``;
    integration notes (The 256-row derivative); pictures of both levels;
    ``runs/release_1.5.rst``; ``runs/signoff.csv`` with eight levels; design
    review R20 to R24.

Flow changes for the derivative, each a setting whose default keeps the
base's layouts: the repair's price of speed (``repair_area_per_period``,
through the layout hooks), port buffers sized for their wires before they
are kept (``port_buffer_sizes``), a supply grid that takes out V5 vias that
a cut-short single-track strap does not enclose, and a tops' floorplan stamp
that waits for the slice's fast view.

Record run: ``make signoff SIGNOFF_FLAGS="--record -j 12"`` from a clean
checkout of ``6eae97e``: SIGNOFF PASS at all eight levels, release 1.4's
netlists and routed DEFs rebuilt, every project check passing but the top
pin check, whose recipe lacked the base top's LEF (mended in ``0c52fb4``,
passed by hand on the same build); figures in ``runs/release_1.5.rst`` and
``runs/signoff.csv``. No release run has been made yet, so release 1.5 is
not released.

Release 1.4
===========

Release 1.4 adds a second speed grade of the same block, for a SoC whose
network-on-chip and DRAM controller close at 1.2 GHz, and corrects the top of
ECO 1. The 1.2 GHz grade (``msc_slice_1200``, ``msc_top_1200``) is built from
the RTL as ECO 1 left it, synthesized anew for 833 ps, in the same outline,
pins and pin order; it changes no RTL. The 1.1 GHz base and ECO 1 stay as
released and rebuild the same routed DEFs. All six levels were judged by one
``make signoff`` run from a clean checkout of ``9cfc58b``, which wrote the
record of their figures, and by the release run from a clean checkout of
``e3ecadf``, the commit that adds that record (``runs/release_1.4.rst``),
which gave ``SIGNOFF PASS`` at all six levels with every project check
passing and ended with exit 0. Release 1.4 is signed off.

Changes
-------

1. The top of ECO 1 has no ``[frozen]`` table. Its own layout is the base
   top's byte for byte, so sign-off's frozen check refused it, and the level
   was ``SIGNOFF OPEN`` in release 1.3. The ECO's frozen figures stay judged
   at ``msc_slice_eco1``, and ``make check-top-eco1-unchanged`` holds the
   top's DEF and netlist to the base's. ``signoff/pending`` is empty, and
   ``msc_top_eco1`` now passes with the release bars.
2. Grade levels, configurations (``signoff/msc_slice_1200.toml``,
   ``signoff/msc_top_1200.toml``) on the locked limits of the same names,
   designs, flow folders and build folders. The grade's top reads the grade
   slice's LEF, Liberty views, GDS and sign-off report. The bench, model and
   plusargs are ECO 1's, ``+test=clearonread`` among them.
3. The flow's new settings are parameters with the base's values as
   defaults (the specification, Flow settings of the grade): SLVT for setup
   repair, the SLVT library at the top, the scan wire chains and their
   layers, and for the slice's routed repairs the constraints read again on
   the extracted wires and 6 ps of hold in hand. The base and ECO levels
   rebuilt the release 1.3 routed DEFs (``3713d5cf...``, ``e5e7dbdb...``,
   ``6193cd65...``), compared file by file.
4. Constraints: ``clk`` 833 ps in func and 5 ns in shift, the top's budgets
   at their shares of the period (NoC and the north pins 412.3 ps, DRAM
   329.9 ps, codec 375.7 ps), and the slice's budgets made again by the one
   rebudget's method on the flat timing of the release 1.3 layouts at
   833 ps (``make flat-table-1200-before``), with ``scan_in`` at 605 ps since
   its wire is built for delay at the top (R19).
5. The project's checks take their constraint files, period and skew bar
   from the level that they judge (R18); ``make checks-1200`` runs them on
   the grade's views, and the grade's flat check fails on a copy with the
   period cut to 624 ps.
6. SLVT only on failing paths: setup repair alone may use it, on the cells
   of paths that miss. 238 slice cells (0.8%) and 59 top cells (0.1%);
   ``make vt-report-1200`` lists them by unit and path class.
7. The scan wires from the north pins to slices 2 and 3 are chains of
   BUFx12f at a 110 um pitch held on M5 to M7, 142.6 to 167.4 ps from pin to
   pin (223.5 ps in the base).
8. A pin compatibility check (``make check-pin-compat``) holds the grade's
   slice abstract and Liberty pins to the base's, and rejects a copy with
   one pin moved.
9. ``make signoff`` builds and signs off all six levels and runs the checks
   on each set of views (``make signoff-1200`` for the grade alone); CI also
   runs the grade's lock, design and bench and places the grade slice with
   its early sign-off. ``make handoff`` writes the grade's views beside the
   base's.
10. Documents: specification (the 1.2 GHz grade), interface and integration
    notes (speed grades, what the SoC must meet, pin compatibility), design
    review R18 and R19, run record, pictures of the grade
    (``doc/images/*_1200_*.png``) and power by group of the grade.

Figures
-------

From the record run. Drops and power rest on the SRAMs' stated power and
typical-only models, so they are estimates.

===========================  ==============  ==============  ==============  ==============
figure                       msc_slice       msc_top         msc_slice_1200  msc_top_1200
===========================  ==============  ==============  ==============  ==============
verdict                      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
period                       909 ps          909 ps          833 ps          833 ps
setup slack, slow corner     +3.1 ps         +33.1 ps        +8.9 ps         +16.7 ps
hold slack, fast corner      +2.8 ps         +5.3 ps         +3.5 ps         +7.0 ps
static IR drop, VDD and VSS  0.53, 0.59%     1.07, 0.99%     0.60, 0.59%     0.98, 0.86%
power at the workload        48.2 mW (60)    209.5 mW (270)  49.0 mW (65)    213.5 mW (294)
cells placed                 31,945          47,395          30,859          44,499
SLVT                         0%              0%              0.8%            0.1%
===========================  ==============  ==============  ==============  ==============

ECO 1's levels passed with their release 1.3 figures. In the grade the drop
summed over both levels is 1.58% on VDD and 1.44% on VSS, flat timing of both
levels in all four contexts gives +8.5 ps of setup and +11.5 ps of hold, and
skew across the slice pins is at most 22.9 ps against 41.65 ps. The bench
reads 1,000 read hits per 1,000 cycles, a hit latency of 6 and a stream
latency of 2 cycles in both grades.

Known limits
------------

The limits of release 1.3 still hold, but for the ECO top's frozen row, and
these come with release 1.4:

- In the grade four port groups use more than their outside budget in one
  context each, all with positive flat slack: ``scan_in`` of ``u_slice0``,
  ``u_slice1`` and ``u_slice2`` (up to 16.7 ps over), ``dram_fill_ready``
  and ``dram_wb_valid`` of ``u_slice1``. The budgets stand, since the
  rebudget is made once.
- The scan wire chains rest on the layout tool's own net layer command,
  since OpenROAD has none (``tools/README.rst``).
- The grade's tree uses the base's settings. Its shorter insertion (222 ps
  in the slice, 458 ps at the top) came from the grade's placement, not
  from a redesigned tree.
- The grade slice's worst SRAM enable keeps 17.1 ps of gating slack
  (43.6 ps in the base).

Release 1.3
===========

Release 1.3 makes the block ready for metal-only changes and makes the first
one. Both levels carry spare cells in their base layouts, and ECO 1 changes
``PARITY_ERRORS`` so that a read clears it, on spare cells and in metal
only. The RTL, model and bench of release 1.2 are unchanged in the base; the
ECO's RTL, model and bench changes are patches in ``eco/eco1/`` that make
applies to copies. The four levels, ``msc_slice`` and ``msc_top`` (the base)
and ``msc_slice_eco1`` and ``msc_top_eco1`` (the ECO), were judged by one
``make signoff`` run from a clean checkout of ``c1f26ff``, which wrote the
record of their figures, and by the release run from a clean checkout of
``48af504``, the commit that adds that record (``runs/release_1.3.rst``).
Three levels are signed off (``SIGNOFF PASS`` in both runs). The ECO top
passed every check but the frozen check, which the sign-off command cannot
run on a top whose layout is the base's byte for byte; that item stands in
``signoff/pending`` as a tool row, with an own check in its place, so the
ECO top is ``SIGNOFF OPEN`` in the record run and fails the release bars.

Changes
-------

1. Spare cells in the base. A group is 2 INVx2, 2 NAND2xp5, 2 NOR2xp33,
   2 AO22x1, AOI22xp5, OAI22xp5, XOR2xp5, BUFx4 and 2 DFFHQNx1, all LVT, with
   every input and both flop clocks on one TIELOx1 of the group, and every
   instance is named ``spare_``. ``flow/lib/spares.tcl`` places the groups
   after global placement on a regular grid over the rows, each at the clear
   place nearest its grid point and outside the macros and their halos; a
   group inside a placement region joins it. The groups are legalized with
   the other cells and then fixed, and the logic spares and tie nets are
   dont_touch. The slice has 49 groups on a 26 um grid (735 cells, 2.3% of
   its routed cells) and the top 148 on a 28 um grid (2,220 cells, 4.7%),
   since the top's port margins and the channels between the stacked slices
   need their own rows of groups. The spare flops' RVT twin is kept from
   repair so that they stay LVT.
2. Floorplan check and specification (R16). The scan rule's one exception
   is a spare flop whose clock pin is on a tie. The floorplan check skips
   and counts those flops (98 in the slice, 296 at the top) and still fails
   on any other flop off the chains; a placed slice with one spare flop
   moved from its tie to ``clk`` is rejected. The specification has the
   spares, the exception and the ECO revision's counter.
3. Spare report. ``make spare-report`` lists each level's spares by type
   and by group, each unit's distance to its nearest groups and the worst
   distance from any standard cell to a group, against 20 um: 17.5 um in the
   slice and 19.7 um at the top. It fails on a group that is incomplete,
   spread, read or missing, and on a cell beyond 20 um; the routed slice
   without one group is rejected.
4. The functional change (R14). A read of ``PARITY_ERRORS`` returns the
   count and, in the same cycle, the counter loads only the detections
   waiting in its increment register. The bench's new test ``clearonread``
   injects parity errors between reads on all four slices and checks that
   the reads add up to the detections. It fails on the base RTL (``make
   eco1-bench-base-fails``) and passes on the patched RTL and, in sign-off's
   gate-level runs, on the ECO netlists. The patches remove no check. On the
   patched copy the top's coverage is 458 of 458 lines and 225 of 225
   branches, and 28 of 30 and 18 of 20 mutants are caught.
5. The patch netlist (``eco/eco1/msc_slice_patch.v``) is 13 spares of the
   mix (5 AO22, 5 INV, NOR2, NAND2, OAI22) after the counter mux: on a read
   the low four bits load ``count_q`` and the high four load 0. The mask on
   the adder's inputs, the RTL's direct form, missed the slow corner by
   481 ps. The patched netlist is proved equal to the synthesized patched
   RTL (``make lec-slice-eco1``, exit 0), and the base's netlist is found
   not equal (``make lec-slice-eco1-base``). ``files.synth`` of the ECO
   configurations is the synthesized patched RTL.
6. The ECO stage (``make flow-msc_slice_eco1``) reads the base's routed
   database, gives each patch gate the nearest free spare of its type,
   moves only the loads that the patch names (R17), and routes only the 30
   changed nets, on M2 to M4, in a scratch design read from the base DEF in
   which every other net, the clock first, is held; only their wires are
   spliced back (R15). It writes the ECO slice's database, DEF, GDS,
   netlist, SPEF and views, and the top of ECO 1 takes the ECO slice's GDS
   and views with the base top's own cells and wires.
7. ECO sign-off. Each ECO configuration includes the base's locked limits
   and has a ``[frozen]`` table from the base's routed DEF that keeps base
   layers, clock tree, pins, pin order, outline and ports, with M5, V4, V5
   and M6 held in the slice and every routing layer at the top. In the
   slice the frozen figures are 0 cells added, removed or moved and 30 nets
   rerouted, the changed-net count, as its goals ask. At the top sign-off
   refuses a start equal to the final layout, which the unchanged top is,
   so that item stands in ``signoff/pending`` as a tool row and ``make
   check-top-eco1-unchanged`` holds the top's DEF and netlist to the base's.
8. Project checks on both sets of views. ``make signoff`` builds and signs
   off the base levels, then the ECO levels, and runs the project's checks
   on the base's views and again on the ECO's: scan shift through all 20
   chains, four-state, flat timing in both modes at both corners, the drop
   sum, floorplan, layers, SLVT, skew across the slice pins, the gating
   check, and for the ECO the proofs, the base-RTL failure and the mask
   comparison. CI also applies the patches and runs the ECO levels' bench.
9. Run record and pictures. ``runs/release_1.3.rst`` has the base against
   release 1.2, the ECO's spares, changed nets, masks, changed paths, frozen
   figures, and hold and insertion before and after, and
   ``doc/images/eco1_cfg.png`` shows the config unit's area with the changed
   nets (``make eco1-picture``). ``runs/signoff.csv`` holds all four levels.
10. Documents: specification, interface, integration and verification notes,
    the design review's R14 to R17 and the ECO notes (``doc/eco1_slice.rst``).

Figures
-------

From the record run. Drops and power rest on the SRAMs' stated power and
typical-only models, so they are estimates.

===========================  =================  ===============  ==================  =======================
figure                       msc_slice          msc_top          msc_slice_eco1      msc_top_eco1
===========================  =================  ===============  ==================  =======================
verdict                      SIGNOFF PASS       SIGNOFF PASS     SIGNOFF PASS        SIGNOFF OPEN (tool row)
setup slack, slow corner     +3.1 ps            +33.1 ps         +3.9 ps             +33.2 ps
hold slack, fast corner      +2.8 ps            +5.3 ps          +3.7 ps             +5.3 ps
static IR drop, VDD and VSS  0.53% and 0.59%    1.07% and 0.99%  0.53% and 0.59%     1.07% and 0.99%
power at the workload        48.2 mW (goal 60)  209.5 mW (270)   48.2 mW             209.5 mW
cells placed                 31,945             47,395           31,945              47,395
spare groups                 49                 148              49, 13 spares used  148
frozen: added/removed/moved  n/a                n/a              0 / 0 / 0           not judged
nets rerouted                n/a                n/a              30                  not judged
===========================  =================  ===============  ==================  =======================

The drop summed over both levels is 1.59% on VDD and 1.58% on VSS, against
3%. Flat timing of both levels in all four contexts gives +27.7 ps of setup
at the slice pins and +11.0 ps of hold on the base, and +26.1 and +11.0 ps on
the ECO. The bench reads 1,000 read hits per 1,000 cycles in each slice, a
read-hit latency of 6 cycles and a codec stream latency of 2 cycles, on the
base and on the ECO.

Known limits
------------

The limits of release 1.2 still hold, and these come with release 1.3:

- The slice's setup slack is +3.1 ps (+13.9 ps in release 1.2) on the scan
  path ``scan_in[2]`` into ``u_cfg.in_data[6]``, which carries three hold
  buffers, and its hold slack +2.8 ps (+5.2 ps) on ``ft_in_data[21]`` into
  the feedthrough skid. Both moved with the placement that the spares
  changed; flat timing of both levels improved (+27.7 ps setup, +11.0 ps
  hold).
- The summed drop rose to 1.59% and 1.58% (1.37% and 1.30%), against 3%.
- Sign-off's frozen check cannot judge the top of ECO 1, whose layout is the
  base top's byte for byte (``signoff/pending``); an own check stands in.
- The patch names the base's nets, so any change of the base needs the
  patch checked and the ECO made again.

Release 1.2
===========

Release 1.2 gates the clock to bring the workload's power under the new
goals of at most 60 mW for the slice and 270 mW for the whole subsystem,
against 97.1 and 417.2 mW in release 1.1. Function, ports, latency (6 cycles
a hit, 2 a stream), throughput, outline, die area, port budgets and every
release 1.1 timing target are unchanged. This is an RTL change after the
freeze, made for power alone. It was signed off at both levels by a ``make
signoff`` run from a clean checkout of ``37816c4``, which wrote the record of
its figures, and by the release run from a clean checkout of ``2726139``, the
commit that adds that record (``runs/release_1.2.rst``). Both checkouts stood
where the sign-off command finds the locked limits, with the power goals in
them, and its lock check passed in both runs.

Changes
-------

1. Clock gate wrapper. ``rtl/msc_clock_gate.v`` wraps the kit's latch-based
   gate ICGx2_ASAP7_75t_L (``clk``, ``enable``, ``test_enable``,
   ``gated_clk``), with ``scan_en`` on the test enable. Only that cell left
   the dont-use lists of synthesis and of both levels' layout, and synthesis
   infers no gates (``set_clock_gating -off``). The synthesized and placed
   netlists are proved equal to the RTL with the gates in (``make lec-slice
   lec-top lec-slice-place``, exit 0), and sign-off's ``equiv`` and ``rtl``
   checks passed at both levels.
2. SRAM gates (R11). Each of the 16 SRAMs of a slice has its own gate,
   enabled by its chip enable, which also stays on ``ce_in``. The gate sits
   in front of a BUFx8 beside the macro's clock pin, which drives the pin.
   Each SRAM enable meets its gating check at SS with +38.9 to +89.4 ps.
   The enables are due 183 to 203 ps ahead of the macro's edge, against the
   plan's 170 ps, and the macro clock pins see 30.3 to 37.4 ps of transition
   at SS against 227 ps (``runs/release_1.2.rst``).
3. Register-bank gates (R12). ``rtl/msc_gated_bank.v`` gates a bank through
   one gate per group of about 32 flops, with the load condition as the
   enable and without the feedback mux. 5,847 of a slice's 6,193 flops are
   gated by 215 gates of the RTL, and 8,959 of the top's 9,035 by 305. The
   layout places each gate among its flops, and the slice's tree builder
   copies a gate whose group is spread, 802 copies in all, so that the slice holds 1,033 gates with
   the SRAMs' 16. Every gating check is
   timed against the gate's own lead at both corners: the worst gating setup at SS is +25.3 ps in the slice and
   +62.8 ps in the top, and the worst gating hold at the fast corner +29.5 and
   +35.4 ps. ``in_valid``
   joins the skid data enables, since the timing report showed room
   (+137.7 ps at the slice's placement with ideal clocks, before a gate lead
   of about 70 ps). The W stage's enable was widened to every write in T,
   hit or not, after its gating check missed by 16 ps at SS behind the tag
   compare. No pipeline stage was added. The specification lists every gated
   bank with its flops, gates and enable, and every bank left ungated with
   the reason (*Riverbank-MSC specification*, Clock gating).
4. SRAM models (R13). The models also drive X one and a quarter periods after
   the read edge, whether or not another edge comes. The slice's sign-off
   plants a copy that takes the data SRAM output a cycle late
   (``tests/cases/sram_late_capture.patch``, a ``[[fault]]``), and every
   bench run fails on it. The copy also fails with release 1.1's models, since its later stage
   changes the result buffer's credits too, so it shows that the bench
   catches a late capture rather than that only the new X does.
5. Clock trees through the gates. The insertion delay and skew at the registers, gated and free
   apart, before and after, are in the run record. At SS the slice's mean
   insertion rose from 239.1 to 316.0 ps with 37.8 ps of skew (29.4 ps
   before), and the top's from 501.0 to 542.5 ps with 28.2 ps (9.9 ps). The
   port registers stay within 11.6 and 17.9 ps of the mean, and sign-off's
   clocks check passed at both levels. Scan shift through all 20 chains
   and the four-state check pass with the gates in, and in shift ``scan_en``
   reaches every scan flop and test enable as data, with the gates' SE pins, within the slice's 2,775 ps: it
   uses 1265.2 to 1562.2 ps outside the slices (flat timing, shift, slow
   corner), and sign-off's shift timing passed at both levels.
6. Power and area. Sign-off counts 47.99 mW a slice (97.13 mW in release 1.1) and
   208.95 mW for the subsystem (417.18 mW), under both goals, and its goals
   check passed. The slice synthesizes to 19,561 cells (25,421) and routes to
   31,057 (34,442), with 4,877.1 um2 of cell area (5,163.4); the top to
   23,171 and 48,922 cells and 6,610.5 um2 (31,940, 48,842 and 6,870.1). ``doc/power_by_group.rst`` gives release 1.1's
   figures and this release's side by side. The SRAM saving rests on the
   fakeram model, which counts clock-pin energy with chip enable low, so the
   figures are estimates and a real SRAM saves less.
7. Review table. R11 to R13 are in ``doc/design_review.rst``, each with the
   test or run that covers it.
8. Both levels were rebuilt from the RTL in the record run with
   ``SIGNOFF PASS`` at both levels, both power goals met, every project check
   passing and ``signoff/pending`` empty. The flat table
   (``runs/flat_ports_1.2.rst``), the power table and the pictures come from
   that run's build. The release run on ``2726139`` gave ``SIGNOFF PASS`` at
   both levels with every recorded figure as recorded and every project
   check passing in 34 minutes, and CI on the same commit passed (``13
   passed, 0 failed``, 6 minutes) (``runs/release_1.2.rst``). Between
   ``37816c4`` and the release commit only documents, run records and the
   tools notes changed.

Figures
-------

From the record run, on the release 1.2 layout. Drops and power rest on the
SRAMs' stated power and typical-only models, so they are estimates.

===========================  =================  ===================
figure                       msc_slice          msc_top
===========================  =================  ===================
verdict                      SIGNOFF PASS       SIGNOFF PASS
setup slack, slow corner     +13.9 ps           +32.9 ps
hold slack, fast corner      +5.2 ps            +4.5 ps
static IR drop, VDD and VSS  0.45% and 0.46%    0.92% and 0.84%
power at the workload        48.0 mW (goal 60)  209.0 mW (goal 270)
die area                     36,465 um2         222,838 um2
cells, routed                31,057             48,922
clock gates                  1,033              305
whole sign-off run           8.1 min            19.8 min
===========================  =================  ===================

The drop summed over both levels is 1.37% on VDD and 1.30% on VSS, against
3%. Flat timing of both levels in all four contexts gives +17.5 ps of setup
at the slice pins (+27.8 ps on paths that are not scan paths) and +7.5 ps of
hold. The bench reads 1,000 read hits per 1,000 cycles in each slice, a
read-hit latency of 6 cycles and a codec stream latency of 2 cycles.

Known limits
------------

The limits of release 1.1 below still hold, and these come with release 1.2:

- The power saving rests on the fakeram models, which count clock-pin energy
  with chip enable low. A real SRAM saves less, and every power figure is an
  estimate.
- Five port groups use more than their outside budget in one context, each
  with positive flat setup slack: ``scan_out`` of ``u_slice2`` 721.4 ps of
  715 and of ``u_slice3`` 717.2 ps, ``scan_in`` of ``u_slice3`` 683.4 ps of
  680, ``dram_cmd_addr`` of ``u_slice0`` 608.2 ps of 600 and ``dram_wb_data``
  of ``u_slice1`` 631.6 ps of 630 (``runs/flat_ports_1.2.rst``). The budgets
  stand, since the rebudget is made once.
- The top's hold slack at the fast corner is +4.5 ps, against +9.3 ps in
  release 1.1.
- The bench is locked, so the new mutant survivors got no test; they are
  answered in the verification notes, and top mutant 3 is listed as a gap.
- The slice's tree builder copies 802 bank gates. The placed netlist's
  equivalence proof does not see the copies, which only sign-off's ``equiv``
  and ``rtl`` checks of the final netlist cover.


Release 1.1
===========

Release 1.1 corrects release 1.0 after its release review. It was signed off
at both levels by a ``make signoff`` run from a clean checkout of ``0a0270c``,
which wrote the record of its figures, and by the release run from a clean
checkout of ``2b96206``, the commit that adds that record, with the bars that
compare every figure with that record (``runs/release_1.1.rst``). The release
run gave every figure as recorded. Both checkouts stood where the sign-off
command finds the locked limits, and its lock check passed in both runs.
Between those commits and the release commit only documents, pictures and
run records changed.

Changes
-------

1. ``make signoff`` fails when a level fails. It still runs both levels and
   the project's checks past a failure, then ends non-zero and names what
   failed (``0841a22``). With an unreadable slice configuration
   (``tests/cases/signoff_unreadable.toml``) the slice gave ``SIGNOFF ERROR``
   with exit 2, the top and every project check passed, and ``make signoff``
   ended with ``make signoff: failed: msc_slice(exit 2)`` and exit 2.
2. ``scan_en`` is timed in shift. Shift no longer holds it by case analysis
   at either level or in the flat timing, and the slice has its own shift
   budget for it, 2775 ps outside, derived in *Riverbank-MSC specification*,
   The rebudget, by the rule of the other budgets on the flat timing of the
   release 1.0 layouts. No other budget moved. Both levels' timing views now
   carry ``scan_en``'s arcs. On the release 1.1 layout the farthest scan flop
   in time, in ``u_slice3``, has +2588.2 ps of flat setup slack, and the worst
   slew at a scan flop's enable is 215.8 ps in the top and 144.1 ps in a
   slice, at the slow corner. The flat tables' shift column now gives
   shift's own budgets (``runs/flat_ports_1.1.rst``).
3. ``rst_n`` takes the NoC's 450 ps. The top registers it once at the north
   end of the spine and resets its port stages, its config unit and the four
   slices from that register, so the subsystem enters and leaves reset one
   edge after the NoC and the DRAM controller, which hold their valids and
   readys low in reset (``834491e``). The specification's Reset section, the
   interface and integration notes and the bench's reset checks follow the
   new edge (``970d86f``, ``5f15a04``). Each reset check fails on a copy of
   the top whose reset comes one edge early, as in release 1.0, or one edge
   late. Equivalence, bench, coverage (550 of 550 lines, 259 of 259
   branches) and mutants (28 of 30, 19 of 20, with the same survivors) were
   run again. ``rst_n`` now uses at most 425.0 ps of the slices' 610 ps, and
   the skew across the slice pins is 18.9 to 20.4 ps, worst at ``rst_n``.
4. The worst paths that are not scan paths are reported beside the headline
   slacks: +21.9 ps in the slice (a miss entry's valid to the request stage's
   data), +33.7 ps in the top, which is now its worst path itself
   (``dram0_wb_ready`` into ``u_wb0``), and +15.0 ps in the flat timing (the
   slice's path inside ``u_slice2``). The specification says that the
   ``scan_in`` and ``scan_out`` budgets serve only the SI arcs in func, and the
   listed over-budget pin is named as a scan path.
5. The SRAM power is stated in both parts: 28 mW a slice as stated and
   50.2 mW from the SRAM models at the workload's activity, which sign-off
   adds together to 78.2 mW. The drop, the bump plan and the 417.2 mW are
   taken at the larger figure. Each level's power by group is in
   ``doc/power_by_group.rst``, generated from the release run's figures
   (``make power-table``).
6. Stale figures are corrected: the routed top (48,842 cells in release 1.1,
   50,332 in release 1.0, where the specification gave 60,893), the fill of
   the top's routing record, the power and current per bump, the tree's slew
   aim, the slice's placed utilization, the labels of the sizing runs, the
   over-budget pin and its slack, and the notes on gate-level runs and on
   which checks read the routed levels.
7. The lock check ran and passed in both release 1.1 runs.
8. Release 1.1 was built from the RTL and signed off as above, with
   ``signoff/pending`` empty. The release run on ``2b96206`` took 55.5
   minutes, and CI on the same commit passed (``13 passed, 0 failed``, 12.0
   minutes) (``runs/release_1.1.rst``).

Figures
-------

From the record run, on the release 1.1 layout. Drops and power rest on the
SRAMs' stated power and typical-only timing, so they are estimates.

==============================  =====================  =====================
figure                          msc_slice              msc_top
==============================  =====================  =====================
verdict                         SIGNOFF PASS           SIGNOFF PASS
setup slack, slow corner        +14.0 ps               +33.7 ps
not a scan path                 +21.9 ps               +33.7 ps
hold slack, fast corner         +7.0 ps                +9.3 ps
static IR drop, VDD and VSS     0.80% and 0.82%        0.71% and 0.75%
power at the workload           97.1 mW                417.2 mW
die area                        36,465 um2             222,838 um2
cells, routed                   34,442                 48,842
whole sign-off run              13.1 min               29.0 min
==============================  =====================  =====================

The drop summed over both levels is 1.51% on VDD and 1.57% on VSS, against
3%. Flat timing of both levels in all four contexts gives +26.3 ps of setup
at the slice pins, +15.0 ps over all paths, and +9.4 ps of hold. The slice's
layout is the same as in release 1.0 to the byte of its DEF. The bench reads
1,000 read hits per 1,000 cycles in each slice, a read-hit latency of 6
cycles and a codec stream latency of 2 cycles.

Known limits
------------

The limits of release 1.0 below still hold. In release 1.1 the over-budget
pin of the flat table is ``scan_out[0]`` of ``u_slice2``, 10.0 ps over its
715 ps on a scan path with +26.3 ps of flat setup slack.

Release 1.0
===========

Release 1.0 is the first signed-off build of Riverbank-MSC: the memory-side
cache of four slices around a spine, in the ASAP7 PDK at 909 ps, with 64 SRAM
macros. It was signed off at both levels by a ``make signoff`` run from a clean
checkout of ``561da51``, which wrote the record of its figures, and by the
release run from a clean checkout of ``7a7f7af``, with the bars that compare
every figure with that record (``runs/release_1.0.rst``). Between those
commits and the release commit only documents and run records changed.

Contents
--------

- RTL of ``msc_slice`` and ``msc_top`` with the project's SRAM models, the
  testbench and its reference model, and the two protocol models of the miss
  handling
- constraints for func and shift at each level, with the slice port budgets
  of the one rebudget
- synthesis, scan, floorplan, power grid, placement, clock tree, routing and
  ECO scripts for both levels, from the netlist to a merged GDS
- the hand-off views, built by ``make handoff`` from a clean checkout and not
  committed: GDS, LEF, Liberty at the slow, typical and fast corners,
  netlist, SPEF at each corner and the resolved SDC of each mode, per level,
  with a manifest of sizes and checksums
- the sign-off configurations of both levels, the project's own checks and
  their bad inputs, and the records of the runs that decided the design

Figures
-------

From the record run, on the release layout (``561da51``). Drops and power rest on
the SRAMs' stated power and typical-only timing, so they are estimates.

==============================  =====================  =====================
figure                          msc_slice              msc_top
==============================  =====================  =====================
verdict                         SIGNOFF PASS           SIGNOFF PASS
setup slack, slow corner        +14.0 ps               +25.8 ps
hold slack, fast corner         +7.0 ps                +2.7 ps
static IR drop, VDD and VSS     0.80% and 0.82%        0.64% and 0.75%
power at the workload           97.1 mW                417.3 mW
die area                        36,465 um2             222,838 um2
cells, routed                   34,442                 50,332
whole sign-off run              20.3 min               37.8 min
==============================  =====================  =====================

The drop summed over both levels is 1.43% on VDD and 1.57% on VSS, against
3%. Flat timing of both levels in all four contexts gives +29.4 ps of setup
and +8.3 ps of hold slack. The bench reads 1,000 read hits per 1,000 cycles
in each slice, a read-hit latency of 6 cycles and a codec stream latency of
2 cycles.

Known limits
------------

- The kit has no SRAM layout, so the SRAMs are empty cells in both GDS files,
  and their timing view has a typical corner only.
- Sign-off's DRC ran on a sample of windows that the command drew.
- The drop check draws each slice's current along its midline, and it gives
  the slices no power, without a note, when no sign-off run of the slice is in
  place. ``make signoff`` always runs the slice first.
- The hand-off SDC of each mode is resolved at the slow corner. Sign-off
  picks the reference register of the port budgets again at each corner.
- The functional limits of the cache (no flush, tag parity only, full-sector
  writes, one global line size) are listed in *Riverbank-MSC integration
  notes*, Known limits.
