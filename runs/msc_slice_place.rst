Slice placement at the real clock
=================================

These are the first full-size placements of ``msc_slice``: the synthesized
netlist with every flop swapped to a scan flop and stitched into four chains,
port buffers in, repaired at the slow corner against
``constraints/msc_slice.func.sdc`` (909 ps, 27 ps setup uncertainty, 5% OCV,
10% on the SRAMs). The clock is still ideal, so hold is not looked at here.

Outline
-------

The synthesized cells take 5,083 um2 (34,524 cells, 7,933 registers) beside
12,942 um2 of SRAM. At 46% that asks for 39,190 um2, which at 1:1.5 is
161.6 x 242.5 um. We rounded the width to 162.0 um (375 x 0.432 um, so that
the M3 and M5 tracks stay on the grid after MY) and the height to 243.0 um
(900 rows). Utilization after placement is 50%.

Cause
-----

The first placement of the current netlist missed by 64 ps, with 1,711
failing ends. Almost all of them belong to the port register banks:

::

   Startpoint: dram_fill_valid (input port clocked by clk)
   Endpoint: u_fill.u_fill.main_data[29]$_DFFE_PP_
                                   906.20   data arrival time
                                   842.08   data required time
                                   -64.11   slack (VIOLATED)

``msc_skid`` loads its data registers under an enable that an input port
drives: ``in_valid`` gates both the main and the spare register, and on an
output link ``out_ready`` gates the main register. The slice keeps 273 ps of
the period on a port path, and the valid or ready must reach 256 to 288
enables through a buffer tree of about 100 ps. The placer pulled these banks
up to 100 um from their pins towards the channel, which added about 80 ps of
wire.

Fix
---

The placement script now puts the registers that each spine link's ports
reach (found from the ports by timing fan-in and fan-out) into a region along
the west edge, beside that link's pins. That leaves the feedthrough stage,
whose main register waits for ``ft_in_valid`` at the north edge and
``ft_out_ready`` at the south edge, so it sits in the middle of the lane.

We also tried ``msc_skid`` with the data registers loading on ``ready_q`` and
``main_load`` alone (their valid flags already say whether the data is new).
That change is in the RTL's hands and is not committed.

=========================================  ========  =========  ===========
run                                        WNS (ps)  TNS (ns)   failing ends
=========================================  ========  =========  ===========
netlist as synthesized                       -64.1     -35.8       1,711
with link regions                            -22.2      -7.4         603
skid enables without ``in_valid``             -6.1      -0.01          1
both                                          +25.9       0.0           0
=========================================  ========  =========  ===========

The remaining ends after the regions are the feedthrough stage (-22 ps) and
tag reads into the miss entries and the error counter (-17 ps, 460 ps of
logic after 240 ps of SRAM clock-to-output).

A later netlist (33,580 cells) placed at -46.3 ps, now led by the miss
entries' replay pick (``u_miss.gen_entry[2].slot_sub`` to
``u_miss.replay_sub_q``: 556 ps of logic and 222 ps of wire over 84 um). A
second setup repair on the legal placement took it to -26.5 ps and -10.2 ns
(593 ends), and the placement script keeps that step.

Cells
-----

With scan and repair in, the latest netlist places at 41,568 cells besides
the 6,080 taps and end caps and the 16 SRAMs: 7,933 flops, 19,071 gates,
7,403 inverters and 7,161 repair buffers and inverters (1,742 of them at the
ports). A netlist with ``MISS_ENTRIES`` at 4, synthesized from the RTL of an
hour earlier, placed at 33,614 cells against 43,155 at 8.

Outline for four miss entries
-----------------------------

With ``MISS_ENTRIES`` at 4 the synthesized slice has 25,354 cells and
16,490 um2 of library area, of which 12,591 um2 is the SRAMs' Liberty area,
so the cells take 3,899 um2. The same rule as above, (12,942 + 3,899) / 0.46,
asks for 36,611 um2, or 156.2 x 234.3 um at 1:1.5. We took 155.952 um
(361 x 0.432 um) by 233.82 um (866 rows).

The bands keep their x positions. The four data SRAM rows moved to y = 2.16,
62.64, 123.12 and 183.60 um, and the tag stack is centred on the clock pin
with its lowest macro at 71.81 um. The tag macros now stand 11.28 um apart
(they were 11.232), because their M4 obstructions are wide metal and need
0.072 um of spacing, which the router's check reported as seven markers
between neighbours. The lane is now 23.4 um wide, so the 145 stream pin
pairs start at 134.496 um and end at the east edge of the core.
That left no room for the lane's M5 strap pair between column B's row
keep-out (2 um) and the first pin column. We cut the keep-out in x to 1.5 um,
which starts the lane's rows at 134.03 um, and put the strap pair at 134.12 um.

The placement meets timing as before, at 4 points more utilization. Global
routing again ends without overflow. Its tightest place is now beside the
tag stack at the middle of the spine edge, where the clock, reset and config
pins enter.

===========================================  ===============  ================
figure                                       162.0 x 243.0    155.952 x 233.82
===========================================  ===============  ================
cells without taps and SRAMs                   31,408           31,776
utilization after legalization                 46.4%            50.2%
slow-corner WNS after placement                +24.1 ps         +24.3 ps
global route usage, M2 to M6                   23.1%            25.9%
die above detailed routing's capacity          12.1%            13.1%
tightest global route cell                     121%             122%
===========================================  ===============  ================

Not checked
-----------

- Global routing ends without overflow, but reports 13.4% of the die above
  what detailed routing can fill. Detailed routing is not part of this
  stage.
- No clock tree, no hold repair, no IR-drop analysis.
- The timing views are of the placed slice with an ideal clock, so they carry
  no insertion delay yet.
