Release 1.1 sign-off
====================

Release 1.1 was built and signed off twice from clean checkouts, each in a
new build folder, with the sign-off command's 12 cores and the flow's pinned
thread counts (8 for the slice's stages, 6 for the top's). Both checkouts
stood where the sign-off command finds the locked limits, so its lock check
compared them in both runs; release 1.0's runs had printed the check as not
applicable.

- The record run, ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on
  ``0a0270c``, built both levels from the RTL, signed off the slice and then
  the top, wrote both levels' figures to ``runs/signoff.csv`` and ran the
  project's checks on the same layouts.
- The release run, ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on
  ``2b96206``, the commit that adds that record, did the same with the
  release bars, which compare every figure with that record and allow no
  open item.

Between ``0a0270c`` and ``2b96206`` only documents, pictures and run records
changed. Both runs rebuilt the same routed DEFs, the slice's (sha256 ``3a5a9f53...``, the
same as release 1.0's) and the top's (``b6ed0838...``), which are also those
of the incremental build in the working tree.

A failing run
-------------

``make signoff`` used to print each level's exit status and end 0 whatever
the verdicts. It now runs both levels and the project's checks past a failure
and ends non-zero if any failed. Given an unreadable slice configuration, on
the layouts above, it ended so:

::

   make signoff SIGNOFF_SLICE=tests/cases/signoff_unreadable.toml SIGNOFF_FLAGS="--only lock,design --out build/signoff_status"
   SIGNOFF ERROR: tests/cases/signoff_unreadable.toml: Illegal character '\n' (at line 2, column 33)
   SIGNOFF PARTIAL msc_top (not signed off): 2 passed; not run: ...
   ...                               (every project check passed)
   make signoff: failed: msc_slice(exit 2)
   make exit 2

Before the record run, a whole run in the working tree failed the slice's
``sdc`` check: ``scan_en: [0, 2.775] ns against the mean clock arrival at SS
(min at most 0, max at least 3.5)``. The slice's configuration listed
``scan_en``'s shift budget after the shift entry for every port, and sign-off
lets a later entry only raise a budget. Moved ahead of it (``50a80a0``), the
check passed. That run's ``make signoff`` ended with ``failed:
msc_slice(exit 1) msc_top(exit 1)``, the top failing its ``levels`` check on
the slice's verdict, which is the exit status that this release asked for.

Record run
----------

::

   SIGNOFF PASS msc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slice excerpts:

::

   pass lock: 2 of 2 items passed
   pass setup/func/SS: 0.013958 ns (at least 0), scan_in[2] to u_cfg.in_addr[2]$_DFF_P_/SI
   pass hold/func/FF: 0.006964 ns (at least 0), dram_fill_data[152] to u_fill.u_fill.main_data[152]$_DFFE_PP_/D
   pass setup/shift/SS: 1.1788 ns (at least 0), dram_cmd_ready to u_miss.u_cmd_skid.spare_valid$_SDFF_PP0_/D
   pass clocks port_skew/func/SS/clk: 0.01745 ns (at most 0.04545); slew/func/TT: 34.961 ps (at most 60)
   pass ir drop/VDD: 0.79629 % (at most 1), 5.57 mV at gen_sub[6].u_tag.u_ram (35.261, 88.512)
   pass ir drop/VSS: 0.82043 % (at most 1), 5.74 mV at gen_sub[4].u_tag.u_ram (35.261, 111.072)
   pass power total: 97.13 mW on the run test=workload,seed=1, mode func, corner TT
   pass coverage lines 495 of 495, branches 230 of 230
   pass mutants all: 29 of 30 caught (1 others proved equivalent, 1 set aside); control: 20 of 20
   pass drc deck: ran 258 rules
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
        note: 38714 markers lie in 12 rules that stock blocks break too, and are not judged
   pass lvs opens: 0 of 37561 nets open
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   pass goals die_area_um2: 36465 (at most 36500)

The slice's ``setup.rpt`` lists its five worst func paths at the slow corner.
The second, +21.9 ps from ``u_miss.gen_entry[1].valid$_SDFFE_PP0P_`` to
``u_lookup.u_request.main_data[231]$_DFFE_PP_`` D, is the worst that is not a
scan path.

Top excerpts:

::

   pass lock: 2 of 2 items passed
   pass setup/func/SS: 0.033713 ns (at least 0), dram0_wb_ready to u_wb0.main_data[234]$_DFFE_PP_/D
   pass hold/func/FF: 0.009303 ns (at least 0), noc2_req_data[16] to u_req2.main_data[16]$_DFFE_PP_/D
   pass output_hold/func/FF: 0.044109 ns (at least 0), u_rsp0.main_data[39]$_DFFE_PP_/QN to noc0_rsp_data[39]
   pass setup/shift/SS: 2.5898 ns (at least 0), scan_en to u_slice3/scan_en
   pass clocks slew/func/TT: 25.325 ps (at most 60), u_req3.spare_data[142]$_DFFE_PP_/CLK; 0 of 9035 pins over
   pass clocks port_skew/func/SS/clk: 0.0052379 ns (at most 0.04545), 0 of 6773 port registers over
   pass ir drop/VDD: 0.714 % (at most 2), 5 mV at input262 (21.951, 489.51)
   pass ir drop/VSS: 0.75371 % (at most 2), 5.28 mV at u_slice1 (365.256, 369.249)
   pass power total: 417.2 mW on the run test=workload,seed=1, mode func, corner TT
        note: each msc_slice counts with the 97.13 mW of its own run
   pass coverage lines 550 of 550, branches 259 of 259
   pass mutants all: 28 of 30 caught; control: 19 of 20 caught (1 others proved equivalent)
   pass drc deck: ran 258 rules
        note: the deck ran on 450 of the die's 2250 windows; --seed draws others
        note: 597590 markers lie in 15 rules that stock blocks break too, and are not judged
   pass lvs opens: 0 of 55131 nets open
   pass levels msc_slice: build/signoff/msc_slice/report.json says PASS
   pass goals die_area_um2: 2.2284e+05 (at most 2.23e+05)

The top's worst func path at the slow corner, +33.7 ps from
``dram0_wb_ready`` into ``u_wb0``, is not a scan path. The next in its
``setup.rpt``, +33.9 ps, is (``scan_in[18]`` into ``u_slice3``). In shift the
worst setup path is now ``scan_en`` into ``u_slice3``, +2589.8 ps, where
release 1.0 held ``scan_en`` constant. The top's three surviving mutants are
those answered in *Verification*, Surviving mutants (3, 19 and 110).
The slice's run took 13.1 minutes and the top's 29.0, by their last checks'
times, and the whole ``make signoff`` 50.3 minutes, from the RTL.

Project checks
--------------

``make signoff`` ran the project's checks on the layouts that the two
sign-off runs had judged: the floorplan check on the placed levels, the
outline check on the slice's floorplan, the four-state check on the RTL, and
the others on the routed levels, the worst-path check with each level's
sign-off parasitics:

::

   31115 passed, 0 failed            (floorplan, slice)
   19018 passed, 0 failed            (floorplan, top)
   SCAN PASS: 4 chains shift, longest 1549 flops
   SCAN PASS: 20 chains shift, longest 2259 flops
   FOURSTATE PASS: no control output unknown at 4773 edges after reset
   FLAT PASS: func SS: 6972 slice pins in 4 contexts, worst setup slack 26.3 ps at u_slice2/scan_out[0], worst hold slack 28.2 ps at u_slice1/ft_in_data[54], worst path that is not a scan path 15.0 ps from u_slice2/u_miss.gen_entry[1].valid$_SDFFE_PP0P_/QN to u_slice2/u_lookup.u_request.main_data[231]$_DFFE_PP_/D
   FLAT PASS: func FF: 6972 slice pins in 4 contexts, worst setup slack 191.5 ps at u_slice3/scan_in[0], worst hold slack 9.4 ps at u_slice3/dram_wb_data[207]
   FLAT PASS: shift SS: 6972 slice pins in 4 contexts, worst setup slack 2588.2 ps at u_slice3/scan_en, worst hold slack 28.2 ps at u_slice1/ft_in_data[54], scan_en latest at 2788.6 ps at u_slice3/u_wbgather.u_wb.spare_data[254]$_DFFE_PP_/SE (slack 2590.0 ps), worst SE slew 215.8 ps
   FLAT PASS: shift FF: 6972 slice pins in 4 contexts, worst setup slack 3535.1 ps at u_slice3/scan_en, worst hold slack 9.4 ps at u_slice3/dram_wb_data[207], scan_en latest at 1689.3 ps at u_slice3/u_wbgather.u_wb.spare_data[254]$_DFFE_PP_/SE (slack 3536.1 ps), worst SE slew 117.9 ps
   PATHS PASS: msc_slice func SS: worst setup path 14.3 ps from scan_in[2] to u_cfg.in_addr[2]$_DFF_P_/SI, worst path that is not a scan path 21.8 ps from u_miss.gen_entry[1].valid$_SDFFE_PP0P_/QN to u_lookup.u_request.main_data[231]$_DFFE_PP_/D
   PATHS PASS: msc_top func SS: worst setup path 25.9 ps from u_slice2/scan_out[0] to scan_out[12], worst path that is not a scan path 30.3 ps from dram0_wb_ready to u_wb0.main_data[234]$_DFFE_PP_/D
   OUTLINE PASS: slice 155.95 x 233.82 um, ratio 1:1.499, 25437 cells and macros at 46.7 % of the core
   SLVT PASS: msc_slice 0 of 34442 (0.0 %), msc_top 0 of 48834 (0.0 %)
   LAYERS PASS: msc_slice 37553 routed nets, signals to M6, supply to M6; msc_top 55128 routed nets, signals to M7, supply to M9
   CLOCKS PASS: at most 45.45 ps of skew: u_slice0 insertion 525..554 ps, skew +20.4 ps at rst_n; u_slice1 insertion 524..554 ps, skew +19.6 ps at rst_n; u_slice2 insertion 525..554 ps, skew +19.5 ps at rst_n; u_slice3 insertion 524..553 ps, skew +18.9 ps at rst_n
   IR PASS: summed drop VDD 1.51 %, VSS 1.57 % (msc_slice VDD 0.80 %, VSS 0.82 %; msc_top VDD 0.71 %, VSS 0.75 %)

``runs/flat_ports_1.1.rst`` was generated from this flat timing (``make
flat-table``), and ``doc/power_by_group.rst`` from this run's power figures
(``make power-table``). The top's hold buffers by class (``make
top-hold-classes``): 2,752 on input port paths (1,555 of them on a port's
net), 18 on the streams and 203 on shift paths into SI, 2,973 in all, against
3,889 in release 1.0.

``make check-paths`` reads each level in the project's own session on
sign-off's parasitics. It finds sign-off's worst paths that are not scan paths,
at +21.8 ps against sign-off's +21.9 ps in the slice and at +30.3 ps against
+33.7 ps in the top. On the top's path the loads and slews agree with
sign-off, while single cells read up to 6.6 ps apart (the input port's driver
15.6 against 22.2 ps, the first hold buffer 45.9 against 39.4 ps, an AO33
61.8 against 57.9 ps). Its figures are therefore a cross-check; the sign-off
figures are those of ``setup.rpt``.

Against release 1.0
-------------------

=======================================  =================  =================
figure                                   release 1.0        release 1.1
=======================================  =================  =================
slice setup / hold                       +14.0 / +7.0 ps    +14.0 / +7.0 ps
top setup / hold                         +25.8 / +2.7 ps    +33.7 / +9.3 ps
top setup, not a scan path               not reported       +33.7 ps
flat setup at the slice pins / hold      +29.4 / +8.3 ps    +26.3 / +9.4 ps
top drop, VDD and VSS                    0.64% and 0.75%    0.71% and 0.75%
summed drop, VDD and VSS                 1.43% and 1.57%    1.51% and 1.57%
power, subsystem                         417.3 mW           417.2 mW
top cells, placed and routed             46,055 and 50,332  45,824 and 48,842
top hold buffers                         3,889              2,973
skew across the slice pins               13.2 to 17.3 ps    18.9 to 20.4 ps
``rst_n`` budget at the top              250 ps             450 ps
``rst_n`` used outside the slices        up to 555.0 ps     up to 425.0 ps
``scan_en`` in shift                     case constant      timed, +2588.2 ps
top coverage, lines                      548 of 548         550 of 550
=======================================  =================  =================

The skew across the slice pins rose because the worst pin of each slice is
now ``rst_n``, launched by the reset register at the north end of the spine
rather than taken from a pin with its own budget.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` from a clean checkout of
``2b96206``, in a new build folder, built both levels from the RTL, signed
off the slice and then the top, and ran the project's checks. It ended with
exit 0 after 55.5 minutes (the slice's sign-off 17.4 minutes and the top's
28.6, by their last checks' times):

::

   SIGNOFF PASS msc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS msc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: both sign-off runs and the project checks ended without a failure

Against the record run, ``record`` is now judged at both levels and passes,
and nothing was left not run:

::

   pass lock/files: 0 of 2 locked files are missing or changed
   pass lock/limits: 0 locked limits files of this name are not included
   pass record/listed: 0 figures are not in runs/signoff.csv (--record writes them)
   pass record/measured: 0 recorded figures were not measured
   pass record/setup_slack_ns: 0.013958, recorded as 0.013958 (within 0.0182)     (msc_slice)
   pass record/hold_slack_ns: 0.006964, recorded as 0.006964 (within 0.0182)      (msc_slice)
   pass record/power_mw: 97.13, recorded as 97.13 (within 1.94)                   (msc_slice)
   pass record/setup_slack_ns: 0.033713, recorded as 0.033713 (within 0.0182)     (msc_top)
   pass record/hold_slack_ns: 0.009303, recorded as 0.009303 (within 0.0182)      (msc_top)
   pass record/power_mw: 417.18, recorded as 417.18 (within 8.34)                 (msc_top)

Each level's 27 recorded figures came out equal to the record, and every
sign-off item quoted under *Record run* above read the same in this run. The
routed DEFs were again the slice's ``3a5a9f53...`` and the top's
``b6ed0838...``. Every project check printed the same line as in the record
run, from ``31115 passed, 0 failed`` on the slice's floorplan to ``IR PASS:
summed drop VDD 1.51 %, VSS 1.57 %``. The power table and the flat table,
regenerated from this run's build, equal those committed from the record run
(``doc/power_by_group.rst``, ``runs/flat_ports_1.1.rst``). ``signoff/pending``
is empty.

CI, ``.ci/run`` on a clean clone of ``2b96206`` with an empty ``HOME``, ended
with ``13 passed, 0 failed`` and exit 0 in 12.0 minutes.

Findings
--------

- ``scan_out[0]`` of ``u_slice2`` uses 725.0 ps outside the slice in func,
  10.0 ps over its 715 ps budget, on a scan path, with +26.3 ps of flat setup
  slack (``runs/flat_ports_1.1.rst``). Release 1.0's over-budget pin,
  ``scan_in[0]`` of ``u_slice3``, is within its budget on this layout. The
  rebudget is made once, so the budget stands and the miss is listed here.
- The ``scan_en`` trees are built for slew and fanout, not for delay. The
  top's tree brings ``scan_en`` to the slice pins 961 to 1372 ps after the
  slices' mean clock, within their 2775 ps, and the worst slew at a scan
  flop's enable is 215.8 ps at the slow corner, within the 320 ps that the
  cells allow.
- Without a sign-off run of the slice in place, the top's drop check gives
  the slices no power and passes with no note (``runs/msc_top_route.rst``).
  ``make signoff`` runs the slice first, so the runs above are not affected.
- DRC ran on sampled windows, and the kit has no LVS deck.
