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

Release 1.1 is declared at this commit. It corrects release 1.0 after a
release review: `make signoff` now fails when a level fails, `scan_en` is
timed in shift, `rst_n` is registered once at the north end of the spine and
takes the NoC's 450 ps, the worst paths that are not scan paths are reported,
and the SRAM power is stated in both of its parts (`doc/release_notes.rst`).

Two `make signoff` runs from clean checkouts, each placed where the sign-off
command finds the locked limits so that its lock check applies, built both
levels from the RTL and gave `SIGNOFF PASS msc_slice` and `SIGNOFF PASS
msc_top` with the lock check passing and every project check passing on the
same layouts: the record run, `SIGNOFF_FLAGS="--record -j 12"` on commit
`0a0270c`, which wrote `runs/signoff.csv`, and the release run,
`SIGNOFF_FLAGS="--release -j 12"` on commit `2b96206`, which found all 27
recorded figures of each level as recorded, left nothing not run and took
55.5 minutes (`runs/release_1.1.rst`). CI (`.ci/run`) on a clean clone of
`2b96206` with an empty `HOME` ended `13 passed, 0 failed` in 12.0 minutes.
Between `0a0270c` and this commit only documents, pictures and run records
changed; both runs rebuilt the same routed DEFs. `signoff/pending` is empty.
Release 1.0's figures stay in `runs/release_1.0.rst`.

The RTL was frozen at commit `3193d07`. Two changes came after it. The config
unit takes a response's acceptance from a register at each response port
stage, one cycle later, since the top's worst setup path ran from the
`noc{1,3}_rsp_ready` inputs to `u_cfg.pending` (`9a3c0ee`, release 1.0).
The top registers `rst_n` once at the north end of the spine and resets its
port stages, its config unit and the four slices from that register
(`834491e`, release 1.1, for the release review): the pin had been required
250 ps after the clock, which the SoC's other reset loads could not meet.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold, with 27 ps setup and 8 ps hold uncertainty and 5% OCV, on
extracted parasitics. The SRAMs have only a typical timing view and a stated
power, so figures through them, the drop and the power are estimates. Every
figure below is from the release 1.1 record run on `0a0270c` unless its row
says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| read hits per 1,000 cycles, each slice | at least 1,000 | 1,000 | top sign-off, bench `+test=workload` |
| read-hit latency | at most 9 cycles | 6 | top sign-off, bench `+test=workload` |
| codec stream latency | at most 5 cycles | 2 | top sign-off, bench `+test=workload` |
| slice setup / hold | at least 0 | +14.0 / +7.0 ps | slice sign-off |
| slice setup, worst path that is not a scan path | at least 0 | +21.9 ps (`u_miss` entry valid to request data) | slice sign-off, `setup.rpt` |
| top setup / hold | at least 0 | +33.7 / +9.3 ps | top sign-off |
| top setup, worst path that is not a scan path | at least 0 | +33.7 ps, the worst path itself (`dram0_wb_ready` to `u_wb0`) | top sign-off |
| top clock slew, typical corner | at most 60 ps | 25.3 ps | top sign-off |
| top port register skew | at most 45.45 ps | 7.2 ps | top sign-off |
| slice static IR drop | at most 1.0% | 0.80% VDD, 0.82% VSS (estimate) | slice sign-off |
| top static IR drop | at most 2.0% | 0.71% VDD, 0.75% VSS (estimate) | top sign-off |
| IR drop summed over both levels | at most 3% | 1.51% VDD, 1.57% VSS (estimate) | `make check-ir` |
| slice power, workload | none | 97.1 mW (estimate) | slice sign-off |
| power, workload, whole subsystem | none | 417.2 mW (estimate), by group in `doc/power_by_group.rst` | top sign-off |
| flat timing, four contexts, both modes | at least 0 | setup +26.3 ps at the slice pins, +15.0 ps over all paths (not a scan path); hold +9.4 ps | `make check-flat` |
| `scan_en` in shift, farthest scan flop | at least 0 | +2588.2 ps, worst slew 215.8 ps at a scan flop | `make check-flat`, shift |
| skew across the slice pins, flat | at most 45.45 ps | 18.9 to 20.4 ps, worst of each slice | `make check-port-clocks` |
| slice cells, placed | 26,000 planned, corrected to 31,400 | 31,418 (34,442 routed) | record run's layout |
| top cells, placed | 16,000 planned, corrected to 46,500 | 45,824 (48,842 routed, 2,973 of them hold buffers) | record run's layout, `make top-hold-classes` |
| slice die area | at most 36,500 um2 | 36,465 um2 | slice sign-off, goal |
| top die area | at most 223,000 um2 | 222,838 um2 | top sign-off, goal |
| slice outline | about 1:1.5, 46% starting utilization | 155.952 x 233.82 um, 46.7% | `make check-outline` |
| channel between stacked slices | at most 12 um | 8.1 um | `make check-floorplan` |
| SLVT share | at most 25% of cells | 0% | `make check-slvt` |
| line and branch coverage | at least 90% | 100% of 550 lines and 259 branches (top), 100% of 495 and 230 (slice) | sign-off of each level |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 | sign-off of each level |
| whole sign-off run time | none | slice 13.1 min, top 29.0 min, whole `make signoff` 50.3 min; release run on `2b96206`: 17.4, 28.6 and 55.5 min | record and release runs, 12 cores |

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
  `runs/flat_ports_before.rst`, `runs/flat_ports_after.rst` and
  `runs/flat_ports_1.1.rst`)
- synthesis of both levels and equivalence of the synthesized and placed
  netlists to the RTL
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
  stock blocks break too (`runs/release_1.1.rst`).
- On the release 1.1 layout, `scan_out[0]` of `u_slice2` uses 725.0 ps
  outside the slice, 10.0 ps over its budget, on a scan path; its flat setup
  slack is +26.3 ps (`runs/flat_ports_1.1.rst`). In release 1.0 it was
  `scan_in[0]` of `u_slice3`, 2.7 ps over. The budgets stand, since the
  rebudget is made once.
- The SRAMs' power counts twice in sign-off, the model's 50.2 mW a slice and
  the stated 28 mW, so the drop, the bump plan and the subsystem's power are
  conservative against the stated figure.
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
  top's pin with its 450 ps, `scan_en` reaches the slice pins 961 to 1372 ps
  after the slices' mean clock, within the slice's 2775 ps shift budget.

## Building

    make synth              # both levels
    make flow-msc_slice     # slice floorplan to GDS, stage by stage
    make abstract-msc_slice # the slice's LEF and Liberty views
    make flow-msc_top       # the top, from the slice's views
    make handoff            # GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff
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
