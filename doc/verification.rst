============
Verification
============

The testbench (``tb/msc_tb.sv``) drives all four NoC ports of ``msc_top``,
models the four DRAM channels and the two codec streams, and checks every
response against a transaction-level reference model (``tb/msc_model.sv``).
The model is sequential per slice, since a slice serves only its own port and
executes that port's requests in acceptance order. The DRAM model executes a
channel's commands in issue order, returns read beats in ascending order with
random latency, and checks every write beat against the victim that the
reference model expects. The bench was written from the specification, not
from the RTL.

The sign-off command runs the bench under Verilator, once for each run below.
The twelve runs take about 3 s of simulation together.

Runs
====

=====================  ==============================================================
run                    what it covers
=====================  ==============================================================
``workload``           the three figures of the specification on an all-hit read
                       stream and the codec streams at full rate, then sustained
                       mixed traffic; the activity for power
``mixed`` (seeds 1-3)  random traffic with random back-pressure on every link,
                       line-size changes, address errors, config accesses and
                       streams, with a read-back of every written sector (R1, R5,
                       R6)
``linesize``           each line size and changes in mid-traffic; the request after
                       a ``LINE_SIZE`` write uses the new size; M2, M3, S2 with
                       victims first, R5 with exact pairing, rule 6
``config``             config reads and writes back to back on all four ports with
                       responses held off, one response each (R3), and the
                       round-robin order of four config reads that arrive together,
                       after each port in turn has been served alone
``errors``             address errors, parity errors through ``PARITY_INJECT``,
                       lost dirty data, counter saturation, S1
``misstable``          S3 and S4, a full list on each entry in turn, M1, M4, R1
                       credits, the S2 hold on a read miss's own sector, the fill
                       wait bound, lists busy on all four entries, and the
                       round-robin orders among the entries for responses and
                       replays, with the response arbiter's class turns
``missbw``             sequential reads and writes at each line size, with the miss
                       bandwidth as figures (R4, S2)
``fillstarve``         a rotating write-hit stream with misses outstanding; every
                       fill beat is taken within 16 cycles (R2)
``streams``            the codec streams with stalls (R6)
``reset``              mid-traffic resets of 1, 2, 5 and 12 edges and one of 3 in
                       the tag sweep, checked at the subsystem's reset edges (see
                       Reset), requests presented in the first cycle after reset;
                       the four-state run (R7)
=====================  ==============================================================

Results
=======

Release 1.2 gates the clock in the RTL and changes the SRAM models, which now
also drive X one and a quarter periods after a read (R13). The bench is locked
for this release and is the bench of release 1.1. In the record run of release
1.2 (``runs/release_1.2.rst``) every run passes on the RTL and, at both
levels, on the synthesized and the final netlist from three random starts and
from all ones (24 of 24 at each level). The top's runs cover 457 of 457 lines
and 223 of 223 branches (the slice's runs 409 and 196), and its mutants are
caught 28 of 30 and 18 of 20 (survivors 3, 4, 108 and 109), the slice's 29 of
30 and 20 of 20 (survivor 13). The mutant draw comes from each expression's
text, so the changed RTL drew other mutants than release 1.1, and the numbers
below name the release 1.2 draw. A copy of the slice that takes the data SRAM
output a cycle late fails every bench run (sign-off's ``faults`` check,
``tests/cases/sram_late_capture.patch``).

The rest of this section gives the release 1.1 results. All runs pass on the release 1.1 RTL, which adds the config response stage of
``9a3c0ee`` and the north reset register of ``834491e`` to the RTL of
``3193d07``, with the bench of ``fc88bec`` and its reset checks moved to the
registered reset (``970d86f``), in the record run of release 1.1
(``runs/release_1.1.rst``). There the top's runs cover 550 of 550 lines and
259 of 259 branches (548 and 259 in release 1.0), and its mutants are caught
as in the table below, with the same three survivors. The table
itself gives the runs on the RTL of ``3193d07``. The coverage rows are the
top's. The slice's runs reach 100% of
its 495 lines and 230 branches. The sign-off command also runs every run on
the synthesized and the final netlist of each level, from three random starts
and from all ones, and all 24 passed at both levels in the release 1.0 and
1.1 runs, the miss table run with the entry order cases among them.

===========================  ========  =====================================================
figure                       value     note
===========================  ========  =====================================================
``read_hits_per_kcycle``     1000      limit at least 1000
``hit_latency_cycles``       6         limit at most 9
``stream_latency_cycles``    2         limit at most 5
``fill_wait_max_cycles``     3         bound 4 from the fill skid head
line coverage                100%      532 lines, limit 90%
branch coverage              100%      251 branches, limit 90%
top mutants, all modules     28 of 30  limit 26
top mutants, control logic   19 of 20  limit 14, one redrawn as equivalent
slice mutants, all modules   29 of 30  limit 26, one redrawn as equivalent and one set aside
slice mutants, control       20 of 20  limit 14
===========================  ========  =====================================================

The figures come from the sign-off run with ``--only
lock,design,bench,coverage,mutants`` on commit ``fc88bec``, for the top and
for the slice. The same run on the bench before the order checks (commit
``8cd288f``, whose bench is that of ``7265e8a``) gave the same coverage and the
same top mutants, with the same three survivors. The top's draw holds no
mutant of the two arbiters that the order checks aim at, so we measured those
with mutants of our own (see Order among entries).

==========================  ====================  ====================
figure                      bench of ``8cd288f``  bench of ``fc88bec``
==========================  ====================  ====================
runs                        12                    12
``misstable`` cycles        13,393                15,802
line coverage               532 of 532            532 of 532
branch coverage             251 of 251            251 of 251
top mutants, all            28 of 30              28 of 30
top mutants, control        19 of 20              19 of 20
top survivors               3, 19, 110            3, 19, 110
own arbiter mutants caught  0 of 27               22 of 27
==========================  ====================  ====================

Sequential miss bandwidth in sectors per 1,000 cycles, with a DRAM latency of
40 cycles. The bench cannot override parameters, so the rows for 8 and 16
entries come from copies of the RTL with another default, built outside the
sign-off run:

=======  ========  ========  =========  =========
entries  read 32B  read 64B  read 128B  read 256B
=======  ========  ========  =========  =========
4        75        137       171        329
8        150       271       239        385
16       298       390       299        391
=======  ========  ========  =========  =========

Reads at 128 B are slower than at 64 B with 8 and 16 entries. No limit covers
this, and we have not looked into it.

Order among entries
===================

Two rules of the specification fix an order among the miss entries. The
response arbiter takes the entries round robin when it gives the miss entries
their turn, and the staged replay register is loaded with a ready list slot
picked round robin among the entries. Both orders are visible at the NoC port
only when several entries wait at once, so the ``misstable`` run builds that
case with the response port stalled. Every round starts from reset and runs on
all four ports at once.

- Response order. Read misses with a late fill hold the entries below ``k``,
  and a 32 B write miss then takes entry ``k``. It reads nothing from DRAM, so it is answered alone. Read
  misses then take the other entries, and eight error responses are sent
  behind them while ``noc_rsp_ready`` is low. Every beat arrives before the
  port is released, so the four entries wait together. Their responses must
  leave from ``k+1`` round to ``k``. Each ``k`` from 0 to 3 is one round.
- Class turns. In the same rounds, four of the error responses fill the
  slice's response skid and the top's response port register, and two more
  fill the T result buffer. The last turn before the stall went to the T
  result buffer, so after the first four errors the port must show an entry,
  an error, an entry, an error.
- Replay order. Read misses take entries 0 to 3, and each is followed by 0 to
  3 reads of its own sector, which wait in its list. The beats arrive while
  the response port stalls behind eight error responses, so D has no credit.
  The first entry to get a beat with a read waiting fills the staged replay
  alone, and the other waiting reads are ready when the port is released.
  The replays must then take the entries round robin from that first one.
  With two reads in one list and one in another, a fixed priority drains one
  list before the next, which the check tells apart. Four patterns of list
  lengths are used, each on every port.

The specification leaves some points open, and the checks take them as
follows:

- We read "round robin among the entries" as: the next winner is the first
  waiting entry after the last winner, in the cyclic order of entry ids. The
  config unit's check takes the same reading.
- The pointer's value after reset is not fixed, so no check depends on it.
  Each round first gives the pointer a lone winner.
- The lone write miss makes no DRAM command, so its entry is taken from the
  rule that a miss allocates the lowest free entry. The entries of the read
  misses are read from ``dram_cmd_id``.
- Which slot of one list goes first is not fixed. The waiting reads of one
  list are reads of one sector, so the checks compare entries only.
- Only the class turns depend on the depths of the response path (two
  entries in each port stage and two in the T result buffer, as specified).
  The entry and replay orders hold as long as the two port stages together
  hold at most six responses.

All three checks pass on the RTL at commit ``3193d07``. Each was seen to fail
on a bad input from ``tests/cases``, applied to a copy of the RTL and run in
the ``misstable`` run under the simulator:

======================================  ===========  ===================================================
bad input                               file         first error
======================================  ===========  ===================================================
``response_entry_fixed_priority.sed``   msc_rdsel.v  entries answered in the order 0 1 2 3 after a lone
                                                     write miss on entry 0, expected 1 2 3 0
``response_class_fixed_priority.sed``   msc_rdsel.v  entries and error responses answered in the order
                                                     99 99 99 99 99 99 99 99, expected 99 99 99 99 1 99
                                                     2 99 (99 stands for an error response)
``replay_fixed_priority.sed``           msc_miss.v   waiting reads replayed for the entries 0 0 1 1 2 2
                                                     3 3, expected 0 1 2 3 0 1 2 3
======================================  ===========  ===================================================

We also built nine mutants of ``msc_rr_arbiter`` and swapped each into one
arbiter instance of every slice, in copies of the RTL outside the repository.
The earlier bench passed all twelve runs on each of the 27. The new bench
catches them in the ``misstable`` run as listed:

=============================================  ===========  ===========  ===========
change in the mask of requesters after the     entry pick   replay pick  class pick
last winner, or in the grant                   (rdsel)      (miss)       (rdsel)
=============================================  ===========  ===========  ===========
never updated (fixed priority)                 caught       caught       caught
updated every cycle, granted or not            caught       caught       caught
reset to zeros instead of ones                 survives     survives     survives
bit 0 of the update inverted                   caught       caught       caught
bit 1 of the update inverted                   caught       caught       caught
bit 2 of the update inverted                   caught       caught       survives
bit 3 of the update inverted                   caught       caught       survives
last winner kept in the mask                   caught       caught       caught
mask ignored, lowest requester wins            caught       caught       caught
=============================================  ===========  ===========  ===========

The reset change is equivalent, because an empty mask also grants the lowest
requester first. The class arbiter has three bits, so bit 3 does not exist
there, and bit 2 belongs to the config response register, which no round
makes wait.

Reset
=====

The top registers ``rst_n`` once, so the subsystem resets at the edge after
each edge with ``rst_n`` low, one edge after the NoC and the DRAM controller
that the bench models. The bench drops everything in flight at the first edge
with ``rst_n`` low, including a transfer that completes there, since the port
stage that takes it drops it at the next edge. It drives every valid and ready
that it owns low in each cycle after an edge with ``rst_n`` low. A request or
stream word that was being presented goes up again in the first cycle after
reset, the earliest that the specification allows.

In the table, a is the first edge with ``rst_n`` low and r the first edge with
it high again. The checks read the outputs as they stand at an edge, before
the edge takes effect.

=======================================  ===============================  ==================
check                                    edges                            fails on
=======================================  ===============================  ==================
every valid and ready of the subsystem   two after each edge with         late entry,
low                                      ``rst_n`` low (a+2 to r+1)       early release
a stalled output keeps its valid and     a+1                              early entry
payload
fill and stream readys high              r+2                              late release
request readys low in the tag sweep      r to r+63, and up on every port  neither
                                         by r+80
no control output unknown, in the bench  every edge from a+2 of the       late entry
and in the four-state run                first reset
=======================================  ===============================  ==================

Each check was seen to fail on a copy of ``msc_top.v`` made by a bad input
from ``tests/cases``, in the ``reset`` run under the simulator (``make
check-bench-fails``). The RTL with the reset register passes that run, and all
twelve runs pass on it under the simulator and in the sign-off command's bench
group.

==============================  ==============  ==================================================
bad input                       reset           errors
==============================  ==============  ==================================================
``reset_from_pin.sed``          one edge early  fill and stream readys high at r+1 after every
                                (release 1.0)   reset, both stream outputs and a DRAM command
                                                dropped at a+1 while stalled (9 errors)
``reset_registered_twice.sed``  one edge late   outputs unknown at a+2 of the first reset, fill
                                                and stream readys low at r+2, readys and valids
                                                high at a+2 of the first reset in traffic (10
                                                errors)
==============================  ==============  ==================================================

The four-state check rejects the late copy too (``make check-fourstate-fails``).
Its outputs are unknown at the first edge that the check reads and known at
the 123 edges after it, up to where the bench stops the run. The early copy
passes the check, since its outputs are known one edge sooner, and fails on
the bench's own errors only.

The stall check at a+1 needs an output that is held off at a. Three of the
five resets in traffic of the ``reset`` run have one, and no other run has a
stalled output when it resets.

Clear on read (ECO 1)
=====================

The ECO 1 bench and model are patches (``eco/eco1/msc_tb.patch``,
``eco/eco1/msc_model.patch``) that make applies to copies of the locked files
in ``build/eco1/src/`` (``make eco1-src``). The model's counter rule changes
with the RTL: a read of ``PARITY_ERRORS`` returns the count and clears it,
and a write loads its value, both in response order.

The ``clearonread`` run works on all four slices at once, 32 rounds a slice.
Each round writes ``PARITY_INJECT`` and fills a 256 B group with bad tag
words, and a miss to another block of that group then discards them, one
detection a word and 1 to 8 a round. The round's reads of ``PARITY_ERRORS``
are placed in one of four ways:

- right ahead of the miss
- 0 to 40 cycles after the miss's handshake
- as two reads back to back after it
- not at all, with a read of another register instead

We check that the reads of each slice add up to the 104 detections injected,
that a second read on a quiet slice returns 0, and that 8 detections on a
written 250 read 255 and then 0. The model works at transaction level and
cannot know on which side of a read a detection of a request still in flight
lands. A read accepted while earlier detections are in flight is judged
against a range, from the detections of requests already answered up to all
detections so far, and what it does not return stays counted for the next
read. Every other read is compared exactly, which is every read of the other
runs. The sum over a slice's reads is exact in every case.

The ECO levels run the test after ``errors`` in the run
``errors,clearonread``, so that they keep twelve runs. On the base RTL the
test fails (``make eco1-bench-base-fails``, which itself fails if the bench
passes there):

::

  ERROR cycle 212: port 1 id 08 op 2 addr 000000001 accepted at cycle 206: PARITY_ERRORS read err 0 data 02, expected 0
  BENCH FAIL: 10 errors in test clearonread seed 1

It passes on the patched RTL, as do all twelve runs of both ECO levels. In
the release 1.3 record run, sign-off's gate-level runs of the ECO slice
(``gatesim``, 24 of 24) ran every run, ``clearonread`` among them, on the
synthesized patched netlist and on the ECO slice's final netlist, and passed. Three
wrong ECOs were also tried by hand on copies and each failed the run: a
clear that does not keep the increment register, a clear on another slice's
read, and a clear on any local read.

=========================  ============================  =========
figure                     ``msc_top_eco1``              bar
=========================  ============================  =========
line coverage              458 of 458                    90%
branch coverage            225 of 225                    90%
mutants, all modules       28 of 30                      26
mutants, control logic     18 of 20                      14
survivors                  3, 4, 108, 109 (release 1.2)
=========================  ============================  =========

These figures come from ``signoff run signoff/msc_top_eco1.toml --only
lock,design,bench,coverage,mutants`` on the patched copies. The draw has no
mutant in the ECO logic, and the one ``msc_cfg`` mutant drawn was caught.

The 1.2 GHz grade
=================

The grade changes no RTL: it is built from the same patched copies as
ECO 1, and its sign-off configurations name ECO 1's bench, model and
plusargs, ``+test=clearonread`` among them. The lock holds the two patches
beside ``tb/``, so neither may change. In the release 1.4 record run both
grade levels passed the bench on the RTL and in the gate-level runs of their
own netlists, with 100% of lines and branches, 29 of 30 and 20 of 20 mutants
in the slice and 28 of 30 and 18 of 20 at the top. The slice's late-capture
fault patches the copy of the slice that the grade is built from
(``tests/cases/sram_late_capture_eco1.patch``) and fails the bench, as at
the base. Scan shift through all 20 chains and the four-state run passed on
the grade's views (``make checks-1200``).

The 256-row derivative
======================

The derivative (``msc_slice_x4``, ``msc_top_x4``) has 256 rows a sub-array,
so the row is address bits [17:10] and the tag bits [33:18]. Its bench and
model are patches of their own, ``x4/tb.patch`` and ``x4/model.patch``,
which ``make x4-src`` applies to ECO 1's copies in ``build/x4/src/`` after
the RTL patch, with no offset or fuzz. The locked bench and model, and ECO 1's
patches of them, are unchanged.

Model and bench
---------------

The model takes its sizes from three constants, ``ROW_BITS`` (8), ``ROWS``
and ``TAG_BITS`` (16), and finds the row and tag of an address through
``row_of`` and ``tag_of``. Its tag state has 256 rows a sub-array and a
16-bit tag. The bench changes as follows:

- It instantiates ``msc_top_x4`` and lists the models of
  ``fakeram7_256x256`` and ``fakeram7_256x32`` in its file list.
- Every tag is 16 bits wide. The tags that the base's tests use are below
  0x800, so each fits as it is.
- The tag sweep after reset takes 256 cycles (``INIT_CYCLES``), and request
  ready must be up 272 edges after the release edge (``INIT_LIMIT``).
- Random traffic over the widest row range, the workload's warm-up sweep, its
  hit-latency samples and its all-hit stream span all 256 rows.
- The miss table case that reads the row of an entry from a DRAM command
  takes it from command address bits [10:3].

One base check was wrong and is corrected in the patch. The request readys
were required low from the release edge on, but what the outputs show at
that edge is the subsystem before its last reset edge. After a reset of one
edge, as in the first round of ``reset``, the subsystem is not reset yet, and
a port stage that had drained in the cycle before may show ready. The base
passed only because no port did so at that moment. At the derivative's
timing port 1 did (cycle 317 of ``reset``), so the sweep window now starts
one edge after the release edge. After a reset longer than one edge, the
release edge is still covered by the check that every valid and ready is low
two edges after each edge with ``rst_n`` low.

New tests
---------

The bench may run at most twelve times, so each new test follows a test of
the base bench in an existing run.

=============  =========================  ===================================================
test           run                        what it checks
=============  =========================  ===================================================
``rowbits``    ``fillstarve,rowbits``     On every slice, the four sectors whose addresses
                                          differ only in bits [17:16] are written at 32 B
                                          (no DRAM read) for four low rows and all eight
                                          sub-arrays, and then read. A refill would return
                                          the same data, so every read must also hit, with no
                                          DRAM command on the channel and at most 9 cycles.
``allrows``    ``reset,allrows``          Every sector of every row is written dirty, and a
                                          reset then sweeps the tags. Request ready must first
                                          be up exactly 261 edges after the release edge on
                                          every port (the base's 69, with 192 more sweep
                                          cycles). At 256 B one read of each row must then
                                          miss with nothing written back (256 DRAM reads a
                                          channel), and every sector must then hit. A row
                                          that the sweep skipped would hit on its old tag and
                                          return the lost data, and one that it never reached
                                          would read X. ``PARITY_ERRORS`` must read 0.
``tagbits``    ``streams,tagbits``        Every sub-array of every slice takes, for each tag
                                          bit, a tag with that bit alone set (rows 0 to 15)
                                          and one with that bit alone clear (rows 128 to
                                          143). All are written and read back as hits with no
                                          DRAM command, and each sector is then read with the
                                          other tag, which writes it back and fills it from
                                          DRAM at addresses with the bit set and clear.
=============  =========================  ===================================================

``tagbits`` answers a survivor of the first mutant run (see below). Together
the three tests add about 19,000 cycles to the runs they join.

Six row bits
------------

A copy of the derivative whose slice has ``ROW_BITS`` 6 is still a working
cache, of 64 rows with an 18-bit tag and the same wide macros, so a test that
only compares data passes on it. ``make x4-bench-6rows-fails`` builds that
copy (``tests/cases/x4_slice_six_row_bits.sed``) and passes only when every
new test fails on it with its own check first. On the bench as it is, every
run stops at the first reset, where the copy's 64-cycle sweep raises request
ready early. So the target also gives the copy a second bench whose reset
checks take 64 cycles (``tests/cases/x4_bench_64_row_sweep.sed``), on which
each test reaches its own checks. The first error of each case:

::

  rowbits:  ERROR cycle 6307: port 0: reads of 128 written sectors that differ only in bits [17:16] made 128 DRAM reads and 32 writes, slowest 267 cycles; all should hit
  allrows:  ERROR cycle 15527: channel 0: reads of every sector of 256 filled rows made 256 DRAM reads and 0 writes; all should hit
  tagbits:  ERROR cycle 4349: channel 0: reads of 256 sectors written with every tag bit set and clear made 256 DRAM reads and 128 writes; all should hit
  allrows, bench as it is:  ERROR cycle 74: request ready 1111 at cycle 69 of the tag sweep

The data of every read was right in the first three cases, which is why each
test checks that the sectors stay resident. With the sed script swapped for
one that changes only the slice's first comment, so that the copy keeps 8
rows, the target failed: the bench as it is passed (``BENCH check did not
reject a bad input``) and the other cases stopped on the 64-cycle reset check
instead of their own. ``make x4-bench`` runs the three tests on the
derivative itself.

Results
-------

All twelve runs pass on the derivative's RTL under the simulator and in the
sign-off command's bench group, at both levels, and take 7.9 s of simulation
together. The figures are the base's: 1000 read hits per 1,000 cycles, a hit
latency of 6 cycles, a stream latency of 2 cycles and a fill wait of at most 3.
The four-state check passes on the derivative's copies (``make
check-fourstate CHECK_SOURCES=build/x4/src``, 4,417 edges).

=========================  ===================  ===================
figure                     ``msc_top_x4``       ``msc_slice_x4``
=========================  ===================  ===================
line coverage              460 of 460           412 of 412
branch coverage            225 of 225           198 of 198
mutants, all modules       29 of 30             29 of 30
mutants, control logic     19 of 20             20 of 20
survivors                  4, 109               13
=========================  ===================  ===================

The top's figures come from ``signoff run signoff/msc_top_x4.toml -j 4
--only lock,design,bench,coverage,mutants``, and the slice's from ``--only
lock,design,bench`` and then ``--only coverage,mutants`` on
``signoff/msc_slice_x4.toml``. In the slice's draw one mutant was proved
equivalent (a clock gate enable stuck at 1) and one set aside (a tag SRAM
enable stuck at 1, which only clocks the macro when idle).

The first run of the top, before ``tagbits``, caught 28 of 30 and 19 of 20.
Its survivor 8 held bit 15 of the tag SRAM's write data at 0 in sub-array 4
of slice 2. That is address bit 33, which no test of the base bench sets, so
no tag with it was ever written. On a copy with that bit held at 0 in every
tag SRAM, ``tagbits`` fails at its first read of a tag with bit 15 set (``err
1, expected 0``), while ``workload`` and ``mixed`` pass.

The other survivors change orders that the specification leaves open, so no
test can be written for them:

- Top mutant 4 inverts bit 2 of the victim arbiter's mask in slice 0, as top
  mutant 4 of release 1.2 does. Only the order of victim reads between
  entries changes.
- Top mutant 109 inverts ``advance`` of slice 0's sector arbiter, as top
  mutant 108 of release 1.2 does. Only the order in which the entries'
  sector writes take the write bus changes.
- Slice mutant 13, ``head_op[1]`` stuck at 0 in D's read decode, is slice
  mutant 13 of release 1.2. Op 2 never reaches D from the top.

Faults
------

The slice's configuration names two faults, each a patch of the copy in
``build/x4/src``. We applied each to a copy and ran all twelve runs under the
simulator. The sign-off command's ``faults`` check was not run.

=====================================  ==========================  ======================================
fault                                  runs that fail              first error
=====================================  ==========================  ======================================
``sram_late_capture_x4.patch``, the    12 of 12                    response with unknown bits
data SRAM output taken a cycle late
``x4_row_bit.patch``, row bit 7 of     7 of 12: ``workload``,      wrong read data, in ``rowbits``,
the data SRAMs' address held at 0      ``mixed`` (three seeds),    ``tagbits`` and ``allrows`` and in
                                       and the runs with           the runs that now span 256 rows
                                       ``rowbits``, ``tagbits``
                                       and ``allrows``
=====================================  ==========================  ======================================

What was not run
----------------

We ran no gate-level run, no ``faults`` check and no whole sign-off of
either derivative level, since neither has a netlist or layout yet. The
derivative's own constraints were not written when these runs were made, so
the design check read copies of the base's func constraints under the
derivative's names, which are not part of the project. The port budgets in
both sign-off configurations are still the base's.

Gaps that stay:

- The derivative's tests use four low rows for ``rowbits`` and rows 0 to 15
  and 128 to 143 for ``tagbits``. Only ``allrows`` and the random traffic
  reach the other rows.
- The base bench keeps its gap on the upper tag bits, which ``tagbits``
  closes only for the derivative.

Surviving mutants
=================

We take each survivor back to the ports and ask whether the specification
fixes what it changes. The config unit's round-robin pointer (top mutant 9,
``last[0]`` inverted) did change a specified order, so the ``config`` run now
checks it. After a lone config read on port p, four config reads that reach
the config unit in the same cycle must be answered in cyclic order, starting
at port p+1 and ending at p itself. Every slice is idle and every response is
taken at once, so the answer order at the ports is the grant order. The mutant
failed that check after a lone read on each of the four ports.

In release 1.2 the survivors are answered as follows. The bench is locked
for this release, so none of them got a new test.

- Top mutant 4 inverts bit 2 of the victim arbiter's mask in slice 0, the
  same change as top mutant 3 of release 1.1 below, and changes only the
  order of victim reads between entries.
- Top mutant 108 inverts ``advance`` of slice 0's sector arbiter, so its
  round-robin pointer moves when it should stay and stays when it should
  move. The arbiter still grants only an entry that requests, so only the
  order in which the entries' sector writes take the write bus changes. The
  interface fixes no order between entries, and each entry's own rules still
  hold.
- Top mutant 3 holds bit 27 of channel 2's DRAM command skid at 0 where the
  main entry loads (an address bit of the command). No run of the locked
  bench shows the change, so a command address with that bit set on that
  channel is a gap of the bench (Known gaps).
- Top mutant 109 holds ``spare_valid_next`` at 0 where slice 0's writeback
  skid forms its ready, so the skid would take a third word. The writeback
  gather pushes a victim word only while its own count of the skid's words
  leaves room (``victim_room``), so the skid's ready never holds it back and
  no output changes. This is our reading of the RTL, not a proof.
- Slice mutant 13, ``head_op[1]`` stuck at 0 in D's read decode, is slice
  mutant 14 of release 1.1 below.

In release 1.1 the other four survivors stay, because none of them changes anything at the
ports that the specification fixes:

- Top mutant 3, bit 2 of the victim arbiter's mask inverted in slice 0. The
  arbiter still grants only an entry that requests, so only the order of
  victim reads between entries changes. The interface lets commands of
  different entries interleave in any order, and each write command still
  pairs with its own beat.
- Top mutant 19, the default sector of a fill beat lookup changed from 0 to 2
  in slice 3. It is used only for a beat whose id matches no entry, which
  with 4 entries means ids 4 to 15. The DRAM controller tags every beat with
  the id of a read that was issued, so it never sends one.
- Top mutant 110, ``replay_load`` stuck at 1 as the load enable of the staged
  replay's entry register in slice 3. The register then follows the replay
  arbiter while a staged replay waits, so an entry can be freed a cycle early
  or held a cycle longer. D issues nothing while a replay is staged, so no
  request can reach the freed entry before the replay is served. The only
  effect is when later misses start, and the specification fixes no such
  timing. The replay order case holds a staged replay for over a hundred
  cycles while other slots are ready, which is the case in which the register
  moves, and the mutant still passes there.
- Slice mutant 14, ``head_op[1]`` stuck at 0 in D's read decode. It turns op 2
  into a read, and op 2 reaches D only from a slice's own request port, where
  the top never forwards it. Even then the request is answered as an error,
  and every use of ``head_read`` is masked by ``head_ok``, ``head_bad`` or an
  SRAM access that an error never starts, so we know of no input that changes
  an output.

Known gaps
==========

- Top mutant 3 of release 1.2 survives: no run checks a channel 2 DRAM
  command whose address has the bit that it holds at 0. The bench is locked
  for release 1.2.

- The general write-back check accepts any version of a sector newer than the
  DRAM's; exact pairing is checked in the directed cases of ``linesize``.
- Parity injection is tested only on an idle slice, the one case in which the
  interface fixes which tag write takes the error.
- In the ECO 1 bench, a ``PARITY_ERRORS`` read with detections of earlier
  requests still in flight is checked against a range, not an exact value.
  The sum over the reads is checked exactly.
- The fill port has no access in the first cycle after reset, since no read
  is outstanding then.
- The end-of-run read-back covers only the last directed case's writes,
  because each case starts from reset.
- The response arbiter's class turns are checked only between the T result
  buffer and the entries. No case makes the config response register wait
  together with the other classes, so the turn order among all three is not
  checked.
- The order checks depend on the rule that a miss allocates the lowest free
  entry, which the ports show only for misses that read from DRAM.
