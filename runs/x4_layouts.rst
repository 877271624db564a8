The 256-row derivative's first layouts
======================================

These are the first layouts of ``msc_slice_x4`` and ``msc_top_x4`` at
909 ps, made in a working build of main at the commits named below. Neither
level is signed off yet. Routed figures are sign-off's slack check (``signoff
run --only slack``) where it was run, and the flow's last figure otherwise.

Floorplan as built
------------------

The synthesized slice (build/x4/src, 19,808 cells, 6,197 registers) holds
3,210 um2 of cells, so at 46% with 25,153 um2 of SRAM the slice is
202.608 x 304.02 um (1:1.50). In R0 from the spine edge: interface band to
20.5 um, the tag block of two mirrored stacks of four 256x32 SRAMs (pins
facing a 17.8 um gap for the compare logic, stacks 168.3 um high at the
middle of the edge), column A from 57.0 um (pins east), channel 1 of
24.2 um, column B from 114.5 um (pins west), channel 2 of 20.8 um and
column C from 168.5 um with two macros, north and south. The 290 stream pin
pairs stand on every other M5 track over column C at the same x on both
edges (171.24 to 198.98 um). The scan pins stand at the north end of the
spine edge, and each chain begins and ends on the free flop nearest its
pins. The top is 542.592 x 636.39 um with the base's margins, a 125.3 um
spine and 8.2 um channels (die 345,300 um2 against the goal of 365,000).

Path classes at the first placed runs
-------------------------------------

Slice of 2c72873 (base budgets, no SLVT), placed, ideal clock with the
bank gates' 70 ps lead, and the same slice behind the tree (``make
classes-x4-place``, flow/lib/class_report.tcl):

=======================================  ======  ========  ====================================================
class                                    placed  cts       worst path behind the tree
=======================================  ======  ========  ====================================================
T stage: tag read to compare and hit     +47.1   -2.9      gen_sub[4].u_tag rd_out to u_rdsel.count[1]
T stage: data select                     +201.9  +141.9    gen_sub[6].u_data rd_out to u_rdsel slot 1
group tag read into the miss entries     +29.0   -49.5     gen_sub[7].u_tag rd_out to u_miss beats_left
SRAM enables and addresses from D        +19.9   -48.4     u_lookup.redo_valid to gen_sub[3].u_data gate
input ports (stream)                     -6.4    -81.6     ft_in_valid to the stream stage's gates
output ports (stream)                    +1.0    -70.6     stream stage to ft_out_data
=======================================  ======  ========  ====================================================

Top of fde4eef, placed on the slice of that commit:

=======================================  ======  ====================================================
class                                    placed  worst path
=======================================  ======  ====================================================
NoC links to slices 2 and 3              -186.8  u_cfg.pending[3] to u_slice3/noc_req_valid
NoC links from slices 2 and 3            +80.8   u_slice3/noc_req_ready to u_req3 gates
DRAM links to slices 0 and 1             +4.1    u_fill0 to u_slice0/dram_fill_data[100]
DRAM links from slices 0 and 1           +50.6   u_slice1/dram_wb_valid to u_wb1.ready_q
scan wires to slices 2 and 3             +93.6   scan_in[19] to u_slice3/scan_in[3]
scan wires from slices 2 and 3           +131.4  u_slice3/scan_out[0] to scan_out[16]
=======================================  ======  ====================================================

The top's placed figures count from an ideal clock; behind its tree the
same top ended at -26.2 ps (flow), the NoC class at -7.5 ps.

Attempts
--------

1. 2c72873: base budgets, no SLVT. Slice -22.9 ps at its end (flow), six M4
   spacing faults between the stacked tag SRAMs, whose obstructions stood
   0.048 um apart. The classes that the tree moved most were the group tag
   read and the SRAM enables, whose gates take the clock about 170 ps ahead
   of the registers.
2. fde4eef: the tag SRAMs 0.096 um apart and SLVT in setup repair of
   failing paths. Sign-off slack -29.6 ps at SS (ft_out_ready to the stream
   stage's gates, 194 ends, 1.71 ns in all), output ports -8.4 ps; 3,113
   SLVT cells (10%). The flat timing of this slice in its top
   (runs/flat_ports_x4_before.rst) found -13.3 ps at worst, on
   ``dram_fill_data`` of ``u_slice0``.
3. 4c19ff5: the slice's budgets from the rebudget on that flat run. The
   stream's output budget fell to 254 ps inside, and the placer spread the
   stream stage up to the north edge of channel 2 (-225.9 ps at placement,
   -88.5 ps at the end). Its top met (+6.0 ps setup, +14.5 ps hold, flow).
4. 5fafe83: the stream stage held in the free third of column C by a
   region. Sign-off slack -57.2 ps at SS (ft_in_data into the stream stage,
   963 ends, 19.0 ns in all), output ports -35.8 ps, hold +5.2 ps. Its top:
   -31.7 ps at SS (u_fill1 to u_slice1/dram_fill_data[12], 245 ends), the
   slices' minimum period from the slice view -60.1 ps, hold met.

Classes of the fourth layout (flow extraction, slow corner):

=======================================  =====  ===========================================================
class                                    slack  worst path
=======================================  =====  ===========================================================
T stage: tag read to compare and hit     -50.8  gen_sub[4].u_tag rd_out[10] to u_rdsel.count[1]
T stage: data select                     +81.8  gen_sub[7].u_data rd_out[63] to u_rdsel slot 0
group tag read into the miss entries     -57.5  gen_sub[0].u_tag rd_out[15] to u_miss beats_left
SRAM enables and addresses from D        -59.5  u_miss.gen_entry[0].victim[1] to gen_sub[3].u_data gate
input ports                              -55.6  dram_fill_data[23] to u_fill
output ports                             -68.5  stream stage to ft_out_data[25]
top: NoC links to slices 2 and 3         -27.4  u_req3 to u_slice3/noc_req_data[107]
top: DRAM links to slices 0 and 1        -32.0  u_fill1 to u_slice1/dram_fill_data[12]
top: scan wires to slices 2 and 3        -15.8  scan_in[15] to u_slice2/scan_in[3]
=======================================  =====  ===========================================================

Diagnosis of the fourth layout
------------------------------

- The stream stage in the middle third of column C is 84 um of macro away
  from both pin edges, and the wire over a macro takes no buffer. Its input
  side also drives the bank gates, whose enables are due about 125 ps before
  a register's data. The rebudget gave the stream groups inside times of
  254 to 379 ps; the placed ft_out path alone spent 180 ps in the port
  buffer's slew over the macro.
- The SRAM enables from D run about 20 levels of arbitration from the miss
  entries' victim registers before the wire to the far data SRAMs' gates,
  and the placed estimate of that class moved between +19.9 and -204.9 ps
  from layout to layout.
- The slice's layouts vary far more between small changes than the base's
  did; a change should be judged on more than one placement.

Reading the fourth layout's paths
---------------------------------

The worst paths of the fourth layout were read cell by cell, with places
from its DEF, in the flow's extraction and in sign-off's reports:

- ``ft_out_data[25]``: the port's buffer was a BUFx2 at (169.5, 174.2) um,
  driving 174 um of wire to its pin at the south edge (51.5 fF, 448 ps of
  slew at the pin, 207 ps from the buffer's input to the pin). The flow
  keeps each port's buffer from the clock tree on (it sets them do-not-touch,
  since a repair once took out the buffers of four ``ft_in_data`` ports), so
  no later repair could size it.
- The routed repair stopped with 1,965 ends failing and 26,264 um2 of the
  slice free (five times its cell area), and said why: further steps cost
  more cell area than the tool's price of speed allowed (1.2% of area for 1%
  of the period). The same stop ended the top's repair with 80,559 um2 free.
- The stream register of ``ft_in_data[152]`` stood at 93 um, the south end
  of the stream box, 211 um of wire from its north pin, with the repair's
  buffers outside the box in channel 2 (the box is a region of the stream
  stage's own cells, and repair buffers join no region).
- The tag SRAMs' clock arrives about 80 ps after the registers' (the gate,
  the BUFx8 beside the macro and a second BUFx8 that the tree builder put on
  that net), which costs every tag read; but the tag SRAMs' address and
  write data inputs had only 11.6 ps in hand after the fifth layout, so the
  clock was left as built.

Attempts 5 and 6 and the effort trial
-------------------------------------

5. A working build with 880a7f3's settings less the band below: the
   slice's repair priced at 20% of area for 1% of the
   period (``repair_area_per_period``, a procedure in the layout hooks), and
   each port buffer sized for the wire it drives before it is kept
   (``port_buffer_sizes``: BUFx12f from 60 um of pin span, BUFx6f from 25
   um; 447 buffers sized at the tree). Slice: flow -37.3 ps at its end
   (TNS -2.3 ns, against -78.4 ps and -26.8 ns), sign-off -43.6 ps at SS
   (``ft_in_data`` into the stream stage, 133 ends, 2.0 ns in all), outputs
   met by 5.1 ps.
6. 880a7f3: the stream box made a band of 50 um about the middle of column
   C's free third (127.2 to 177.2 um), so that each side takes about half
   the way and the repeaters of both sides stand in the free rows above and
   below it. Slice: flow +2.6 ps setup and +0.5 ps hold at its end; sign-off
   +4.8 ps setup at SS and +4.3 ps hold at FF (``signoff run --only
   slack,clocks,electrical``), clock skew 43.95 ps and port skew 22.9 ps
   against 45.45 ps. Its top (591ca14, repair priced as the slice's): flow
   +24.6 ps setup at SS, +8.6 ps hold at FF; sign-off's slack check passes.

A trial of the layout tool's higher effort on the fifth layout's settings
ended the slice at -61.9 ps (flow), worse than the same settings at normal
effort, and was not kept.

Classes of the sixth layout (flow extraction, slow corner, ``make
classes-x4-final``):

=======================================  ======  ===========================================================
class                                    slack   worst path
=======================================  ======  ===========================================================
T stage: tag read to compare and hit     +15.9   gen_sub[4].u_tag rd_out[11] to u_rdsel.count[1]
T stage: data select                     +118.4  gen_sub[6].u_data rd_out[37] to u_rdsel slot 0
group tag read into the miss entries     +14.1   gen_sub[0].u_tag rd_out[8] to u_miss beats_left
SRAM enables and addresses from D        +12.1   u_miss.gen_entry[1].victim[1] to gen_sub[0].u_data gate
input ports                              +5.1    noc_req_data[193] to u_lookup request stage
output ports                             +5.1    stream stage to ft_out_data[184]
top: NoC links to slices 2 and 3         +9.5    u_cfg.pending[2] to u_slice2/noc_req_valid
top: NoC links from slices 2 and 3       +88.9   u_slice3/noc_rsp_data[170] to u_rsp3
top: DRAM links to slices 0 and 1        +22.2   u_cmd0.ready_q to u_slice0/dram_cmd_ready
top: DRAM links from slices 0 and 1      +86.4   u_slice1/dram_wb_data[97] to u_wb1
top: scan wires to slices 2 and 3        +48.7   scan_in[18] to u_slice3/scan_in[2]
top: scan wires from slices 2 and 3      +40.1   u_slice3/scan_out[3] to scan_out[19]
=======================================  ======  ===========================================================

Every class closed at its cause: the port buffers' size and the stream
stage's place (floorplan and placement), and the repair's price (a setting
of the layout tool), with SLVT on failing paths as before. No pipeline
stage, skid stage or registered group tag read was added.
