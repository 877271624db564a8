Flat timing before the rebudget
===============================

This is the first flat timing of both levels with extracted parasitics:
``make check-flat`` with ``SLICE_STAGE=final TOP_STAGE=final`` and each
level's ``final.spef``, on the routed slice of commit ``aed091b`` (the layout
that signed off) and the routed top of commit ``498cb27`` (before its 10 ps
ECO margin). The four slice instances are linked as netlists, each with the
slice's parasitics read at its own path, and the clocks are propagated through
both trees. It is setup at the slow corner in ``func`` only. Every slice port
still has its first-cut budget of 637 ps outside the slice and 272 ps inside.

Two of the 6,972 slice pins miss:

::

   FLAT FAIL: 2 pins with negative slack; 6972 slice pins in 4 contexts,
   worst flat slack -7.7 ps at u_slice3/scan_out[0]

The same check on the top of commit ``2d78bef`` (its ECO with a 10 ps setup
margin) reads -2.9 ps at ``u_slice2/scan_out[0]``, again on the two scan
outputs alone. The table below is from the first run.

Both are the south slices' first scan output, which the top takes to its north
edge scan ports at the 450 ps budget that ``scan_out`` has in ``func``. These
pins carry data only in shift, where they are timed at 5 ns, so the rebudget
has to decide between a smaller ``func`` budget for them with a written
reason and a chain end nearer the north edge.

Worst flat slack by port group (ps), the ten tightest groups:

===================  ========  ========  ========  ========
group                u_slice0  u_slice1  u_slice2  u_slice3
===================  ========  ========  ========  ========
``scan_out``         95.7      96.5      -2.9      -7.7
``dram_fill_ready``  92.6      32.6      168.9     116.4
``scan_in``          119.8     103.6     57.0      63.1
``ft_out_data``      432.0     432.4     77.3      82.1
``ft_in_ready``      101.9     91.6      486.0     486.3
``noc_req_valid``    208.3     183.9     102.3     181.0
``dram_fill_data``   106.8     148.8     371.4     370.9
``noc_req_data``     286.6     332.5     119.1     132.1
``noc_req_ready``    196.0     262.3     119.6     148.5
``noc_req_addr``     331.8     319.0     127.4     139.2
===================  ========  ========  ========  ========

Every functional port meets with at least 32.6 ps in every context. The
contexts differ as the floorplan predicts: the north slices are tightest on
their DRAM links, which run the length of the spine to its south end, and the
south slices on their NoC links and on the stream output to the top's south
edge. ``dram_fill_ready`` of ``u_slice1`` (R0) is 60 ps tighter than that of
``u_slice0`` (MY).

Not yet usable
--------------

The table in ``build/own_checks/flat/flat_ports.csv`` also gives, for each
pin, the time "used outside the slice". That column is the pin's arrival (or
the period less its required time) counted from the ideal clock edge, so it
includes about 460 ps of the top's clock insertion delay, and cannot be set
against the 637 ps budget, which counts from the mean clock arrival. The flat
slack is unaffected. The column must count from the mean arrival before it can
serve the rebudget. Hold and the fast corner were not run flat.
