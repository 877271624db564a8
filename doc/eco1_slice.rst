==============================
ECO 1 on the routed slice
==============================

ECO 1 makes a read of PARITY_ERRORS clear the count (``eco/eco1/msc_cfg.patch``).
We apply it to the routed base slice as a metal-only change: thirteen spare
cells of the base take the new logic, every cell keeps its place, and only
the 30 nets that the patch touches get new wires, on M2 to M4. The base's
RTL, scripts and layout stay as they are.

The figures below come from the ECO stage on the release 1.3 base (49 spare
groups on a 26 um grid). The release 1.3 record run rebuilt the base and the
ECO level from a clean checkout and gave the same final DEFs to the byte.

The change in the netlist
=========================

In the RTL the adder's operand becomes ``errors_read ? 0 : errors_q``. In
the routed netlist the counter is eight SDFHx1 flops with QN alone, and the
adder reads QN directly. The counter mux after the adder takes two selects
from the write decode:

============  ====================================  ====================================
net           function                              loads
============  ====================================  ====================================
``_15254_``   write of register 1 and ``rst_n``     the write data's side of each bit
``_15255_``   ``rst_n`` and no write (``_28395_``)  the saturated sum's side of each bit
``_13522_``   ``in_write`` or ``in_addr != 1``      response mux, select of register 1
``_11571_``   not ``local_access``                  access decode
``_06130_``   not ``rst_n`` (the reset register)    the first inverter of the reset tree
============  ====================================  ====================================

The read select is therefore ``errors_read = NOR(_13522_, _11571_)``.
``_13522_`` is an OR2 of ``_13512_`` and ``_11593_``, and in the release 1.3
base it has one wire on M5, as has every buffered copy of ``rst_n``. A net
that the patch reads gains a pin and is routed again, so the patch reads
neither: a spare AO22 with both inputs of each pair tied together ORs
``_13512_`` and ``_11593_`` again (``eco1_select``), and a spare inverter
takes ``rst_n`` from the reset register's own output ``_06130_``, which runs
on M1 and M2 (``eco1_reset_n``).

A mask on the adder's inputs, one AO22 per bit with ``QN | errors_read``,
is the direct form of the RTL. We built it first and it missed the slow
corner by 481 ps, since the select reaches ``_13522_`` at 682 ps and the
carry chain behind the operand takes another 460 ps. By our estimate a buffer
on the select would leave it about 90 ps short. So the patch works after the
counter mux. A read sets ``errors_kept`` to 0, and then the sum is
``count_q``, which never saturates. Bits 0 to 3 load ``count_q`` and bits 4
to 7 load 0, and the reset and the write keep their priority.

* Bits 4 to 7 take the sum only through ``_15255_``. Their mux pins of
  ``_15255_`` move to a copy, ``eco1_keep_sum = ~errors_read & _15255_``
  (an OAI22 and an inverter), which a read holds low, so the mux gives 0.
* Bits 0 to 3 get an AO22 in front of the flop's D,
  ``load ? count_q : next``, with ``load = errors_read & rst_n``. The counter
  keeps QN alone, so bits 0 and 2 need an inverter for ``count_q``.

Nets with wires on M5 or M6 may not change, because the feedthrough lanes and
the top's straps share those layers. On the first base with spares the
patch read ``_13522_`` and the buffered reset ``net4264``, which had no wire
on M5 there. On the release 1.3 base both had, and the finish stage failed
on them. ``_15255_`` in place of the reset holds the write decode, which
arrives at 895 ps at SS, and the low bits then missed setup by 54.8 ps, so
the reset comes from the reset register.

The patch
=========

The patch is ``eco/eco1/msc_slice_patch.v``, a Verilog module in the base's
net names. Its inputs are the base nets that the gates read and its outputs
are the new nets. An output that takes loads of a base net carries three
attributes: ``eco_from`` names the base net, ``eco_loads`` lists the
instance/pin loads that move, and ``eco_keeps`` lists the loads that stay.
Verilog attributes keep the patch readable by any Verilog reader, and
``eco/patch.py check`` holds it to the base netlist. Every named load must be
on its old net, every other load of that net must be kept by name, and a net
that would lose all its loads is refused because its driver would have to be
tied. The scan inputs and the response mux never move.

========================  =====================  =======================================  ==================
patch gate                master                 function                                 spare
========================  =====================  =======================================  ==================
``eco1_select_copy``      AO22x1_ASAP7_75t_L     ``_13512_ | _11593_``                    spare_g28_ao220
``eco1_read``             NOR2xp33_ASAP7_75t_L   ``errors_read``                          spare_g28_nor21
``eco1_sum``              OAI22xp5_ASAP7_75t_L   ``errors_read | ~_15255_``               spare_g22_oai220
``eco1_keep``             INVx2_ASAP7_75t_L      ``eco1_keep_sum``                        spare_g22_inv0
``eco1_reset``            INVx2_ASAP7_75t_L      ``rst_n``                                spare_g17_inv0
``eco1_load_n``           NAND2xp5_ASAP7_75t_L   ``~(errors_read & rst_n)``               spare_g29_nand20
``eco1_load``             INVx2_ASAP7_75t_L      ``errors_read & rst_n``                  spare_g29_inv0
``eco1_count_bit0``       INVx2_ASAP7_75t_L      ``count_q[0]``                           spare_g22_inv1
``eco1_count_bit2``       INVx2_ASAP7_75t_L      ``count_q[2]``                           spare_g29_inv1
``eco1_next_bit0``        AO22x1_ASAP7_75t_L     next ``errors_q[0]``                     spare_g22_ao221
``eco1_next_bit1``        AO22x1_ASAP7_75t_L     next ``errors_q[1]``                     spare_g22_ao220
``eco1_next_bit2``        AO22x1_ASAP7_75t_L     next ``errors_q[2]``                     spare_g29_ao220
``eco1_next_bit3``        AO22x1_ASAP7_75t_L     next ``errors_q[3]``                     spare_g29_ao221
========================  =====================  =======================================  ==================

By type the patch takes 5 AO22, 5 INV, 1 NOR2, 1 NAND2 and 1 OAI22: five
from group 22 at (10.9, 116.9) um, five from group 29 at (25.9, 142.8) um,
two from group 28 at (10.8, 142.8) um and one from group 17 at
(11.2, 90.5) um. ``build/msc_slice_eco1/spares.tsv`` gives each spare's
place.

Nine loads move:

===================================  ============  ======================
load                                 old net       new net
===================================  ============  ======================
``u_cfg.errors_q[0]$_SDFF_PP0_/D``   ``_15267_``   ``eco1_errors_next0``
``u_cfg.errors_q[1]$_SDFF_PP0_/D``   ``_15268_``   ``eco1_errors_next1``
``u_cfg.errors_q[2]$_SDFF_PP0_/D``   ``_15270_``   ``eco1_errors_next2``
``u_cfg.errors_q[3]$_SDFF_PP0_/D``   ``_15273_``   ``eco1_errors_next3``
``_28416_/B1`` (bit 4)               ``_15255_``   ``eco1_keep_sum``
``_28421_/B1`` (bit 5)               ``_15255_``   ``eco1_keep_sum``
``_28425_/C1`` (bit 6)               ``_15255_``   ``eco1_keep_sum``
``_28428_/A1``, ``_28428_/B1`` (7)   ``_15255_``   ``eco1_keep_sum``
===================================  ============  ======================

The 30 changed nets are the 13 new nets, the 4 old D nets and ``_15255_``,
which lose loads (``_15255_`` also gains two pins), the 8 base nets that
gain a pin (``_03142_``, ``_03144_``, ``_06130_``, ``_10455_``, ``_11571_``,
``_11593_``, ``_13512_`` and ``_15259_``) and the tie nets of groups 17, 22,
28 and 29, whose spares left them. The list is
``build/msc_slice_eco1/connect/changed_nets.txt``:

``_03142_ _03144_ _06130_ _10455_ _11571_ _11593_ _13512_ _15255_ _15259_
_15267_ _15268_ _15270_ _15273_ eco1_count0 eco1_count2 eco1_errors_next0
eco1_errors_next1 eco1_errors_next2 eco1_errors_next3 eco1_errors_read
eco1_keep_sum eco1_load_count eco1_load_count_n eco1_reset_n eco1_select
eco1_sum_off spare_g17_tie_lo spare_g22_tie_lo spare_g28_tie_lo
spare_g29_tie_lo``

No cell is left unread, so no input needed a tie.

The ECO stage
=============

``make flow-msc_slice_eco1`` runs the stages of ``flow/msc_slice_eco1/`` on
``build/msc_slice/final.odb`` with 8 threads, stamped and sealed as the base
stages are, and writes ``build/msc_slice_eco1/final.{odb,def,v,sdc,spef}``,
``final.gds`` with the base's GDS script and the three corner views in
``build/msc_slice_eco1/abstract/``, one corner a session with the base's
view script.

=======  ====================================================================
stage    what it does
=======  ====================================================================
spares   gives each patch gate the free spare of its type nearest to the
         middle of the pins that it connects
connect  connects the patch in a copy of the base database and takes up the
         wires of every net that lost a pin
route    routes the changed nets in a scratch design read from the connected
         DEF, with every other net held
splice   puts the new wires into the connected database and checks the
         whole layout
finish   writes the final views, extracts, times the changed paths and
         compares the layout with the base's
=======  ====================================================================

Spare choice
------------

Distance is counted in 1 um steps through the die with the macros closed,
since the new wires run on M2 to M4 and the SRAMs block those layers. The
tag SRAMs stand in an unbroken column at x = 32.5 um beside the config unit,
and by straight distance two gates went to group 21 behind that column.
Their wires took 200 um around it. A gate that drives other patch gates takes
its spare after them, so that their pins count.

Routing only the changed nets
-----------------------------

The router moves neighbouring wires to make way, whatever their status, and
it routes anew every net with wire above its top layer. FIXED wires and
dont_touch do not stop it. So the changed nets are routed in a scratch
session read from the connected DEF. There every other net becomes special,
and each shape of its wire becomes a special box in place, the clock nets
first. Special wiring is only an obstacle to the router. A clock net loses
its non-default rule with its wire, so its boxes grow by the rule's extra
spacing (18 nm on M2 and M3, 24 nm on M4), and the new wires keep the clock's
spacing. Those grown boxes overlap the spacing of their old neighbours, and
the router reports about 1,200 such violations in the scratch design, none
of them at a changed net.
The stage fails on any violation at a changed net.

A net that only gained pins keeps its wire into the scratch route, and the
router adds the branches, but it may also route some of the old wire again,
which is why a net that the patch reads must not run on M5 or M6. The
scratch session writes each changed net's wire path by path, and the splice
stage encodes exactly those wires into the connected database, which keeps
every other wire and attribute of the base. The spliced layout then must
have no wiring fault (open, dead end or ring) and no rule violation in a
check of the whole design, and it has neither.

The finish stage compares the final DEF with the base's net by net
(``eco/def_compare.py``). It fails on a cell added, removed or moved, on a
net outside the changed list whose pins or wires differ, on a changed net
without wires, on any other count of rerouted nets, and on any change on
M5, M6 and their vias. It also compares the final netlist with the patched
netlist that the equivalence check proves.

::

   cells added 0, removed 0, moved 0
   nets rerouted 30, reconnected 30, allowed to change 30
   special net statements changed 0
   nets changed outside the list 0
   changed nets left without wires 0
   nets with other wires on M5 M6 0

Fill cells are base-layer cells and none moved. The new wires needed no fill
change.

.. figure:: images/eco1_cfg.png

   The config unit's area in the ECO slice with the 30 changed nets' wires
   alone (M2 red, M3 green, M4 yellow). Groups 22 and 28/29 are at the lower
   and upper ends of the bundle, at y = 117 and 143 um, and the reset's wire
   runs down to group 17 and the reset register at y = 50 to 90 um.
   ``make eco1-picture`` draws it.

Results
=======

The sign-off figures of both ECO levels, set against the base's, are in the
release 1.3 run record (``runs/release_1.3.rst``). The frozen figures of the
slice are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 30, and a layer by layer comparison
of the base's and the ECO's GDS (``make eco1-gds-layers``) finds M2, M3, M4,
V1, V2 and V3 changed and M1, M5, M6, V0, V4, V5 and every base layer as
they were.

The flow's timer with the ECO's extraction gives the whole slice the base's
figures (setup +9.9 ps at SS, hold +3.3 ps at FF). At the counter's D pins
and through each new net (``build/msc_slice_eco1/finish/changed_nets.rpt``):

========  ===============  ===============
corner    setup (ps)       hold (ps)
========  ===============  ===============
slow      +77.7            +138.0
fast      +478.7           +64.0
========  ===============  ===============

The worst setup path runs from ``u_cfg.in_write`` through the read select
and ``eco1_load_count`` into bit 3, +77.7 ps. The reset's new wires are long
(about 95 um from the reset register to group 29), but the register's output is early, and its path has
+309.4 ps at SS.

Equivalence
===========

``make lec-slice-eco1`` proves the patched routed netlist equal to the
patched RTL, with the stages of the patched synthesis
(``make synth-slice-eco1``) as hints, in 4 s. ``make lec-slice-eco1-base``
runs the same check on the base's routed netlist, which must be found not
equal, and it is, at ``noc_rsp_data[0]``.

The routed netlist has 803 copies of clock gates from the tree builder, and
with them the check ended without an answer in every mode that we tried
(replace, settled, clock gates as enables, copied gates allowed, registers
paired), after up to 12 minutes. So both checks read a copy of the netlist in
which ``eco/fold_gate_copies.py`` has folded every copy back into its gate.
A copy must take the gate's clock and test enable through buffers, and its
enable must compute the gate's function. Where the two enables are different
nets (85 copies) the fold evaluates both cones over every value of the nets
where they meet or end, up to 22 of them, and refuses the fold otherwise.

Bad inputs
==========

Each check of the ECO was seen to fail once on a bad input:

=======================================  =================================================
bad input                                result
=======================================  =================================================
patch naming ``_28416_/B2`` for ``B1``   ``patch.py check`` exit 1, load not on its net and
                                         a load neither moved nor kept
netlist with one spare input moved       ``patch.py compare`` exit 1, 1 instance differs
changed list without one changed net      ``def_compare.py`` exit 1, 1 net changed outside
one wire shifted by one M3 track         splice stage error, 35 wiring faults and 40 rule
                                         violations
a copy's enable on another net           ``fold_gate_copies.py`` exit 1, enable differs
base netlist against the patched RTL     not equal (exit 1), which the check expects
=======================================  =================================================

Run times
=========

On the first base with spares, the patched sources, synthesis, the five
stages, GDS and the three views took 40 s together, and the picture and both
equivalence checks 44 s more.

Left open
=========

* The patch names the base's nets, so a base rebuilt with any change needs
  the patch checked again (``patch.py check`` does that) and the stage run
  again, and a net that the patch reads must not have gained wire on M5 or
  M6.
* The checker's proof reads a copy of the netlists with the tree builder's
  gate copies folded into their gates, since the copies left it without an
  answer.
