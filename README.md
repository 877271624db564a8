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

Release 1.2 gates the clock to bring the workload's power under the goals of
at most 60 mW for a slice and 270 mW for the subsystem
(`doc/release_notes.rst`). Every SRAM has its own gate on its chip enable,
and every register bank whose load condition is separate from its data is
gated by that condition, one gate per group of about 32 flops. The power
figures rest on the SRAM models, which count clock-pin energy with chip
enable low, so they are estimates and a real SRAM saves less.

The record run, `make signoff SIGNOFF_FLAGS="--record -j 12"` from a clean
checkout of commit `37816c4` placed where the sign-off command finds the
locked limits, built both levels from the RTL and gave `SIGNOFF PASS
msc_slice` and `SIGNOFF PASS msc_top` with the lock check and both power
goals passing, and every project check passing on the same layouts, in 35
minutes; it wrote `runs/signoff.csv` (`runs/release_1.2.rst`). The release
run, `SIGNOFF_FLAGS="--release -j 12"` from a clean checkout of `2726139`,
the commit that adds that record, gave `SIGNOFF PASS` at both levels with all
27 recorded figures of each level as recorded, nothing left not run and
every project check passing, in 34 minutes. CI (`.ci/run`) on a clean clone
of `2726139` with an empty `HOME` ended `13 passed, 0 failed` in 6 minutes.
Between `37816c4` and this commit only documents, run records and the tools
notes changed; both runs rebuilt the same routed DEFs. Release 1.2 is
declared at this commit. `signoff/pending` is empty. The figures of releases 1.0 and 1.1 stay
in `runs/release_1.0.rst` and `runs/release_1.1.rst`.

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
figure below is from the release 1.2 record run on `37816c4` unless its row
says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| read hits per 1,000 cycles, each slice | at least 1,000 | 1,000 | top sign-off, bench `+test=workload` |
| read-hit latency | at most 9 cycles | 6 | top sign-off, bench `+test=workload` |
| codec stream latency | at most 5 cycles | 2 | top sign-off, bench `+test=workload` |
| slice power, workload | at most 60 mW | 48.0 mW (estimate; 97.1 in release 1.1) | slice sign-off, goal |
| power, workload, whole subsystem | at most 270 mW | 209.0 mW (estimate; 417.2 in release 1.1), by group in `doc/power_by_group.rst` | top sign-off, goal |
| slice setup / hold | at least 0 | +13.9 / +5.2 ps | slice sign-off |
| slice setup, worst path that is not a scan path | at least 0 | +13.9 ps, the worst path itself (`ft_in_data[266]` into the feedthrough skid) | slice sign-off, `setup.rpt` |
| top setup, worst path that is not a scan path | at least 0 | +50.4 ps (`u_cfg.pending` to the config broadcast register); the worst, +32.9 ps, is the scan path `scan_in[13]` to `u_slice2` | top sign-off, `setup.rpt` |
| top setup / hold | at least 0 | +32.9 / +4.5 ps | top sign-off |
| gating checks, setup at SS / hold at FF | at least 0 | slice +25.3 / +29.5 ps, top +62.8 / +35.4 ps | `make gating-report-LEVEL`; sign-off slack |
| SRAM enables, gating slack at SS | at least 0 | +38.9 to +89.4 ps, due 183 to 203 ps before the macro's edge | `make gating-report-msc_slice` |
| slice clock skew / port skew / slew at typical | 45.45 / 45.45 / 60 ps | 35.6 / 21.7 / 35.0 ps | slice sign-off |
| top clock skew / port skew / slew at typical | 45.45 / 45.45 / 60 ps | 36.8 / 19.9 / 35.1 ps | top sign-off |
| slice static IR drop | at most 1.0% | 0.45% VDD, 0.46% VSS (estimate) | slice sign-off |
| top static IR drop | at most 2.0% | 0.92% VDD, 0.84% VSS (estimate) | top sign-off |
| IR drop summed over both levels | at most 3% | 1.37% VDD, 1.30% VSS (estimate) | `make check-ir` |
| flat timing, four contexts, both modes | at least 0 | setup +17.5 ps at the slice pins, +27.8 ps on paths that are not scan paths; hold +7.5 ps | `make check-flat` |
| `scan_en` in shift, farthest scan flop | at least 0 | +1716.6 ps, worst slew 258.0 ps at a scan flop | `make check-flat`, shift |
| skew across the slice pins, flat | at most 45.45 ps | 28.8 to 34.1 ps, worst of each slice | `make check-port-clocks` |
| slice cells | 26,000 planned, corrected to 31,400 | 19,561 synthesized, 31,057 routed, 1,033 of them clock gates | record run's layout |
| top cells | 16,000 planned, corrected to 46,500 | 23,171 synthesized, 48,922 routed, 305 of them clock gates | record run's layout |
| slice die area | at most 36,500 um2 | 36,465 um2 | slice sign-off, goal |
| top die area | at most 223,000 um2 | 222,838 um2 | top sign-off, goal |
| slice outline | about 1:1.5, 46% starting utilization | 155.952 x 233.82 um, 44.8% | `make check-outline` |
| channel between stacked slices | at most 12 um | 8.1 um | `make check-floorplan` |
| SLVT share | at most 25% of cells | 0% | `make check-slvt` |
| line and branch coverage | at least 90% | 100% of 457 lines and 223 branches (top), 100% of 409 and 196 (slice) | sign-off of each level |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20, slice 29 of 30 and 20 of 20 | sign-off of each level |
| whole sign-off run time | none | slice 8.1 min, top 19.8 min, whole `make signoff` 35 min; release run on `2726139`: 8.4, 19.2 and 34 min | record and release runs, 12 cores |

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

Open, and known limits:
- The SRAMs are empty cells in both GDS files, because the kit has no SRAM
  layout, and their timing view is typical only.
- Sign-off's DRC ran on the windows that the command drew, 77 of the
  slice's 384 and 450 of the top's 2,250, and left out markers in rules that
  stock blocks break too (`runs/release_1.1.rst`); release 1.2 ran the
  same way.
- Five port groups use more than their outside budget in one context of the
  release 1.2 layout, each with positive flat setup slack: `scan_out` of
  `u_slice2` 721.4 ps of 715 (+17.5 ps), of `u_slice3` 717.2 ps, `scan_in`
  of `u_slice3` 683.4 ps of 680, `dram_cmd_addr` of `u_slice0` 608.2 ps of
  600 and `dram_wb_data` of `u_slice1` 631.6 ps of 630
  (`runs/flat_ports_1.2.rst`). The gates put the slice's registers later,
  which moves the mean arrival that the budgets count from. The budgets
  stand, since the rebudget is made once.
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
    make signoff            # both levels to GDS, sign-off of each, then the project's own checks
    make model              # the protocol models (needs the rumur package)

`SIGNOFF_FLAGS` passes options to both sign-off runs: `--record` writes the
figures to `runs/signoff.csv`, and `--release`, in a run of its own, applies
the release bars, which compare the figures with that record.

The test command, which CI runs through `.ci/run`, is:

    make test

It synthesizes both levels and proves them equal to the RTL, runs the bench
with coverage and mutants, places both levels, proves the placed slice equal
to the RTL, runs the early sign-off on each placed level and holds the
placement to the floorplan, scan, outline and SLVT targets. It ends with a
line `N passed, N failed`.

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
