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

``make checks-eco1`` runs the same scripts on the final views of the ECO 1
levels (``build/msc_slice_eco1/`` and ``build/msc_top_eco1/``), with results
in ``build/own_checks_eco1/``: floorplan on the final DEFs, scan shift, four
state, flat timing, port clocks, layers, SLVT, the drop sum from the ECO
levels' own sign-off reports and the clock gating check. The ECO keeps the
base's cells, so the scan shift reads the base's chain lists, and the four
state run reads the patched sources in ``build/eco1/src/``. Each of these
folders can be moved with ``ECO1_SLICE_DIR``, ``ECO1_TOP_DIR``,
``ECO1_SOURCES``, ``ECO1_SIGNOFF_REPORTS`` and ``ECO1_CHECKS_DIR``.

Each check reads the constraints and settings of the levels that it judges
(``SLICE_FUNC_SDC``, ``TOP_FUNC_SDC``, ``SLICE_SHIFT_SDC``,
``TOP_SHIFT_SDC``, ``SLICE_FLOW_SETTINGS`` and ``TOP_FLOW_SETTINGS``), with
the base's as defaults. The func period (``CLOCK_PERIOD_PS``) is read from
the ``set clock_period`` line of ``TOP_FUNC_SDC`` unless it is given. Flat
timing, the worst paths and the gating check fail when the constraints that
they read set another period, or when the slice's and the top's constraints
of a mode disagree, and the port skew bar is 5% of the func period. The
sign-off reports are read from ``SLICE_SIGNOFF_DIR`` and ``TOP_SIGNOFF_DIR``.

``make checks-1200`` runs the checks on the final views of the 1.2 GHz
grade (``build/msc_slice_1200/`` and ``build/msc_top_1200/``) at 833 ps,
with results in ``build/own_checks_1200/``: floorplan on the final DEFs,
scan shift through the grade's own chain lists, four state on the ECO 1
sources, flat timing, worst paths, port clocks at 41.65 ps, the drop sum
from the grade's sign-off reports, slice outline, layers, SLVT, clock
gating with the grade's settings, the spare reports (written beside each
grade level's layout) and pin compatibility. It goes on past a failure and
fails if any check fails. ``GRADE_SLICE_DIR``, ``GRADE_TOP_DIR``,
``GRADE_SIGNOFF_REPORTS`` and ``GRADE_CHECKS_DIR`` move its folders.

``make checks-x4`` runs the checks on the final views of the 256-row
derivative (``build/msc_slice_x4/`` and ``build/msc_top_x4/``), with
results in ``build/own_checks_x4/``: floorplan on the final DEFs with the
derivative's own rules, scan shift through its 20 chains with its SRAM
models, four state on ``build/x4/src/``, flat timing, worst paths, port
clocks at 45.45 ps, the drop sum from its sign-off reports, the slice
outline, layers, SLVT, clock gating with its settings, the spare reports
and the port check below. The derivative's slice has its own func
constraints, and its top is laid out with the base top's, since it keeps
the base's ports and budgets. Shift is the base's at both levels.
``X4_SLICE_DIR``, ``X4_TOP_DIR``, ``X4_SIGNOFF_REPORTS`` and
``X4_CHECKS_DIR`` move its folders, and ``make checks-x4-fail`` runs its bad
inputs.

The derivative differs from the base in names, macros and outline, and the
checks take each from a make variable whose default is the base's:

=======================  ==================================  ====================================
Variable                 Base                                Derivative
=======================  ==================================  ====================================
``SLICE_MODULE``         ``msc_slice``                       ``msc_slice_x4``
``TOP_MODULE``           ``msc_top``                         ``msc_top_x4``
``SLICE_SRAMS``          ``fakeram7_64x256 fakeram7_64x21``  ``fakeram7_256x256 fakeram7_256x32``
``SRAM_MODEL_DIR``       ``models``                          ``build/x4/src/models``
``OUTLINE_RATIO``        1.5                                 1.5
``OUTLINE_UTILIZATION``  0.46                                0.46
``OUTLINE_SIZE``         156.2 x 234.3 um                    208 x 312 um
``SLICE_FLOW_DIR``       none                                ``flow/msc_slice_x4``
``FLOORPLAN_PLAN``       none                                ``tests/floorplan_x4.tcl``
=======================  ==================================  ====================================

``make check-release-1.4`` holds the levels of release 1.4 to the sha256
sums of its record build in ``tests/release_1.4.sha256``: the five
synthesized netlists of the base, ECO 1 and the grade
(``check-release-1.4-netlists``, which synthesizes any that are missing)
and their six routed DEFs (``check-release-1.4-defs``, which builds
nothing). The 256-row derivative is built from patched copies of the
sources, and this guard shows that nothing that the released levels are
made of has moved. A missing or changed file fails. ``make signoff`` runs
both once the layouts are built, and ``RELEASE_DIR`` points them at another
build folder.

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
  one row for each pin of each instance with its budget, the time used
  outside the slice, and its flat setup and hold slack. It runs four times,
  each in a session of its own: ``func`` and ``shift`` at the slow corner
  and at the fast one (``build/own_checks/flat/MODE-CORNER/``). The time
  used outside counts from the instance's own mean register clock arrival,
  as the slice's budgets do. A run fails on a negative flat setup or hold
  slack, on a slice pin that cannot be timed, on a timed net without
  parasitics, and when no pin has a timed hold path. The budgets are read
  from the slice constraints on every run, so the run after the rebudget
  gives the table after it. The SRAMs have only a typical timing view at
  both corners.

Port register clocks (``make check-port-clocks``)
  From the functional slow-corner flat run, the rising clock arrival at the
  registers on each side of every slice pin, the insertion delay and the skew
  across the boundary, per instance. Skew is the capturing registers' latest
  arrival less the launching registers' earliest. More than 5% of the func
  period at any pin fails (45.45 ps in the base, 41.65 ps in the 1.2 GHz
  grade), which is sign-off's port skew bar taken across both levels. It
  also fails until both levels have a clock tree.

Slice outline (``make check-outline``)
  ``tests/check_slice_outline.tcl`` reads the slice floorplan DEF. The
  height over the width must be within 5% of 1.5, the cells of the netlist
  with the macros must fill 46% of the core, within 2 points, and the width
  and the height must each be within 5% of the planned size. Taps are left
  out of the count.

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

Floorplan (``make check-floorplan``)
  ``tests/check_floorplan.tcl`` checks pin sides and layers, the stream pin
  alignment in R0 and MY, macro orientation, the scan chain structure, the
  channels between slices (at most 12 um), keep-outs and the placed
  utilization, on each level's placed DEF. ``make signoff`` runs it on the
  placement of the same build, since none of these change after placement.
  Every flop must be on a chain, except a spare flop (``spare_`` name) whose
  clock pin is on a tie cell's output. Those are counted and left out, and
  a spare flop on any other clock net, or on none, fails like any flop off
  the chains. ``make check-floorplan-final`` runs the same script on the
  final DEFs. Its bad inputs mirror ``u_slice1`` and put one spare flop of
  the slice on ``clk`` (``make check-floorplan-fails``).

  The data SRAMs that share an x form a column, and the columns must have
  their planned count and orientation from west to east (four MY, then four
  R0 in the base). A derivative's plan file sets its own rules. In
  ``tests/floorplan_x4.tcl`` the data SRAMs stand three, three and two to a
  column (MY, R0, R0), the tags in two stacks of four, MY and R0, at most
  170 um high, centred on the middle of the spine edge within 2 um and west
  of column A, every stream pin over column C, every scan pin north of all
  other spine pins, and the top within 5% of 554 x 653 um. The check reads
  the halo from the derivative's own slice scripts first and the top
  settings from ``TOP_FLOW_SETTINGS``.

Clock gating (``make check-gating``)
  ``flow/lib/gating_report.tcl`` writes the gating report of a routed level
  (insertion delay by corner, every bank's worst gating setup and hold slack
  at both corners, each SRAM enable's slack), and ``tests/check_gating.py``
  judges it. A negative or untimed gating slack, a negative SRAM enable
  slack, a missing section or a line that cannot be read fails. The slice
  must report its SRAM enables.

Spare cells (``make spare-report``)
  ``tests/spare_report.tcl`` reads each routed level's DEF and writes
  ``build/LEVEL/spares.rpt``: the spares by master and by group, every unit
  with its cell count, centroid, the four groups nearest the centroid and
  the worst distance of its cells to their nearest group, and the worst
  distance from any standard cell (not fill, decap or tap) to a group.
  Distances run from cell centre to group centre. A unit's cells are its
  named registers and clock gates and the unnamed logic that joins them
  first through the netlist. The report fails on a group whose count of a
  type differs from the mix, whose inputs are not all on its tie net, whose
  cells spread over more than 10 um, or whose spares are read by other
  cells, on a missing group number and on any standard cell more than
  20 um from every group.

Pin compatibility (``make check-pin-compat``)
  ``tests/check_pin_compat.py`` compares a slice abstract
  (``PIN_COMPAT_VIEWS``, by default the grade's) with the base's
  (``PIN_COMPAT_BASE_VIEWS``, ``build/msc_slice/abstract/``). In the LEF,
  the macro's ``CLASS``, ``FOREIGN``, ``ORIGIN``, ``SIZE``, ``SYMMETRY``
  and ``SITE`` must be the same, and so must every pin's name, direction,
  use and shapes (layer and coordinates). In the slow, typical and fast
  Liberty views, every pin, bus and supply pin must keep its name and
  direction, bus width or supply type. Each difference is listed, and any
  one fails. Antenna figures and timing are not compared.

  The abstract obstructs the whole outline on every layer that the layout
  uses, the implant layers of each threshold flavour among them. The
  grade's slice uses SLVT cells, so its abstract obstructs SLVTN and SLVTP
  as well, which the base's does not. The top never places or routes on
  implant layers, so the obstruction outline is compared on the routing
  and cut layers alone (M1 to M6 and their vias in the slice), and implant
  or well layers that differ are printed as notes.

Derivative ports (``make check-ports-x4``)
  ``tests/check_ports.py`` reads the port declarations of the base top's
  and the 256-row derivative top's synthesized netlists (``msc_top`` and
  ``msc_top_x4``) and compares every port's name, direction and range. A
  port that is missing or added, or that has another direction or width,
  fails, and each difference is listed. The netlists are compared rather
  than the RTL because they are what the layouts and the hand-off are made
  from, and their widths are written out as numbers, so no elaboration is
  needed and a port that synthesis changed is seen too.

Bad inputs
----------

``make checks-fail`` feeds each check a bad input from ``tests/cases/`` and
passes only when every check rejects its input with a FAIL line and a
non-zero exit. The cut period subtracts 209 ps from the ``set
clock_period`` line of whichever constraints it copies, and the case fails
when it changes nothing. ``make check-flat-fails-1200`` runs the flat case
on the 1.2 GHz grade's views and constraints, and ``checks-fail`` includes
it.

===================================  ===========================================  ===========================================
Case                                 Bad input                                    Result line
===================================  ===========================================  ===========================================
``slice_scan_enable_cut.sed``        first scan flop of the slice with SE tied 0  SCAN FAIL: 1 of 4 chains do not shift
``skid_valid_no_reset.sed``          ``msc_skid`` main valid without reset        FOURSTATE FAIL: control outputs unknown
``top_short_period.sed``             top constraints at a 700 ps clock            FLAT FAIL: 798 pins with negative setup slack
``top_short_period.sed``             grade top constraints at a 624 ps clock      FLAT FAIL: 1290 pins with negative setup
                                                                                  slack
``hold_uncertainty.sed``             60 ps hold uncertainty, fast corner          FLAT FAIL: ... 779 with negative hold slack
``slice_square_outline.sed``         slice die made square                        OUTLINE FAIL: ratio 1:1.000
``slice_all_slvt.sed``               every slice cell swapped to SLVT             SLVT FAIL: 100.0 %
``slice_net_on_m8.sed``              one slice net given a wire on M8             LAYERS FAIL: 1 nets above their layers
``ir_over_limit/``                   drops of 1.2% (slice) and 1.9% (top)         IR FAIL: every rail 3.10 %
``port_clocks_skewed.csv``           one link pin with 60 ps of skew              CLOCKS FAIL: 1 link pins with more than
                                                                                  45.45 ps of skew
``top_short_period.sed``             slice gating report at a 700 ps clock        GATING FAIL: msc_slice: 74 faults
``top_short_period.sed``             slice constraints cut, the top's kept        PATHS FAIL: ... does not set
                                                                                  clock_period 909
``slice_spare_group_removed.sed``    routed slice without ``spare_g24``           SPARES FAIL: ... spare_g24 is missing
``slice_spare_flop_clocked.sed``     ``spare_g5_dff0`` clocked from ``clk``       FAIL slice: 1 flops are on no chain
``slice_pin_moved.sed``              grade slice LEF with ``cfg_addr[0]`` moved   PINS FAIL: 1 differences ..., first LEF:
                                     17.64 um down the spine edge                 pin cfg_addr[0] is M4 RECT 0 100.008 ...
``top_cell_vt_changed.sed``          copy of the five netlists with one LVT cell  RELEASE FAIL: ... synth/msc_top/msc_top.v
                                     of the top made RVT, one byte                differs
``top_port_renamed.sed``             derivative top netlist with                  PORTS FAIL: ... first noc2_rsp_err
                                     ``noc2_rsp_err`` renamed throughout          (output) is missing
``slice_square_outline.sed``         derivative slice die made square             OUTLINE FAIL: ratio 1:1.000
``slice_x4_first_plan_outline.sed``  derivative slice at the first plan's         OUTLINE FAIL: ratio 1:1.989
                                     180 x 358 um
``slice_x4_tag_turned.sed``          derivative tag SRAM 0 turned to face west    FAIL slice: gen_sub\[0\].u_tag.u_ram
                                                                                  is R0, column A wants MY
``slice_x4_stream_moved.sed``        derivative stream bit 0 moved off column C   FAIL slice: 2 stream pins are not
                                                                                  over data column C
``slice_x4_scan_moved.sed``          derivative ``scan_en`` in the south half     FAIL slice: scan pins are not at
                                                                                  the north end of the spine edge
===================================  ===========================================  ===========================================

Until the port register clock check read the rising edge and had its bar,
it took the falling edge's arrival (1,002 to 1,034 ps) and passed on any
skew, so its earlier results below are not a judgement of skew.

Results
-------

On the routed levels of the record run of release 1.0 (``make signoff`` on
``561da51``, which passes ``SLICE_STAGE=final TOP_STAGE=final``, the slice's
``final.spef`` and the top's OpenROAD extraction). The SRAM timing views are
typical only, so the flat slacks through them are estimates.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Floorplan              PASS, 31,115 checks on the slice and 19,018 on the top
Scan shift, slice      PASS, 4 chains, longest 1,549 flops
Scan shift, top        PASS, 20 chains, longest 2,259 flops
Four-state reset       PASS, no control output unknown at 4,580 edges
Flat timing            PASS in all four runs: setup +29.4 ps (``func``, slow corner,
                       ``u_slice2/scan_in[3]``), hold +8.3 ps (fast corner,
                       ``u_slice2/dram_wb_data[203]``)
Port register clocks   PASS, insertion 517 to 547 ps, skew at most +17.3 ps
Slice outline          PASS, 1:1.499, 46.7% of the core
SLVT share             PASS, none at either level
Routing layers         PASS, slice signals to M6, top signals to M7, mesh on M8 and M9
IR drop sum            PASS, 1.43% on VDD and 1.57% on VSS
=====================  ==============================================================

The run is recorded in ``runs/release_1.0.rst``. The flat table before the
rebudget, and the first flat runs, are in ``runs/flat_timing_before.rst`` and
``runs/flat_ports_before.rst``, and the table after it in
``runs/flat_ports_after.rst``.
