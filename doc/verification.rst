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
                       wait bound, lists busy on all four entries
``missbw``             sequential reads and writes at each line size, with the miss
                       bandwidth as figures (R4, S2)
``fillstarve``         a rotating write-hit stream with misses outstanding; every
                       fill beat is taken within 16 cycles (R2)
``streams``            the codec streams with stalls (R6)
``reset``              mid-traffic resets of 1 to 12 cycles and one in the tag
                       sweep, no transfer in reset, requests presented in the first
                       cycle after reset; the four-state run (R7)
=====================  ==============================================================

Results
=======

All runs pass on the RTL at commit ``3193d07`` with the bench of commit
``7265e8a``. The coverage rows are the top's. The slice's runs reach 100% of
its 495 lines and 230 branches. The synthesized slice netlist passed every run
of the earlier bench from three random starts and from all ones.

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

The other four survivors stay, because none of them changes anything at the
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
  timing.
- Slice mutant 14, ``head_op[1]`` stuck at 0 in D's read decode. It turns op 2
  into a read, and op 2 reaches D only from a slice's own request port, where
  the top never forwards it. Even then the request is answered as an error,
  and every use of ``head_read`` is masked by ``head_ok``, ``head_bad`` or an
  SRAM access that an error never starts, so we know of no input that changes
  an output.

Known gaps
==========

- The general write-back check accepts any version of a sector newer than the
  DRAM's; exact pairing is checked in the directed cases of ``linesize``.
- Parity injection is tested only on an idle slice, the one case in which the
  interface fixes which tag write takes the error.
- The fill port has no access in the first cycle after reset, since no read
  is outstanding then.
- The end-of-run read-back covers only the last directed case's writes,
  because each case starts from reset.
- The response arbiter's rotation among miss entries and the round-robin
  pick of ready list slots are specified but not checked. Only the config
  unit's order is checked.
