===========================
Riverbank-MSC specification
===========================

Design
======

Riverbank-MSC is the memory-side cache between the SoC's network-on-chip and
the four 256-bit channels of the wide-I/O DRAM die on the silicon interposer.
There is one slice per DRAM channel. Each slice is a direct-mapped cache of
eight 32 B sub-arrays whose fill size software can change at run time.

The scheme follows the software-controllable variable line-size (SC-VLS) cache
described in IEICE Transactions on Electronics, vol. E92-C, p. 433 (DOI
10.1587/transele.E92.C.433), section 3. We use three of its points. Lookups are always made at the smallest line (32 B). A
miss replaces the aligned group of sub-arrays that a line-size register
selects, and software writes that register with an ordinary store. A larger
fill activates more DRAM banks, so the fill size sets much of the DRAM energy.

Levels and instances
--------------------

The design has two levels, both in the ASAP7 PDK on one clock (``clk``,
909 ps).

- ``msc_slice`` is one hardened partition. It is built once, with one
  netlist, one constraint set and one abstract, and placed four times.
- ``msc_top`` is the spine between the slices. It holds the NoC port stages,
  the DRAM channel stages, the config unit and the buffers of the codec
  streams.

``msc_top`` instantiates the four slices without parameter overrides. Slice i
serves NoC port i and DRAM channel i, and its ``slice_id`` strap is tied to i.
The NoC steers each request by address bits [9:8], so consecutive 256 B blocks
go to consecutive slices.

========  ===============  ===========  ===========
instance  port, channel    place        orientation
========  ===============  ===========  ===========
u_slice0  0                north-west   MY
u_slice1  1                north-east   R0
u_slice2  2                south-west   MY
u_slice3  3                south-east   R0
========  ===============  ===========  ===========

Address map
-----------

=========  ============================================================
bits       use
=========  ============================================================
[4:0]      byte in the 32 B sector, must be 0
[7:5]      sub-array, which is the sector's place in its 256 B block
[9:8]      channel, must equal ``slice_id``
[15:10]    row, the same in every SRAM of the slice (64 rows)
[33:16]    18-bit tag
=========  ============================================================

Bits [33:8] name a 256 B block. Ports, request and response formats, and the
registers are listed in *Riverbank-MSC interface*.

Function
========

Sub-array s of a slice is one 64x256 data SRAM and one 64x21 tag SRAM, each
behind a wrapper. The tag word is {parity, dirty, valid, tag[17:0]} with even
parity over the lower 20 bits. Each 32 B sector therefore carries its own tag.

Lookup
------

A lookup reads the tag of one sector, and its data too for a read. It hits
when the tag word has good parity, is valid and holds the request's tag. A
read hit returns the sector. A write hit writes the full sector and sets the
tag valid and dirty. A request that breaks an address rule is answered with an
error and touches no SRAM and no state.

Misses
------

A miss takes a miss entry. The entry owns the aligned group of 1, 2, 4 or 8
sub-arrays that contains the sector, at the line size that D sampled when it
decoded the request. The group starts at the sub-array index [7:5] with its low
LS bits cleared, where LS is the line-size code 0 to 3. The entry reads the
tags of its whole group in one cycle, since each sub-array has its own tag
SRAM, and sorts the sectors of the group:

- valid and holding the requested block: kept as it is
- valid, dirty and holding another block: its victim is written back, then
  the sector is filled
- any other sector: filled

The sector that a write miss writes is not fetched. The entry writes it from
its data buffer and marks it dirty. The entry issues one DRAM read for the
whole group unless no sector of the group needs a fill, and the fill crossbar
drops the beats for kept sectors and for written sectors. A write miss at 32 B
therefore reads nothing from DRAM.

A victim is always read from its data SRAM into the writeback buffer before any
fill beat can reach its sector, because the entry's read command is issued only
after its last victim's write command.

Tag parity
----------

A tag word with bad parity is treated as invalid. Its data is not written
back, so a dirty sector with bad parity loses its data and the next read of it
returns the DRAM contents. ``PARITY_ERRORS`` counts each bad tag word that an
entry's group sort discards. The request whose own sector had the bad tag gets
``err`` in its response, together with the filled data for a read.

A replayed read (rule 2) that finds bad parity is answered at once with the
data read in T and ``err`` set. It is counted once and leaves the list.
Without this it would miss, find its block owned, join the same list and be
replayed again without end.

Units
-----

=================  ===================  ===================================================
unit               module               contents
=================  ===================  ===================================================
decode, compare    ``msc_lookup``       request skid register, address checks, ownership
                                        hold, sub-array arbitration, tag compare, parity
                                        check, hit decision
miss handling      ``msc_miss``         ``MISS_ENTRIES`` entries, each with a 256-bit data
                                        buffer and a list of waiting reads, group tag sort,
                                        victim sequencing, read replay, the DRAM command
                                        queue
fill crossbar      ``msc_fill``         fill input skid register and the slice's one 256-bit
                                        write bus (fill beat, write-hit data or entry data)
                                        with per-sub-array write enables
writeback gather   ``msc_wbgather``     8:1 victim select, writeback buffer and output skid
                                        register
read-data select   ``msc_rdsel``        8:1 hit data select, the two-entry T result buffer,
                                        response arbiter, response output skid register
configuration      ``msc_cfg``          line size and the slice's own registers, one config
                                        response register
codec feedthrough  ``msc_feedthrough``  one ``msc_skid`` of 288 bits
=================  ===================  ===================================================

``MISS_ENTRIES`` is a parameter of ``msc_slice``, legal from 4 to 16, and is
set to 4 from the placed cell count (see Size targets). Entry ids are 4 bits.

Slice pipeline
==============

The hit path has four stages in the slice, and a write hit adds a fifth.

=====  =========================================================================
stage  work
=====  =========================================================================
Q      request skid register at the spine edge
D      decode, address checks, ownership hold, arbitration, SRAM address and
       enables, combinational from Q
T      SRAM read cycle with tag compare, parity, hit decision and data
       select, registered into the two-entry T result buffer
R      response arbiter and the slice's response output skid register
W      the cycle after T, in which a write hit writes its data and tag
=====  =========================================================================

An SRAM read cycle is never stalled. The macro's output is valid for one cycle
only and the sub-array may serve another user in the next cycle. T's result is
caught every cycle in the T result buffer, which is bypassed when empty, and D
issues a lookup only when it holds a credit for that buffer. Group tag reads and
victim reads work the same way against the miss entry and the writeback buffer.

Every port stage at the slice and top boundaries is a two-entry skid register
(``msc_skid``), so every ready leaves a flop and no ready passes
combinationally through a stage.

Counted in clock edges at the top ports, a read hit without contention goes as
follows:

=====  ==========================================================
edge   event
=====  ==========================================================
0      request handshake into the top's request port register
1      slice Q
2      SRAMs sample the address (D was the cycle before)
3      T result buffer
4      slice response output register (R)
5      top response port register
6      response handshake
=====  ==========================================================

We plan 6 cycles against the limit of 9. The three spare cycles are kept for
spine repeater stages, should flat timing call for them. A codec stream word
crosses two feedthrough registers (2 cycles, limit 5).

Ordering rules
==============

These rules govern the miss path. The following terms are used:

- The group of a request is the aligned group of sub-arrays that contains its
  sector at its row, at the line size that D sampled for it.
- An entry's block and owned group are the 256 B block and the group of the
  request that allocated it.
- Two groups overlap when they share a sub-array at the same row.

1. An entry owns its group from allocation until its last sector has been
   written and every read in its list has been answered. No other entry
   allocates a group that overlaps an owned group.

2. A read of an entry's block whose sector lies in that entry's owned group is
   handed to the entry and waits in its list, and D goes on with younger
   requests. Once the sector is written the read is replayed through D, ahead
   of new requests, and hits. D holds any other request whose group overlaps an
   owned group, except a write that the second-review fix S2 below admits.

   Second-review fix S2. Once all of an entry's victims have been read, a write
   of the entry's block whose sector lies in the owned group is not held. It
   writes its sector (data, and the tag valid and dirty), the entry marks the
   sector so that its fill beat is dropped, and the write is acknowledged. Such
   a write is held while a read of the same sector waits in the entry's list,
   so that the earlier read still returns the older data. It is also held until
   the entry has written its own write-miss sector, when that is the same
   sector, so that the later write's data stays. The entry's own read still
   takes its beat into the data buffer when the beat is dropped for the SRAM.
   Without this fix a stream of writes at line sizes above 32 B would use one
   entry at a time.

   Second-review fix S3. Each list holds at least 7 reads, which covers the
   other seven sectors of a 256 B group. A request is held for a full list only
   when it is a read that must join that same list. A full list elsewhere does
   not hold misses to other blocks.

3. When a request misses in T and allocates, a younger request already issued
   to the SRAMs whose group overlaps the new owner's is cancelled and decoded
   again, so that it sees the new owner.

   Second-review fix S4. D reserves a free entry for each lookup that it
   issues, and releases it on a hit or a cancel. It issues a lookup only when
   an unreserved entry is free, so two lookups in flight can never both miss
   onto one free entry. Replays, reads handed to a list, S2 writes and error
   responses need no entry.

4. D holds a request for a sub-array that a write in T or W will use, so a
   read after a write to the same sector returns the new data.

5. Each cycle a sub-array serves, in this priority order:

   a. a write in W
   b. a fill beat or an entry's sector write
   c. an entry's tag or victim read
   d. a new lookup

   There is one data write per slice per cycle. D issues no lookup to a
   sub-array that has a fill beat waiting. It issues no write lookup at all
   (S2 writes included) while a fill beat, an entry's sector write or a group
   tag read is waiting, so W drains within two cycles and fills are never
   starved.

6. DRAM commands leave through one queue per slice. A victim's write command
   enters the queue in the cycle that its beat enters the writeback buffer, so
   write commands and writeback beats keep one order, and an entry's read
   follows its last victim's write. The controller executes a channel's
   commands in issue order and returns each read's beats in ascending sector
   order, tagged with the entry id.

7. A read miss is answered from its entry's data buffer, which catches the
   requested sector's beat. A write miss is acknowledged once its sector is
   written. The response arbiter rotates between the T result buffer, the
   entries, the config response register and error responses. A turn given
   away stops only D's credits, never an SRAM read.

Rule 2 lets miss bandwidth grow with the number of entries at all line sizes.
The rules are model-checked in two models, one of the messages between lookup,
entries and DRAM, and one of the lookup pipeline with the miss table, cycle by
cycle (``make model``).

Configuration
=============

Config requests (op 2 and 3) arrive in band on any NoC port. The top's config
unit takes them from the four request port stages round robin, at most one per
cycle. It registers each one and broadcasts it on ``cfg_*`` to all four slices
in the same cycle, with ``cfg_src`` set to the port index.

- Every slice applies a write to a global register (``LINE_SIZE``).
- Only the slice whose ``slice_id`` equals ``cfg_src`` applies a local access
  and answers, for global writes and reads too. It answers from its one config
  response register on its own response link.
- The top holds port i's next request at its request port stage until the
  previous config response of port i has passed port i's response port
  register. One config access per port is therefore outstanding, no config
  response can be lost, and the request after a config write sees the new
  value.

A miss uses the line size sampled in D. Requests of other ports, and requests
of port i accepted before a config write on port i, may see either value. The
line size changes only DRAM traffic, never the data returned.

Reset
=====

``rst_n`` is synchronous and active low. The NoC and the DRAM controller share
it. There is no asynchronous reset. Every control flop (valids, readys, states,
counters, pointers) is reset, and datapath flops may have none.

A reset does the following:

- It drops every transfer in flight. No response is sent for a request
  accepted before the reset.
- It loses the cache contents, dirty data included.
- It returns ``LINE_SIZE`` to 32 B and clears ``PARITY_ERRORS`` and
  ``PARITY_INJECT``.
- It holds the port readys low, and each skid register keeps its ready low
  in the first cycle after reset as well.

After reset each slice sweeps its tags. It writes each tag word to 0 (invalid,
good parity) in all eight tag SRAMs together, one row per cycle for 64 cycles,
and keeps ``noc_req_ready`` low until the sweep is done. The top keeps
``noc{i}_req_ready`` low until slice i has shown ``noc_req_ready`` high once
after reset, which it latches per slice. The sweep is not subject to
``PARITY_INJECT``.

Scan shift corrupts the flops' contents, so a reset is required after shift before
functional operation.

Modes and scan
==============

=====  =======  ===========  =====================================
mode   scan_en  clk period   use
=====  =======  ===========  =====================================
func   0        909 ps       normal operation
shift  1        5 ns         scan load and unload
=====  =======  ===========  =====================================

The RTL holds no clock gates, only plain enables. Every flop becomes a scan
flop in the flow. ASAP7's scan flops have no asynchronous reset, which is one
reason that every reset is synchronous. The scan ports exist in the RTL with
``scan_out`` tied to 0, and the flow inserts and stitches the chains.

=========  ======  ==========================  ==================================
level      chains  ports                       use of the top's scan bits
=========  ======  ==========================  ==================================
msc_slice  4       ``scan_in[3:0]``,
                   ``scan_out[3:0]``
msc_top    20      ``scan_in[19:0]``,          bits [3:0] are the top's own
                   ``scan_out[19:0]``          chains, bits [4+4i+3:4+4i] are
                                               slice i's chains
=========  ======  ==========================  ==================================

The port stages and buffers alone give each slice about 5,700 flops (2,810 in
its two-entry port stages, 2,048 in eight entry buffers, and the T result and
writeback buffers), so its chains hold about 1,400 flops each. The top's port
stages hold about 8,900 flops, so its own chains hold about 2,250 each and set
the load time (about 11 us at 5 ns). These are estimates from the RTL's widths
and are replaced by the counts at scan insertion.

Clocking
========

There is one clock, ``clk``, with the periods given under Modes and scan.
Timing is
closed at SS, 0.63 V, 100 C with 27 ps setup and 8 ps hold uncertainty, and
setup and hold are checked at the slow and the fast corner.

There is one tree at each level. The slice's clock pin sits at the middle of
its spine edge, and the SRAM clock pins join the register tree. The top's tree
drives the four slice clock pins and the top's registers, balanced against the
insertion delay in the slice's timing view, so that the registers at both ends
of a link see nearly the same arrival.

The one-cycle tag decision sets the T stage. The data SRAM model gives 218 ps
from clock to output at its one typical corner, which we derate to 240 ps at
SS. That leaves 909 - 27 - 240 = 642 ps for the compare, parity, hit decision,
8:1 select and the buffer's setup. The SRAM inputs need 50 ps of setup and
50 ps of hold. These SRAM figures rest on an abstract, typical-only model and
are estimates.

Floorplan
=========

Slice outline
-------------

=========================  ============  ============  ========
macro                      size (um)     area (um2)    count
=========================  ============  ============  ========
fakeram7_64x256 (data)     33.25 x 46.8  1,556.1       8
fakeram7_64x21 (tag)       5.51 x 11.2   61.7          8
=========================  ============  ============  ========

The SRAMs take 12,942 um2. With about 3,900 um2 of standard cells (26,000
placed cells) the slice needs (12,942 + 3,900) / 0.46 = 36,600 um2 at 46%
starting utilization. At 1:1.5 that is 156 x 234 um, with the long edge on the
spine. The first synthesis fixes the cell area and then the outline.

In the master view (R0) the spine edge is west, and the bands run east from
it:

=================  ========  ========================================================
band               width     contents
=================  ========  ========================================================
interface          25 um     port registers, decode, response path, DRAM queue
tag column         8 um      the eight tag SRAMs (5.51 um) with their keep-outs,
                             beside decode and compare
macro column A     33.25 um  four data SRAMs, flipped so that their pins face east
macro channel      28 um     read-data select, writeback gather, write-bus
                             distribution for all eight data SRAMs
macro column B     33.25 um  four data SRAMs, pins facing west
feedthrough lane   24 um     codec stream stage, pins at the same x north and south
=================  ========  ========================================================

The bands add up to 151.5 um, which leaves 4.5 um for the keep-outs at the
lane and the east edge. Four data SRAMs stack to 187.2 um of the 234 um
height, which leaves 46.8 um for the keep-outs between and around them. The
eight tag SRAMs stack to 89.6 um.

Every data SRAM pin faces the one channel, so the 256-bit fan-out and gather
stay local. Only three 256-bit buses cross column A on M6 (about a third of
its free M6 tracks). The stream keeps to its own lane and never crosses the
macro field.

Slice pins
----------

The spine edge carries about 1,160 pins. The NoC links (571) take its north
half, the DRAM links (556) its south half, and ``cfg_*``, ``slice_id``, clock,
reset and scan add 37. At two-track spacing on M4 (0.096 um) the 234 um edge has
about 2,440 slots, so the pins take about half of them.

The north and south edges carry the stream, 290 pins each (``ft_in_*`` north,
``ft_out_*`` south). The pins alternate between M3 and M5 at the same x on
both edges. At two-track spacing the 145 M5 pins need 145 x 0.096 = 13.9 um,
and the 145 M3 pins (145 x 0.072 = 10.4 um) fit between them. The lane is
24 um, so the rest holds the lane's M5 straps, which keep clear of the pin
columns, and the stage's cells.

The pins must stay on the top's tracks after MY. With the kit's default track
offsets (0.009 um on M3 at 0.036 um pitch, 0.012 um on M5 at 0.048 um pitch)
no x position puts both the M3 and the M5 pins of a mirrored slice on the top's
tracks, because the two conditions differ by 6 nm modulo the 12 nm common
step. The floorplan scripts of both levels therefore set the M3 and M5 track
offsets so that mirrored pins land on tracks, and place the west column at an
x that satisfies both layers. The floorplan check tests each stream pin in R0
and MY.

Top
---

The top is 450 x 500 um.

============================  ==================  ==================
region                        x (um)              y (um)
============================  ==================  ==================
west column (u_slice0, 2)     6.5 to 162.5        10 to 490
spine                         162.5 to 287.5      0 to 500
east column (u_slice1, 3)     287.5 to 443.5      10 to 490
south slices (u_slice2, 3)                        10 to 244
channel between slices                            244 to 256
north slices (u_slice0, 1)                        256 to 490
============================  ==================  ==================

The spine width comes from its end pins. The south end carries the 2,224 DRAM
channel pins, which stay at the spine because the controller abuts it. The
north end carries the 2,286 NoC, clock and reset pins. At two-track spacing
the vertical layers give these slots per um:

=====  ==========  ==================  ==================
layer  pitch (um)  slots per um        slots on 125 um
=====  ==========  ==================  ==================
M3     0.036       13.9                1,736
M5     0.048       10.4                1,302
M7     0.064       7.8                 977
total                                  4,015
=====  ==========  ==================  ==================

A 70 um spine would hold about 2,250 slots, fewer than the north end needs.
At 125 um the north end uses 57% of the slots and the south end 55%, and the
spine has about 8,000 vertical tracks for its 2,300 north-south signals (the
north slices' DRAM links and the south slices' NoC links) with room for
repeaters. The 41 scan pins sit on the north edge beside the spine.

The NoC port registers sit at the spine's north end, the DRAM channel
registers at its south end and the config unit at its middle. A column's two
slices are 12 um apart, so their stream pins meet straight across the channel.
The 10 um margins at north and south hold the stream port buffers, and the
6.5 um margins at east and west are what the 450 um width leaves after
156 + 125 + 156 um.

Layers
------

=========  ==================================================
layers     use
=========  ==================================================
M1 to M6   slice signals and supply
M7         top signals, which may cross the slices
M8, M9     the top's supply mesh only
=========  ==================================================

Power
=====

A slice has M1 and M2 rails and M5 and M6 straps across the whole slice,
joined to the SRAMs' M4 supply pins. Its supply pins are its M6 straps, which
run east to west and so keep their y in both orientations. The top has an M8
and M9 mesh fed at the interposer's supply bumps, taken as ``power.sources``,
and joined to the slices' M6 pins and the spine's grid by via stacks through
M7.

The 3% static IR-drop limit per rail is shared between the levels, since their
drops add:

=========  =======  ===============
level      share    at 0.63 V
=========  =======  ===============
msc_top    2.0%     12.6 mV
msc_slice  1.0%     6.3 mV
=========  =======  ===============

SRAM power is taken as 3.0 mW per 64x256 and 0.5 mW per 64x21 macro, so a
slice's SRAMs draw 28 mW (about 44 mA at 0.63 V) and the four slices 112 mW.
These are estimates on abstract models. The logic's power comes from the
activity of the bench's workload run.

Port budgets
============

Every slice port is registered inside the slice near its pin, so one set of
slice budgets fits all four contexts. As a first cut the slice takes at most
30% of the period between pin and register, which is 273 ps, and the top's
wire gets the other 636 ps. The slice's constraints give each input and
output an external delay of 636 ps in func. In shift the same split of the
5 ns period applies to the scan ports, and ``scan_en`` is a constant in each
mode. ``rst_n`` is an ordinary slice input with the same budget, so its
fan-out tree must fit within the 273 ps.

At the top, ``rst_n`` has no budget in the requirements. It must reach the
port registers of the spine and of all four slices in the cycle that it is
sampled, and with the NoC's 450 ps it missed by 127 ps in the first top
placement (about 275 ps of spine wire and the slice's 273 ps on top). We
therefore require ``rst_n`` to arrive 250 ps after the clock edge, from the
SoC's reset register beside the north edge.

The four contexts differ in their wires:

========  ===========  ==========================  ==========================
instance  orientation  long spine link             stream
========  ===========  ==========================  ==========================
u_slice0  MY           DRAM (to the south end)     from the top's north edge
u_slice1  R0           DRAM (to the south end)     from the top's north edge
u_slice2  MY           NoC (from the north end)    to the top's south edge
u_slice3  R0           NoC (from the north end)    to the top's south edge
========  ===========  ==========================  ==========================

The budgets are rebudgeted once:

1. Build the slice with the first-cut budgets and the top with the slice's
   abstract, and route both.
2. Run flat timing across both levels with extracted parasitics, in every mode
   and at both corners.
3. For each slice port, record its budget against its flat slack in each of
   the four contexts, split into the part inside the slice and the part in the
   top.
4. For each interface group, set the new slice budget to the slice part's
   delay in the worst context plus half of the path's worst remaining slack,
   rounded to 5 ps. A path that has no positive slack for any split is mended
   in the top (repeaters or placement), or gets a spine register stage from
   the spare latency cycles.
5. Close the slice again with the one new constraint set, rebuild the top, and
   record the same table after the rebudget.

There are no per-instance constraints or fixes.

Size targets
============

=========  ==============  ======================================================
level      placed cells    main contents
=========  ==============  ======================================================
msc_slice  31,400          miss handling about 9,000, read-data select about
                           4,500, writeback gather about 3,500, fill crossbar
                           about 3,500, decode and compare about 4,000,
                           feedthrough about 1,500
msc_top    16,000          four request and four response port stages, four DRAM
                           channel stages, config unit
=========  ==============  ======================================================

The slice's planned 26,000 cells were corrected to 31,400 from the first
placement, as described below. The subsystem then comes to about 142,000
placed cells (four slices and the top) and 64 SRAM macros.

These are placed cells, so they include what the flow adds: a buffer at each
of about 1,700 slice ports, scan hold buffers, and hold buffers on the SRAM
inputs. The shared write bus is hold-buffered at its trunk, not at each of the
2,048 data pins. With these the slice places at least about 31,800 cells.
The top's two-entry port stages alone hold about 8,900 flops, so its estimate
is tight as well.

The cell count is taken at the first synthesis and again at the first
placement with scan and repair in. ``MISS_ENTRIES`` is then set within 4 to 16
to bring the placed slice nearest 26,000. Each entry costs roughly 1,000 cells
by the plan's own figure for miss handling, 256 of them flops of its data
buffer. If even 4 entries leave the placed slice more than 10% above 26,000,
the planned size is corrected here. The design is neither padded nor cut to
meet the estimate.

The counts, without the 6,080 tap and end cells and the 16 SRAMs:

=============  =================  ==================================
MISS_ENTRIES   synthesized cells  placed cells, scan and repair in
=============  =================  ==================================
8              34,537             41,312
4              25,354             31,408
=============  =================  ==================================

Each entry costs about 2,300 synthesized cells, not the 1,000 that the plan
assumed, because the only scan flop has an inverted output and every enabled
register bit takes a flop, an inverter and a load multiplexer. With 4 entries
the placed slice is still 21% above 26,000, so we set ``MISS_ENTRIES`` to 4
and corrected the slice's planned size to 31,400 placed cells. The top's
synthesis gives about 32,000 cells against its planned 16,000 for the same
reason; its placed count is recorded in the run table.

Verification figures
====================

The testbench's workload run prints three figures, which the locked goals
hold:

===========================  ================================================  ====  =======
figure                       definition                                        plan  limit
===========================  ================================================  ====  =======
``read_hits_per_kcycle``     fewest read-hit responses on any one slice's      1000  >= 1000
                             response port in 1,000 consecutive cycles of an
                             all-hit read stream, every port valid and every
                             response ready
``hit_latency_cycles``       longest read-hit latency without contention,      6     <= 9
                             request handshake at edge 0 to response
                             handshake
``stream_latency_cycles``    codec handshake in to handshake out               2     <= 5
===========================  ================================================  ====  =======
