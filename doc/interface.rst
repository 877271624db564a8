=======================
Riverbank-MSC interface
=======================

This is what the subsystem shows at the ports of ``msc_top`` and of
``msc_slice``. The rules inside the slice that lead to it, numbered 1 to 7,
are in *Riverbank-MSC specification*, section Ordering rules.

Speed grades
============

Everything below holds for both grades of the block. The 1.1 GHz grade
(909 ps) and the 1.2 GHz grade (833 ps) have the same ports, pins, cycle
behaviour and registers, and the same latency in cycles. The 1.2 GHz grade
and the 1.1 GHz grade with ECO 1 read ``PARITY_ERRORS`` as ECO 1 revised it,
and the 1.1 GHz base levels without ECO 1 as before (see Registers). The two
grades' abstracts are
pin-compatible, and what each asks of the SoC's timing is in
*Riverbank-MSC integration notes*, Speed grades.

The 256-row derivative (``msc_top_x4`` with four ``msc_slice_x4``) has the
same ports, registers and cycle behaviour at 909 ps, with 256 rows a
sub-array: an address's row is [17:10] and its tag [33:18], and
``noc{i}_req_ready`` rises no earlier than 256 and no later than 272 cycles
after ``rst_n`` rises. Its SRAMs are ``fakeram7_256x256`` and
``fakeram7_256x32``, and its slice is 202.608 x 304.02 um (*Riverbank-MSC
specification*, The 256-row derivative). Its record run signed it off; it has
no release run yet.

Links
=====

Every link is valid/ready on the rising edge of ``clk``.

- A transfer happens at a rising edge when valid and ready are both high.
- A source keeps valid high and its payload stable from the cycle that it
  raises valid until the transfer. This holds for the design's outputs and is
  required of the NoC, the DRAM controller and the codec.
- The design's readys leave flops and never depend on a valid in the same
  cycle. A source must not wait for ready before it raises valid.
- The design takes ``rst_n`` through a register and so resets one edge after
  the NoC and the DRAM controller (see Reset and initialisation). Its valids
  and readys are low in every cycle after an edge at which it resets, and its
  readys rise as given under Reset and initialisation.

Top ports
=========

Ports of NoC port and DRAM channel i, for i from 0 to 3:

=========================  ====  ====  ==============================================
port                       dir   bits  meaning
=========================  ====  ====  ==============================================
``noc{i}_req_valid``       in    1     request valid
``noc{i}_req_ready``       out   1     request ready
``noc{i}_req_op``          in    2     operation (see Requests)
``noc{i}_req_id``          in    8     request id, returned in the response
``noc{i}_req_addr``        in    34    byte address, or register index in [3:0]
``noc{i}_req_data``        in    256   write data, or register value in [7:0]
``noc{i}_rsp_valid``       out   1     response valid
``noc{i}_rsp_ready``       in    1     response ready
``noc{i}_rsp_op``          out   2     the request's op
``noc{i}_rsp_err``         out   1     error
``noc{i}_rsp_id``          out   8     the request's id
``noc{i}_rsp_data``        out   256   read data or register value
``dram{i}_cmd_valid``      out   1     command valid
``dram{i}_cmd_ready``      in    1     command ready
``dram{i}_cmd_write``      out   1     1 victim write, 0 fill read
``dram{i}_cmd_addr``       out   27    channel sector address of the first sector
``dram{i}_cmd_size``       out   2     log2 of the number of beats
``dram{i}_cmd_id``         out   4     miss entry id
``dram{i}_wb_valid``       out   1     writeback beat valid
``dram{i}_wb_ready``       in    1     writeback beat ready
``dram{i}_wb_data``        out   256   victim sector
``dram{i}_fill_valid``     in    1     fill beat valid
``dram{i}_fill_ready``     out   1     fill beat ready
``dram{i}_fill_id``        in    4     id of the read command that the beat answers
``dram{i}_fill_data``      in    256   one sector
=========================  ====  ====  ==============================================

Codec streams, clock, reset and scan:

=========================  ====  ====  ==============================================
port                       dir   bits  meaning
=========================  ====  ====  ==============================================
``codec_rd_in_valid``      in    1     read stream in, at the north edge
``codec_rd_in_ready``      out   1
``codec_rd_in_data``       in    288
``codec_rd_out_valid``     out   1     read stream out, at the south edge
``codec_rd_out_ready``     in    1
``codec_rd_out_data``      out   288
``codec_wr_in_valid``      in    1     write stream in, at the north edge
``codec_wr_in_ready``      out   1
``codec_wr_in_data``       in    288
``codec_wr_out_valid``     out   1     write stream out, at the south edge
``codec_wr_out_ready``     in    1
``codec_wr_out_data``      out   288
``clk``                    in    1     the one clock
``rst_n``                  in    1     synchronous reset, active low
``scan_en``                in    1     0 in func, 1 in shift
``scan_in``                in    20    chain inputs
``scan_out``               out   20    chain outputs
=========================  ====  ====  ==============================================

Slice ports
===========

The slice's link ports carry the top's names without the index. Every slice
port is registered inside the slice, by a two-entry skid register on each
valid/ready link and by a plain register on ``cfg_*`` and ``slice_id``.

=========================  ====  ====  ==============================================
port                       dir   bits  meaning
=========================  ====  ====  ==============================================
``noc_req_*``              in    302   as ``noc{i}_req_*``, ``noc_req_ready`` out
``noc_rsp_*``              out   269   as ``noc{i}_rsp_*``, ``noc_rsp_ready`` in
``dram_cmd_*``             out   36    as ``dram{i}_cmd_*``, ``dram_cmd_ready`` in
``dram_wb_*``              out   258   as ``dram{i}_wb_*``, ``dram_wb_ready`` in
``dram_fill_*``            in    262   as ``dram{i}_fill_*``, ``dram_fill_ready`` out
``cfg_valid``              in    1     config access valid, one cycle, no ready
``cfg_write``              in    1     1 write, 0 read
``cfg_addr``               in    4     register index
``cfg_data``               in    8     write value
``cfg_src``                in    2     NoC port that sent the access
``cfg_id``                 in    8     request id, returned in the response
``ft_in_valid``            in    1     stream in, at the north edge
``ft_in_ready``            out   1
``ft_in_data``             in    288
``ft_out_valid``           out   1     stream out, at the south edge
``ft_out_ready``           in    1
``ft_out_data``            out   288
``slice_id``               in    2     strap, tied to i for ``u_slice{i}``
``clk``                    in    1
``rst_n``                  in    1
``scan_en``                in    1
``scan_in``                in    4     chain inputs
``scan_out``               out   4     chain outputs
=========================  ====  ====  ==============================================

Requests
========

==  ============  =========================================================
op  name          use of address and data
==  ============  =========================================================
0   read          ``addr`` is the sector's byte address, ``data`` ignored
1   write         ``addr`` as for a read, ``data`` is the full 32 B sector
                  (no byte mask)
2   config read   ``addr[3:0]`` is the register index, other bits ignored
3   config write  ``addr[3:0]`` is the register index, ``data[7:0]`` the
                  value, other bits ignored
==  ============  =========================================================

Every accepted request gets exactly one response, which echoes its op and id.
Responses may return in any order. Requests of one port execute in the order
in which they were accepted, so a read returns the data of all earlier writes
to its sector on that port. The design does not interpret the id, so a source
that matches responses by id must not reuse an id that is still outstanding.

A read or write on NoC port i can only reach slice i, because an address whose
bits [9:8] differ from i is refused. Two requests to one sector therefore
always share a port, and that port's order decides their outcome.

Responses
=========

==================================  ===  ====================================
case                                err  data
==================================  ===  ====================================
read, hit or miss                   0    the sector's current data
read whose own tag had bad parity   1    the data filled from DRAM
read replayed from a list that      1    the sector's data as read in the
finds bad parity                         replay
write                               0    0, sent once the sector is written
write whose own tag had bad parity  1    0, sent once the sector is written
config access                       0    [7:0] the register's value after the
                                         access, but the count before it is
                                         cleared for a read of
                                         ``PARITY_ERRORS`` that clears it;
                                         [255:8] 0
address error (below)               1    0
config error (below)                1    0
==================================  ===  ====================================

A request is refused with an error, and touches no SRAM and no state, when:

- a read or write has ``addr[4:0]`` other than 0
- a read or write has ``addr[9:8]`` other than the port's index
- a config access names an unmapped index (4 to 15)
- a config write names a read-only register (``SLICE_ID``)
- a slice receives op 2 or 3 on ``noc_req`` (the top never forwards one)

A write whose own tag had bad parity is still carried out. Its ``err`` reports
that the sector's earlier contents were lost.

Registers
=========

Each slice has its own copy of these registers. A config access on NoC port i
reaches slice i's local registers.

=====  =================  ======  ======  =====  ================================================
idx    name               scope   access  reset  meaning
=====  =================  ======  ======  =====  ================================================
0      ``LINE_SIZE``      global  rw      0      [1:0] is the fill size (0 for 32 B, 1 for 64 B,
                                                 2 for 128 B, 3 for 256 B). [7:2] read 0, and
                                                 written bits there are ignored.
1      ``PARITY_ERRORS``  local   rw      0      8-bit count of tag parity errors, saturating
                                                 at 255. A write loads the written value. In
                                                 ECO 1 a read clears it (below).
2      ``PARITY_INJECT``  local   rw      0      while bit s is set, the next tag word written
                                                 into sub-array s stores its parity inverted,
                                                 and bit s then clears itself
3      ``SLICE_ID``       local   ro      strap  [1:0] ``slice_id``, [7:2] 0
4..15  (unmapped)                                every access answers with an error
=====  =================  ======  ======  =====  ================================================

- A write to ``LINE_SIZE`` on any port is applied by all four slices in the
  same cycle. A read of it is answered by slice i with the common value.
- ``PARITY_ERRORS`` counts detections. It counts once for each replayed read
  that finds bad parity, and once for each bad tag word that a miss entry's
  group sort discards, the allocating request's own sector included. A lookup
  that finds bad parity is counted only by its entry's sort. A word that a
  replay finds and a later sort discards is therefore counted twice.
- ``PARITY_INJECT`` acts on all tag writes (write hit, fill, an entry's
  sector write, a write into an owned group) except the reset sweep.

``PARITY_ERRORS`` reads differently in the base and in the ECO 1 revision:

===========  ============================================  ==========================
revision     read                                          write
===========  ============================================  ==========================
base         returns the count and leaves it               loads the written value
ECO 1        returns the count and clears it in the same   loads the written value
             cycle
===========  ============================================  ==========================

In the base, software reads the count and later writes 0 to clear it, so
every detection counted between the read and the write is lost. In ECO 1 the
counter registers its increment first, so a detection found in the cycle
before the read is not in the value returned. It stays in the count and is
returned by the next read. Between writes every detection is therefore
returned by exactly one read, unless the count reaches 255 between two reads.
A read of a saturated count returns 255 and clears it.

Configuration path
==================

The top takes config requests from the four ports round robin, at most one
per cycle, and broadcasts each on ``cfg_*`` to all four slices in the same
cycle. Slice i answers the accesses with ``cfg_src`` equal to i, on
``noc_rsp``, with op 3 for a write and 2 for a read and with ``cfg_id`` as id.
The other slices apply a global write and send nothing. Since port i has at
most one config access outstanding, slice i never holds more than one config
response, and ``cfg_*`` needs no ready. A slice registers ``cfg_*`` at the
edge that samples ``cfg_valid`` and applies the access at the next edge,
where the answering slice also loads its response; a request that D decodes
after that edge sees the new value.

After the top accepts a config request on port i, it holds port i's next
request (of any op) until the cycle after the config response has been
transferred on ``noc{i}_rsp``. The next request therefore sees the value after
the access, and it proceeds in the second cycle after that transfer at the
earliest. ``noc{i}_req_ready`` may stay high while the top's request port
stage has room, but nothing behind the config access proceeds before then.
The wait delays only port i's own requests after a config access. Other
ports, the order of accesses and the responses are not affected.

DRAM channel protocol
=====================

Each slice has its own channel. A miss entry sends its commands on
``dram_cmd``, its victims' data on ``dram_wb``, and receives its fill on
``dram_fill``.

=========  ================================  ====================================
field      write command                     read command
=========  ================================  ====================================
write      1                                 0
addr       {tag, row, sub-array} of the      {tag, row, first sub-array of the
           victim sector                     group} of the miss
size       0 (one beat)                      line size code of the miss (1, 2, 4
                                             or 8 beats)
id         miss entry id                     miss entry id
data       one beat on ``dram_wb``           2^size beats on ``dram_fill``
=========  ================================  ====================================

The address is ``{addr[33:10], addr[7:5]}`` of the sector, 27 bits. One beat
is one 32 B sector. The channel bits [9:8] are implied by the channel.

For each miss the group sort decides the commands:

- one write command for each sector of the group that is valid with good
  parity, dirty, and holds another block, carrying that sector's current data
- then one read command for the whole group, unless no sector of the group
  needs a fill (kept sectors and the written sector of a write miss need none)

A read miss always reads. A write miss at 32 B reads nothing.

Ordering on the channel:

- Write commands and ``dram_wb`` beats keep one order. The k-th write command
  of a channel pairs with its k-th beat. Either of the two may be transferred
  first, and the controller must accept each without waiting for the other.
- An entry's read command follows its last victim's write command.
- Commands of different entries may interleave in any order.
- The controller executes a channel's commands in issue order, so a read
  returns the data of every write issued before it.
- The controller returns each read's beats on ``dram_fill`` in ascending
  sector order, tagged with the entry id, and the beats of one read before
  those of the next.

The slice accepts all beats of a read, including those that it drops for
kept and written sectors. A fill beat waits at most 16 cycles at
``dram_fill`` for ready, whatever the NoC and writeback ports do.

Codec streams
=============

==============  ================================  ===============
stream          path                              column
==============  ================================  ===============
read            ``codec_rd_in``, u_slice0,        west
                u_slice2, ``codec_rd_out``
write           ``codec_wr_in``, u_slice1,        east
                u_slice3, ``codec_wr_out``
==============  ================================  ===============

Each slice passes the stream through one two-entry skid register, and the top
adds only buffers. Words leave in the order in which they entered, unchanged,
two cycles after they entered when the output is ready, and at one word per
cycle for as long as the output stays ready. The streams are independent of
the cache, of configuration and of each other.

Reset and initialisation
========================

The top registers ``rst_n`` once at the north end of the spine, and the
whole design takes its reset from that register. The design therefore resets
at each edge that follows an edge with ``rst_n`` low, one edge after the NoC,
the DRAM controller and the codec, which reset at the pin's edge:

- At the first edge with ``rst_n`` low the design is not yet in reset, and a
  transfer may still complete into it there. It is dropped at the next edge.
- The NoC, the DRAM controller and the codec must hold their valids and
  readys low in every cycle after an edge with ``rst_n`` low, so that no
  transfer completes at an edge where the design resets.
- Every valid and ready of the design is low in every cycle after an edge at
  which it resets, from the second edge with ``rst_n`` low (or the first edge
  with ``rst_n`` high, after a reset of one edge) to the first edge with
  ``rst_n`` high.

A reset drops every transfer in flight and loses the cache contents, dirty
data included. No response is sent for a request accepted before the reset,
and the DRAM controller drops its own commands, since it shares ``rst_n``.

After ``rst_n`` rises:

- The codec readys and ``dram{i}_fill_ready`` rise after the second edge with
  ``rst_n`` high, so the first transfer into the design completes at the
  third edge with ``rst_n`` high at the earliest.
- Each slice sweeps its 64 tag rows, and ``noc{i}_req_ready`` rises only after
  slice i has finished. It rises no earlier than 64 cycles and no later than
  80 cycles after ``rst_n`` rises.
- The registers hold their reset values and every sector is invalid, so the
  first read or write to any sector misses.
- At the slice's pins, ``dram_fill_ready`` and ``ft_in_ready`` rise after the
  first edge with the slice's ``rst_n`` high, and ``noc_req_ready`` when the
  tag sweep ends, 64 to 80 cycles after ``rst_n`` rises (256 to 272 in the
  derivative).

A request or codec word presented in the first cycle after reset is not taken
in that cycle or the next. It is taken once the ready rises and then
completes normally.
A fill beat must not arrive before a read command has been issued after reset.
After scan shift a reset is required before any of this holds.

Where requests meet
===================

Same sector, back to back
-------------------------

Two requests to one sector on one port take effect in port order, hit or
miss:

=============  ============================================================
sequence       outcome
=============  ============================================================
read, read     both return the same data
write, read    the read returns the write's data
read, write    the read returns the data from before the write
write, write   the sector holds the second write's data
=============  ============================================================

Only the data and err are fixed. The two responses may return in either
order.

Secondary reads on an owned group
---------------------------------

While an entry owns its group, a read of the entry's block whose sector lies
in that group waits in the entry's list, whatever the line size sampled for
the read. It returns the filled data, or the data of the last write to that
sector that came before it on the port. Its response may come before or after
the response of the miss that allocated the entry. Requests that follow it on the port go ahead meanwhile.

A read or write of another block whose group overlaps an owned group waits
until the entry's ownership ends, then looks up again and misses or hits as
the cache then stands.

Writes to an owned group
------------------------

A write of the entry's block whose sector lies in the owned group (case 2 of
the second review, S2) is held only until the entry has read all its victims.
It then writes its sector, the sector's fill beat is dropped, and it is
acknowledged. It waits longer in three cases, so that port order holds:

- while a read of the same sector waits in the entry's list, which then
  returns the older data
- until the entry has written its own write-miss sector, when that is the same
  sector, so that the sector ends with the later write's data
- until the entry has taken the beat of its own read-miss sector, when that
  is the same sector, so that the read that allocated the entry returns the
  filled data

Overlapping groups after a line-size change
-------------------------------------------

A request's group is taken at the line size that its slice samples when it
decodes it. Entries allocated at different line sizes can coexist, and no
two entries ever own overlapping groups.

- A request whose group at the new size overlaps one or more owned groups
  waits until each of those owners is done, unless it is a read or S2 write of
  one owner's block whose sector lies in that owner's group.
- The data returned never depends on the line size. Only the DRAM commands
  do.
- The read commands of a miss use the line size sampled for that miss.

Around a ``LINE_SIZE`` write on port i, the requests of port i accepted after
its response use the new size. Requests of port i accepted before it, and
requests of the other ports accepted before its response, may use either
size.

Victim and refill of one block
------------------------------

A sector's victim is always read before a fill beat can overwrite it, because
the entry's read command follows its last victim's write command. The victim
beat carries the sector's data as of the last write to it.

When a request needs a block that is still being written back, its group
overlaps the owning entry's group, so it waits until that entry is done. Its
own read command is then issued after the victim's write command, and the
channel returns the written-back data.

Config on several ports at once
-------------------------------

Config requests on several ports in the same cycle are applied one per cycle,
in an order that is free. The outcome is that of some serial order in which
each port's accesses keep their own order. Each response reports the value
right after its own access, so two ``LINE_SIZE`` writes each read back their
own value, and the register keeps the one applied last. A ``LINE_SIZE`` read
on another port returns either value. Reads and writes of a local register
from port i reach only slice i, so they never meet another port's accesses.

Reset in mid-traffic
--------------------

Everything in flight is dropped, as described under Reset and initialisation.
A request whose response had not been transferred before ``rst_n`` fell gets
no response. A write that was accepted but not acknowledged may or may not
have reached its sector, which no longer matters since the reset loses all
sectors. A config write that was not acknowledged may or may not have been
applied, and ``LINE_SIZE`` returns to 32 B in either case. A word inside the
codec stream is lost.

Tag parity error
----------------

- A lookup whose own tag word has bad parity misses. Its response carries err,
  with the filled data for a read, and the sector's old data is not written
  back.
- Other bad tag words in the same group are treated as invalid and filled.
  They raise no err on any response, and each is counted once.
- A replayed read that finds bad parity is answered at once with the data
  read in its replay, err set, and leaves the list. That data is an earlier
  write's when a write into the owned group reached the sector first. The
  replay counts once. The tag word keeps its bad parity, so the next lookup of
  that sector misses with err, loses any dirty data, and its group sort counts
  the same word a second time.
- A read that waited in a list for a sector whose tag was bad is answered
  without err when its replay finds the new, good tag word.
- A write into an owned group (S2) is answered without err and is not
  counted, whatever its sector's tag word holds, since it replaces the sector
  and its tag word.

Which tag write takes an injected error is fixed only when the slice is idle
when ``PARITY_INJECT`` is written. With misses in flight, any tag write into
the sub-array after the register write may take it. A parity error counted in
the same cycle as a write to ``PARITY_ERRORS`` may be lost, so the register
holds the written value or one more.

Full miss table
---------------

When every entry is owned or reserved, a request that needs a lookup waits in
its slice until an entry is released, and the requests behind it on that port
wait too. Responses of requests already in the slice continue. Every request
is answered and none is lost, provided the NoC keeps taking responses and the
DRAM controller keeps taking commands and returning fills. Two lookups in
flight never compete for the last free entry.

Full waiting list
-----------------

Each list holds 7 reads. A read that must join a full list waits
until a replay leaves that list, and the requests behind it on that port wait
too. A full list holds nothing else, so misses to other blocks and requests of
other ports go on.
