Flat timing before the rebudget
===============================

Flat timing of both routed levels with extracted parasitics: ``make
check-flat`` with ``SLICE_STAGE=final TOP_STAGE=final`` and each level's
``final.spef`` (the variables that ``make signoff`` passes). The four slice
instances are linked as netlists, each with the slice's parasitics read at its
own path, and the clocks are propagated through both trees. It runs in
``func`` and ``shift``, each at the slow and the fast corner, in four
sessions, with setup and hold at every pin. Every slice port still has its
first-cut budget of 637 ps outside the slice and 272 ps inside.

Current run
-----------

Routed slice of commit ``aed091b`` (the layout that signed off), routed top of
commit ``525ed4a`` (a kept buffer at every output that a slice or a flop
drove straight, and the ECO's 30 ps setup margin). No slice pin misses, in
either mode at either corner:

::

   FLAT PASS: func SS: 6972 slice pins in 4 contexts, worst setup slack 37.4 ps at u_slice1/dram_fill_ready, worst hold slack 37.2 ps at u_slice0/ft_in_data[224]
   FLAT PASS: func FF: 6972 slice pins in 4 contexts, worst setup slack 177.2 ps at u_slice2/scan_out[3], worst hold slack 14.4 ps at u_slice0/ft_in_data[224]
   FLAT PASS: shift SS: 6972 slice pins in 4 contexts, worst setup slack 4001.8 ps at u_slice2/rst_n, worst hold slack 37.2 ps at u_slice0/ft_in_data[224]
   FLAT PASS: shift FF: 6972 slice pins in 4 contexts, worst setup slack 4236.6 ps at u_slice2/rst_n, worst hold slack 14.4 ps at u_slice0/ft_in_data[224]

Hold is tightest on the stream inputs of the north slices, which come from
the top's north edge ports through a buffer each (+14.4 ps on
``u_slice0/ft_in_data[224]`` and +16.2 ps on ``u_slice1`` at the fast
corner), then on the south slices' ``ft_out_ready`` (+22.2 ps). In ``shift``
the same pins lead, since the scan paths across the boundary have more hold
margin than the stream.

The time used outside each pin now counts from the instance's own mean
register clock arrival, as the slice's constraints count its budget (420.1
to 435.1 ps in the four instances), so it can be set against the 637 ps
budget. For an output it is what the flat required time leaves of the cycle
that starts at that mean, less the 27 ps setup uncertainty.

The ten tightest port groups in ``func`` at the slow corner, time used
outside at the worst pin / flat setup slack (ps):

===================  ===============  ===============  ===============  ===============
group                u_slice0 (MY)    u_slice1 (R0)    u_slice2 (MY)    u_slice3 (R0)
===================  ===============  ===============  ===============  ===============
``dram_fill_ready``  602.6 / 78.9     651.5 / 37.4     491.2 / 178.7    610.7 / 82.3
``scan_out``         607.9 / 101.7    574.1 / 136.2    676.8 / 40.2     666.9 / 39.5
``scan_in``          558.0 / 116.6    602.1 / 121.7    633.5 / 63.4     633.8 / 64.9
``noc_req_ready``    538.6 / 166.1    407.5 / 294.4    575.2 / 126.2    618.9 / 80.0
``ft_in_ready``      602.4 / 110.3    595.5 / 117.4    215.9 / 483.8    215.7 / 484.0
``rst_n``            460.8 / 200.6    460.7 / 201.2    555.0 / 110.8    554.9 / 110.9
``noc_req_valid``    446.0 / 213.4    483.0 / 177.1    516.9 / 131.4    524.0 / 129.8
``dram_cmd_valid``   531.4 / 139.5    491.2 / 173.7    284.1 / 381.1    384.6 / 294.0
``noc_req_data``     325.1 / 316.1    320.4 / 336.9    500.6 / 152.3    512.9 / 139.9
``dram_fill_data``   519.6 / 143.8    519.6 / 140.6    275.6 / 385.4    302.5 / 384.4
===================  ===============  ===============  ===============  ===============

Four groups use more than their 637 ps outside in some context and still pass
flat, on the slack that the slice leaves inside: ``scan_out`` of the south
slices (up to 695.2 ps, the chain ends taken to the north edge scan ports at
the 450 ps ``func`` budget that the top gives them), ``dram_fill_ready`` of
``u_slice1`` (651.5 ps, the length of the spine to its south end) and
``scan_in`` of ``u_slice3`` (up to 643.1 ps at the worst pin). These are
the pins that the rebudget has to move first. The contexts differ as the
floorplan predicts: the north slices are tightest on their DRAM links, which
run the length of the spine to its south end, and the south slices on their
NoC links. The full table is ``build/own_checks/flat/flat_ports.csv`` and
the summary ``flat_summary.csv``.

First run
---------

The first flat run (routed slice of ``aed091b``, routed top of ``498cb27``,
before the top's output buffers) failed on two pins, the south slices'
``scan_out[0]``, which ran straight from the slice pin to the north edge
without a buffer at the port:

::

   FLAT FAIL: 2 pins with negative slack; 6972 slice pins in 4 contexts,
   worst flat slack -7.7 ps at u_slice3/scan_out[0]

On the top of ``2d78bef`` (its ECO with a 10 ps setup margin) the same pin read
-2.9 ps. The output buffers of ``4f33ecc`` sit 4 um inside each such port;
with them the same pins read +23.4 and +18.9 ps, and the worst scan output
bits of the south slices +16.2 (``u_slice2/scan_out[2]``) and +18.6 ps
(``u_slice3/scan_out[3]``). After the ECO's 30 ps margin (``525ed4a``) the
two ``scan_out[0]`` pins read +40.2 and +42.9 ps. The
first run's "used outside" column counted from the ideal clock edge and held
some 430 ps of clock insertion, so it could not be set against the budgets.
