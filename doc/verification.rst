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
                       responses held off, one response each (R3)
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
``3145d40``. The synthesized slice netlist passed every run of the earlier
bench from three random starts and from all ones.

===========================  ========  =============================================
figure                       value     note
===========================  ========  =============================================
``read_hits_per_kcycle``     1000      limit at least 1000
``hit_latency_cycles``       6         limit at most 9
``stream_latency_cycles``    2         limit at most 5
``fill_wait_max_cycles``     3         bound 4 from the fill skid head
line coverage                100%      532 lines, limit 90%
branch coverage              100%      251 branches, limit 90%
mutants, all modules         27 of 30  limit 26
mutants, control logic       19 of 20  limit 14
===========================  ========  =============================================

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

Four mutants survive, within the bar:

- A changed default sector of a fill beat whose id matches no entry. With 4
  entries only ids 4 to 15 reach it, and the DRAM controller never returns
  them.
- ``replay_load`` stuck at 1 in the miss unit. The entry register goes wrong
  only while a staged replay waits, and D issues nothing in that time, so the
  effect is a retirement one cycle early or late. The specification fixes no
  timing there.
- The victim arbiter's rotation mask. The order of victims from different
  entries is free, and commands and beats still pair up.
- The config unit's round-robin pointer. The order among config accesses from
  several ports is free, and one access per port is outstanding, so every port
  is still served.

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
