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
verification notes in [doc/verification.rst](doc/verification.rst) and the
design review table in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The slice partition is: its whole sign-off
run gives `SIGNOFF PASS msc_slice` on the layout of commit `aed091b`. The
top's whole sign-off run on the layout of commit `525ed4a`, with the
configuration, bench and bump list of commit `29a554e`, gives `SIGNOFF FAIL
msc_top`: 27 checks pass, among them setup and hold in both modes at every
corner, port buffers, DRC, LVS and routing, and two fail. The clock slew at
the typical corner reaches 61.1 ps at 17 port registers (at most 60), and the
static drop is 3.98% on VDD and 4.72% on VSS (at most 2%). Both stand in
`signoff/pending`, with the drop summed over both levels. The run wrote the
top's figures to `runs/signoff.csv`.

The RTL is frozen at commit `3193d07`; a later RTL change needs a reason from
a report, a review or a failing test. Frozen, it places at 31,513 slice cells
in an outline of 155.952 x 233.82 um and 46,484 top cells.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold, with 27 ps setup and 8 ps hold uncertainty and 5% OCV, on
extracted parasitics unless the row says placement. The SRAMs have only a
typical timing view and a stated power, so figures through them and the drop
are estimates.

| target | limit | measured | run and commit |
|---|---|---|---|
| read hits per 1,000 cycles, each slice | at least 1,000 | 1,000 | bench `+test=workload`, `3193d07` |
| read-hit latency | at most 9 cycles | 6 | bench `+test=workload`, `3193d07` |
| codec stream latency | at most 5 cycles | 2 | bench `+test=workload`, `3193d07` |
| slice setup / hold | at least 0 | +14.8 / +6.8 ps | slice sign-off, `aed091b` |
| slice static IR drop | at most 1.0% | 0.80% VDD, 0.82% VSS (estimate) | slice sign-off, `aed091b` |
| slice power, workload | none | 97.0 mW (estimate) | slice sign-off, `aed091b` |
| top setup / hold | at least 0 | +4.7 / +6.9 ps | top sign-off, layout of `525ed4a` |
| top clock slew, typical corner | at most 60 ps | 61.1 ps at 17 of 9,030 pins | top sign-off, `525ed4a` |
| top static IR drop | at most 2.0% | 3.98% VDD, 4.72% VSS (estimate) | top sign-off, layout of `525ed4a` |
| IR drop summed over both levels | at most 3% | 4.78% VDD, 5.55% VSS (estimate) | `make check-ir` |
| power, workload, whole subsystem | none | 419.1 mW (estimate) | top sign-off, `525ed4a` |
| flat timing, four contexts, both modes | at least 0 | setup +37.4 ps, hold +14.4 ps | `make check-flat`, slice `aed091b`, top `525ed4a` |
| placed setup slack, both levels | no worse than -45 ps | slice +27.2, top +55.7 ps | `6db7237`, `4f33ecc` |
| slice cells, placed | 26,000 planned, corrected to 31,400 | 31,513 (33,452 routed) | `runs/msc_slice_route.rst` |
| top cells, placed | 16,000 planned, corrected to 46,500 | 46,484 (60,893 routed) | `runs/msc_top_route.rst`, `4f33ecc` |
| slice outline | about 1:1.5, 46% starting utilization | 155.952 x 233.82 um, 46.7% | `make check-outline` |
| channel between stacked slices | at most 12 um | 8.1 um | `make check-floorplan` |
| SLVT share | at most 25% of cells | 0% | `make check-slvt` |
| line and branch coverage | at least 90% | 100% and 100% | `--only bench,coverage,mutants`, `7265e8a` |
| mutants caught | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 | top sign-off; slice `--only bench,coverage,mutants`, `7265e8a` |

## Closed and open

Closed:
- specification, interface, integration and verification notes, and the
  design review table with the second review's four cases
- the two protocol models of the miss handling (`make model`), aligned with
  the RTL's own choices
- full RTL of both levels with the project's SRAM models, frozen at `3193d07`
- the self-checking testbench with its reference model: 12 runs, passing,
  with coverage and mutants above their bars; each surviving mutant is
  answered in the verification notes
- constraints by mode and level; synthesis of both levels; equivalence of the
  synthesized and placed slice netlists to the RTL
- the slice from floorplan to GDS and its abstract, signed off
- the top from floorplan to GDS on the slice's one abstract, with a buffer at
  every port, and its whole sign-off run with each miss listed
- the project's own checks on the routed levels: scan shift through all 20
  chains, four-state reset, flat timing in both modes at both corners, port
  register clocks, outline, SLVT share and routing layers pass

Open:
- the top's clock slew on one leaf of port registers, and its drop on VDD,
  which also puts the drop summed over both levels above 3%
- the one rebudget of the slice port budgets from the flat timing table
- the SRAMs are empty cells in both GDS files, because the kit has no SRAM
  layout, and the top's DRC ran on 450 of its 2,250 windows

## Building

    make synth              # both levels
    make flow-msc_slice     # slice floorplan to GDS, stage by stage
    make abstract-msc_slice # the slice's LEF and Liberty views
    make flow-msc_top       # the top, from the slice's views
    make handoff            # GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff
    make signoff            # both levels to GDS, sign-off of each, then the project's own checks
    make model              # the protocol models (needs the rumur package)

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
Verilator serve for pictures, the GDS merge and the bench under sign-off. The
protocol models need Debian's `rumur` package.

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
| `doc/` | specification, interface, integration and verification notes, design review |
