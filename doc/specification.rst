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
therefore reads nothing from DRAM. Whether to read is decided at the sort. A
sector that a later write into the owned group writes still gets its beat,
which is dropped.

A victim is always read from its data SRAM into the writeback buffer before any
fill beat can reach its sector, because the entry's read command is issued only
after its last victim's write command.

Tag parity
----------

A tag word with bad parity is treated as invalid. Its data is not written
back, so a dirty sector with bad parity loses its data and the next read of it
returns the DRAM contents. The request whose own sector had the bad tag gets
``err`` in its response, together with the filled data for a read. A read that
joined an entry's list is answered without ``err`` even if its sector's tag
was bad at the sort, because its replay reads the new tag word. A write into
an owned group (S2) is answered without ``err`` and is not counted, whatever
its sector's tag word holds, since it replaces the sector and its tag word.

A replayed read (rule 2) that finds bad parity is answered at once with the
data read in T and ``err`` set, and leaves the list. Without this it would
miss, find its block owned, join the same list and be replayed again without
end. The data read in T can be that of a write into the owned group. The tag
word stays bad until a later group sort discards it, and that sort loses any
dirty data in the sector.

``PARITY_ERRORS`` counts detections:

- once for each replayed read that finds bad parity
- once for each bad tag word that a group sort discards, the allocating
  request's own sector included

A lookup that finds bad parity in T is not counted by itself, since its
entry's sort counts the word. A word that a replay finds and a later sort
discards is counted twice.

In the base design a read of ``PARITY_ERRORS`` leaves the count as it is,
and software clears it by writing 0. In the ECO 1 revision a read clears it
(ECO 1 below).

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
                                        output skid register, which is the command queue
fill crossbar      ``msc_fill``         fill input skid register and the slice's one 256-bit
                                        write bus (fill beat, write-hit data or entry data)
                                        with per-sub-array write enables
writeback gather   ``msc_wbgather``     8:1 victim select and the writeback output skid
                                        register, which is the writeback buffer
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

1. An entry owns its group from allocation until every sector of the group
   holds the block, the last beat of its DRAM read has arrived and every read
   in its list has been answered. It keeps its id and group for that time, so
   a beat that arrives after the last sector was written can never reach a
   reused entry. No other entry allocates a group that overlaps an owned
   group.

2. A read of an entry's block whose sector lies in that entry's owned group is
   handed to the entry and waits in its list, whatever line size D sampled for
   the read itself. D goes on with younger requests. Once the sector holds the
   block the read is replayed through D, ahead of new requests, and hits. D
   holds any other request whose group overlaps an owned group, except a write
   that the second-review fix S2 below admits.

   Second-review fix S2. Once all of an entry's victims have been read, a write
   of the entry's block whose sector lies in the owned group is not held. It
   writes its sector (data, and the tag valid and dirty), the entry marks the
   sector so that its fill beat is dropped, and the write is acknowledged.
   Such a write is still held in two cases, so that port order holds:

   - while a read of the same sector waits in the entry's list or is staged
     for replay, so that the earlier read returns the older data
   - for the entry's own sector, until the entry has written it from its data
     buffer (write miss) or caught its beat (read miss), so that the later
     write's data stays in the sector

   Without this fix a stream of writes at line sizes above 32 B would use one
   entry at a time.

   Second-review fix S3. Each list holds 7 reads, which covers the other seven
   sectors of a 256 B group. A request is held for a full list only when it is
   a read that must join that same list. A full list elsewhere does not hold
   misses to other blocks.

3. When a request misses in T and allocates, a younger request already issued
   to the SRAMs whose group overlaps the new owner's is cancelled and decoded
   again, so that it sees the new owner. The cancelled request waits in a redo
   register, and D serves a staged replay first, then the redo register, then
   Q. In the cycle in which T cancels, D issues nothing, to avoid a younger
   request from Q passing the cancelled one. A cancelled write keeps its data
   in T's data register, which only requests from Q load. D samples the line
   size again when it decodes the cancelled request.

   Second-review fix S4. D reserves a free entry for each lookup that it
   issues. The reservation is released on a hit or a cancel and becomes the
   allocation on a miss. D issues a lookup only when an unreserved entry is
   free, which means one free entry, or two while a lookup is in T. Two
   lookups in flight can therefore never both miss onto one free entry.
   Replays, reads handed to a list, S2 writes and error responses need no
   entry. A replay must never wait for one, because the entries that it would
   wait for may only retire once it has been answered.

4. D holds a request or a replay for a sub-array that a write in T or W will
   use, so a read after a write to the same sector returns the new data.

5. Each cycle a sub-array serves, in this priority order:

   a. a write in W
   b. the slice's one pending bus write, a fill beat or an entry's sector
      write
   c. an entry's group tag read or victim read, tag reads first
   d. a replay or a new lookup from D

   There is one data write per slice per cycle. When a fill beat and a sector
   write both wait, they take the pending stage in turn. D issues no lookup to
   a sub-array that is written in W, held by the pending bus write, wanted by
   an entry's read or written by the request in T. It issues no write lookup
   at all (S2 writes included) while a fill beat, an entry's sector write or a
   group tag read is waiting, so W drains within two cycles and a fill beat
   is written at most 4 cycles after it reaches the head of the fill skid.

6. DRAM commands leave through one queue per slice, which is the slice's
   two-entry command output skid. A victim's write command enters it in the
   cycle that its beat enters the writeback buffer (the two-entry writeback
   output skid), so write commands and writeback beats keep one order. At most
   one victim is read and one command pushed per cycle, and a victim's push
   goes ahead of a read command. An entry's read command is pushed only after
   its last victim's beat has entered the writeback buffer, so it follows
   that victim's write.
   The controller executes a channel's commands in issue order and returns
   each read's beats in ascending sector order, tagged with the entry id.

7. A read miss is answered from the beat caught in its entry's data buffer,
   never from the SRAM, so a later write to its sector cannot change the data
   returned. A write miss is acknowledged once its sector is written. The
   response arbiter rotates between three classes: the T result buffer (hits,
   replays, S2 writes and error responses), the miss entries (round robin
   among them) and the config response register. A turn given away stops only
   D's credits, never an SRAM read.

Rule 2 lets miss bandwidth grow with the number of entries at all line sizes.

Miss handling in detail
=======================

This is the miss path as the RTL builds it.

Miss entry
----------

A lookup that misses in T allocates the lowest free entry. The entry's fields
load from T while the lookup is still in T, so that only the valid bit waits
for the hit decision. Each entry holds:

================  ==========  ===================================================
field             bits        contents
================  ==========  ===================================================
block             27          tag, row and own sector of the allocating request
group             10          line-size code sampled in D and the group's
                              sub-array mask
request           10          id, write flag, and ``err`` when the own sector's
                              tag word had bad parity
data buffer       256         the write data of a write miss, or the caught beat
                              of a read miss
status            7           tag read pending, sorted, sector write pending,
                              sector write done, read command pending, response
                              pending, beat caught
sector masks      3 x 8       victims not yet read, beats to drop, sectors that
                              hold the block
fill progress     4 + 3       beats left, next sector
list              7 x 12      valid, id and sector of each waiting read
================  ==========  ===================================================

Group sort
----------

The entry's group tag read takes all tag words of the group in one cycle, and
the sort follows one cycle later. Each sector of the group ends in one of
these states:

=============================================  ================================
tag word                                       outcome
=============================================  ================================
bad parity                                     discarded and counted, then
                                               filled, data lost
valid and holding the entry's tag, not the     kept, holds the block at once
own sector
valid, dirty and holding another tag           victim, then filled
any other word, and always the own sector      filled, or written from the
                                               data buffer for a write miss
=============================================  ================================

Kept sectors and the own sector of a write miss are marked to drop their
beats. The entry needs a DRAM read when any sector of the group is left
unmarked, and the read then has 2^LS beats.

Victims
-------

Victims are read in ascending sector order, one at a time, and only when both
the writeback skid and the command skid have room, which level counters
track. The victim's data and tag word are read together. When its data leaves
the SRAM, the beat enters the writeback skid and the write command (old tag,
row and sector, size 0) enters the command skid in the same cycle. Group tag
reads go ahead of victim reads.

Fill read
---------

The read command is pushed after the last victim's beat has entered the
writeback skid, in a cycle without a victim command. It carries the entry's
line size and the address of the group's first sector. A read is also held
back while a victim read may be issued, so that the victim's command finds
room a cycle later.

The beats arrive in ascending sector order. Each one is staged as the slice's
pending bus write and written with its tag valid and clean, unless its sector
is marked to drop. The mark is checked again at the pending stage, because an
S2 write may have marked the sector after the beat was staged. The beat of a
read miss's own sector is also caught in the entry's data buffer. While T
holds a write lookup, a beat to be caught waits in the pending stage, because
the write lookup loads the data buffer of the next free entry in that cycle.

A write miss writes its own sector from its data buffer once its victims have
been read, with the tag valid and dirty. Fill beats and sector writes use the
same pending stage and take it in turn.

Replays
-------

A list slot is ready once its sector holds the block: kept at the sort,
written by a beat, written by the entry's sector write, or written by an S2
write. Each cycle one ready slot, picked round robin among the entries, is
loaded into the slice's one staged replay register, which D serves ahead of
everything else. A replay is a forced hit. It reads its sector's tag and data
in T and is answered through the T result buffer, with ``err`` when it finds
bad parity (see Tag parity).

Issue credits
-------------

D issues into T (lookup, replay, S2 write or error response) only when the
T result buffer's occupancy at the start of the cycle plus a request already
in T is below 2, or when the buffer's head leaves in the same cycle. The
buffer is then never overrun, and its two slots sustain one issue per cycle
while R takes a response every cycle. An error response (bad address, or op 2 or 3
on the slice's request port) passes through T without an SRAM access and
takes a slot in the T result buffer like a hit.

Retirement
----------

An entry is freed in the cycle in which all of these hold:

- its group tag read has been sorted and every victim has been read
- its sector write, if any, is done and its read command, if any, has left
- every beat of its read has arrived
- every sector of the group holds the block
- its own response has been sent
- its list is empty and no replay of it is staged

DRAM timing
-----------

With an idle slice, counted in clock edges at the slice's pins:

==========================================================  ======
interval                                                    cycles
==========================================================  ======
request handshake to command handshake, read miss without   6
victims, ``dram_cmd_ready`` high
fill handshake of the requested beat to response handshake  4
==========================================================  ======

Known limits
------------

- The writeback skid's ready is only a guard. Victim reads rely on the level
  counter for room.
- Victims are read at most about one every two cycles, and a fill read waits
  out cycles that could start a victim read.
- A staged replay holds Q even while its own sub-array is busy.

Protocol models
===============

We model-checked the ordering rules in two Murphi models. ``make model`` builds both with rumur and runs them on two
threads outside CI.

- The message model (``proto/msc_messages.m``) treats the lookup, the miss
  entries, the command queue and the DRAM controller as agents that exchange
  messages in any interleaving. A message that its receiver's state does not
  expect is an error: a fill beat for an idle entry, a beat out of order, or a
  beat for a sector that expects none.
- The pipeline model (``proto/msc_pipeline.m``) steps the slice clock by
  clock: D, T, W, the T result buffer, the redo register, the staged replay,
  the miss table with its lists, the pending bus write and the DRAM queues,
  with only the stalls and bypasses of rules 1 to 7. Request arrival,
  ``noc_rsp_ready``, the DRAM readys and the fill beats are chosen freely in
  each cycle.

Both run at the smallest size at which requests collide:

=====================  ==============================================
parameter              value
=====================  ==============================================
ports, rows            one port (slice 0), row 0
sub-arrays, blocks     2 sub-arrays, 2 blocks (tags)
line sizes             32 B or 64 B, sampled for each request in D
entries                2, each with a list of 1 read
requests               3, each a read or a write of any sector and
                       line size
start state            each sector invalid, clean or dirty
=====================  ==============================================

The properties:

============================================================  =========  =========
property                                                      message    pipeline
============================================================  =========  =========
one owner per sector                                          yes        yes
read data as port order at acceptance gives                   yes        yes
final contents in port order                                  yes        yes
clean sectors equal DRAM                                      yes        yes
each write command paired with its own victim (R5)            yes        yes
unexpected message is an error                                yes
every request answered                                        liveness   no stuck
                                                                         state
T result, writeback or redo buffer overflow (R1)                         yes
fill beat written within 4 cycles of the fill skid head (R2)             yes
miss without a free entry (S4)                                           yes
read replayed twice or lookup cancelled twice (S1)                       yes
error response only after a parity error                                 yes
lost dirty data expected after bad parity                                yes
============================================================  =========  =========

The pipeline model was cut down to stay within five minutes. Parity
injection is armed on sub-array 1 only, and there is no liveness property,
since rumur's liveness step was too slow. A deadlock there is a state that no
clock edge changes, and loops are bounded by the twice-replayed and
twice-cancelled checks above.

===================================  ==========  ====================  ========
run                                  states      time (2 threads)      result
===================================  ==========  ====================  ========
message model, first version         664,225     16 s                  no error
message model, 4 requests            5,988,885   158 s                 no error
message model, lists of 2            687,143     15 s                  no error
pipeline model, first version        7,211,344   207 s                 no error
message model, ``make model``        638,971     14 s                  no error
pipeline model, ``make model``       9,374,366   273 s                 no error
pipeline model, fill limit 2         n/a         78 s                  fill beat
                                                                       starved
===================================  ==========  ====================  ========

The last three rows are the models as they now stand, after the pipeline
model took the RTL's choices listed under Limits of the models. A fill beat is
written at most 4 cycles after it reaches the head of the fill skid (1 at the
fastest), and the model's own worst case at its size is 3. ``make model``
takes about 5 minutes with both compiles.

Findings
--------

The cases below use block 0 with tag 1 and block 1 with tag 2, so A0 =
0x10000, A1 = 0x10020, B0 = 0x20000 and B1 = 0x20020. Each starts from reset
with ``LINE_SIZE`` at 32 B and the requests back to back. A clean start is
made by a 32 B read and a dirty one by a 32 B write.

The models found four faults in the rules as first written (M1 to M4). Each
fix is part of the rules above.

====  ==========================================  ==============================  ========
id    case                                        fault                           fix
====  ==========================================  ==============================  ========
M1    read A1; ``LINE_SIZE`` = 1, read A0 with    the beat for the kept A1        rule 1
      the fill held back. In the pipeline:        arrives after the entry was
      ``LINE_SIZE`` = 1, write A0 D0, write A1    freed and can reach a reused
      D1 with a late fill                         id
M2    read A1, write A0 D1, write A0 D2, read A0  the write miss's buffered D1    rule 2,
      (expected D2)                               overwrites D2                   S2
M3    read A0, write A0 D, read A0 (expected      the younger read passes the     rule 3
      DRAM data, then D)                          cancelled write
M4    one entry: write A0 D, read A0, read A0     replays wait for a free entry   S4
                                                  and no state changes
====  ==========================================  ==============================  ========

Runs with one rule left out showed that these rules are needed:

==========================  ====================================  ==================================
rule                        case                                  expected
==========================  ====================================  ==================================
S2, list hold               read A0, read A0, write A0 D          both reads return DRAM data
S2, victims first           write A1 D0, read B1, write B1 D1     DRAM receives D0 at A1, the read
                                                                  of B1 returns DRAM data, a later
                                                                  read of B1 returns D1
6, R5                       write A0 D0, write A1 D1,             D0 with A0's write command, D1
                            ``LINE_SIZE`` = 1, read B0            with A1's
6, read after victims       write A1 D0, read B1                  D0's write leaves before the read
S1                          ``PARITY_INJECT`` = 0x02, write A1    one response, ``err`` and data D
                            D, read A1
4                           read A1, write A1 D, read A1          D
S4 (one entry)              read A0, read A1                      both answered
R1, credits                 read A1, then four more reads of A1   four responses with the same data
                            with ``noc_rsp_ready`` low from the
                            fourth cycle
==========================  ====================================  ==================================

Where the rules left a choice, the models fixed it, and those choices are
written into rules 1 to 7 and Tag parity above. The design review table lists
which bench runs cover these cases.

Limits of the models
--------------------

The models leave out:

- groups of 4 and 8 sectors, more than one row and more than one port
- configuration, address errors, reset and the codec stream
- the ``PARITY_ERRORS`` count (parity exists only in the pipeline model, and
  only on sub-array 1)
- the two-entry skids, which are modelled as one-entry registers that can be
  refilled in the same cycle
- a run without rule 5 that breaks R2, which 2 sub-arrays could not show (the
  bench's fill starvation run covers it)
- a variant with the first review's full-list rule

The pipeline model follows the RTL's own choices: nothing issues in a cancel
cycle, not even a replay; a credit is also given when the T result buffer's
head leaves in that cycle; a write into the owned group waits until a read
miss has caught its own beat; and fill beats and sector writes share one
pending stage and take it in turn. It still leaves out the staged replay
register (replays issue straight from the list), counts only granted entry
reads in D's busy check, and never reaches the 4-cycle fill wait, which needs
more than 2 sub-arrays.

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
  register, and for one cycle after that. One config access per port is
  therefore outstanding, no config response can be lost, and the request
  after a config write sees the new value.

The config unit learns of a response transfer from a register beside the
response port stage, because ``noc{i}_rsp_ready`` arrives from its pin too
late to cross the spine to the config unit in the same cycle. Port i's next
request after a config access therefore leaves its request port stage in the
second cycle after the response transfer at the earliest, one cycle later
than without the register. The round-robin order, the rate of one access per
cycle and the other ports are not affected.

A miss uses the line size sampled in D. Requests of other ports accepted
before the response to a config write on port i, and requests of port i
accepted before that write, may see either value. The
line size changes only DRAM traffic, never the data returned.

Reset
=====

``rst_n`` is synchronous and active low. The NoC and the DRAM controller share
it. There is no asynchronous reset. Every control flop (valids, readys, states,
counters, pointers) is reset, and datapath flops may have none. The reset
register below is the one flop without a reset: it loads ``rst_n`` itself.

A reset does the following:

- It drops every transfer in flight. No response is sent for a request
  accepted before the reset.
- It loses the cache contents, dirty data included.
- It returns ``LINE_SIZE`` to 32 B and clears ``PARITY_ERRORS`` and
  ``PARITY_INJECT``.
- It holds the port readys low, and each skid register keeps its ready low
  in the first cycle after its own reset as well.

The top registers ``rst_n`` once, in a reset register at the north end of the
spine beside the pin, so that the pin takes the NoC's budget like the other
north-edge inputs (see Port budgets). The register drives the spine's port
stages, the config unit and the four slices' ``rst_n`` pins, and nothing else
in the top takes ``rst_n``. The whole subsystem therefore enters and leaves
reset one edge after the NoC and the DRAM controller:

- The subsystem resets at each edge that follows an edge with ``rst_n`` low.
  A reset of one or more edges with ``rst_n`` low is thus seen inside from
  the second of them to the first edge with ``rst_n`` high. One edge with
  ``rst_n`` low is enough.
- At the first edge with ``rst_n`` low, the NoC and the controller reset and
  the subsystem does not. A transfer may still complete at that edge into a
  port stage, which drops it at the next edge.
- From the cycle after that edge the NoC and the controller hold their valids
  and readys low, so no transfer completes at the next edge, where the port
  stages and the slices' port skids reset.
- Every valid and ready of the subsystem is low in each cycle that follows an
  edge at which the subsystem resets.
- The NoC and the controller may raise their valids in the first cycle after
  reset, the cycle after the first edge with ``rst_n`` high. The stream and
  fill inputs' readys rise after the second edge with ``rst_n`` high, so the
  first transfer into the subsystem completes at the third edge with ``rst_n``
  high at the earliest, and none completes into a stage in reset.

In the slice, the six port skids take the slice's ``rst_n`` pin, so their
valids and readys drop at the first edge with that pin low. The rest of the
slice takes the pin through one register, because the pin's budget leaves no
time for the full fan-out. The inner logic therefore enters and leaves reset
one cycle after the pin. Until the inner logic has been reset, nothing is
pushed into the output skids and ``noc_req_ready`` stays low, to avoid a
transfer leaving a port that the pin has already reset. One edge with the pin
low resets the whole slice, the inner logic at the edge after it.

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

The constraints hold ``scan_en`` at 0 in func. In shift they time it as data,
from the north edge through the top's tree and each slice's tree to every
scan flop's enable, with the budgets under Port budgets, so the tester may
switch it at the shift clock.

In shift every clock gate is open, since ``scan_en`` is the test enable of
each gate (Clock gating below). Every flop becomes a scan flop in the flow,
except the spare flops (``spare_`` names), whose clock pins are on a tie cell
of their group, so they are neither clock sinks nor on a chain. ASAP7's scan
flops have no asynchronous reset, which is one reason that every reset is
synchronous. The scan ports exist in the RTL with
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

The current slice placement has 6,193 scan flops, in chains of 1,548 and
1,549. The top's own 9,035 scan flops (its port stages, the config unit and the
reset register) form chains of 2,258 and 2,259, which set
the load time (about 11.3 us at 5 ns). Both counts are taken again at each
scan insertion.

Clocking
========

There is one clock, ``clk``, with the periods given under Modes and scan.
Timing is closed at SS, 0.63 V, 100 C with 27 ps setup and 8 ps hold
uncertainty, and setup and hold are checked at the slow and the fast corner.

There is one tree at each level. The slice's clock pin sits at the middle of
its spine edge. Each SRAM is clocked through its own gate and a BUFx8 beside
its clock pin, which is placed before the tree is built. The gates, those of
the SRAMs and of the register banks alike, are sinks of the tree, which
balances the branches behind them against the free flops and copies a bank
gate whose flops lie far apart, so that each copy drives one cluster (Clock
gating). In release 1.1 the SRAM clock pins were taken off the net while the
tree was built and fed from the nearest leaf net afterwards. With the gates
in, that loaded the few leaf nets of free flops and put the macros and the
registers beside them up to 100 ps late.

The top's tree drives the four slice clock pins and the top's registers,
balanced against the insertion delay in the slice's timing view, so that the
registers at both ends of a link see nearly the same arrival. One tree over
both gave 578 ps of mean latency and 133 ps of skew, so the top builds it in
three parts:

- a tree over the top's own registers alone
- a branch of large buffers from the ``clk`` port to the four slice clock
  pins
- a chain of buffers in front of the register tree's root, as long as needed
  for the slices' registers (pin arrival plus the view's insertion delay) to
  meet the top's mean register arrival at the slow corner

The fences that hold the port registers at the spine's ends serve placement
only, and they are removed before the tree is built. Inside them the
legalizer would keep the leaf buffers out, and a leaf whose registers lie
within 6 um of each other was driven from the fence's edge 60 um away. With
the buffers among their registers, the leaves meet the tree builder's own
slew aim of 35.7 ps at the slow corner, well inside the 60 ps limit on clock
pin slew at the typical corner.

The resulting arrivals are recorded in the top's routing record.

The one-cycle tag decision sets the T stage. The data SRAM model gives 218 ps
from clock to output at its one typical corner, which we derate to 240 ps at
SS. That leaves 909 - 27 - 240 = 642 ps for the compare, parity, hit decision,
8:1 select and the buffer's setup. The SRAM inputs need 50 ps of setup and
50 ps of hold. These SRAM figures rest on an abstract, typical-only model and
are estimates.

Clock gating
============

Release 1.2 gates the clock to cut the workload's power, with function,
latency, throughput, ports, outline and timing targets unchanged. Every gate
is the kit's latch-based integrated clock gate ICGx2_ASAP7_75t_L behind one
wrapper, ``msc_clock_gate`` (``clk``, ``enable``, ``test_enable``,
``gated_clk``). Its test enable is ``scan_en``, so in shift every flop and
every SRAM is clocked. Synthesis keeps the gates that the RTL instantiates and
infers none of its own, and ICGx2_ASAP7_75t_L is the only gate taken off the
dont-use lists of synthesis and of both levels' layout.

SRAMs
-----

Each of the 16 SRAMs of a slice has its own gate in its wrapper, enabled by
its own chip enable (``data_enable[g]`` or ``tag_enable[g]``), which also
stays on ``ce_in``. The gate sits in front of the macro's own clock buffer,
which the slice's tree places beside the clock pin and which still drives the
pin. A gate alone would drive the 64x256 pin's 25 fF with a transition of 360
to 400 ps at SS, beyond the macro's 227 ps limit. The enable must settle
before the gate's clock edge, about 170 ps ahead of the macro's edge, where
``ce_in`` needs 50 ps of setup. In the workload one sub-array is read a cycle,
so 2 of the 16 macros are clocked.

Our SRAM models drive X after an edge with chip enable low, so that a read
taken a cycle late fails the bench. A closed gate removes that edge, so the
models also drive X one and a quarter periods after the read edge, whether or
not another edge comes. At one period exactly the X would race the capture
that is on time.

Register banks
--------------

A bank whose load condition is already separate from its data is clocked
through ``msc_gated_bank``, with the condition as its enable and without its
feedback mux. The bank repeats the gate once for every group of about 32
flops (``WIDTH`` split evenly over ``ceil(WIDTH / 32)`` groups), and all
copies take one enable net. One gate for a 300-bit skid entry along the spine
edge would see about 135 fF of clock pins, more than the 46 to 92 fF that it
can drive, and the buffers below it would make it lead its flops by 150 to
250 ps. The layout places each copy among its own group's flops, and the tree
reaches every gate's clock pin, so each gating check is timed against the
gate's own lead.

The RTL splits a bank by bit number, and the placer puts each bit near its
own data, so a group of the wide data banks (the miss entries' line buffers,
the result slots, the response skid's spare entry) can span 170 um of the
slice. The slice's tree builder then copies the group's gate, once for each
cluster of its flops, and every copy takes the gate's enable; the routed
slice holds 231 gates of the RTL and about 800 copies. Dealing a bank's
flops out among its gates by place instead would keep the gate count, but
the equivalence check of the placed netlist found no answer for it. A bank with a synchronous reset has the reset in its enable,
so that it is clocked while reset is asserted. Where an enable could not meet
its check, the bank would keep a later or wider enable, never an extra
pipeline stage.

The gated banks of a slice are listed below, with the flop and gate counts
of one slice.

=================================================  =====  =====  =============================================
bank                                               flops  gates  enable
=================================================  =====  =====  =============================================
``u_lookup.u_request`` main and spare entries      600    20     the skid enables below
``u_lookup.u_write_data`` (T write data)           256    8      ``(go_lookup | go_case2) & ~redo_valid``
``u_lookup.u_redo``                                37     2      ``cancel``
``u_lookup.u_w_stage`` (W mask, row, tag, data)    288    9      ``w_load``
``u_miss.gen_entry[e].u_fields``, 4 entries        188    8      ``t_lookup_busy & alloc_pick[e]``
``u_miss.gen_entry[e].u_buffer``, 4 entries        1,024  32     ``(t_write_lookup & alloc_pick[e]) |``
                                                                 ``(bus_here & bus_catch)``
``u_miss.gen_entry[e].gen_slot[j].u_slot``, 28     308    28     ``join_here & push_slot[j]``
``u_miss.u_sort``                                  45     2      ``tag_grant``
``u_miss.u_victim``                                22     1      ``victim_grant``
``u_miss.u_replay``                                25     1      ``replay_load``
``u_miss.u_cmd_skid`` main and spare entries       68     4      the skid enables below
``u_fill.u_fill`` main and spare entries           520    18     the skid enables below
``u_fill.u_pending``                               289    10     ``load_beat | load_sector``
``u_wbgather.u_wb`` main and spare entries         512    16     the skid enables below
``u_rdsel.u_slot0``, ``u_rdsel.u_slot1``           534    18     ``t_busy & ~tail``, ``t_busy & tail``
``u_rdsel.u_response`` main and spare entries      534    18     the skid enables below
``u_cfg.u_line_size``                              2      1      ``global_write | ~rst_n``
``u_cfg.u_response``                               19     1      ``local_access``
``u_feedthrough.u_skid`` main and spare entries    576    18     the skid enables below
total                                              5,847  215
=================================================  =====  =====  =============================================

A skid's main entry is enabled by ``(out_fire | ~main_valid) & (spare_valid |
in_valid)`` and its spare entry by ``ready_q & in_valid``, so an idle stage
is not clocked. The data registers themselves still load without
``in_valid``, which comes from a pin with little of the period left, but the
gate's enable has room for it. At the slice's placement with ideal clocks the
worst skid enable check was +137.7 ps (``ft_in_valid`` into the feedthrough's
main entry), against a gate lead of about 70 ps once the tree is built.

At the top the gated banks are the skid data entries of the port and channel
stages and the config broadcast register:

==============================================  =====  =====  ==================================
bank                                            flops  gates  enable
==============================================  =====  =====  ==================================
``u_req0`` to ``u_req3``, main and spare        2,400  80     the skid enables below
``u_rsp0`` to ``u_rsp3``, main and spare        2,136  72     the skid enables below
``u_cmd0`` to ``u_cmd3``, main and spare        272    16     the skid enables below
``u_wb0`` to ``u_wb3``, main and spare          2,048  64     the skid enables below
``u_fill0`` to ``u_fill3``, main and spare      2,080  72     the skid enables below
``u_cfg.u_broadcast``                           23     1      ``grant_any``
total                                           8,959  305
==============================================  =====  =====  ==================================

Banks left ungated
------------------

The other registers are not gated, since their next value is not a plain load
under a separate condition, or since they load in every cycle:

========================================================  ==================================================
registers                                                 reason
========================================================  ==================================================
skid ``main_valid``, ``spare_valid``, ``ready_q``         valid and ready flags, loaded every cycle
lookup T stage (``t_op``, ``t_id``, ``t_row``,            load every cycle, from the replay or the head
``t_sub_mask``, ``t_tag``, ``t_group``, ``t_size``)
lookup ``sweep_active``, ``sweep_row``, ``redo_valid``    reset state and counter, a set and cleared flag
miss entry ``valid``, ``tag_pending``,                    state flags
``sector_pending``, ``sector_done``, ``cmd_pending``,
``rsp_pending``, ``caught``, ``slot_valid``, ``sorted``
miss entry ``victim``, ``drop``, ``ready``,               loaded by the sort, then cleared, OR-ed or
``beats_left``, ``next_sector``                           counted in place
miss ``sort_valid``, ``victim_valid_q``,                  valid flags and a counter
``replay_valid_q``, ``cmd_level``
round-robin pointers (``msc_rr_arbiter``), rdsel          pointers and counters
``head``, ``tail``, ``count``, spine ``last``
fill ``pending_valid``, ``favor_sector``                  a valid flag and a priority bit
writeback ``level``                                       a counter
slice config input registers, ``strap``, ``count_q``      load every cycle
slice config ``errors_q``, ``inject_q``                   a saturating count, bits cleared in place
spine ``pending``, ``cfg_valid``, ``init_done``,          set and cleared state, or loaded every cycle
``spine_reset_n``, ``cfg_rsp_done``
the reset registers                                       load every cycle
========================================================  ==================================================

The saving rests on the SRAM models, which count the clock pin's energy on
every edge, chip enable high or low. A real SRAM spends less on an edge with
chip enable low and would save less, so the power figures are estimates.

Spare cells
===========

Release 1.3 puts spare cells into both levels, so that a later fix of the
logic changes metal and vias only. A spare group holds the gate mix of a
small fix and two flops, all LVT, with every input and both flop clocks on
one tie-low cell of the group:

====================  =====  =============================================
cell                  count  instance names
====================  =====  =============================================
INVx2_ASAP7_75t_L     2      ``spare_g<n>_inv0``, ``_inv1``
NAND2xp5_ASAP7_75t_L  2      ``spare_g<n>_nand20``, ``_nand21``
NOR2xp33_ASAP7_75t_L  2      ``spare_g<n>_nor20``, ``_nor21``
AO22x1_ASAP7_75t_L    2      ``spare_g<n>_ao220``, ``_ao221``
AOI22xp5_ASAP7_75t_L  1      ``spare_g<n>_aoi220``
OAI22xp5_ASAP7_75t_L  1      ``spare_g<n>_oai220``
XOR2xp5_ASAP7_75t_L   1      ``spare_g<n>_xor20``
BUFx4_ASAP7_75t_L     1      ``spare_g<n>_buf0``
DFFHQNx1_ASAP7_75t_L  2      ``spare_g<n>_dff0``, ``_dff1``
TIELOx1_ASAP7_75t_L   1      ``spare_g<n>_tie``, net ``spare_g<n>_tie_lo``
====================  =====  =============================================

The groups stand on a regular grid over each level's standard-cell area,
outside the macros and their halos. Each grid cell takes one group at the
clear place nearest its middle, and none where a macro covers it. The pitch
is chosen so that a group lies within about 20 um of every standard cell.

=========  =====  ======  =====  ==============================================
level      pitch  groups  cells  area covered
=========  =====  ======  =====  ==============================================
msc_slice  26 um  49      735    interface band, tag column, macro channel,
                                 feedthrough lane
msc_top    28 um  148     2,220  the spine from the NoC port stages to the
                                 DRAM port stages, the channels between the
                                 stacked slices and the port margins
=========  =====  ======  =====  ==============================================

The grid's counts are rounded up, so that no band along the core's edge is
wider than half a pitch, and a group that falls inside a placement region
joins it, so that legalization keeps it among the registers that it serves.
The top needs more groups than its share of cells suggests, because its
port margins and the channels between the stacked slices are long, narrow
strips that each need their own row of groups.

The spares are 2.3% of the slice's routed cells and 4.7% of the top's. They are
placed after global placement, legalized with the other cells and then
fixed. Every spare but the flops is dont_touch, so that repair, the tree and
hold repair leave them alone. A dont_touch flop would stop the tree builder,
and the spare flops, whose clocks are tied, have no path that repair would
change. Their RVT twin is kept from repair so that they stay LVT.

Spares are read by nothing and never switch, so function, equivalence, power
and drop are those of release 1.2. They are on no scan chain, which is the
one exception to the scan rule (Modes and scan). A later ECO that takes a
spare flop joins its clock pin to the nearest leaf net of its bank's gate.

ECO 1
=====

ECO 1 is the first functional change after release 1.2, made in metal only
on the base of release 1.3. The base's RTL, model, bench and layout scripts
stay frozen. The RTL change, the model's counter rule and the bench's new
test are patches in ``eco/eco1/`` that make applies to copies.

In the base, software reads ``PARITY_ERRORS`` and then writes 0 to clear it.
The write reaches the slice at least eight cycles after the read, and often
hundreds, so every detection counted in between is lost. In ECO 1 a read of
``PARITY_ERRORS`` clears it:

- The read is answered with the count.
- In the same cycle the counter loads only the detections still waiting in
  its increment register (``count_q``, the detections of the cycle before).
- A write still loads the written value, and nothing else changes.

Between writes every detection is therefore returned by exactly one read,
unless the count saturates at 255 between reads. A detection that arrives in
the same cycle as a write can still be lost, as in the base.

In the slice's netlist the change is made after the counter mux, on 13 of
the base's spares. A read loads ``count_q`` into bits 0 to 3 and 0 into
bits 4 to 7, which is what the RTL's masked sum gives, since ``count_q``
alone never saturates. A reset and a write keep their priority. A mask on
the adder's inputs, the RTL's direct form, would put the read select in
front of the carry chain and missed the slow corner by 481 ps. Only the
four low flops' D pins and the high bits' mux selects move to the new nets.
The counter flops' inverted outputs also feed the response select and the
next scan flop's scan input, and those loads stay where they are. The patch
netlist, its spares and nets are described in *ECO 1 on the routed slice*.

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

The SRAMs take 12,942 um2. The synthesized slice with four miss entries had
3,899 um2 of standard cells (25,354 cells) in the sizing runs below, so at 46%
starting utilization it
needs (12,942 + 3,899) / 0.46 = 36,611 um2. At 1:1.5 with the long edge on the
spine that is 156.2 x 234.3 um.

The width is rounded to a multiple of 0.432 um, where the site (0.054 um) and
the M3 and M5 pitches (0.036 and 0.048 um) meet, so that a copy placed MY
keeps its vertical tracks on the grid. The slice is 361 x 0.432 = 155.952 um
wide and 866 rows (233.82 um) high. The release layouts' slice places at
50.1% utilization.

In the master view (R0) the spine edge is west, and the bands run east from
it:

=================  =================  ===================================================
band               x (um)             contents
=================  =================  ===================================================
interface          0 to 30.5          port registers, decode, response path, DRAM queue
tag stack          32.5 to 38.016     the eight tag SRAMs, pins west
macro column A     38.016 to 71.266   four data SRAMs, placed MY so that their pins face
                                      east
macro channel      71.3 to 99.3       read-data select, writeback gather, write-bus
                                      distribution for all eight data SRAMs
macro column B     99.252 to 132.502  four data SRAMs, pins facing west
feedthrough lane   132.5 to 155.952   codec stream stage, stream pins from 134.496
=================  =================  ===================================================

Standard-cell rows are removed within 1.5 um of a macro in x and 2 um in y.
Macro y positions lie on a 2.16 um grid, where the rows (0.27 um) and the M4
pin tracks (0.048 um) meet, so every SRAM pin lies on a track. The four data
rows sit at y = 2.16, 62.64, 123.12 and 183.60 um, 60.48 um apart, which
leaves channels of 13.68 um between them.

The tag stack is centred on the clock pin, with its lowest macro at 71.81 um.
The tag SRAMs stand 11.28 um apart, so the stack is 90.16 um high. Their M4
obstructions are wide metal and need 0.072 um of spacing, and the 11.28 um
step leaves 0.08 um. At 11.232 um the router's check found seven spacing
markers between neighbours.

Every data SRAM pin faces the one channel, so the 256-bit fan-out and gather
stay local. Only three 256-bit buses cross column A on M6 (about a third of
its free M6 tracks). The stream keeps to its own lane and never crosses the
macro field.

Slice pins
----------

The spine edge carries 1,164 pins: the NoC links (571) in its north half, the
DRAM links (556) in its south half, and clock, reset, ``cfg_*``,
``slice_id`` and scan (37) around the middle, with ``clk`` at the middle. The
pins step 0.192 um along the edge and alternate between M4 and M6. A link's
valid and ready sit in the middle of its data pins, because each of them
switches the enables of the whole register bank behind the pins.

The north and south edges carry the stream, 290 pins each (``ft_in_*`` north,
``ft_out_*`` south). Bit k of ``ft_in`` and bit k of ``ft_out`` share one x.
The pins are placed as 145 pairs, each an M3 pin and an M5 pin, at a step of
0.144 um (the common pitch of both layers) from x = 134.496 um. They take
20.88 um and end at the east edge of the core.

The 23.45 um lane then has no room for its M5 strap pair between column B's
row keep-out and the first pin column. We cut the keep-out in x to 1.5 um, so
the lane's rows begin at 134.03 um, and the strap pair sits at 134.12 um, west
of the pins.

The pins must stay on the top's tracks after MY. The slice starts its M3 and
M5 tracks half a pitch in from its west edge, which makes them symmetric about
the slice's middle. The top's floorplan script sets its M3 and M5 track
offsets from the east column's pins and searches for the west column's x at
which the mirrored pins land on the same tracks. It then checks every stream
pin of the four instances against those tracks.

Top
---

The top is re-floorplanned for the 155.952 x 233.82 um slice. Its floorplan
script derives the die from the slice's abstract:

- width: 2 x 6 um outside the columns + 2 x 155.952 um + 125 um of spine =
  448.904 um, rounded up to 0.432 um, gives 449.28 um
- east column: 6 um from the east edge, down to a multiple of 0.144 um, at
  x = 287.28 um
- west column: the first x from 6 um at which the mirrored stream pins land on
  the east column's M3 and M5 tracks, x = 6.048 um, so the spine runs from
  162.0 to 287.28 um (125.28 um)
- south row: the first y from 10 um at which the interface pins land on the
  M4 and M6 tracks, y = 10.176 um
- north row: the south row plus the slice height and the 8 um channel target,
  rounded up to 0.192 um, y = 252.096 um, which leaves an 8.1 um channel
- height: the north row + 233.82 um + 10 um, rounded up to a row (0.27 um),
  gives 495.99 um

The top was first placed with the earlier 162 x 243 um slice. The derived
figures below replaced those of that placement, and the top has since been
placed and routed on the current slice with these figures:

================================  =====================  =====================
figure                            placed, 162 x 243 um   derived, 155.952 x
                                  slice                  233.82 um slice
================================  =====================  =====================
die (um)                          461.376 x 514.35       449.28 x 495.99
west column x (um)                6.048                  6.048
spine x (um)                      168.048 to 293.328     162.0 to 287.28
spine width (um)                  125.28                 125.28
east column x (um)                293.328                287.28
south row y (um)                  10.176                 10.176
north row y (um)                  261.312                252.096
channel between slices (um)       8.136                  8.1
margin north of the slices (um)   10.038                 10.074
================================  =====================  =====================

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

The placed top counted 3,959 two-track slots at its north end. A 70 um spine would hold about 2,250 slots, fewer than the north end
needs. At 125 um the north end uses 58% of the slots and the south end 56%,
and the spine has about 8,000 vertical tracks for its 2,300 north-south
signals (the north slices' DRAM links and the south slices' NoC links) with
room for repeaters. The 41 scan pins take 12 um of the north edge on either
side of the spine, each column's chains on its own side.

The NoC port registers sit at the spine's north end, the DRAM channel
registers at its south end and the config unit at its middle. A column's two
slices are 8.1 um apart (at most 12 um), so their stream pins meet straight
across the channel. The margins of about 10 um at north and south hold the
stream port buffers.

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
run east to west and so keep their y in both orientations. They come in VDD
and VSS pairs 0.384 um apart, a pair every 5.4 um.

The top is fed from the interposer through supply bumps on an M9 and M8
mesh. M7 straps carry the current down to the slices' M6 pins and to the
spine's M1 to M6 grid. The sign-off drop analysis takes the bumps as
``power.sources``.

=====  ======================  ==================================================
layer  straps of one rail      placed
=====  ======================  ==================================================
M9     2.0 um every 6.25 um    a quarter pitch either side of each slice midline
M8     1.6 um every 5.4 um     over each slice pin pair, VDD just above its pin
                               and VSS just below
M7     0.544 um every 6.25 um  in VDD and VSS pairs, one pair on each slice
                               midline
M6     0.288 um every 5.4 um   over the spine and the strips beside the slices
M5     0.12 um every 5.4 um    over the spine, and 0.024 um straps on free tracks
                               every 36 stream pin pairs in the lanes
=====  ======================  ==================================================

Bumps
-----

The bumps stand in nine columns: over each slice's pin midline, 50 um either
side of it, and one down the middle of the spine. Along a column there is a
bump every 25 um and the rails alternate, and neighbouring columns start on
opposite rails. Each rail therefore has one bump in every 50 um square. The
outer rows lie 10.5 um inside the north and south edges and the outer
columns 34 um inside the east and west edges, with both rails on each. A pad
feeds every M9 strap of its rail that lies under it.

==================  ==============================================
bump pitch          50 um for one rail, 25 um along a column
pad                 16 um
bumps               90 a rail
current per bump    6.6 mA on average, 9.5 mA over a slice
==================  ==============================================

The workload draws 417 mW at the typical corner (release 1.1 run), 0.60 A a
rail at 0.70 V, or 6.6 mA a bump. A slice draws 97 mW on 156 x 234 um (2.7 W/mm2), so a
50 um square over it carries 9.5 mA.

Drop budget
-----------

The 3% static IR-drop limit per rail is shared between the levels, since
their drops add. The drop is analysed at the typical corner.

=========  =======  ===============
level      share    at 0.70 V
=========  =======  ===============
msc_top    2.0%     14.0 mV
msc_slice  1.0%     7.0 mV
=========  =======  ===============

Of the top's share, 0.7% (4.9 mV) goes to the bumps and the mesh and 1.3%
(9.1 mV) to the stacks and the grid below M8. One rail of the mesh has
1.25 ohm/sq on M9 and 1.35 ohm/sq on M8 (0.401 ohm/sq metal at 32% and 30%
cover), about 1.3 ohm/sq in either direction. Spreading 9.5 mA from a pad of
8 um radius to the edge of its 50 um square takes (R/2 pi) I ln(25/8), or
2.2 mV. The drop analysis draws a slice's current along the slice's midline
rather than over its pins, so each midline bump feeds 29.6 mA of a line
source, and the drop halfway between two of them is
(R/2 pi) I ln(1/sin(pi 8/50)), or 4.5 mV. Both fit the 4.9 mV.

The SRAMs' power is stated as 3.0 mW per 64x256 and 0.5 mW per 64x21 macro,
so a slice's SRAMs draw 28 mW and the four slices 112 mW. Sign-off adds these
stated figures to each instance on top of the SRAM model's own power at the
workload's activity, 50.2 mW a slice, and so counts 78.2 mW a slice for its
SRAMs (release 1.0 and 1.1 runs). The drop analysis, the bump plan and the
subsystem's 417.2 mW (417.3 mW in release 1.0) are all taken at this larger
figure, so they are conservative
against the stated one by 50.2 mW a slice, about 200 mW for the subsystem.
Both parts are estimates on abstract, typical-only models. The logic's power
comes from the activity of the bench's workload run.

Port budgets
============

Every slice port is registered inside the slice near its pin, so one set of
slice budgets fits all four contexts. As a first cut the slice takes at most
30% of the period between pin and register, which is 272 ps, and the top's
wire gets the other 637 ps. The slice's constraints gave each input and
output an external delay of 637 ps in func, until the rebudget below. In shift
the same split of the 5 ns period applies to every port but ``scan_en``,
which has a budget of its own (see The rebudget). ``scan_en`` is a constant
in func only. ``rst_n`` is an ordinary slice input with the same budget. Inside the
slice it reaches only the port skids and the reset register (see Reset), so
its tree fits within the 272 ps.

At the top, ``rst_n`` has no budget in the requirements. It takes the NoC's
450 ps like the other north-edge pins, because it reaches only the reset
register beside its pin (see Reset). The register's output then has the whole
cycle to reach the port registers of the spine and of all four slices. Release
1.0 instead took ``rst_n`` from the pin to those registers in one cycle and
required it 250 ps after the clock edge, from a reset register in the SoC
beside the north edge, which the SoC's other reset loads at the south end
could not share.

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

The rebudget
------------

We made the one rebudget on the routed slice of ``aed091b`` in the routed top
of ``525ed4a``, whose flat timing passed in both modes at both corners with
every port at the first cut of 637 ps. The time used outside a pin counts from
the instance's mean register clock arrival, as the slice's constraints count
their budget. For each interface group we take the pin and context that need
the most time outside once half of their remaining flat setup slack is added,
and that sum, rounded to 5 ps, becomes the group's outside budget in func. The
margin is therefore half of that pin's slack in both directions: the top's
wire may grow by it and so may the slice's path, and neither level's re-closure
can spend the other's half. The slice keeps the rest of the 909 ps period.
``scan_en`` and ``slice_id`` are untimed in func and keep the first cut, and
shift keeps its 70% split of the 5 ns period for every port but ``scan_en``.

The ``scan_in`` and ``scan_out`` budgets of 680 and 715 ps serve only the scan
flops' SI arcs in func. These arcs stay timed there although ``scan_en`` holds
the muxes on their data inputs, and so the worst func setup paths of both
levels are scan paths. Shift times the same pins against its 5 ns period.

The budgets, in ps, with the pin that sets each one, its time used outside and
its flat setup slack before the rebudget:

===================  =======  ======  ============================  =====  =====
group                outside  inside  binding pin                   used   slack
===================  =======  ======  ============================  =====  =====
``cfg_addr``         600      309     u_slice1/cfg_addr[2]          507.5  182.6
``cfg_data``         555      354     u_slice3/cfg_data[0]          412.2  283.7
``cfg_id``           590      319     u_slice0/cfg_id[0]            486.5  208.9
``cfg_src``          570      339     u_slice2/cfg_src[1]           441.8  253.0
``cfg_valid``        530      379     u_slice1/cfg_valid            371.8  320.5
``cfg_write``        545      364     u_slice1/cfg_write            390.5  308.7
``dram_cmd_addr``    600      309     u_slice1/dram_cmd_addr[3]     482.6  239.5
``dram_cmd_id``      620      289     u_slice1/dram_cmd_id[3]       516.6  210.5
``dram_cmd_ready``   560      349     u_slice1/dram_cmd_ready       469.8  184.5
``dram_cmd_size``    605      304     u_slice0/dram_cmd_size[0]     487.3  230.5
``dram_cmd_valid``   600      309     u_slice0/dram_cmd_valid       531.4  139.5
``dram_cmd_write``   590      319     u_slice0/dram_cmd_write       475.0  233.0
``dram_fill_data``   620      289     u_slice0/dram_fill_data[137]  534.3  166.7
``dram_fill_id``     590      319     u_slice0/dram_fill_id[3]      487.1  207.1
``dram_fill_ready``  670      239     u_slice1/dram_fill_ready      651.5  37.4
``dram_fill_valid``  605      304     u_slice0/dram_fill_valid      512.6  182.5
``dram_wb_data``     630      279     u_slice1/dram_wb_data[169]    539.0  182.7
``dram_wb_ready``    570      339     u_slice1/dram_wb_ready        477.8  187.3
``dram_wb_valid``    580      329     u_slice1/dram_wb_valid        485.6  187.3
``ft_in_data``       620      289     u_slice1/ft_in_data[224]      516.2  206.3
``ft_in_ready``      660      249     u_slice0/ft_in_ready          602.4  110.3
``ft_in_valid``      580      329     u_slice0/ft_in_valid          489.9  180.1
``ft_out_data``      625      284     u_slice2/ft_out_data[137]     518.8  215.7
``ft_out_ready``     585      324     u_slice2/ft_out_ready         504.5  156.8
``ft_out_valid``     580      329     u_slice3/ft_out_valid         478.6  203.7
``noc_req_addr``     620      289     u_slice3/noc_req_addr[33]     543.0  152.1
``noc_req_data``     600      309     u_slice3/noc_req_data[26]     497.2  206.9
``noc_req_id``       580      329     u_slice3/noc_req_id[4]        507.4  149.5
``noc_req_op``       570      339     u_slice3/noc_req_op[1]        473.5  195.4
``noc_req_ready``    660      249     u_slice3/noc_req_ready        618.9  80.0
``noc_req_valid``    590      319     u_slice3/noc_req_valid        524.0  129.8
``noc_rsp_data``     610      299     u_slice3/noc_rsp_data[13]     510.9  195.0
``noc_rsp_err``      560      349     u_slice3/noc_rsp_err          425.0  268.4
``noc_rsp_id``       585      324     u_slice2/noc_rsp_id[0]        461.9  242.6
``noc_rsp_op``       570      339     u_slice2/noc_rsp_op[0]        428.9  279.2
``noc_rsp_ready``    575      334     u_slice0/noc_rsp_ready        493.7  166.1
``noc_rsp_valid``    570      339     u_slice3/noc_rsp_valid        459.4  216.9
``rst_n``            610      299     u_slice2/rst_n                555.0  110.8
``scan_in``          680      229     u_slice3/scan_in[0]           643.1  75.2
``scan_out``         715      194     u_slice3/scan_out[1]          694.7  42.3
===================  =======  ======  ============================  =====  =====

Five groups get more time outside than the first cut, and the slice less
inside. ``scan_in`` (680 ps) and ``scan_out`` (715 ps) run between the scan
pins at the top's north edge and the south slices. ``dram_fill_ready``
(670 ps) of ``u_slice1`` runs the length of the spine to its south end.
``noc_req_ready`` (660 ps) of the south slices reaches the NoC ports at the
north edge, and ``ft_in_ready`` (660 ps) of the north slices the codec ports
there. Every other group gives the slice
time, up to 379 ps inside for ``cfg_valid``. The flat tables by group before
and after the rebudget are kept with the run records. Hold keeps its outside
budget of 0 ps on every port, since the flat hold slack before the rebudget
was positive in every context (at least 14.4 ps, at the fast corner).

On the release 1.0 layouts, after the slice was closed on these budgets and
the top rebuilt on it with a rebalanced clock tree, every group but one stays
within its budget in every context. ``scan_in[0]`` of ``u_slice3`` uses
682.7 ps outside, 2.7 ps over its 680 ps, on a scan path (the top's
``scan_in`` pin to the slice's first scan flop, an SI arc in func), and its
flat setup slack is +35.3 ps, since the slice's inside path keeps that much of
its half. The budget stands, because the rebudget is made once. On the
release 1.1 layout, whose top carries the north reset register, that pin
stays within its budget, and ``scan_out[0]`` of ``u_slice2`` uses 725.0 ps
outside, 10.0 ps over its 715 ps, again on a scan path (the slice's last scan
flop to the top's ``scan_out[12]``), with +26.3 ps of flat setup slack.

Scan enable in shift
~~~~~~~~~~~~~~~~~~~~

Release 1.1 times ``scan_en`` in shift, where it had been a case constant in
both modes. Its slice budget is derived by the same rule, on the flat timing
of the release 1.0 layouts (the slice and top of ``f74006a``) in shift with
``scan_en`` free and the NoC's 450 ps at the top's pin. The binding pin is
``u_slice1/scan_en`` of the north-east slice, which the top's ``scan_en``
tree reaches last, although it is not the farthest from the pin. It uses
1589.2 ps outside with 2376.2 ps of flat setup slack, so its budget is
1589.2 + 1188.1 = 2777.3 ps, rounded to 2775 ps outside, and the slice keeps
2225 ps of the 5 ns period. No other budget moves. The top's own 9,035 scan
flops take ``scan_en`` from its pin with the NoC's 450 ps, as in both modes.


The 1.2 GHz grade
=================

Release 1.4 adds a second speed grade of the same block for a SoC whose
network-on-chip and DRAM controller close at 1.2 GHz. The levels
``msc_slice_1200`` and ``msc_top_1200`` hold the same modules (``msc_slice``
and ``msc_top``) on the RTL as ECO 1 left it, with the clear-on-read
``PARITY_ERRORS`` counter, synthesized anew for 833 ps. Ports, pin names,
shapes and order, both outlines, the spine, the slices' places and
orientations, the SRAMs, the latency in cycles, the corners, the OCV and
uncertainty, scan shift at 5 ns, the layers, the drop shares, the spare grid
and the stated SRAM power are the 1.1 GHz grade's. The two grades' abstracts
are pin-compatible, which a project check holds (``make check-pin-compat``).

Grade clock and top budgets
---------------------------

``clk`` is 833 ps in func and 5 ns in shift. Each subsystem budget keeps the
share of the period that the 1.1 GHz grade gives it:

======================================  =======  ===========  ==========
ports                                   share    at 909 ps    at 833 ps
======================================  =======  ===========  ==========
NoC request and response                49.5%    450          412.3
DRAM fill and writeback                 39.6%    360          329.9
codec streams                           45.1%    410          375.7
``rst_n``, ``scan_in``, ``scan_out``    49.5%    450          412.3
======================================  =======  ===========  ==========

The reset and scan pins at the north edge take the NoC share in func, as
they take the NoC budget in the base. Shift keeps the base's budgets against
its 5 ns period, and ``scan_en`` its own shift budget of 2775 ps outside the
slice.

Port budgets of the 1.2 GHz grade
---------------------------------

The slice's budgets are made again by the method of the one rebudget (see
The rebudget), once, on the flat timing of the release 1.3 routed levels at
833 ps with the grade top's budgets and the base's slice budgets as the first
cut (runs/flat_ports_1200_before.rst, generated by ``make
flat-table-1200-before``). For each group the pin and context that need the
most time outside once half of their remaining flat setup slack is added set
the outside budget, rounded to 5 ps, and the slice keeps the rest of the
833 ps. The resulting table is in that record and in
``constraints/msc_slice_1200.func.sdc``. Every group but one gets less time
outside than in the base, because the top's paths to a slice pin run from the
spine's registers and keep their length while the period shrinks. The groups
that the top's own pin budgets feed (``ft_in`` and ``ft_out`` of the stream
slices, ``scan_in``, ``scan_out``) lose that part with the pin budget.

``scan_in`` is the exception. Its binding pin (``u_slice3/scan_in[1]``) has
-10.0 ps of flat slack at 833 ps, so no split of it closes and the rule
would leave the slice 203 ps against the 226 ps that its path to the first
scan flop needs, with the hold buffers that the near contexts require. As
step 4 of the rebudget says, such a path is mended in the top: the scan wires
from the north pins to slices 2 and 3 are built for delay (see Scan wires of
the grade), and the group's outside budget is 605 ps, the NoC share of
412 ps plus about 195 ps of wire, so that the slice keeps 228 ps.
``scan_en`` and ``slice_id``, untimed in func at the top, keep the first cut
of 70% of the period (583 ps). The grade's flat tables after the rebudget are
kept with the release 1.4 run record.

Scan wires of the grade
-----------------------

In the base the top's repair strings five small buffers on each scan wire to
a south slice, and the wire to ``u_slice3`` takes 223.5 ps beyond its pin.
In the grade each scan wire between a north pin and ``u_slice2`` or
``u_slice3``, in both directions, is a chain of BUFx12f at a 110 um pitch
along its Manhattan path, down the spine edge first, placed after global
placement. Repair may size the chain's cells but neither removes them nor
buffers the nets, which stay on M5 to M7. The chains are a setting of the
top's flow (``scan_wire_pitch``), off in the base.

Threshold voltage
-----------------

Synthesis maps to LVT and RVT alone. The layout keeps SLVT out of every
step but setup repair, which may use it on paths that miss and changes only
cells of those paths. SLVT is at most 25% of each level's cells, as the
project's SLVT check counts them, and is reported by unit and by path class
(``make vt-report-1200``). SLVT cells leak far more than LVT, so power and
drop are measured again for the grade.

Flow settings of the grade
--------------------------

The grade runs the base's layout scripts. Each new setting is a parameter
whose default is the base's value, set for the grade in
``flow/msc_slice_1200/settings.tcl`` and ``flow/msc_top_1200/settings.tcl``:

=========================  ==========  =========  ==========================================
setting                    base        grade      used by
=========================  ==========  =========  ==========================================
``slvt_setup_repair``      0           1          setup repair of both levels
``cell_vts``               R L         R L SL     the top's libraries and fill
``scan_wire_pitch``        0 (off)     110 um     the top's placement
``scan_wire_layers``       none        M5-M7      the top's chains, through the layout hooks
=========================  ==========  =========  ==========================================

The base and ECO levels rebuild the same routed DEFs with these defaults.

The 256-row derivative
======================

Release 1.5 adds a derivative with four times the capacity for a SoC on the
same network-on-chip and DRAM die. Each sub-array holds one
``fakeram7_256x256`` data SRAM and one ``fakeram7_256x32`` tag SRAM, 64 KB a
slice and 256 KB in all. The levels ``msc_slice_x4`` and ``msc_top_x4``
elaborate tops of those names on the RTL as ECO 1 left it, so that no
library can mistake them for the base's, and every cell keeps the base's
instance path. The top's ports, registers, clock, corners, I/O budgets,
latency in cycles, scan, layers, drop shares, spare grid and gating rules
are the base's.

Sources of the derivative
-------------------------

The base's RTL, bench and models stay as released. ``make x4-src`` copies
the ECO 1 sources (the base with ECO 1's patches) to ``build/x4/src`` and
applies the patches of ``x4/`` by the same exact-patch rule: ``rtl.patch``
makes the row width the slice parameter ``ROW_BITS`` (8), from which the tag
width (24 - ``ROW_BITS``), every row and tag field, the tag word, the victim
and DRAM addresses and the reset sweep follow, points the SRAM wrappers at
the new macros and names the tops; ``model.patch`` and ``tb.patch`` carry
the reference model and the bench to 256 rows. The two SRAM models in
``x4/models`` behave as the 64-row models do. ``make check-release-1.4``
holds the base's, ECO 1's and the grade's netlists and routed DEFs to
release 1.4's sums.

Address and tag word of the derivative
--------------------------------------

=============  ==============  =================
field          base            derivative
=============  ==============  =================
row            [15:10], 64     [17:10], 256
tag            [33:16], 18 b   [33:18], 16 b
tag word       21 b            [18:0] of 32 b
reset sweep    64 cycles       256 cycles
=============  ==============  =================

The tag word is {parity, dirty, valid, tag} with even parity over the other
18 bits. Bits [31:19] are written 0 and never read. ``noc_req_ready`` stays
low until the sweep over all 256 rows of the eight tag SRAMs ends.

Floorplan of the derivative
---------------------------

The synthesized slice holds 3,210 um2 of cells, so with 25,153 um2 of SRAM
at 46% it needs 61,659 um2, 202.7 x 304.1 um at 1:1.5. The slice is 469 x
0.432 = 202.608 um wide and 1,126 rows (304.02 um) high. In R0 from the
spine edge:

================  ===============  ==================================================
band              x (um)           contents
================  ===============  ==================================================
interface         0 to 20.5        port registers of the spine links, configuration
tag block         20.5 to 55.0     two stacks of four tag SRAMs at the middle of the
                                   edge, pins facing a 17.8 um gap for the compare
column A          57.0 to 90.3     data SRAMs 0 to 2, pins east
channel 1         90.3 to 114.5    read select, write-back gather and write bus
column B          114.5 to 147.7   data SRAMs 3 to 5, pins west
channel 2         147.7 to 168.5   column C's buses, which join channel 1 on M6
column C          168.5 to 201.7   data SRAMs 6 (north) and 7 (south), pins west;
                                   the stream stage in a 50 um band (y 127.2 to
                                   177.2 um) about the middle of the free third
================  ===============  ==================================================

The stacked tag SRAMs step 42.096 um, which keeps their pins on the M4 tracks
and their M4 obstructions 0.096 um apart. The stream pins stand on every
other M5 track over column C at the same x on both edges, since the wires
cross the macros, whose obstructions reach M4. NoC pins fill the north half
of the spine edge below the scan pins, which stand at its north end, and
DRAM pins the south half. Each scan chain begins and ends on the free flop
nearest its pins. The top keeps the base's scripts and margins on the
derivative slice's abstract and is 542.592 x 636.39 um.

Port budgets of the derivative
------------------------------

The first cut took the base slice's budgets. The derivative's budgets were
then made once by the method of the one rebudget (see The rebudget) on the
flat timing of its first routed slice and top (runs/flat_ports_x4_before.rst,
``make flat-table`` with ``FLAT_REBUDGET=1``), and stand in
``constraints/msc_slice_x4.func.sdc``. ``scan_en`` and ``slice_id`` keep
637 ps. The after table (runs/flat_ports_x4_after.rst, ``make
flat-table-x4-after``) is the flat timing of the derivative's signed-off
levels with these budgets. The stream groups were left 254 to 379 ps inside;
the stream stage meets them once its box is a band about the middle of
column C's free third and its port buffers are sized for the wires over the
macros (run record runs/x4_layouts.rst, attempts 5 and 6).

Status of the derivative
------------------------

Both levels meet timing at sign-off from the sixth layout on, and the
release's record run signs them off (runs/release_1.5.rst). No pipeline
stage, skid stage or registered group tag read was added: every path class
closed at its cause (floorplan, placement, port buffer sizes, and the
repair's price of speed, ``repair_area_per_period`` in the level settings),
with SLVT on failing paths only.

Size targets
============

=========  ==============  ======================================================
level      placed cells    main contents
=========  ==============  ======================================================
msc_slice  31,400          miss handling about 9,000, read-data select about
                           4,500, writeback gather about 3,500, fill crossbar
                           about 3,500, decode and compare about 4,000,
                           feedthrough about 1,500
msc_top    46,500          four request and four response port stages, four DRAM
                           channel stages, config unit
=========  ==============  ======================================================

The slice's planned 26,000 cells were corrected to 31,400, and the top's
planned 16,000 to 46,500, from their placements, as described below. The
subsystem then comes to about 172,000 placed cells (four slices and the top)
and 64 SRAM macros.

These are placed cells, so they include what the flow adds: a buffer at each
of about 1,700 slice ports, scan hold buffers, and hold buffers on the SRAM
inputs. The shared write bus is hold-buffered at its trunk, not at each of the
2,048 data pins. With these the slice was expected to place about 31,800
cells, and it places 31,418 in the release layouts.
The top's two-entry port stages alone hold about 8,900 flops, so its estimate
is tight as well.

The cell count is taken at the first synthesis and again at the first
placement with scan and repair in. ``MISS_ENTRIES`` is then set within 4 to 16
to bring the placed slice nearest 26,000. Each entry costs roughly 1,000 cells
by the plan's own figure for miss handling, 256 of them flops of its data
buffer. If even 4 entries leave the placed slice more than 10% above 26,000,
the planned size is corrected here. The design is neither padded nor cut to
meet the estimate.

The counts of the sizing runs on the first floorplan, without its 6,080 tap
and end cells and the 16 SRAMs:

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
and corrected the slice's planned size to 31,400 placed cells.

The top's synthesis gives 31,940 cells (31,944 with the reset register of
release 1.1) against its planned 16,000 for the same reason: its port stages
hold 9,034 flops, and each enabled bit takes an
inverter and a load multiplexer. Placement adds a buffer at each switching
input port and at each output that a slice or a flop drives straight (581),
and repair buffers on the spine's long links, for 46,484 placed cells at commit ``4f33ecc`` (without the
14,845 tap cells and the four slices). The top's planned size is corrected to
46,500 placed cells. The release 1.1 layout places 45,824 cells, and hold
repair behind the clock tree brings it to 48,842 routed cells (50,332 in
release 1.0, 60,893 at ``4f33ecc``).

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
