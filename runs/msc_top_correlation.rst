Top timing correlation with sign-off
====================================

The top's ECO repairs setup and hold on the routed database, at the slow and
the fast corner in one session. Every port budget counts from the mean clock
arrival at the top's registers. The constraints hand the input and output
delays a reference register near that mean, and both timers launch an input
from that register's late, derated arrival. Until now the ECO repaired setup
up to 30 ps, because sign-off read the worst input port paths 25 to 28 ps
worse than the flow's timer.

We compared the two timers endpoint by endpoint on the same layouts. A port
endpoint here is one whose worst setup path starts at an input or ends at an
output. The twenty worst are ranked by sign-off's slack in mode func at the
slow corner (SS), and the flow's figures come from a session set up as the
ECO sets it up, on the same routed database.

Cause
-----

On the layout of ``525ed4a`` the ECO's session put the mean clock arrival at
432.5 ps, where sign-off put it at 457.4 ps. The reference registers differ
too, and so do their late arrivals:

::

   flow      463.2747 ^ u_req1.main_data[103]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   sign-off    0.4912 ^ u_req2.spare_data[37]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

We took the session apart one setting at a time. The table gives the slack of
the worst sign-off end (``noc3_rsp_ready`` into ``u_cfg.pending[3]``, +4.7 ps
at sign-off) for each combination. "Router" is the router's own extraction
that the ECO used, "OpenROAD" the extraction that sign-off runs (its own
``SS.spef`` of that run), and "first" means the parasitics were read ahead of
the constraints.

=====================  ==========  =====  ===========================  ============  ==========
corners                parasitics  first  reference register           late (ps)     slack (ps)
=====================  ==========  =====  ===========================  ============  ==========
slow and fast (ECO)    router      no     ``u_req1.main_data[103]``    463.3         +35.5
slow                   router      no     ``u_rsp1.main_data[126]``    460.6         +38.3
slow                   router      yes    ``u_fill2.spare_data[142]``  465.8         +33.0
slow and fast          OpenROAD    no     ``u_req1.main_data[103]``    486.3         +9.9
slow                   OpenROAD    no     ``u_rsp1.main_data[126]``    483.3         +12.9
slow and fast          OpenROAD    yes    ``u_req0.spare_data[97]``    488.7         +7.5
slow                   OpenROAD    yes    ``u_req2.main_data[262]``    490.0         +6.2
sign-off, SS alone     OpenROAD    yes    ``u_req2.spare_data[37]``    491.2         +4.7
=====================  ==========  =====  ===========================  ============  ==========

Almost all of the gap is the extraction. The router's extractor and
OpenROAD's, on the same rules file, give the same total resistance within 1%
and the router's gives more capacitance in all (218.8 against 209.6 pF), but
on the clock tree's upper nets and the spine's long wires it gives about a
fifth less wire delay. The first stages of the tree show it:

::

   router    79.6927   14.6567   36.7739 ^ clkbuf_delay_2/A (BUFx4_ASAP7_75t_L)
   OpenROAD  92.9970   18.7165   41.5521 ^ clkbuf_delay_2/A (BUFx4_ASAP7_75t_L)
   router    59.7593   18.4726  152.4760 ^ clkbuf_1_0_0_clk/A (CKINVDCx8_ASAP7_75t_L)
   OpenROAD  75.5999   23.8994  164.4837 ^ clkbuf_1_0_0_clk/A (CKINVDCx8_ASAP7_75t_L)

The whole tree is therefore about 25 ps slower at sign-off. For most inputs
whose paths end near their ports, the capture clock moves nearly as much as
the launch, and the flow read those ends between 1 ps worse and 4 ps better
(9 to 13 ps better for four ends of ``u_rsp2``). The path from ``noc1_rsp_ready`` to
``u_cfg.pending[1]`` crosses to the middle of the spine. On OpenROAD's
extraction it was launched 26.7 ps later, its data path took 18.7 ps longer
and it was captured 18.0 ps later, so it lost 28 ps in all.

The other settings count for a few ps:

- The reference register is chosen from the arrivals that the session holds
  when the constraints are read. The ECO read its parasitics after them, so
  the register was chosen without any, which moved the worst end by 2.4 ps
  and the fast corner's hold by 7 ps (+1.0 against +8.3 ps).
- With both corners loaded, one register must serve both, and the one
  nearest both means sits up to 2.5 ps from sign-off's own at SS. The ECO
  keeps both corners, because it repairs hold in the same session.
- With the same parasitics the derated arrival of ``u_req2.spare_data[37]``
  is 423.8:491.2 ps in the flow's session, the same as sign-off's, and the
  mean arrivals agree within 0.1 ps at both corners (457.5 and 278.4 ps).
  For inputs, the derates on the reference register, the driving cell on
  ``clk`` and the order of reading the constraints and propagating the clock
  make no difference. Outputs differ, as the open points say.

Fix
---

- The route stage's database is extracted by OpenROAD from ``route.def``,
  with the platform's via resistances, as sign-off extracts its layout. On
  the final DEF of ``525ed4a`` the same commands wrote a file equal to
  sign-off's ``SS.spef`` but for its date line. The kit has one set of
  rules, so both corners read the file.
- The ECO reads these parasitics ahead of the constraints, and once more
  after them.
- The top's stages take their thread count from the command line.

With both in place, the ECO's session on the layout of ``525ed4a`` read the
twenty worst port ends between 2.8 ps worse and 2.9 ps better than sign-off
(table below), where it had read them up to 30.9 ps better.

ECO margin
----------

What remains has two parts. The session reads port ends up to 2.9 ps better
than sign-off. The ECO's own estimate of the wires that it changes reads
5 to 6 ps better than their extraction after routing. At a margin of 5 ps
(``f8f96b5``) the ECO left its worst end at +7.5 ps by its estimate, and
OpenROAD's extraction of the result read ``u_cfg.pending[1]`` at +2.4 ps.
At 10 ps (``35f116f``) it resized nine cells and stopped at +10.3 ps by its
estimate. The extracted result read +4.6 ps, and sign-off +2.2 ps. The
margin is therefore 10 ps, which leaves about 2 ps over the sum of the two.

Before
------

Layout of ``525ed4a``. Sign-off is its whole run on that layout. "ECO then"
is the ECO's session as it was (router's extraction, read after the
constraints), "ECO now" the session as set up now, on OpenROAD's extraction of
the same layout. Differences are the flow's slack less sign-off's.

=============================  ==================  ========  ========  =====  ========  =====
endpoint                       from                sign-off  ECO then  diff   ECO now   diff
=============================  ==================  ========  ========  =====  ========  =====
``u_cfg.pending[3]/D``         ``noc3_rsp_ready``  +4.7      +35.5     +30.9  +7.5      +2.9
``u_cfg.pending[1]/D``         ``noc1_rsp_ready``  +11.1     +40.8     +29.6  +13.9     +2.8
``u_rsp2.main_data[119]/D``    ``noc2_rsp_ready``  +24.0     +36.2     +12.2  +26.8     +2.8
``u_rsp2.main_data[85]/D``     ``noc2_rsp_ready``  +24.8     +36.9     +12.1  +27.6     +2.8
``u_rsp1.main_data[175]/D``    ``noc1_rsp_ready``  +26.1     +30.2     +4.1   +28.3     +2.2
``u_rsp2.main_data[91]/D``     ``noc2_rsp_ready``  +27.1     +39.8     +12.7  +29.7     +2.7
``u_rsp2.main_data[76]/D``     ``noc2_rsp_ready``  +28.5     +37.2     +8.8   +31.3     +2.8
``u_rsp3.main_data[150]/D``    ``noc3_rsp_ready``  +29.3     +31.8     +2.5   +32.0     +2.7
``u_rsp1.main_data[104]/D``    ``noc1_rsp_ready``  +30.3     +33.2     +2.9   +33.0     +2.6
``u_rsp1.main_data[125]/D``    ``noc1_rsp_ready``  +30.8     +34.2     +3.4   +33.4     +2.6
``u_rsp1.main_data[126]/D``    ``noc1_rsp_ready``  +31.1     +34.3     +3.2   +33.2     +2.1
``u_rsp3.main_data[88]/D``     ``noc3_rsp_ready``  +31.3     +34.7     +3.4   +34.0     +2.7
``u_rsp1.main_data[165]/D``    ``noc1_rsp_ready``  +31.6     +34.9     +3.2   +34.1     +2.5
``u_rsp3.main_data[111]/D``    ``noc3_rsp_ready``  +31.8     +34.7     +3.0   +34.1     +2.4
``u_rsp1.main_data[117]/D``    ``noc1_rsp_ready``  +33.0     +36.2     +3.2   +35.1     +2.1
``u_rsp1.main_data[169]/D``    ``noc1_rsp_ready``  +33.9     +38.1     +4.2   +36.2     +2.3
``u_rsp3.main_data[41]/D``     ``noc3_rsp_ready``  +34.6     +37.3     +2.7   +37.3     +2.7
``u_rsp0.main_data[246]/D``    ``noc0_rsp_ready``  +34.8     +33.8     -1.0   +32.0     -2.8
``u_rsp0.main_data[206]/D``    ``noc0_rsp_ready``  +35.0     +38.5     +3.4   +37.8     +2.7
``u_rsp0.main_data[169]/D``    ``noc0_rsp_ready``  +35.1     +38.3     +3.2   +37.8     +2.7
=============================  ==================  ========  ========  =====  ========  =====

All twenty are inputs. Outputs are taken up under open points.

After
-----

The top rebuilt at ``35f116f``, with sign-off's timing alone
(``signoff run signoff/msc_top.toml --only timing``). "ECO now" is the ECO's
session as set up now, on OpenROAD's extraction of the rebuilt layout.

=============================  ==================  ========  ========  =====
endpoint                       from                sign-off  ECO now   diff
=============================  ==================  ========  ========  =====
``u_cfg.pending[1]/D``         ``noc1_rsp_ready``  +2.2      +4.6      +2.4
``u_rsp0.main_data[235]/D``    ``noc0_rsp_ready``  +9.6      +12.0     +2.4
``u_rsp1.main_data[126]/D``    ``noc1_rsp_ready``  +10.8     +12.4     +1.6
``u_rsp1.main_data[165]/D``    ``noc1_rsp_ready``  +11.4     +13.3     +1.9
``u_rsp1.main_data[117]/D``    ``noc1_rsp_ready``  +12.7     +14.4     +1.7
``u_rsp1.main_data[130]/D``    ``noc1_rsp_ready``  +13.4     +15.4     +2.0
``u_rsp1.main_data[82]/D``     ``noc1_rsp_ready``  +13.9     +15.9     +2.0
``u_rsp1.main_data[120]/D``    ``noc1_rsp_ready``  +14.8     +16.8     +2.0
``u_rsp0.main_data[206]/D``    ``noc0_rsp_ready``  +17.0     +19.3     +2.4
``u_rsp0.main_data[169]/D``    ``noc0_rsp_ready``  +17.3     +19.7     +2.4
``u_rsp1.main_data[175]/D``    ``noc1_rsp_ready``  +17.5     +19.4     +1.9
``u_rsp0.main_data[163]/D``    ``noc0_rsp_ready``  +18.7     +21.1     +2.3
``u_rsp1.main_data[104]/D``    ``noc1_rsp_ready``  +19.6     +21.9     +2.3
``u_rsp1.main_data[125]/D``    ``noc1_rsp_ready``  +20.1     +22.4     +2.3
``u_rsp3.main_data[150]/D``    ``noc3_rsp_ready``  +20.5     +22.8     +2.4
``u_rsp1.main_data[91]/D``     ``noc1_rsp_ready``  +20.5     +22.7     +2.3
``u_rsp0.main_data[162]/D``    ``noc0_rsp_ready``  +20.8     +23.2     +2.4
``u_rsp0.main_data[186]/D``    ``noc0_rsp_ready``  +21.5     +23.8     +2.4
``u_rsp0.main_data[204]/D``    ``noc0_rsp_ready``  +22.4     +24.8     +2.4
``u_rsp3.main_data[88]/D``     ``noc3_rsp_ready``  +22.5     +24.8     +2.4
=============================  ==================  ========  ========  =====

The flow reads every one of the twenty 1.6 to 2.4 ps better than sign-off.
The run passed seven checks, slack among them, and left the clocks check
open on its listed clock slew:

::

   PASS  slack        36 of 36 items passed, 994 s
   OPEN  clocks       8 of 10 items passed, 3323 s
           fail slew/func/TT: 61.074 ps (at most 60), u_rsp2.spare_data[198]$_DFFE_PP_/CLK; 17 of 9030 pins over
   figures: period_ns=0.909 setup_slack_ns=0.002157 hold_slack_ns=0.007326 timed_endpoints=48888 exceptions=2 excepted_endpoints=0

The clock slew is the open item of ``525ed4a``, on the same tree.
Sign-off read setup at +2.2 ps and hold at +7.3 ps (func, FF, at
``dram1_fill_data[17]``), where the flow's session reads +4.6 and +8.0 ps
at its worst ends. The worst setup path in both, with its launch from the
reference register (sign-off in ns, the flow in ps):

::

   sign-off     0.4909 ^ u_req2.main_data[227]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   sign-off     1.3506 ^ u_cfg.pending[1]$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_R)
   sign-off     0.0022   slack (MET)
   flow       488.6707 ^ u_req0.spare_data[97]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   flow      1350.7332 ^ u_cfg.pending[1]$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_R)
   flow         4.5986   slack (MET)

Of the 2.4 ps, the two reference registers account for 2.2 ps.

Runs and commits
----------------

================================  ===========  ================================================
run                               commit       result
================================  ===========  ================================================
whole sign-off run                ``525ed4a``  setup +4.7 ps, hold +6.9 ps
ECO's session as it was           ``8cd288f``  worst port end +35.5 ps on ``525ed4a``
ECO's session as set up now       ``705de7e``  worst port end +7.5 ps on ``525ed4a``
top rebuilt, margin 5 ps          ``f8f96b5``  ECO +7.5 ps by estimate, +2.4 ps extracted
top rebuilt, margin 10 ps         ``35f116f``  ECO +10.3 ps by estimate, +4.6 ps extracted
sign-off timing of that top       ``35f116f``  setup +2.2 ps, hold +7.3 ps, clock slew open
================================  ===========  ================================================

``705de7e`` times the ECO on OpenROAD's extraction, read ahead of the
constraints, ``f8f96b5`` and ``35f116f`` set the margin, and ``fa18aaf``
states the cause beside the extraction rule. The two rebuilds kept the
slice's views and GDS as they were, and left every stage up to routing as
it was. The routed database is therefore the one of ``525ed4a``, and only
the ECO differs.

Open points
-----------

- Output ends read 25 to 89 ps worse in the flow than at sign-off
  (``scan_out[3]``: +15.6 against +58.3 ps on ``525ed4a``). On the capture
  side of an output check sign-off's timer takes the reference register's
  late, derated arrival (490.9 ps on ``35f116f``), and the flow's timer its
  early arrival with the common path credited (425.4 ps, and 23.5 ps of
  credit on that path). Nothing fails at sign-off for it, but the ECO
  spends repair on outputs that sign-off reads at +80 to +95 ps. Of the five
  ends under the margin before the ECO of ``35f116f``, three were
  ``scan_out[14]``, ``[15]`` and ``[19]``. The constraints and the tools'
  settings that could change this lie outside this work.
- With both corners in one session, one reference register serves both, up
  to 2.5 ps from sign-off's own at SS. The ECO keeps both corners, because
  it repairs hold in the same session.
- The ECO's estimate of the wires that it changes is 5 to 6 ps better than
  their extraction. The margin carries it.
- The ECO's closing report still extracts with the router's extractor. After
  the ECO of ``35f116f`` it reads setup at +9.4 ps, where OpenROAD's
  extraction reads +4.6 ps, so that figure is not sign-off's.
- The clock tree and route stages choose their reference register before
  any parasitics, on estimates, and were not compared with sign-off.
- Only setup in mode func was compared path by path. Hold at the fast corner
  was compared at its worst end only, and mode shift not at all.
