Release 1.0 sign-off
====================

The release layouts were built and signed off twice from clean checkouts,
each in a new build folder, with the sign-off command's 12 cores and the
flow's pinned thread counts (8 for the slice's stages, 6 for the top's).

- The record run, ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on
  ``561da51``, built both levels from the RTL, signed off the slice and then
  the top, wrote both levels' figures to ``runs/signoff.csv`` and ran the
  project's checks on the same layouts.
- The release run, ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on
  ``7a7f7af``, did the same with the release bars, which compare every figure
  with that record and allow no open item.

``--release`` and ``--record`` cannot be given together ("CI and releases
compare figures with the record; write it in a run of your own"), so a first
attempt with both on ``561da51`` stopped after building the layouts. Between
``561da51`` and ``7a7f7af`` only documents and run records changed, and both
runs rebuilt the same routed DEFs, the slice's (sha256 ``3a5a9f53...``) and
the top's (``4a5b14ae...``), which are also those of the layout of
``f74006a`` built incrementally.

Record run
----------

::

   SIGNOFF PASS msc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clean checkout outside the project's
home, where the locked limits have no copy to compare with. The same check
passed in the working tree's run of the slice on this layout.

Slice excerpts:

::

   pass setup/func/SS: 0.013958 ns (at least 0), scan_in[2] to u_cfg.in_addr[2]$_DFF_P_/SI
   pass clocks port_skew/func/SS/clk: 0.01745 ns (at most 0.04545); slew/func/TT: 34.961 ps (at most 60)
   pass ir drop/VDD: 0.79629 % (at most 1), 5.57 mV at gen_sub[6].u_tag.u_ram (35.261, 88.512)
   pass ir drop/VSS: 0.82043 % (at most 1), 5.74 mV at gen_sub[4].u_tag.u_ram (35.261, 111.072)
   pass power total: 97.12 mW on the run test=workload,seed=1, mode func, corner TT
   pass coverage lines 495 of 495, branches 230 of 230
   pass mutants all: 29 of 30 caught (1 others proved equivalent, 1 set aside); control: 20 of 20
   pass drc deck: ran 258 rules
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
        note: 38714 markers lie in 12 rules that stock blocks break too, and are not judged
   pass lvs shorts: 0 shorts
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   pass goals die_area_um2: 36465 (at most 36500)

Top excerpts:

::

   pass setup/func/SS: 0.025838 ns (at least 0), scan_in[15] to u_slice2/scan_in[3]
   pass hold/func/FF: 0.002666 ns (at least 0), noc2_req_id[5] to u_req2.main_data[295]$_DFFE_PP_/D
   pass output_hold/func/FF: 0.042569 ns (at least 0), u_rsp3.main_data[139]$_DFFE_PP_/QN to noc3_rsp_data[139]
   pass clocks slew/func/TT: 25.118 ps (at most 60), u_req3.main_data[84]$_DFFE_PP_/CLK; 0 of 9034 pins over
   pass clocks port_skew/func/SS/clk: 0.0073594 ns (at most 0.04545), 0 of 6783 port registers over
   pass ir drop/VDD: 0.636 % (at most 2), 4.45 mV at input560 (427.653, 489.51)
   pass ir drop/VSS: 0.75371 % (at most 2), 5.28 mV at u_slice1 (365.256, 369.249)
   pass power total: 417.3 mW on the run test=workload,seed=1, mode func, corner TT
        note: each msc_slice counts with the 97.12 mW of its own run
   pass coverage lines 548 of 548, branches 259 of 259
   pass mutants all: 28 of 30 caught; control: 19 of 20 caught (1 others proved equivalent)
   pass drc deck: ran 258 rules
        note: the deck ran on 450 of the die's 2250 windows; --seed draws others
        note: 593550 markers lie in 15 rules that stock blocks break too, and are not judged
   pass lvs opens: 0 of 56621 nets open
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   pass levels msc_slice: build/signoff/msc_slice/report.json says PASS
   pass goals die_area_um2: 2.2284e+05 (at most 2.23e+05)

The top's three surviving mutants are those answered in *Verification*,
Surviving mutants (3, 19 and 110). The slice's run took 20.3 minutes and the top's 37.8,
and the whole ``make signoff`` 67.5 minutes, from the RTL.

Project checks
--------------

``make signoff`` ran the project's checks on the layouts that the two
sign-off runs had judged: the floorplan check on the placed levels, the
outline check on the slice's floorplan, the four-state check on the RTL, and
the others on the routed levels:

::

   31115 passed, 0 failed            (floorplan, slice)
   19018 passed, 0 failed            (floorplan, top)
   SCAN PASS: 4 chains shift, longest 1549 flops
   SCAN PASS: 20 chains shift, longest 2259 flops
   FOURSTATE PASS: no control output unknown at 4580 edges after reset
   FLAT PASS: func SS: 6972 slice pins in 4 contexts, worst setup slack 29.4 ps at u_slice2/scan_in[3], worst hold slack 28.1 ps at u_slice0/ft_in_data[54]
   FLAT PASS: func FF: 6972 slice pins in 4 contexts, worst setup slack 186.1 ps at u_slice3/scan_in[0], worst hold slack 8.3 ps at u_slice2/dram_wb_data[203]
   FLAT PASS: shift SS: 6972 slice pins in 4 contexts, worst setup slack 4001.8 ps at u_slice3/rst_n, worst hold slack 28.1 ps at u_slice0/ft_in_data[54]
   FLAT PASS: shift FF: 6972 slice pins in 4 contexts, worst setup slack 4211.4 ps at u_slice3/rst_n, worst hold slack 8.3 ps at u_slice2/dram_wb_data[203]
   OUTLINE PASS: slice 155.95 x 233.82 um, ratio 1:1.499, 25437 cells and macros at 46.7 % of the core
   SLVT PASS: msc_slice 0 of 34442 (0.0 %), msc_top 0 of 50324 (0.0 %)
   LAYERS PASS: msc_slice 37553 routed nets, signals to M6, supply to M6; msc_top 56619 routed nets, signals to M7, supply to M9
   CLOCKS PASS: at most 45.45 ps of skew: u_slice0 insertion 518..547 ps, skew +13.6 ps at ft_out_data[12]; ... u_slice3 insertion 517..541 ps, skew +17.3 ps at dram_wb_data[149]
   IR PASS: summed drop VDD 1.43 %, VSS 1.57 % (msc_slice VDD 0.80 %, VSS 0.82 %; msc_top VDD 0.64 %, VSS 0.75 %)

The flat table after the rebudget, ``runs/flat_ports_after.rst``, was
generated from this run's flat timing (``make flat-table``), and the same
table from the incremental build of ``f74006a`` is identical. ``make
checks-fail`` rejected every bad input on that build, the port clock
check's 60 ps case among them.

Fill and sign-off time
----------------------

Both levels are filled with the kit's decaps and widest fillers first and the
narrow fillers last:

=========  ===========  ==========  ===================  ===================
level      fill before  fill after  whole run, before    whole run, after
=========  ===========  ==========  ===================  ===================
msc_slice  533,812      189,862     not recorded         20.3 min (record run)
msc_top    2,071,063    552,935     100 and 135 min      37.8 min (record run)
=========  ===========  ==========  ===================  ===================

The earlier top runs were made on another machine with its own core count,
so the times compare only roughly.

Release run
-----------

::

   SIGNOFF PASS msc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS msc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   pass record listed: 0 figures are not in runs/signoff.csv (--record writes them)
   pass record measured: 0 recorded figures were not measured

Both reports carry the release flag. The record check passed its 27 items at
each level, 25 of which compare a recorded figure with the record run's, and
every figure came out the same: setup +14.0 and +25.8 ps, hold +7.0 and
+2.7 ps, and 97.1 and 417.3 mW. The drops are not recorded figures; the ir
check read 0.82% and 0.75% at the worst rail, as in the record run. The project's checks printed the
same result lines as in the record run. The slice's run took 18.9 minutes,
the top's 32.4, and the whole ``make signoff`` 61.5 minutes.

Findings
--------

- After the top was rebuilt on the rebudgeted slice, ``scan_in[0]`` of
  ``u_slice3`` uses 682.7 ps outside the slice in func, 2.7 ps over its
  680 ps budget (``runs/flat_ports_after.rst``), on a scan path. Its flat
  setup slack is still +35.3 ps, since the slice's inside path has that much
  to spare (the group's worst slack, +31.1 ps, is that of ``scan_in[3]``). The
  rebudget is made once, so the budget stands and the miss is listed here.
- The shift tables of ``runs/flat_ports_before.rst`` and
  ``runs/flat_ports_after.rst`` repeat each group's func budget in their
  budget column. In shift every slice port has 3,500 ps outside.
- Without a sign-off run of the slice in place, the top's drop check gave
  the slices no power and passed with no note (``runs/msc_top_route.rst``).
  ``make signoff`` runs the slice first, so the runs above are not affected.
