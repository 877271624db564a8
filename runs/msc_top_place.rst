Top placement at the real clock
===============================

These are the first placements of ``msc_top``: the synthesized top netlist
(31,888 cells, 9,030 registers) with the four slices as hardened blocks, every
flop swapped to a scan flop and stitched into the top's four chains, repaired
at the slow corner against ``constraints/msc_top.func.sdc`` (909 ps, 27 ps setup
uncertainty, 5% OCV). The clock is still ideal, so hold is not looked at here.
The slice enters as the LEF and slow Liberty view that the slice flow wrote from
its own placement. Before those existed we used a stand-in abstract of the
planned outline with fixed pin timing.

Floorplan
---------

The slice abstract of the routed four-entry slice is 155.952 x 233.82 um (the
first placements below ran on an abstract of 162 x 243 um). The die follows
from it:

- Width: 2 x 6 um margin + 2 x 155.952 um + 125 um spine = 448.904 um, rounded
  up to a multiple of 0.432 um, so that one x grid serves M3 and M5 after MY,
  gives 449.280 um.
- Height: the south row starts at the first y above the 10 um margin that puts
  the slices' interface pins on the M4 and M6 tracks (10.176 um). The north row
  is one slice height plus the 8 um target channel higher, rounded up to
  0.192 um (252.096 um), and 10 um of margin above it, rounded up to a row
  pitch, gives 495.990 um.

==========  ===========  ======================  ==========
instance    orientation  lower left (um)         column
==========  ===========  ======================  ==========
u_slice0    MY           6.048, 252.096          west
u_slice1    R0           287.280, 252.096        east
u_slice2    MY           6.048, 10.176           west
u_slice3    R0           287.280, 10.176         east
==========  ===========  ======================  ==========

The spine is 125.280 um and the channel between a column's slices 8.100 um,
within the 12 um limit. The margins are 6.048 um at west and east, 10.074 um
at north and 10.176 um at south. The north end holds 2,286 pins in 3,959
two-track slots on M3, M5 and M7, the south end 2,224. The 41 scan pins take
12 um of the north edge on either side of the spine, each column's chains on
its own side. The floorplan check passes on the placement (19,018 checks),
including the line-up of all 1,160 stream pins with the slice pins that they
feed, after MY as well as in R0.

Cause
-----

The first placement with the port registers fenced at the spine ends did not
route. A global route of it with congestion allowed ended with overflow on
every signal layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3             3636119        928134           25.53%             0 / 16 / 10976
   M5             2595808        640010           24.66%             0 / 12 / 10417
   M7             5731863        593672           10.36%             0 /  6 / 10010
   Total         19533094       2779637           14.23%            52 / 34 / 61863

Every vertical layer ran at 90 to 135% of its tracks in two bands across the
spine, just inside the north region's lower edge and the south region's upper
edge. Only the registers keep their module path after synthesis, so only they
were fenced. The muxes and inverters of the skid stages followed them to the
region edge and piled up there in a band of their own, with all the stages'
local wiring in it.

Fix
---

Each gate now joins the region of the registers on its nets (nets of 16 pins
or fewer vote, so clock, reset and enables do not). Two rounds reach the gates
one step from a register: 19,863 gates joined in the first and 2,921 in the
second. The global route then ends without overflow.

The placement estimate times every wire at the platform's average of
32 ohm/um, while the spine's long links run on M5 and M7. On the slice's first
abstract that read -190.6 ps, of which the top's own registers took -117.6 ps.
The last setup repair and the reports now run on global-route parasitics. A
``repair_design`` on those parasitics added 15,320 buffers that no slew,
capacitance or fanout limit asked for, so it was left out.

============================================  ========  =========  ==========  ========
run                                           WNS (ps)  TNS (ns)   routes      buffers
============================================  ========  =========  ==========  ========
stand-in abstract, gates outside regions        -35.8     -0.14    no (4%)
stand-in abstract, gates in regions             -57.1     -0.68    yes
first slice abstract, placement estimate       -190.6    -12.89    yes
same, global-route estimate                    -127.1     -0.59    yes          12,356
same, plus ``repair_design`` on routes          -85.6     -0.49    yes          24,896
second slice abstract, global-route estimate     -30.0     -0.06   yes         13,249
============================================  ========  =========  ==========  ========

On the second slice abstract the only failing ends were the reset pins of the
slices. The slice's view asks for 228 ps of setup at ``rst_n``, and synthesis
had hung the four pins behind an inverter pair that also feeds the top's 34
reset gates, so repair built one tree for both. Across runs that differed only
in the grid the four pins missed by 30 to 83 ps:

::

   450.00  450.00 v input external delay
    15.25  465.25 v rst_n (in)
    ...
    17.23  579.35 ^ _35403_/Y (INVx3_ASAP7_75t_L)
    ...
     9.34  610.73 v _35404_/Y (INVx5_ASAP7_75t_L)
    ...
     5.84  719.08 v u_slice0/rst_n (msc_slice)
  -244.60  637.40   library setup time
           -81.68   slack (VIOLATED)

The placement script now moves the slices' pins onto the port's own net,
after checking that the inverter pair is all that lies between. The branch to
the slices then meets.

Supply mesh
-----------

We estimated the static drop of the placed top with the bump sources, each
slice drawing 60 mW at its M6 pins and the top's cells at the default
activity (299 mW in all). With the first mesh (M8 and M9 at 25 um per rail, M7
straps at 25 um) the worst drop was 26.1 mV on VDD (4.1%), in the port
register bands, where about 30 mW is drawn in 125 x 60 um. Most of it was in
the M7 straps, which carried each band's current for up to 12.5 um between
M8 crossings at 0.74 ohm/um.

==============================================  ==========  ==========
mesh                                            VDD drop    VSS drop
==============================================  ==========  ==========
M8, M9 25 um; M7 25 um                          26.1 mV     21.4 mV
M8, M9 25 um; M7 12.5 um                        17.9 mV     17.5 mV
M8, M9 12.5 um; M7 12.5 um                      13.9 mV     11.9 mV
same, spine M6 straps 0.544 um wide             12.7 mV     10.1 mV
M8, M9 12.5 um; M7 6.25 um                      12.1 mV     10.5 mV
==============================================  ==========  ==========

We kept M8 and M9 at 12.5 um per rail and M7 at 6.25 um, with the spine's M6
straps at 0.288 um. The wider M6 bought little and cost setup slack at the
slices' pins. The top's share of the drop is 12.6 mV (2.0% of 0.63 V), and on
the current slice abstract the estimate reads 12.3 mV (1.95%) on VDD and
11.4 mV (1.81%) on VSS. The slices' 60 mW is our assumption, and sign-off takes
their power from their own workload run.

Current placement
-----------------

On the routed slice's abstract (MISS_ENTRIES = 4) and the current top netlist
(31,922 cells) every end meets at the slow corner on global routes, by
55.7 ps. Every input port gets a buffer before global placement (2,857 BUFx3
cells), which sign-off asks for. With all scan pins west of the spine, the functional path from
``u_slice3`` to ``scan_out[16]`` ran about 500 um and had met by 0.1 ps. The
east column's chains (bits 8 to 11 and 16 to 19) now come out on the north
edge east of the spine. The global route ends with no overflow on any layer.
The clock is still ideal here, and the clock tree stage behind this one moves
every port path by the latency's derates.

========================================  ==========
figure                                    value
========================================  ==========
WNS, TNS (slow corner, global routes)     +55.7 ps, 0
standard cells (without taps)             45,903
repair, input buffers and inverters       13,946
scan flops                                9,030
tap cells                                 14,845
cell area, without taps                   6,604 um2
utilization of the core outside slices    9.4%
global route overflow                     0
chains (scan_in[3:0] to scan_out[3:0])    2,257 to 2,258 flops
run time, floorplan to placement          about 55 s on 6 threads
========================================  ==========

Trial route
-----------

To see that the spine ends and the channels between stacked slices route, we
ran a global and a detailed route of this placement in a scratch session,
with ``clk`` routed as a plain net since there is no tree yet. The detailed
router ended with no violations, on 1,246 mm of wire (M5 401 mm, M3 363 mm,
M7 239 mm), in about 20 s on 4 threads. The stream links between stacked
slices are not all straight wires, though: repair put a buffer into the
channel on 539 of the 580 links (572 on the placement before). The slice's
view gives its ``ft_in_*`` pins 10 to 19 fF with a transition limit of 244 to
296 ps, and its ``ft_out_*`` pins reach 284 ps into one of them. Held
unbuffered (a trial with the links set dont_touch), the south slices'
``ft_in_*`` pins broke their transition limit by up to 38 ps.

Not checked
-----------

- The drop at sign-off: the estimate above rests on assumed slice power.
- The vias of the M6 to M9 stacks against the sign-off deck.
- The earlier runs in the table above ran on older slice abstracts and are
  not repeated on the current one.
