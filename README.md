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

Release 1.0 is declared at this commit, and both levels are signed off. One
`make signoff SIGNOFF_FLAGS="--record -j 12"` run from a clean checkout of
commit `561da51` built both levels from the RTL and gave `SIGNOFF PASS
msc_slice` and `SIGNOFF PASS msc_top`, and every project check passed on the
same layouts. It wrote both levels' figures to `runs/signoff.csv`. The
release run, `make signoff SIGNOFF_FLAGS="--release -j 12"` from a clean
checkout of commit `7a7f7af`, which holds that record, gave `SIGNOFF PASS` at
both levels with the release bars, every figure the same as recorded, and
every project check passing (`runs/release_1.0.rst`). Both runs rebuilt the
same routed layouts. Between `561da51` and this commit only documents and run
records changed. `signoff/pending` is empty.

The RTL was frozen at commit `3193d07`. One change came after it, for a
reason from a sign-off report: the config unit takes a response's acceptance
from a register at each response port stage, one cycle later, since the
top's worst setup path ran from the `noc{1,3}_rsp_ready` inputs at the north
edge to `u_cfg.pending` in the middle of the spine (`9a3c0ee`).

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold, with 27 ps setup and 8 ps hold uncertainty and 5% OCV, on
extracted parasitics. The SRAMs have only a typical timing view and a stated
power, so figures through them, the drop and the power are estimates. Every
figure below is from the record run on `561da51` unless its row says
otherwise.

| target | limit | measured | run |
|---|---|---|---|
| read hits per 1,000 cycles, each slice | at least 1,000 | 1,000 | top sign-off, bench `+test=workload` |
| read-hit latency | at most 9 cycles | 6 | top sign-off, bench `+test=workload` |
| codec stream latency | at most 5 cycles | 2 | top sign-off, bench `+test=workload` |
| slice setup / hold | at least 0 | +14.0 / +7.0 ps | slice sign-off |
| top setup / hold | at least 0 | +25.8 / +2.7 ps | top sign-off |
| top clock slew, typical corner | at most 60 ps | 25.1 ps | top sign-off |
| top port register skew | at most 45.45 ps | 7.4 ps | top sign-off |
| slice static IR drop | at most 1.0% | 0.80% VDD, 0.82% VSS (estimate) | slice sign-off |
| top static IR drop | at most 2.0% | 0.64% VDD, 0.75% VSS (estimate) | top sign-off |
| IR drop summed over both levels | at most 3% | 1.43% VDD, 1.57% VSS (estimate) | `make check-ir` |
| slice power, workload | none | 97.1 mW (estimate) | slice sign-off |
| power, workload, whole subsystem | none | 417.3 mW (estimate) | top sign-off |
| flat timing, four contexts, both modes | at least 0 | setup +29.4 ps, hold +8.3 ps | `make check-flat` |
| skew across the slice pins, flat | at most 45.45 ps | 13.2 to 17.3 ps, worst of each slice | `make check-port-clocks` |
| slice cells, placed | 26,000 planned, corrected to 31,400 | 31,418 (34,442 routed) | record run's layout, `make check-slvt` count routed |
| top cells, placed | 16,000 planned, corrected to 46,500 | 46,055 (50,332 routed, 3,889 of them hold buffers) | record run's layout, `runs/msc_top_route.rst` |
| slice die area | at most 36,500 um2 | 36,465 um2 | slice sign-off, goal |
| top die area | at most 223,000 um2 | 222,838 um2 | top sign-off, goal |
| slice outline | about 1:1.5, 46% starting utilization | 155.952 x 233.82 um, 46.7% | `make check-outline` |
| channel between stacked slices | at most 12 um | 8.1 um | `make check-floorplan` |
| SLVT share | at most 25% of cells | 0% | `make check-slvt` |
| line and branch coverage | at least 90% | 100% of 548 lines and 259 branches (top), 100% of 495 and 230 (slice) | sign-off of each level |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 | sign-off of each level |
| whole sign-off run time | none | slice 20.3 min, top 37.8 min | record run, 12 cores |

## Closed and open

Closed:
- specification, interface, integration, verification and release notes,
  and the design review table with its cases
- the two protocol models of the miss handling (`make model`)
- full RTL of both levels with the project's SRAM models
- the self-checking testbench with its reference model: 12 runs, passing,
  with coverage and mutants above their bars; each surviving mutant is
  answered in the verification notes
- constraints by mode and level, with the one rebudget of the slice port
  budgets (`constraints/msc_slice.func.sdc`, `runs/flat_ports_before.rst`
  and `runs/flat_ports_after.rst`)
- synthesis of both levels and equivalence of the synthesized and placed
  netlists to the RTL
- both levels from floorplan to GDS, signed off at both levels by one
  `make signoff` run from a clean checkout, and by the release run
- the project's own checks on the routed levels: floorplan, pin sides and
  stream pin alignment, scan shift through all 20 chains, four-state reset,
  flat timing in both modes at both corners, skew across the slice pins,
  the drop summed over both levels, outline, SLVT share and routing layers
- the hand-off views (`make handoff`)

Open, and known limits:
- The SRAMs are empty cells in both GDS files, because the kit has no SRAM
  layout, and their timing view is typical only.
- Sign-off's DRC ran on the windows that the command drew, 77 of the
  slice's 384 and 450 of the top's 2,250, and left out markers in rules that
  stock blocks break too (`runs/release_1.0.rst`).
- After the top was rebuilt on the rebudgeted slice, `scan_in` of `u_slice3`
  uses 682.7 ps outside the slice, 2.7 ps over its budget; its flat setup
  slack is +31.1 ps (`runs/flat_ports_after.rst`).
- The top's hold slack at the fast corner is +2.7 ps, on an input port path
  (`noc2_req_id[5]` into `u_req2`).
- When no sign-off run of the slice is in place, the top's drop check gives
  the slices no power and still passes, without a note. `make signoff` runs
  the slice first, so its figures stand. This is noted in
  `runs/msc_top_route.rst`.
- The drop check draws each slice's current along its midline
  (`runs/msc_top_ir.rst`).
- The flow's timer reads the top's output ends 25 to 89 ps worse than
  sign-off, and the ECO's closing report still uses the router's own
  extraction (`runs/msc_top_correlation.rst`).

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
