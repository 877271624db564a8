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

Diagnosis so far
----------------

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

Not done yet: the rebudget's after table, the gating, drop, power, skew and
insertion figures, and the whole sign-off of both levels. Both levels stand
in signoff/pending with the fourth layout's figures.
