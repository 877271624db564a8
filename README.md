# Riverbank-MSC

Riverbank-MSC is a memory-side cache between an SoC's network-on-chip and the
four 256-bit channels of a wide-I/O DRAM die on a silicon interposer. It has
one slice per DRAM channel. Each slice is a direct-mapped cache of eight 32 B
sub-arrays (one 64x256 data SRAM and one 64x21 tag SRAM each) whose fill size
software sets to 32, 64, 128 or 256 B. The slice (`msc_slice`) is one hardened
partition, built once and placed four times, mirrored on the west, around a
spine (`msc_top`) that holds the NoC and DRAM port stages and the config unit.
It is built in the ASAP7 PDK on one clock, with 64 SRAM macros, in two speed
grades of the same outline and pins: 909 ps (1.1 GHz, `msc_slice` and
`msc_top`, with ECO 1 on them) and 833 ps (1.2 GHz, `msc_slice_1200` and
`msc_top_1200`).

<img src="doc/images/top_routed.png" width="320" alt="msc_top routed: four slices around the spine">

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the
verification notes in [doc/verification.rst](doc/verification.rst), the
release notes in [doc/release_notes.rst](doc/release_notes.rst) and the
design review table in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.5 adds a 256-row derivative, `msc_slice_x4` and `msc_top_x4`,
with four times the capacity in its own 1:1.5 outline
(`doc/specification.rst`, The 256-row derivative; `doc/integration.rst`, The
256-row derivative). Its sources are built from the base and ECO 1's patches
by `make x4-src`; its bench passes all 12 runs at both levels with 100% line
and branch coverage. Both levels meet timing at sign-off from the sixth
layout on (slice +4.8 ps setup at SS and +4.3 ps hold at FF, working build
of `880a7f3`; `runs/x4_layouts.rst`), and `signoff/pending` is empty. The
released levels are unchanged, which `make check-release-1.4` holds to
release 1.4's netlist and DEF sums.
The release 1.5 record run, `make signoff SIGNOFF_FLAGS="--record -j 12"`
from a clean checkout of `6eae97e` placed where the sign-off command finds
the locked limits, in a new build folder, built all eight levels from the RTL
and gave `SIGNOFF PASS` at all eight, the derivative included (slice +4.8 ps
setup, +4.3 ps hold, 64.9 mW; top +9.6 / +5.3 ps, 279.0 mW, power an
estimate), rebuilt release 1.4's netlists and DEFs, and wrote
`runs/signoff.csv` (`runs/release_1.5.rst`, 188 minutes). Every project check
passed but the top pin check, whose recipe lacked the base top's LEF; mended
in `0c52fb4` and run by hand on the same build, it passed. No release run of
release 1.5 has been made, so release 1.5 is not released.
The grade's and the derivative's slice sign-off hold `cfg_valid` to its own
budget (485 and 515 ps), and both slices gave `SIGNOFF PASS` again with it on
their released layouts at `232f2d7`, with the record run's figures
(`runs/slice_cfg_valid.rst`).

Release 1.4 adds the 1.2 GHz grade of the same block and corrects the top of
ECO 1 (`doc/release_notes.rst`). The grade is built from the RTL as ECO 1
left it, synthesized anew for 833 ps, in the 1.1 GHz grade's outline, pins
and pin order, and changes no RTL. Its flow settings are parameters whose
defaults are the base's, and the 1.1 GHz base and ECO 1 rebuild the routed
DEFs of release 1.3. The top of ECO 1 no longer has a `[frozen]` table, which
sign-off refused on a top whose layout is the base's byte for byte.

The record run, `make signoff SIGNOFF_FLAGS="--record -j 12"` from a clean
checkout of commit `9cfc58b` placed where the sign-off command finds the
locked limits, built all six levels from the RTL and gave `SIGNOFF PASS` at
`msc_slice`, `msc_top`, `msc_slice_eco1`, `msc_top_eco1`, `msc_slice_1200`
and `msc_top_1200` in 86 minutes, and wrote `runs/signoff.csv`
(`runs/release_1.4.rst`). The project's checks passed on the base's views in
that run; a fault in the recipe kept the ECO's and the grade's check sets
from starting, and both passed when run on the same views (the recipe is
mended). The release run, `SIGNOFF_FLAGS="--release -j 12"` from a clean
checkout of `e3ecadf`, the commit that adds that record, rebuilt the same
routed DEFs at all five layout levels and gave `SIGNOFF PASS` at all six
levels (30 passed each, every recorded figure as recorded), with every
project check passing on the base's, the ECO's and the grade's views, and
ended with exit 0 in 112 minutes (93 of them sign-off and checks). Release
1.4 is signed off. `signoff/pending` is empty. Earlier
releases' figures stay in their own records in `runs/`.

The RTL was frozen at commit `3193d07`. Two changes came after it. The config
unit takes a response's acceptance from a register at each response port
stage, one cycle later, since the top's worst setup path ran from the
`noc{1,3}_rsp_ready` inputs to `u_cfg.pending` (`9a3c0ee`, release 1.0).
The top registers `rst_n` once at the north end of the spine and resets its
port stages, its config unit and the four slices from that register
(`834491e`, release 1.1, for the release review): the pin had been required
250 ps after the clock, which the SoC's other reset loads could not meet.
Release 1.2 gates the clock for power alone, with function, ports, latency
and throughput unchanged (`48bf719` to `1a5deaf`).

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold, with 27 ps setup and 8 ps hold uncertainty and 5% OCV, on
extracted parasitics. The SRAMs have only a typical timing view and a stated
power, so figures through them, the drop and the power are estimates. Every
figure below is from the release 1.4 record run on `9cfc58b`; the 1.1 GHz
column is the base (ECO 1's in parentheses where it differs), whose figures
are release 1.3's.

| target | limit, 1.1 / 1.2 GHz | 1.1 GHz grade | 1.2 GHz grade | run |
|---|---|---|---|---|
| clock period, func / shift | 909 / 833 ps, 5 ns | 909 ps | 833 ps | constraints |
| read hits per 1,000 cycles, each slice | at least 1,000 | 1,000 | 1,000 | top sign-off, bench `+test=workload` |
| read-hit latency | at most 9 cycles | 6 | 6 | top sign-off, bench |
| codec stream latency | at most 5 cycles | 2 | 2 | top sign-off, bench |
| slice power, workload | at most 60 / 65 mW | 48.2 mW (estimate) | 49.0 mW (estimate) | slice sign-off, goal |
| subsystem power, workload | at most 270 / 294 mW | 209.5 mW (estimate) | 213.5 mW (estimate), by group in `doc/power_by_group_1200.rst` | top sign-off, goal |
| slice setup / hold | at least 0 | +3.1 / +2.8 ps (+3.9 / +3.7 ps) | +8.9 / +3.5 ps | slice sign-off |
| slice worst path that is not a scan path | at least 0 | +5.6 ps | +8.9 ps (`ft_in_data[21]` into the stream skid) | slice sign-off, `setup.rpt` |
| top setup / hold | at least 0 | +33.1 / +5.3 ps (+33.2 / +5.3 ps) | +16.7 / +7.0 ps | top sign-off |
| top worst path that is not a scan path | at least 0 | +64.2 ps | +27.9 ps (`u_cfg.pending[3]` to a request gate's enable) | `make check-paths` |
| gating checks, setup at SS / hold at FF | at least 0 | slice +20.6 / +29.8, top +84.5 / +39.8 ps | slice +12.4 / +51.6, top +27.9 / +50.6 ps | `make check-gating` |
| SRAM enables, gating slack at SS | at least 0 | +43.6 ps | +17.1 ps | `make check-gating` |
| slice clock skew / port skew / slew at typical | 5% of the period / 5% / 60 ps | 33.9 / 19.8 / 36.5 ps | 31.4 / 21.5 / 35.8 ps | slice sign-off |
| top clock skew / port skew / slew at typical | 5% of the period / 5% / 60 ps | 18.9 / 12.6 / 30.2 ps | 18.4 / 9.7 / 31.2 ps | top sign-off |
| clock insertion at the registers, mean at SS | none | slice 301.0, top 543.5 ps | slice 222.4, top 457.7 ps | `make check-gating` |
| slice static IR drop | at most 1.0% | 0.53% VDD, 0.59% VSS | 0.60%, 0.59% | slice sign-off |
| top static IR drop | at most 2.0% | 1.07%, 0.99% | 0.98%, 0.86% | top sign-off |
| IR drop summed over both levels | at most 3% | 1.59%, 1.58% | 1.58%, 1.44% | `make check-ir` |
| flat timing, four contexts, func setup / hold | at least 0 | +27.7 / +11.0 ps (+26.1 / +11.0 ps) | +8.5 / +11.5 ps | `make check-flat` |
| skew across the slice pins, flat | at most 45.45 / 41.65 ps | 28.2 ps | 22.9 ps | `make check-port-clocks` |
| scan wires, north pins to slices 2 and 3 | about 195 ps (grade) | 223.5 ps (to `u_slice3`, repair's) | 142.6 to 167.4 ps | `make scan-wires-1200` |
| SLVT share | at most 25% of cells | 0% | slice 0.8% (238), top 0.1% (59) | `make check-slvt`, `make vt-report-1200` |
| slice cells placed | 26,000 planned, corrected to 31,400 | 31,945, 735 spares | 30,859, 735 spares | sign-off |
| top cells placed | 16,000 planned, corrected to 46,500 | 47,395, 2,220 spares | 44,499, 2,220 spares | sign-off |
| slice / top die area | at most 36,500 / 223,000 um2 | 36,465 / 222,838 um2 | the same | sign-off, goal |
| pin compatibility of the slice abstracts | none may differ | n/a | 1,746 pins and 3 Liberty views equal | `make check-pin-compat` |
| spare reach | about 20 um | slice 17.5, top 19.7 um | slice 17.4, top 19.7 um | `make spare-report` |
| ECO 1 cells added, removed, moved / nets rerouted | none / the changed nets | 0, 0, 0 / 30 of 30 | n/a | ECO slice sign-off, frozen |
| line and branch coverage | at least 90% | 100% | 100% | sign-off of each level |
| mutants caught | 26 of 30, 14 of 20 in control | top 28/30 and 18/20, slice 29/30 and 20/20 | the same | sign-off of each level |
| whole sign-off run time | none | `make signoff` of all six levels and three sets of checks from a clean checkout: 86 min (record run) | | record run, 12 cores |

## Closed and open

Closed:
- specification, interface, integration, verification and release notes,
  and the design review table with its cases
- the two protocol models of the miss handling (`make model`)
- full RTL of both levels with the project's SRAM models
- the self-checking testbench with its reference model: 12 runs, passing,
  with coverage and mutants above their bars; each surviving mutant is
  answered in the verification notes, and each reset check fails on a copy
  of the top whose reset comes one edge early or late
- constraints by mode and level, with the one rebudget of the slice port
  budgets and the slice's own shift budget for `scan_en`
  (`constraints/msc_slice.func.sdc`, `constraints/msc_slice.shift.sdc`,
  `runs/flat_ports_before.rst`, `runs/flat_ports_after.rst`,
  `runs/flat_ports_1.1.rst` and `runs/flat_ports_1.2.rst`)
- clock gating of the SRAMs and register banks at both levels, with the
  gating checks timed against each gate's own lead at both corners, and the
  SRAM models' X one and a quarter periods after a read, shown to catch a
  late capture (`doc/specification.rst`, Clock gating)
- synthesis of both levels and equivalence of the synthesized and placed
  netlists to the RTL, with the gates in
- both levels from floorplan to GDS, signed off at both levels by one
  `make signoff` run from a clean checkout, and by the release run
- the project's own checks: the floorplan, pin sides and stream pin
  alignment on the placed levels, the outline on the floorplan, four-state
  reset on the RTL, and on the routed levels scan shift through all 20
  chains, flat timing in both modes at both corners, the worst paths by
  level, skew across the slice pins, the drop summed over both levels, SLVT
  share and routing layers; each was seen to fail on a bad input
- `make signoff` ends non-zero when either level or a project check fails,
  seen on an unreadable configuration (`runs/release_1.1.rst`)
- the hand-off views (`make handoff`)
- spare cells in both base layouts on a grid that leaves no standard cell
  more than 20 um from a group, with the floorplan check's exception for
  spare flops on their ties and the spare report, each seen to fail on a
  bad input (`make spare-report`)
- ECO 1, the clear-on-read `PARITY_ERRORS`: the patches of RTL, model and
  bench in `eco/eco1/`, the new test that fails on the base RTL, the
  hand-written patch netlist proved equal to the patched RTL, the ECO stage
  that routes only the changed nets on the routed base, both ECO levels
  signed off, and the project's checks on the ECO levels' views
  (`doc/eco1_slice.rst`, `doc/integration.rst`, Spare cells and ECOs)
- the top of ECO 1 signed off without a `[frozen]` table, its layout held to
  the base top's by `make check-top-eco1-unchanged`
- the 1.2 GHz grade: both levels signed off at 833 ps in the same outline
  and pins, with the slice budgets made again by the rebudget's method
  (`runs/flat_ports_1200_before.rst`, `runs/flat_ports_1200_after.rst`),
  SLVT only on failing paths, the scan wires to the south slices built for
  delay, the project's checks on its views at its own period and skew bar
  (each seen to fail on a bad input, the flat check on a cut period), and
  the pin compatibility of the two grades' abstracts

Open, and known limits:
- Release 1.5 has no release run yet (`--release` from a clean checkout of
  the commit that adds its record); the record run's grade check set
  failed on the top pin check's recipe (mended, passed by hand). The
  derivative slice's clock skew is 44.0 ps against 45.45 ps, and its setup
  slack +4.8 ps at SS.
- In the derivative's flat timing (working build, `make checks-x4` and
  `make flat-table-x4-after`), `noc_req_valid` of `u_slice2` and `u_slice3`
  uses 595.6 and 605.0 ps outside against its budget of 560 ps, with
  positive flat slack (+11.0 and +6.7 ps), and `dram_cmd_ready` of
  `u_slice0` 557.9 ps against 520 ps (+17.6 ps). The rebudget is made
  once, so the budgets stand.
- In the 1.2 GHz grade four port groups use more than their outside budget
  in one context each, with positive flat slack: `scan_in` of `u_slice0`,
  `u_slice1` and `u_slice2` (up to 16.7 ps over, flat slack at least
  +11.2 ps), and `dram_fill_ready` and `dram_wb_valid` of `u_slice1`
  (`runs/release_1.4.rst`). The rebudget is made once, so the budgets stand.
- The grade's scan wire chains are held on M5 to M7 by the layout tool's own
  net layer command, for which OpenROAD has none (`tools/README.rst`).
- The grade's clock trees use the base's settings; their shorter insertion
  came from the grade's placement and was not designed. The grade slice's
  worst SRAM enable keeps 17.1 ps of gating slack (43.6 ps in the base).
- The spares moved the base's placement: the slice's setup slack is +3.1 ps
  (+13.9 ps in release 1.2), on the scan path `scan_in[2]` into
  `u_cfg.in_data[6]`, and its hold slack +2.8 ps (+5.2 ps); flat timing over
  both levels improved to +27.7 ps of setup and +11.0 ps of hold. The drop
  summed over both levels rose to 1.59% and 1.58% of 3%.
- The top's spares are 4.7% of its cells, more than the plan's 2%, because
  its port margins and the channels between the stacked slices each need a
  row of groups to keep the 20 um reach.
- ECO 1's patch names the base's nets; any change of the base needs the
  patch checked and the ECO made again. The equivalence checker proves the
  slice's netlists with the tree builder's gate copies folded into their
  gates.
- The SRAMs are empty cells in both GDS files, because the kit has no SRAM
  layout, and their timing view is typical only.
- Sign-off's DRC ran on the windows that the command drew, 77 of the
  slice's 384 and 450 of the top's 2,250, and left out markers in rules that
  stock blocks break too (`runs/release_1.1.rst`); release 1.2 ran the
  same way.
- The rebudget of release 1.0 stands. On the release 1.3 base no port group
  uses more than its outside budget in any context (`runs/flat_ports_1.3.rst`);
  release 1.2 had five over by up to 8.2 ps, each with positive flat slack.
- The power saving rests on the fakeram models, which count clock-pin energy
  with chip enable low; a real SRAM saves less. The SRAMs' power still
  counts twice in sign-off, the models' 7.0 mW a slice and the stated 28 mW,
  so the drop and the power are conservative against the stated figure.
- The slice's tree builder copies 802 bank gates whose flops the placer
  spread. The placed netlist's equivalence proof comes before the copies;
  sign-off's `equiv` and `rtl` checks of the final netlist passed with them.
- The top's fast-corner hold slack is +5.3 ps (+9.3 ps in release 1.1).
- The bench is locked for release 1.2, so the new mutant survivors got no
  test; top mutant 3 (an address bit of channel 2's DRAM commands) is a gap
  of the bench (`doc/verification.rst`).
- When no sign-off run of the slice is in place, the top's drop check gives
  the slices no power and still passes, without a note. `make signoff` runs
  the slice first, so its figures stand. This is noted in
  `runs/msc_top_route.rst`.
- The drop check draws each slice's current along its midline
  (`runs/msc_top_ir.rst`).
- The flow's timer reads the top's output ends 25 to 89 ps worse than
  sign-off, and the ECO's closing report still uses the router's own
  extraction (`runs/msc_top_correlation.rst`). The project's own worst-path
  session reads the top's worst path 3.4 ps worse than sign-off on the same
  parasitics, so its figures are a cross-check.
- The `scan_en` trees are built for slew and fanout, not for delay: from the
  top's pin with its 450 ps, `scan_en` reaches the slice pins 1265 to 1562 ps
  after the slices' mean clock, within the slice's 2775 ps shift budget.

## Building

    make synth              # both levels
    make flow-msc_slice     # slice floorplan to GDS, stage by stage
    make abstract-msc_slice # the slice's LEF and Liberty views
    make flow-msc_top       # the top, from the slice's views
    make handoff            # GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff
    make gating-report-msc_slice  # a routed level's insertion delay, skew and gating checks (also msc_top)
    make flow-msc_slice_eco1 flow-msc_top_eco1  # ECO 1 on the routed base (the patches in eco/eco1/)
    make lec-slice-eco1     # the ECO slice's netlist against the patched RTL
    make spare-report       # each level's spares by type and group, and their reach
    make flow-msc_slice_1200 abstract-msc_slice_1200 flow-msc_top_1200  # the 1.2 GHz grade
    make checks-1200        # the project's checks on the 1.2 GHz grade's final views, in build/own_checks_1200
    make checks-x4          # the project's checks on the 256-row derivative's final views, in build/own_checks_x4
    make check-ports-x4     # the derivative top's ports against the base top's, from the synthesized netlists
    make check-release-1.4  # the base's, ECO 1's and the grade's netlists and routed DEFs against release 1.4
    make vt-report-1200 scan-wires-1200  # the grade's SLVT cells by class, its scan wire delays
    make x4-src x4-bench x4-bench-6rows-fails  # the derivative's sources (patches in x4/), its new tests, their failure on 6 row bits
    make flow-msc_slice_x4 abstract-msc_slice_x4 flow-msc_top_x4  # the 256-row derivative
    make classes-x4-place classes-x4-final  # the derivative's worst path by class, placed and routed
    make signoff            # all eight levels to GDS, sign-off of each, then the project's own checks on each set of views
    make signoff-1200       # the same for the 1.2 GHz grade alone
    make signoff-x4         # the same for the 256-row derivative alone
    make model              # the protocol models (needs the rumur package)

`SIGNOFF_FLAGS` passes options to every sign-off run: `--record` writes the
figures to `runs/signoff.csv`, and `--release`, in a run of its own, applies
the release bars, which compare the figures with that record.

The test command, which CI runs through `.ci/run`, is:

    make test

It synthesizes both levels and proves them equal to the RTL, runs the bench
with coverage and mutants, places both levels, proves the placed slice equal
to the RTL, runs the early sign-off on each placed level and holds the
placement to the floorplan, scan, outline and SLVT targets. It also applies
the ECO 1 patches, checks that the new test fails on the base RTL, runs the
ECO levels' bench and the 1.2 GHz grade's, and places the grade slice with
its early sign-off. For the derivative it builds the sources, runs both
levels' bench and shows its new tests failing on 6 row bits. It ends with a line `N passed, N failed`.

A stage is redone when the content of its inputs changes. `build/` holds every
result and can be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools, whose versions and
uses are listed in [tools/README.rst](tools/README.rst). OpenROAD, KLayout and
Verilator serve for the routed top's extraction, pictures, the GDS merge and
the bench under sign-off. The protocol models need Debian's `rumur` package.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `models/` | simulation models of the two SRAMs |
| `tb/` | testbench and reference model |
| `proto/` | protocol models of the miss handling |
| `constraints/` | constraints by level and mode |
| `flow/` | layout scripts by level, and shared procedures |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tests/` | the project's own checks and their failing cases |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, integration, verification and release notes, design review |
