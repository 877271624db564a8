Project sign-off scripts
========================

The sign-off command judges each level on its own. A few targets of the
specification fall between its checks: the scan chains as shifted through
the placed netlists, unknown control outputs after reset, timing across the
slice boundary in the four placed contexts, and the layout targets that it
does not measure. We cover these with short scripts in ``tests/``, run from
``tests/checks.mk``. Every target prints one result line that starts with
its word and PASS or FAIL, and exits non-zero on FAIL. A missing input, a
missing result line or a crash also fails.

The scripts read the placed levels now. Routed inputs are selected with
``SLICE_STAGE``, ``TOP_STAGE``, ``SLICE_SPEF`` and ``TOP_SPEF``, and the
routing layer check reads ``build/msc_slice/final.def`` and
``build/msc_top/final.def``. Results and logs are written to
``build/own_checks/``. Each run uses at most 4 threads and is stopped after
30 minutes.

Scripts
-------

Scan shift (``make check-scan``)
  ``tests/scan_shift_tb.sv`` holds ``scan_en`` high and shifts a hashed bit
  pattern into every ``scan_in``. The netlist runs with the kit's cell models
  and the project's SRAM models, without delays. Each ``scan_out`` must give
  back the pattern after exactly the chain length, inverted when the length
  is odd, because each scan flop passes QN on. The slice is shifted through
  its 4 chains, and the top with the four slice netlists inside through its
  own 4 and the 16 slice chains on bits 4 to 19. Chain lengths are read from
  the chain lists of the placement. A wrong, unknown or late bit on any chain
  fails.

Four-state reset (``make check-fourstate``)
  ``tests/fourstate_check.sv`` runs the testbench's reset test
  (``tb/fourstate.f``) on the top RTL in the four-state simulator and
  watches the top's ports. From the first edge after reset is asserted on,
  every valid and ready must be known at every edge, and so must the DRAM
  command fields and the response op, err and id when their valid is high.
  An unknown value, or a run that never resets the design, fails.

Flat timing (``make check-flat``)
  ``tests/flat_level.tcl`` writes each level's netlist and parasitics from
  its own database, so that the net names agree. Before routing the slice's
  wires are estimated from its placement and the top's from a fresh global
  route. It also records the slice port budgets as the slice constraints
  apply them. ``tests/flat_timing.tcl`` links the top with the four slice
  netlists, reads the slice parasitics once for each instance, and writes
  ``build/own_checks/flat/flat_ports.csv`` with one row for each pin of each
  instance. It fails on a negative flat slack, on a slice pin that cannot be
  timed, and on a timed net without parasitics. The budgets are read from
  the slice constraints on every run, so the run after the rebudget gives
  the table after it.

Port register clocks (``make check-port-clocks``)
  A report from the flat run of the clock arrival at the registers on each
  side of every slice pin, the insertion delay and the skew across the
  boundary, per instance. It fails until both levels have a clock tree.

Slice outline (``make check-outline``)
  ``tests/check_slice_outline.tcl`` reads the slice floorplan DEF. The
  height over the width must be within 5% of 1.5, and the cells of the
  netlist with the macros must fill 46% of the core, within 2 points. Taps
  are left out of the count.

SLVT share (``make check-slvt``)
  ``tests/check_vt_share.tcl`` counts the logic cells of each level's DEF.
  More than 25% SLVT cells at either level fails.

Routing layers (``make check-layers``)
  ``tests/check_layers.py`` reads every wire of the routed DEFs. Slice wires
  must stay on M1 to M6. Top signal wires must stay on M7 or below, so M8
  and M9 carry only the supply mesh. A missing routed DEF, or one without
  routed signal nets, fails.

IR drop over both levels (``make check-ir``)
  ``tests/check_ir_sum.py`` adds the static drop of the slice and the top
  from each level's sign-off ``report.json`` and fails when the sum on any
  rail is above 3%. Where a report gives only its worst net, that figure is
  used for every rail of the level. A missing report fails with "no report".

``tests/check_floorplan.tcl`` already checks pin sides, stream pin
alignment, macro orientation, the scan chain structure, the channels between
slices (at most 12 um) and the placed utilization, so these scripts leave
them out.

Bad inputs
----------

``make checks-fail`` feeds each check a bad input from ``tests/cases/`` and
passes only when every check rejects its input with a FAIL line and a
non-zero exit.

=============================  ===========================================  ===========================================
Case                           Bad input                                    Result line
=============================  ===========================================  ===========================================
``slice_scan_enable_cut.sed``  first scan flop of the slice with SE tied 0  SCAN FAIL: 1 of 4 chains do not shift
``skid_valid_no_reset.sed``    ``msc_skid`` main valid without reset        FOURSTATE FAIL: control outputs unknown
``top_short_period.sed``       top constraints at a 700 ps clock            FLAT FAIL: 105 pins with negative slack
``slice_square_outline.sed``   slice die made square                        OUTLINE FAIL: ratio 1:1.000
``slice_all_slvt.sed``         every slice cell swapped to SLVT             SLVT FAIL: 100.0 %
``slice_net_on_m8.sed``        one slice net given a wire on M8             LAYERS FAIL: 1 nets above their layers
``ir_over_limit/``             drops of 1.2% (slice) and 1.9% (top)         IR FAIL: every rail 3.10 %
=============================  ===========================================  ===========================================

The port register clock report has no case of its own. It was seen to fail
on the placed levels, which have no clock tree yet.

Results
-------

These were run on the placed top with the slice placed, and again with the
slice routed. Parasitics of the placed levels are estimates, and the SRAM
timing views are typical only, so the flat slacks are estimates too. The
top has no clock tree yet, so the flat runs use ideal clocks.

=====================  ==============================  ==============================
Check                  Placed slice                    Routed slice
=====================  ==============================  ==============================
Scan shift, slice      PASS, 4 chains of 1,548-1,549   PASS, 4 chains of 1,548-1,549
Scan shift, top        PASS, 20 chains                 PASS, 20 chains
Four-state reset       PASS, 4,698 edges               not slice dependent
Flat timing            PASS, worst 68.3 ps             PASS, worst 40.8 ps
Port register clocks   FAIL, no clock tree at the top  FAIL, no clock tree at the top
Slice outline          PASS, 1:1.499, 46.7% of core    from the floorplan
SLVT share             PASS, none at either level      PASS, none at either level
Routing layers         FAIL, no routed DEF             PASS for the slice, no top DEF
IR drop sum            FAIL, no sign-off report        FAIL, no sign-off report
=====================  ==============================  ==============================

Flat timing before the rebudget
-------------------------------

Every slice port carries the first-cut budget of 637 ps outside the slice
and 272 ps inside. The worst pins of each instance, with both levels placed:

=========  ======  ========================  ==================  ===============
Instance   Orient  Pin                       Outside used (ps)   Flat slack (ps)
=========  ======  ========================  ==================  ===============
u_slice0   MY      ``dram_fill_ready``       603.5               143.5
u_slice1   R0      ``scan_out[3]``           642.0               154.0
u_slice2   MY      ``scan_out[0]``           726.8               68.3
u_slice3   R0      ``scan_out[0]``           725.7               70.4
=========  ======  ========================  ==================  ===============

Sixteen pins, all of them scan pins, use more than their 637 ps outside the
slice. They still meet, because the slice uses less than its 272 ps on the
same paths. These paths join the slices to the top's scan ports at the north
edge, which take the NoC budget of 450 ps in functional mode, and the south
slices have the longest wires to them. The worst functional pins of the
other instances are ``dram_cmd_valid`` of ``u_slice1`` (170.2 ps) and
``rst_n`` of ``u_slice2`` and ``u_slice3`` (132.5 and 122.0 ps).

With the routed slice the worst pin is ``u_slice3/scan_out[1]`` at 40.8 ps.
The routed slice keeps as little as 2.2 ps of its own port slack
(``ft_out_ready``), so the slack left at the ports lies outside the slice.
