Release 1.5 sign-off
====================

Release 1.5 adds the 256-row derivative (``msc_slice_x4``, ``msc_top_x4``)
beside the 1.1 GHz base, ECO 1 and the 1.2 GHz grade. Eight levels were
built and signed off from a clean checkout placed where the sign-off command
finds the locked limits, in a new build folder, with the sign-off command's
12 cores and the flow's pinned thread counts.

Record run
----------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` on ``6eae97e`` built every
level from the RTL, signed off the eight levels in order and wrote their
figures to ``runs/signoff.csv``, in 188 minutes (173 of them sign-off and
checks):

::

   SIGNOFF PASS msc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS msc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msc_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msc_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msc_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS msc_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS msc_slice_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS msc_top_x4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: sign-off runs and checks took 173 minutes
   make signoff: failed: checks-1200(exit 2)

Every project check of the four sets passed but one: ``check-pin-compat-top``
in the grade's set stopped with "cannot read build/msc_top/abstract/msc_top.lef",
because ``make signoff`` builds no view of the base top and the check did not
ask for one. Its recipe now builds both tops' views first (the commit after
this record); run by hand in the same checkout and build with that recipe, it
passed: "PINS PASS: build/msc_top_1200/abstract/msc_top.lef matches
build/msc_top/abstract/msc_top.lef: 5713 pins". ``check-release-1.4`` passed
inside the run: the five netlists and the six routed DEFs of release 1.4 were
rebuilt with the same sums. The derivative's routed DEFs are those of the
working build in which it was closed (sha256 ``1da316ed`` slice, ``2b64269d``
top).

An earlier start of this run from a checkout under ``/var/cache`` found no
locked limits beside it (``lock`` not applicable) and was stopped after its
first level; the run above is the one recorded.

No release run of release 1.5 has been made.

The derivative against the 1.1 GHz base
---------------------------------------

All columns from the record run's sign-off reports on ``6eae97e`` (Vt counts
from its routed DEFs, fill, taps and decaps left out). Timing at SS for
setup and FF for hold; power, drop and figures through the SRAMs rest on
their typical-only models and stated power, so they are estimates.

========================  =================================  =================================================  =================================  =================================================
figure                    msc_slice                          msc_slice_x4                                       msc_top                            msc_top_x4                                       
========================  =================================  =================================================  =================================  =================================================
die (um)                  155.952 x 233.820                  202.608 x 304.020                                  449.280 x 495.990                  542.592 x 636.390                                
die area                  36,465 um2                         61,597 um2                                         222,838 um2                        345,300 um2                                      
cells placed              31,945                             33,193                                             47,395                             49,636                                           
cell area                 4,994 um2                          5,179 um2                                          6,600 um2                          6,794 um2                                        
cells by Vt               L 9,830 (30.8%), R 22,115 (69.2%)  L 13,005 (39.2%), R 19,810 (59.7%), SL 378 (1.1%)  L 8,922 (18.8%), R 38,473 (81.2%)  L 11,731 (23.6%), R 37,801 (76.2%), SL 104 (0.2%)
setup slack SS            +3.1 ps                            +4.8 ps                                            +33.1 ps                           +9.6 ps                                          
hold slack FF             +2.8 ps                            +4.3 ps                                            +5.3 ps                            +5.3 ps                                          
power                     48.19 mW                           64.91 mW                                           209.46 mW                          278.95 mW                                        
of which SRAMs            34.98 mW                           50.75 mW                                           192.77 mW                          259.65 mW                                        
of which leakage          2.08 mW                            2.09 mW                                            0.02 mW                            0.02 mW                                          
static drop VDD / VSS     0.53 / 0.59%                       0.67 / 0.71%                                       1.07 / 0.99%                       0.72 / 0.70%                                     
clock latency (sign-off)  299.8 ps                           261.8 ps                                           543.6 ps                           514.8 ps                                         
clock skew / port skew    33.9 / 19.8 ps                     44.0 / 22.9 ps                                     18.9 / 12.6 ps                     21.0 / 12.0 ps                                   
clock slew                36.5 ps                            44.9 ps                                            30.2 ps                            33.1 ps                                          
========================  =================================  =================================================  =================================  =================================================

Goals of the derivative: die 61,597 of 65,000 um2 and 345,300 of 365,000
um2, power 64.9 of 75 mW and 279.0 of 328 mW, 1,000 read hits per 1,000
cycles, hit latency 6 of 9 and stream latency 2 of 5 cycles. The drop summed
over both levels is 1.39% on VDD and 1.41% on VSS (base 1.59% and 1.58%),
against 3% (``make check-ir``).

From the project's checks in the run (``make checks-x4``; the base's from
``make checks``):

=====================================  ===================  =====================  ===================  ===================
figure                                 msc_slice            msc_slice_x4           msc_top              msc_top_x4
=====================================  ===================  =====================  ===================  ===================
clock insertion, mean at SS            301.0 ps             265.0 ps               543.5 ps             514.8 ps
clock gates (RTL's and copies)         1,063                972                    305                  305
worst gating setup SS / hold FF        +20.6 / +29.8 ps     +12.1 / +45.5 ps       +84.5 / +39.8 ps     +40.3 / +32.2 ps
worst SRAM enable, gating setup SS     +43.6 ps             +12.1 ps               n/a                  n/a
SLVT cells                             0                    378 (1.1%)             0                    104 (0.2%)
flat timing, func setup / hold         +27.7 / +11.0 ps     +6.7 / +12.0 ps
skew across the slice pins, flat       28.2 ps              40.0 ps (limit 45.45)
=====================================  ===================  =====================  ===================  ===================

Worst setup path by class, in the flow's own extraction at SS (``make
classes-x4-final`` and the same script on the base's routed levels):

=======================================  ========  ========
class                                    base      x4
=======================================  ========  ========
T stage: tag read to compare and hit     +65.0     +15.9
T stage: data select                     +216.9    +118.4
group tag read into the miss entries     +49.0     +14.1
SRAM enables and addresses from D        +43.6     +12.1
slice input ports                        +2.9      +5.1
slice output ports                       +12.5     +5.1
top: NoC links to slices 2 and 3         +113.3    +9.5
top: NoC links from slices 2 and 3       +153.3    +88.9
top: DRAM links to slices 0 and 1        +126.8    +22.2
top: DRAM links from slices 0 and 1      +147.0    +86.4
top: scan wires to slices 2 and 3        +33.4     +48.7
top: scan wires from slices 2 and 3      +17.1     +40.1
=======================================  ========  ========

Scan wires to slices 2 and 3, pin to pin at SS (``make scan-wires-x4``):
118.3 to 143.6 ps over the 16 wires, slack +38.3 ps at least; the base's
wire to ``u_slice3`` took 223.5 ps.

Where the derivative's slack went: the slice is 30% larger on a side, so the
tag block's far pins, the data columns and the stream over column C cost
time that the base's smaller outline did not; SLVT on failing paths (1.1%)
and the repair's higher price of speed bought it back (``runs/x4_layouts.rst``).
The derivative slice's clock skew is 44.0 ps of 45.45 ps.

After the rebudget
------------------

``runs/flat_ports_x4_after.rst`` (``make flat-table-x4-after`` on this run's
flat timing). Three port groups use more than their outside budget in one
context, with positive flat slack: ``noc_req_valid`` of ``u_slice2`` and
``u_slice3`` (595.6 and 605.0 ps against 560, +11.0 and +6.7 ps) and
``dram_cmd_ready`` of ``u_slice0`` (557.9 ps against 520, +17.6 ps). The
rebudget is made once, so the budgets stand.
