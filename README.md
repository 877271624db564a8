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

<img src="doc/images/top_placed.png" width="320" alt="msc_top placed: four slices around the spine">

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are placed at full size from one
slice partition, and the layout flows go on through clock tree and routing to
GDS. No whole sign-off run has passed yet. The open items stand in
`signoff/pending` and in the table below.

## Targets and results

Figures are from the runs named; the bench figures are from commit `3193d07`
and the layout figures from the commits that `runs/runs.rst` gives. Timing is at the slow corner (SS, 0.63 V, 100 C) with 27 ps setup
uncertainty and 5% OCV. The SRAMs have only a typical timing view (10% derate),
so SRAM-path figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| read hits per 1,000 cycles, each slice | at least 1,000 | 1,000 | bench `+test=workload` |
| read-hit latency | at most 9 cycles | 6 | bench `+test=workload` |
| codec stream latency | at most 5 cycles | 2 | bench `+test=workload` |
| slice setup slack at placement | no worse than -45 ps | +27 ps | `make flow-msc_slice-place` |
| top setup slack at placement | no worse than -45 ps | +24.8 ps | `make flow-msc_top-place` |
| slice placed cells | 26,000 planned, corrected to 31,400 | 31,408 | `runs/msc_slice_place.rst` |
| slice outline | about 1:1.5, 46% starting utilization | 155.952 x 233.82 um, 46.7% | `make check-outline` |
| channel between stacked slices | at most 12 um | 8.1 um | `make check-floorplan` |
| SLVT share | at most 25% of cells | 0% | `make check-slvt` |
| static IR drop, top + slice | at most 3% per rail | not measured yet | `make check-ir` |
| mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 (open) | `signoff run ... --only mutants` |
| line and branch coverage | 90% | passes | `signoff run ... --only coverage` |

## Closed and open

Closed:
- specification, interface, integration notes and the design review table
- the two protocol models of the miss handling (`make model`)
- full RTL of both levels, with the project's SRAM models
- self-checking testbench with reference model, 12 runs, passing on the RTL
- constraints by mode and level, synthesis of both levels, equivalence of the
  synthesized and placed slice netlists to the RTL
- floorplan, pins, power grid, scan and placement of both levels

Open:
- 25 of 30 mutants caught (26 needed)
- clock tree, routing and GDS are scripted for both levels but not yet signed
  off; no whole `signoff run` has passed
- flat timing with extracted parasitics and the one rebudget
- static IR drop over both levels

## Building

    make synth              # both levels
    make flow-msc_slice     # slice floorplan to GDS, stage by stage
    make abstract-msc_slice # the slice's LEF and Liberty views
    make flow-msc_top       # the top, from the slice's views
    make signoff            # every level from a clean checkout, then sign-off and the project's checks
    make model              # the protocol models (needs the rumur package)

The test command, which CI runs through `.ci/run`, is:

    make test

It synthesizes both levels, proves the netlists equal to the RTL, runs the
bench with its mutants, places both levels, proves the placed slice equal to
the RTL, runs the early sign-off on each placed level and holds the placement
to the floorplan, scan and outline targets. It ends with a line
`N passed, N failed`.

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
| `doc/` | specification, interface, integration notes, design review |
