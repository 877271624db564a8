=============================
Riverbank-MSC release notes
=============================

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
