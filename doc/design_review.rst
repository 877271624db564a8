===========================
Riverbank-MSC design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported only faults that they
could show (R1 to R10). A second reading of the miss-handling rules found four
more (S1 to S4), and the two protocol models found four faults in the rules
as then written (M1 to M4). The clock-gating change of release 1.2 was
reviewed in the same way before it was made, from the Liberty tables of the
kit, and three more faults were found (R11 to R13). The spare cells and the
first functional ECO of release 1.3 were reviewed the same way, and four more
faults were found (R14 to R17), the 1.2 GHz grade of release 1.4 two
more (R18 and R19), and the 256-row derivative of release 1.5 five more
(R20 to R24). The fixes below are part of the
specification, and no requirement or goal was eased.

Bench runs are named by the plusargs with which the regression starts them.
The models are the message model and the pipeline model of the
specification's section Protocol models, which also gives the sequences of
M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A hit is in its SRAM read cycle when R gives its slot to a miss entry or
       ``noc_rsp_ready`` is low, and T stalls. The macro output lasts one cycle
       and the sub-array may serve a fill meanwhile, so the hit compares
       another row's tag. A victim read stalled by ``dram_wb_ready`` fails in
       the same way.
     - high
     - An SRAM read cycle never stalls. T's result goes into a
       two-entry buffer and D issues only with a credit for it. Victim and
       group tag reads work alike.
     - ``+test=mixed +seed=1``, ``+test=mixed +seed=2`` and
       ``+test=mixed +seed=3``, with random ``noc_rsp_ready`` and
       ``dram_wb_ready`` back-pressure, checked against the reference model.
       ``+test=misstable +seed=1``, five reads of A1 replayed from a list and
       four more as hits, with ``noc_rsp_ready`` low from the fourth cycle.
       Pipeline model (buffer overflow is an error).
   * - R2
     - A fill beat for sub-array 5 waits behind a rotating stream of write
       hits to sub-arrays 0 to 2, since each W write takes the one write bus.
       ``dram_fill_ready`` stays low, and with the in-order channel all misses
       of the slice stalls.
     - medium
     - No write lookup is issued while a fill beat, an entry's sector write or
       a group tag read waits, so W drains within two cycles (rule 5).
     - ``+test=fillstarve +seed=1``, fills against a rotating write-hit
       stream. Every run fails a fill beat that waits more than 16 cycles.
       ``+test=misstable +seed=1``, a write hit of A1 5 cycles behind a read
       miss of A0 at 32 B and 64 B, whose beats must be taken within 4
       cycles. Pipeline model (a beat waits at most 2 cycles for the write
       bus).
   * - R3
     - Port 0 polls ``PARITY_ERRORS`` with ``noc0_rsp_ready`` low. ``cfg_*``
       has no ready, so slice 0 must drop or overwrite a config response.
     - high
     - One config access per port is outstanding. The top holds the port's
       next request until the cycle after the response has left its response
       port register, since the transfer is registered at that stage.
       Each slice has one config response register, and only the slice named
       by ``cfg_src`` answers.
     - ``+test=config +seed=1``, back-to-back config reads and writes on all
       four ports with response back-pressure, one response per request.
   * - R4
     - At 256 B a sequential read of sectors 0 to 7 of one row holds sector 1
       until the fill ends, and all younger requests wait behind it. One
       entry works at a time, whatever ``MISS_ENTRIES`` is.
     - medium
     - A read of an entry's block inside its owned group waits in the entry's
       list and is replayed once its sector is written. D holds only requests
       that still conflict, and ownership lasts until the list is answered.
     - ``+test=missbw +seed=1``, sequential reads at each line size, which
       must keep at least two DRAM reads in flight and beat the rate of one
       entry. Message and pipeline models.
   * - R5
     - Entries E1 and E2 both have dirty victims. A fill beat delays E1's
       victim read, E2's victim reaches the writeback register first, and the
       controller pairs E2's data with E1's write command.
     - medium
     - A victim's write command enters the queue in the cycle that its beat
       enters the writeback buffer, so commands and beats keep one order
       (rule 6).
     - ``+test=mixed +seed=1`` to ``+seed=3`` and ``+test=misstable
       +seed=1`` (dirty victims for more misses than entries), whose DRAM
       model checks each write beat against the expected victim.
       ``+test=linesize +seed=1``, dirty A0 and A1 evicted by a 64 B read of
       B0, each write command checked for exactly its own data, and a write of
       A1 that must leave ahead of the read of B1 (rule 6). Message and
       pipeline models.
   * - R6
     - A one-entry stage that runs every cycle passes ready through
       combinationally. The codec ready then runs from ``codec_rd_out_ready``
       through two slices to ``codec_rd_in_ready``, about 500 um, with 62 ps
       left between the two 410 ps budgets.
     - medium
     - Every port stage at the slice and top boundaries is a two-entry skid
       register, so each ready leaves a flop.
     - ``+test=streams +seed=1``, random stalls on all links at full rate.
       Flat timing across both levels for the ready paths.
   * - R7
     - The kit's tag model ORs each write into the old word. The reset sweep
       leaves X tags, and a refill of tag 0x00001 with 0x00002 stores
       0x00003. The data macro has no model.
     - medium
     - Project models for both macros behind the wrappers, for RTL and
       netlists. A write overwrites, and the output is X after a cycle with
       chip enable low.
     - Four-state simulation in which no control output is unknown after
       reset. ``+test=reset +seed=1`` and the other bench runs on RTL and
       netlists.
   * - R8
     - A 70 um spine has about 2,250 pin slots at two-track spacing on M3, M5
       and M7, but its north end needs 2,286 and its south end 2,224. The DRAM
       pins cannot leave the spine end where the controller abuts.
     - high
     - The spine is 125.28 um, which holds 3,959 slots at the placed top's
       north end, and the scan pins sit on the north edge beside the spine.
     - Top floorplan check that every pin is on a track in its edge segment.
       Top global route without overflow.
   * - R9
     - 290 stream pins in a 20 um lane need 76% of the free M5 tracks, or
       190 slots at the placer's two-track spacing.
     - medium
     - The stream pins alternate between M3 and M5 at the same x on north and
       south, stay on the track grid after MY, and the M5 straps keep clear of
       their columns. As built, the lane is 23.45 um and holds 145 pin pairs
       at a step of 0.144 um.
     - Floorplan check of stream pin alignment in R0 and MY. Top global and
       detailed route of the channel between stacked slices.
   * - R10
     - The estimates leave out about 1,700 port buffers, scan hold buffers and
       hold buffers on 2,352 SRAM inputs. A slice places at least about 31,800
       cells, so ``MISS_ENTRIES`` set from the synthesis count cannot reach
       26,000.
     - medium
     - Cells are counted at synthesis and at first placement with scan and
       repair in. ``MISS_ENTRIES`` follows the placed count, and the planned
       size is corrected if the slice stays far off. The write bus is
       hold-buffered at its trunk. With 4 entries the slice placed 31,408
       cells, so ``MISS_ENTRIES`` is 4 and the planned size is 31,400.
     - Slice synthesis and first placement, with the counts and the chosen
       ``MISS_ENTRIES`` recorded in the run table.
   * - S1
     - A fill writes its tag with parity inverted by ``PARITY_INJECT``. The
       read replayed from the entry's list finds bad parity, misses, finds its
       block owned, joins the same list and is replayed again, without end.
     - high
     - A replayed read that finds bad parity is answered at once with the data
       read in T and ``err`` set. It is counted once and leaves the list.
     - ``+test=errors +seed=1``, injected parity on a sector with reads
       waiting in its list. Pipeline model (a read replayed twice is an
       error).
   * - S2
     - At line sizes above 32 B each write after the first to an owned group
       counted as an overlapping request and waited for the whole fill.
       Sequential writes used one miss entry at a time.
     - medium
     - Once the entry's victims are read, a write of its block inside the
       owned group writes its sector and drops that fill beat. It is held
       behind an earlier read of that sector waiting in the list.
     - ``+test=missbw +seed=1``, sequential writes at each line size.
       ``+test=misstable +seed=1``, writes into an owned group acknowledged
       before a 150-cycle fill, and reads and writes of one sector behind a
       waiting read. The same run has all four entries of every slice hold a
       list at once, writes of the sector at each list position that must
       wait and writes outside the lists that must not, and a write of a read
       miss's own sector 5 cycles behind it. ``+test=linesize +seed=1``
       writes into a group whose victim is not yet read (write A1 D0, read
       B1, write B1 D1). ``+test=linesize +seed=1`` and ``+test=mixed
       +seed=1`` to ``+seed=3`` for the data. Message and pipeline models.
   * - S3
     - One full waiting list held all requests that might miss, so misses to
       all other blocks stopped until a read in that list was replayed.
     - medium
     - Only a read that must join that same list is held. Each list holds at
       least 7 reads.
     - ``+test=misstable +seed=1``, a full list with misses to other blocks
       behind it. Both models, with lists of 1 read.
   * - S4
     - Two lookups in flight both miss while one entry is free. The second
       has no entry, and can only stall T (against R1) or be lost.
     - high
     - D reserves a free entry for each lookup that it issues and releases it
       on a hit or a cancel. It issues a lookup only when an unreserved entry
       is free.
     - ``+test=misstable +seed=1``, two misses with one entry free, reads
       and writes at 32 B and 64 B. Pipeline model (a miss without a free
       entry is an error).
   * - M1
     - An entry is freed once its last sector is written. At 64 B a read
       whose other sector is kept frees the entry before the kept sector's
       beat arrives, and that beat can reach a new entry with the same id.
     - high
     - An entry keeps its id and group until the last beat of its DRAM read
       has arrived.
     - Both models. ``+test=misstable +seed=1``, a write miss and a write
       into its group at 256 B with 150-cycle fills. The same run reads A0 at
       64 B with the kept A1's beat 60 cycles behind A0's and a miss in that
       gap, which must take another entry id, and writes A0 and A1 at 64 B
       with a 150-cycle fill.
   * - M2
     - A write into an owned group writes the write miss's own sector before
       the entry does, and the entry's buffered data of the earlier write
       then overwrites it.
     - high
     - Such a write is held until the entry has written its own sector.
     - Message model. ``+test=linesize +seed=1``, the sequence at 32 B and
       64 B on every slice.
   * - M3
     - A write cancelled in T is decoded again after a younger read of the
       same sector that D took from Q in the same cycle, and the read misses
       the write's data.
     - high
     - The cancelled request waits in a redo register that D serves before
       Q, and D issues nothing in the cycle in which T cancels.
     - Pipeline model. ``+test=linesize +seed=1``, the sequence at 32 B and
       64 B on every slice.
   * - M4
     - With one entry, a write miss and two reads of its sector: the replay
       waits for a free entry that only its own answer can free, and no
       state changes.
     - high
     - Replays reserve no entry. They need only a T result credit and obey
       rule 4.
     - Pipeline model. ``+test=misstable +seed=1``, four read misses and
       four 64 B write misses, each followed by a read of its own sector,
       with 150-cycle fills and a fifth miss behind them.

   * - R11
     - A gate that takes the place of a macro's leaf buffer drives the 64x256
       clock pin (25 fF and about 3 fF of wire) alone. An ICGx1 at SS then
       rises in about 190 ps with a 360 to 400 ps transition, beyond the
       macro's 227 ps limit, and the enable must settle about 270 ps ahead of
       the macro's edge, where ``ce_in`` needs 50 ps.
     - high
     - The macro's own clock buffer stays and drives the pin, and the gate
       sits in front of it. The enable is budgeted about 170 ps ahead of the
       macro's edge.
     - Sign-off slew and gating checks of the slice. The SRAM enable paths'
       gating slack at SS and the macro clock pins' transition in the
       release 1.2 run record.
   * - R12
     - One gate for a 300-bit skid entry along 117 um of the spine edge sees
       135 fF of clock pins against the 46 to 92 fF that a gate can drive.
       The tree adds one or two buffer levels below it, so the gate leads its
       flops by 150 to 250 ps, and enables that follow the tag decision (W
       load, entry allocation) miss their gating check.
     - medium
     - Each bank's gate is repeated for every group of about 32 flops and
       placed among them, with one enable net for all copies. Gating checks
       are timed against each gate's own lead.
     - Gating setup and hold at both corners in both levels' sign-off. Gate
       count, group sizes and lead by bank in the release 1.2 run record.
   * - R13
     - A read of sub-array 3 is clocked at edge 2 and the sub-array is idle
       at edge 3. Without the gate, the model saw edge 3 with chip enable low
       and drove X, so a capture a cycle late failed the bench. With the gate
       closed there is no edge 3, the model holds its data and the same late
       capture passes.
     - medium
     - The SRAM models also drive X one and a quarter periods after the read
       edge, whether or not another edge comes. At one period exactly the X
       would race the capture that is on time.
     - The bench on the RTL and on both netlists with the gated models. The
       slice's sign-off fault that takes the data SRAM output a cycle late
       (tests/cases/sram_late_capture.patch) fails every bench run.
   * - R14
     - The first plan had a write of ``PARITY_ERRORS`` load the written value
       plus the detections waiting in the increment register. Software's
       clearing write reaches slice 2 at least eight cycles after its read.
       A read returns 5 at cycle t, three detections reach the counter at
       t+4, the write of 0 arrives at t+8 with nothing waiting, and the
       three are lost as before. At the ports the change showed only as one
       more cycle of detection latency, which the specification does not
       state, so no bench written from it could tell the two apart.
     - high
     - A read of ``PARITY_ERRORS`` clears it. The read is answered with the
       count, and in the same cycle the counter loads only the detections
       waiting in the increment register, so between writes every detection
       is returned by exactly one read, below saturation. The reference
       model's counter rule changes with it.
     - The ECO bench test ``+test=clearonread``, which fails on the base RTL
       and passes on the patched RTL and on the ECO netlists (release 1.3
       run record).
   * - R15
     - The slice's clock pin is on M4 beside the ``cfg_addr`` and
       ``cfg_data`` pins, next to the config unit whose nets the ECO
       rewires, and its tree runs on M2 to M6. Routed on the routed database
       with only M5, V4, V5 and M6 held, the router moves clock wires and
       neighbours around the config unit, or stops at old guides. The frozen
       clock-tree comparison looks at cells, places and sinks, so it still
       passes while insertion delay moves against +5.2 ps of slice and
       +4.5 ps of top hold, which neither level may repair.
     - medium
     - The changed nets are routed in a session read from the base DEF in
       which every other net, the clock first, is held on every layer, and
       only their wiring is spliced back. The target is that no net but the
       changed ones is rerouted.
     - The frozen ``nets_rerouted`` figure equal to the changed-net count in
       the slice ECO's sign-off, and slice and top hold and insertion delay
       against the base in the release 1.3 run record.
   * - R16
     - The floorplan check fails on any flop that is on no scan chain. About
       41 spare groups in the slice and 65 at the top bring about 82 and 130
       spare flops with their clocks tied, so the base fails CI and ``make
       signoff``, and the rule that every flop is a scan flop is broken.
     - medium
     - Spares carry the prefix ``spare_``. The scan rule gains one exception,
       a spare flop whose clock pin is on a tie. The floorplan check skips
       and counts those flops, and still fails on any other flop off the
       chains.
     - The floorplan check on the base of both levels, and its failure on a
       copy with a spare flop whose clock is not tied.
   * - R17
     - The ECO rewires the counter flops' QN nets, and each QN is also the
       next flop's scan input. A script that moves every load of such a net
       inside the config unit onto the new gate puts the AO22 output on the
       chain. Function does not change, so every sign-off check passes in
       func, but shift then carries the wrong bit. ``make signoff`` ran the
       project's checks only on the base's views, so nothing would see it,
       nor run flat timing again on the ECO slice.
     - medium
     - The ECO script moves only the loads that the patch names. ``make
       signoff`` runs the project's checks (scan shift, four-state, flat
       timing, drop sum, floorplan, layers, SLVT) on the ECO levels' final
       views as well, and the release needs both sets to pass.
     - Scan shift through every chain and flat timing on the ECO slice and
       top in the release run.
   * - R18
     - The project's flat timing and worst-path checks read the base's
       constraint files, with a 909 ps clock and the 1.1 GHz budgets, the port
       skew bar is 45.45 ps (5% of 909) and the budget tables take a 909 ps
       period. On the grade's views the ``scan_in[2]`` path of ``u_slice3``
       would read about +27.7 ps and pass although it fails at 833 ps, and a
       skew of 43 ps across the slice pins would pass against 41.65 ps.
       Sign-off judges neither.
     - high
     - Every project check takes its constraint files, its period and its
       skew bar (5% of the period) from the level that it judges, with the
       base's as defaults. The grade's flat check is seen to fail on a copy
       with the period cut.
     - ``make checks-1200`` on the grade's views in the release run;
       ``make check-flat-fails-1200`` (624 ps) and ``check-period-fails``.
   * - R19
     - The worst class at both levels is the func path from ``scan_in`` into
       the first flop of a slice chain. The slice keeps 909 - 680 - 3.1 =
       225.9 ps of it, with three hold buffers that the near contexts need,
       and the top's wire to ``u_slice3`` takes 223.5 ps beyond its 450 ps
       pin budget. At 833 ps with the scan pins at 450 ps, flat setup is
       -48.3 ps and the top's own path check -58.9 ps, and at the NoC share
       of 412 ps still -10.3 ps.
     - high
     - In func the scan and reset pins take the NoC share (412 ps). The class
       is closed at the top: the scan wires from the north pins to slices 2
       and 3 are built for delay, within about 195 ps of the pin.
     - Top sign-off and flat timing of the grade in func at SS; the top's
       scan wire delays in the release 1.4 run record.
   * - R20
     - Making the row width a parameter of the frozen sources in place
       breaks ECO 1's exact patches, whose context holds the 64 rows and the
       18-bit tag, and a generate-selected macro renames the base's SRAM
       instances, so the base's netlist and routed DEF change.
     - high
     - The base's sources, bench and models stay frozen. The derivative is
       built from copies: the base, ECO 1's patches, then the patches of
       ``x4/`` by the same exact-patch rule, with its SRAM models as new
       files. The released netlists and routed DEFs are held to release
       1.4's sums.
     - ``make x4-src``; ``make check-release-1.4`` (and ``-fails``) in the
       record and release runs; CI's ``ci-x4-src``.
   * - R21
     - Four 256x256 macros a column give a 1:2 slice of about 180 x 358 um,
       against the slice's 1:1.5 at 46%.
     - high
     - The data SRAMs stand three high in three columns (three, three, two)
       with two channels, in a 1:1.5 outline from the synthesized area at
       46%, and the stream crosses column C on M5.
     - ``make checks-x4`` (outline, floorplan) and ``check-outline-x4-fails``
       (a square and a 1:2 slice rejected); the die-area goals.
   * - R22
     - Tag SRAMs beside their data rows put the farthest tag pin about
       160 um from the compare and the hit decision, about 90 ps more on the
       T stage, the group tag read and the tag SRAM enables.
     - high
     - One tag block of two mirrored stacks of four at the middle of the
       spine edge, pins facing the compare logic between them; SLVT on
       failing paths.
     - The class table of the first placed runs (runs/x4_layouts.rst); slice
       sign-off setup at SS; the floorplan check's tag-block rules.
   * - R23
     - A stage between D and the T result buffer cuts throughput to two hits
       in three cycles and lets a younger request escape the ordering rules.
     - high
     - No stage is added between D and the T result buffer, and tag read,
       compare and hit decision stay in the SRAM read cycle. Only a skid
       stage in a spine link or a registered group tag read may be added,
       the second after the pipeline model has it. None has been added.
     - The bench's workload at the derivative's top (1000 read hits per
       1,000 cycles, hit latency 6) and its ordering tests.
   * - R24
     - Scan pins beside the clock pin at the middle of the spine edge make
       the top's scan wires to slices 2 and 3 about 556 um long, about
       -77 ps on ``scan_in``.
     - medium
     - The scan pins stand at the north end of the slice's spine edge, each
       chain beginning and ending on the flop nearest its pins, and the
       top's scan wires to slices 2 and 3 are built for delay.
     - Top sign-off setup at SS on ``scan_in``; the scan wire class in
       runs/x4_layouts.rst; the floorplan check's scan-pin rule.

Cases that the first review worked without finding a fault include a
line-size change with misses outstanding, 4-bit entry ids for 16 entries, the
reset shared with the NoC and the DRAM controller, the ready held low during
the tag sweep, the slice outline at 46%, the slice's spine-edge pin density,
the three buses over macro column A, the T and D stage budgets, the longest
spine path, the 6-cycle hit and 2-cycle stream latency, and the IR-drop share.

The review of the clock-gating change worked read and write hits, latency
and throughput, misses, fills and writebacks with their ordering rules, skid
entries that load without ``in_valid``, config packets, codec streams,
power-up, reset in mid-traffic, the tag sweep, scan shift and the return to
functional mode, hold at the gate enables, the drop and the power estimate
without finding a fault.

The review of the spare cells and the ECO worked the spare area (about
1.65 um2 a group, about 0.2 points of utilization), the spares' reach from
the config unit, the counter at reset, at saturation and in scan shift, the
ECO's net count, setup and hold of the changed counter path, the frozen base
layers, pins and pin order, and sign-off's lock, levels and constrained
checks on the ECO configurations and its view of spare flops with tied
clocks, without finding a fault.

The review of the 1.2 GHz grade worked the grade's limit files (period, port
shares, power goals), its power (about 50 mW a slice and 218 mW for the
subsystem) and SLVT leakage, static drop (about 0.64% slice, 1.17% top), the
NoC, DRAM and stream port paths after the rebudget at 833 ps, skew across the
slice pins, scan shift and ``scan_en`` at 5 ns, the SRAM models' late-read X,
cell counts and the SLVT share, the gating checks, SRAM enables and T-stage
paths, CI time, and function with the locked ECO 1 bench, without finding a
fault.
