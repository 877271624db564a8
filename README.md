# Riverbank-MSC

Riverbank-MSC is a memory-side cache between an SoC's network-on-chip and the
four 256-bit channels of a wide-I/O DRAM die on a silicon interposer. It has
one slice per DRAM channel. Each slice is a direct-mapped cache of eight 32 B
sub-arrays (one 64x256 data SRAM and one 64x21 tag SRAM each) whose fill size
software sets to 32, 64, 128 or 256 B. The slice (`msc_slice`) is one hardened
partition, built once and placed four times, mirrored on the west, around a
spine (`msc_top`) that holds the NoC and DRAM port stages and the config unit.
It is built in the ASAP7 PDK on one clock of 909 ps (1.1 GHz), with 64 SRAM
macros.

<img src="doc/images/top_routed.png" width="320" alt="msc_top routed: four slices around the spine">

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the
verification notes in [doc/verification.rst](doc/verification.rst), the
release notes in [doc/release_notes.rst](doc/release_notes.rst) and the
design review table in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.3 makes the block ready for metal-only changes and makes the first
one (`doc/release_notes.rst`). Both levels carry spare cells in their base
layouts, 49 groups in the slice and 148 at the top, each group within 20 um
of every standard cell. ECO 1 then makes a read of `PARITY_ERRORS` clear the
count, on 13 of the slice's spares and in the masks of M2 to M4 and V1 to V3
alone. The base's RTL, model, bench and scripts are those of release 1.2
with the spares added to the layout scripts, and stay frozen; the ECO's RTL,
model and bench changes are patches in `eco/eco1/` that make applies to
copies.

The record run, `make signoff SIGNOFF_FLAGS="--record -j 12"` from a clean
checkout of commit `c1f26ff` placed where the sign-off command finds the
locked limits, built the base levels from the RTL and the ECO levels on
them, and gave `SIGNOFF PASS` at `msc_slice`, `msc_top` and
`msc_slice_eco1`, and `SIGNOFF OPEN` at `msc_top_eco1`, whose only open item
is the frozen check that the command cannot run on a top whose layout is
the base's byte for byte (a `tool:` row in `signoff/pending`, with an own
check in its place). Every project check passed on the base's views and on
the ECO's, and the run ended with exit 0 in 68 minutes; it wrote
`runs/signoff.csv` (`runs/release_1.3.rst`). The release run,
`SIGNOFF_FLAGS="--release -j 12"` from a clean checkout of `48af504`, the
commit that adds that record, rebuilt the same routed DEFs and gave `SIGNOFF
PASS` at `msc_slice`, `msc_top` and `msc_slice_eco1` with every recorded
figure as recorded, and every project check passing, in 69 minutes. Under
the release bars the ECO top's open tool row is a failure (`SIGNOFF FAIL
msc_top_eco1`, frozen alone), so that run ended non-zero; that item is the
one part of release 1.3 that is not signed off. CI (`.ci/run`) on a clean
clone of `4fe2c47` with an empty `HOME` ended `14 passed, 0 failed` in 10
minutes. Release 1.3 is declared at this commit with that item open;
`signoff/pending` holds its row. Release 1.2's
figures stay in `runs/release_1.2.rst`, and those of releases 1.0 and 1.1 in
their own records.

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
figure below is from the release 1.3 record run on `c1f26ff`, for the base
levels, unless its row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| read hits per 1,000 cycles, each slice | at least 1,000 | 1,000 | top sign-off, bench `+test=workload` |
| read-hit latency | at most 9 cycles | 6 | top sign-off, bench `+test=workload` |
| codec stream latency | at most 5 cycles | 2 | top sign-off, bench `+test=workload` |
| slice power, workload | at most 60 mW | 48.2 mW (estimate; 48.0 in release 1.2) | slice sign-off, goal |
| power, workload, whole subsystem | at most 270 mW | 209.5 mW (estimate; 209.0 in release 1.2), by group in `doc/power_by_group.rst` (release 1.2) | top sign-off, goal |
| slice setup / hold | at least 0 | +3.1 / +2.8 ps (ECO 1: +3.9 / +3.7 ps) | slice sign-off |
| slice setup, worst path that is not a scan path | at least 0 | +5.6 ps (`noc_req_addr[21]` into the lookup's request skid); the worst, +3.1 ps, is the scan path `scan_in[2]` into `u_cfg.in_data[6]` | slice sign-off, `setup.rpt` |
| top setup, worst path that is not a scan path | at least 0 | +64.2 ps (`noc3_rsp_ready` to `cfg_rsp_done[3]`) in the project's own session; sign-off's worst paths, from +33.1 ps, are the scan paths `scan_in[13..19]` into the slices | `make check-paths`; top sign-off, `setup.rpt` |
| top setup / hold | at least 0 | +33.1 / +5.3 ps (the same at the top of ECO 1) | top sign-off |
| gating checks, setup at SS / hold at FF | at least 0 | slice +20.6 / +29.8 ps, top +84.5 / +39.8 ps | `make check-gating`; sign-off slack |
| SRAM enables, gating slack at SS | at least 0 | worst +43.6 ps (+42.7 ps in ECO 1) | `make check-gating` |
| slice clock skew / port skew / slew at typical | 45.45 / 45.45 / 60 ps | 33.9 / 19.8 / 36.5 ps | slice sign-off |
| top clock skew / port skew / slew at typical | 45.45 / 45.45 / 60 ps | 18.9 / 12.6 / 30.2 ps | top sign-off |
| slice static IR drop | at most 1.0% | 0.53% VDD, 0.59% VSS (estimate) | slice sign-off |
| top static IR drop | at most 2.0% | 1.07% VDD, 0.99% VSS (estimate) | top sign-off |
| IR drop summed over both levels | at most 3% | 1.59% VDD, 1.58% VSS (estimate) | `make check-ir` |
| flat timing, four contexts, both modes | at least 0 | setup +27.7 ps at the slice pins, +30.5 ps on paths that are not scan paths; hold +11.0 ps (ECO 1: +26.1, +30.4 and +11.0 ps) | `make check-flat` |
| `scan_en` in shift, farthest scan flop | at least 0 | +1745.6 ps | `make check-flat`, shift |
| skew across the slice pins, flat | at most 45.45 ps | at most 28.2 ps | `make check-port-clocks` |
| slice cells | 26,000 planned, corrected to 31,400 | 19,561 synthesized, 31,945 placed at sign-off, 735 of them spares | record run's layout |
| top cells | 16,000 planned, corrected to 46,500 | 23,171 synthesized, 47,395 placed at sign-off, 2,220 of them spares | record run's layout |
| slice die area | at most 36,500 um2 | 36,465 um2 | slice sign-off, goal |
| top die area | at most 223,000 um2 | 222,838 um2 | top sign-off, goal |
| slice outline | about 1:1.5, 46% starting utilization | 155.952 x 233.82 um, 44.8% | `make check-outline` |
| channel between stacked slices | at most 12 um | 8.1 um | `make check-floorplan` |
| SLVT share | at most 25% of cells | 0% | `make check-slvt` |
| spare reach, worst standard cell to a group | about 20 um | slice 17.5 um (49 groups), top 19.7 um (148 groups) | `make spare-report` |
| ECO 1 cells added, removed, moved | none | 0, 0, 0 | ECO slice sign-off, frozen |
| ECO 1 nets rerouted | the changed nets alone | 30 of 30 | ECO slice sign-off, frozen; `eco/def_compare.py` |
| ECO 1 masks changed | metal only | M2, M3, M4, V1, V2, V3 | `make eco1-gds-layers` |
| ECO 1 changed paths, setup SS / hold FF | at least 0 | +77.7 / +64.0 ps | ECO stage, flow timer |
| line and branch coverage | at least 90% | 100% of 457 lines and 223 branches (top), 100% of 409 and 196 (slice); ECO 1 top 458 and 225 | sign-off of each level |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20, slice 29 of 30 and 20 of 20; the same on the ECO copies | sign-off of each level |
| whole sign-off run time | none | whole `make signoff` of four levels and both sets of checks, from a clean checkout, 68 min | record run, 12 cores |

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

Open, and known limits:
- Sign-off's frozen check cannot judge the top of ECO 1: the top's own
  layout is the base's byte for byte, and the command refuses a start equal
  to the final layout. The item stands in `signoff/pending` as a tool row,
  and `make check-top-eco1-unchanged` holds the ECO top's DEF and netlist to
  the base top's in its place.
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
- The top's fast-corner hold slack is +4.5 ps (+9.3 ps in release 1.1).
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
    make checks-1200        # the project's checks on the 1.2 GHz grade's final views, in build/own_checks_1200
    make signoff            # base and ECO levels to GDS, sign-off of each, then the project's own checks on both
    make model              # the protocol models (needs the rumur package)

`SIGNOFF_FLAGS` passes options to all four sign-off runs: `--record` writes the
figures to `runs/signoff.csv`, and `--release`, in a run of its own, applies
the release bars, which compare the figures with that record.

The test command, which CI runs through `.ci/run`, is:

    make test

It synthesizes both levels and proves them equal to the RTL, runs the bench
with coverage and mutants, places both levels, proves the placed slice equal
to the RTL, runs the early sign-off on each placed level and holds the
placement to the floorplan, scan, outline and SLVT targets. It also applies
the ECO 1 patches, checks that the new test fails on the base RTL, and runs
the ECO levels' bench. It ends with a line `N passed, N failed`.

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
