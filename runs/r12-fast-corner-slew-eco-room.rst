=================================================
r12: slew at the fast corner, room for the ECO
=================================================

This run rebuilds the base revision from an empty build folder with
``make signoff`` on a clean clone at commit bd4bfa3. It answers run r11's
one miss, slew at FF, and gives the ECO's new grant room at the row
queue's ready flags in ``mc_sched``. Its base revision passes every class
that run r11 passed and slew at FF as well, and misses setup at SS by
13.2 ps on 31 endpoints behind ``desc_valid``, which a slew buffer of the
repair stage made (section 3). The ECO part of the same ``make signoff``
ran with the ECO stage of commit bd4bfa3 and was stopped, because later
commits changed that stage (section 5).

.. image:: r12-layout.jpg
   :width: 480

The picture shows the routed database of the base revision.

1 Changes
=========

Run r11's 31 pins over the slew limit at FF all lay on nets of
``mc_desc_in`` with about 60 loads, whose wire dominates the slew. The
FF Liberty's input pins are about 17% larger than the SS Liberty's
(``NOR2x1`` pin B: 1.154 fF against 0.985 fF), so such a net reads about
11% slower at FF than at SS (0.3322 ns against 0.2999 ns at
``_8183_/B``). Repair judges slew at one corner alone: on run r11's
routed database ``repair_design`` with a 5% margin found 2 violations, the
same 2 whether the fast scene was made the command scene or not, and
inserted one buffer, while the fast corner kept all 31 pins. With a 15%
margin it found 8 and left none at FF, with 20% it found 14. The repair
after routing now keeps 15% below the limit at SS.

The ECO placed on run r11's database (commit b9a3b2e) read -79.9 ps at
``queue_ready_b[1]`` of ``mc_sched`` on placement estimates after its own
sizing, and -27.4 ps after routing. Run r11 had left those paths 158 ps,
and the ready flags also end the tag lookup with about 60 ps, so a larger
uncertainty there would have tightened the lookup too. The flow SDC gives
the paths from the fill queue to the four ready flags a limit 300 ps below
the period instead, and the repair after routing removes it.

2 Stages
========

Table 1 gives the stages. Slack is the flow's own at SS, with the repair
margins of 20 ps for setup and 15 ps for hold and the flow's margins for
the ECO.

=========================  ==========  ==============================================
stage                      time        figures
=========================  ==========  ==============================================
synthesis                  6 min       77,425 cells
floorplan and grid         5 min
global placement, stitch   13 min      16 chains
resize, detailed place     4 min
clock tree and repair      11 min      chains reordered (4,202 to 1,209 leaf
                                       changes), +19.9 / -2.5 ps
global route and repair    20 min      no overflow, +15.2 / +15.0 ps, 169 hold
                                       buffers, 939 cells resized (885 by
                                       threshold voltage)
detailed route, 8 threads  1 h 13 min  0 markers after five passes (23,499,
                                       3,131, 2,153, 50, 0), 14.6 GB peak
own extraction             5 min       +7.2 ps setup at SS, +8.4 ps hold at FF
setup swaps                1 min       1 swap, +19.4 ps
slew and hold repair       45 min      10 slew violations on the 15% margin, 10
                                       buffers, no hold violation; 301 scan enable
                                       nets and 20 changed nets routed again, 0
                                       markers after
fill, final report, GDS    8 min
``signoff``                33 min      SIGNOFF FAIL (section 3)
own checks, scan, xcheck   12 min      all pass (section 4)
=========================  ==========  ==============================================

.. image:: r12-congestion.jpg
   :width: 400

The picture shows the routing demand estimated on the globally routed
database (RUDY): the macros, obstructed on M1 to M4, read highest, and
the rotation band under the reference banks is the densest logic.

The paths from the fill queue to the ready flags met the 300 ps limit at
the tree (the worst endpoint of the tree's repair, ``queue_ready_b[1]``,
reached +15.2 ps against the 20 ps margin after global routing).

3 Sign-off
==========

The whole ``signoff`` run ended with SIGNOFF FAIL, 25 passed, and three
failures: slack, electrical and record. Table 2 compares it with run r11.

===========================  ===========================  ===========================
figure                       run r11 (236f893)            run r12 (bd4bfa3)
===========================  ===========================  ===========================
setup at SS, func            +10.4 ps                     -13.2 ps, 31 endpoints
hold at SS / FF              +23.9 / +9.0 ps              +23.6 / +8.4 ps
slew                         31 pins at FF, 0.3322 ns     none over 0.32 ns
DRC markers judged           0                            0
router markers               0                            0
IR drop                      1.14% (7.2 mV)               1.14% (7.2 mV)
clock skew, port skew        46.4 ps, 28.7 ps             40.5 ps, 22.7 ps
power                        118.1 mW                     118.1 mW
LVS, equiv, rtl, gatesim     pass                         pass
mutants, coverage            pass                         pass
===========================  ===========================  ===========================

The electrical failure is the pending row for slew at FF, which no longer
fails and is removed. The record failure is the setup figure of
``runs/signoff.csv`` (+11.2 ps within 16.8 ps), which this run no longer
holds.

The setup miss runs from ``desc_valid`` through its two hold buffers and
the intake's decode to the 119 loads of ``u_desc_in/wire16988``, a
``BUFx24`` that the slew repair after routing put on the net that carried
run r11's slew misses. Its wire to the farthest load takes 184 ps::

  0.3000    0.5241 v input external delay
  0.0299    0.5598 v hold16972/Y (BUFx2_ASAP7_75t_L)
  0.0302    0.5900 v hold15043/Y (BUFx2_ASAP7_75t_SL)
  ...
  0.0366    0.7900 v u_cache/u_desc_in/wire16988/Y (BUFx24_ASAP7_75t_L)
  0.1842    0.9742 v u_cache/u_desc_in/_7895_/Y (OA211x2_ASAP7_75t_SL)
  0.0183    0.9925 ^ u_cache/u_desc_in/_7896_/Y (AOI21x1_ASAP7_75t_SL)
            0.9794   data required time
           -0.0132   slack (VIOLATED)

The repair stage judged the new buffer's nets on global-route estimates
and read +19.4 ps, while the extraction of the routed result reads
-13.3 ps, the same as sign-off. Nothing checked setup after that stage.
The worst hold path at FF is ``scan_in[12]`` into chain 12's first flop,
+8.4 ps.

4 Own checks
============

Every own check passed: SLVT 1.51% (1,272 of 84,439 cells), utilization
49.6%, aspect 1.333, no global-route overflow, no pin-access problem at
the 1,935 connected macro pins, 90.8% of the trunk and H-tree on M6 and
M7, insertion 258.9 ps and skew 54.4 ps at SS (``u_bank4``'s clock pin
latest), 174.1 ps and 47.6 ps at FF, the 631 port registers within -13.1
to +22.7 ps of the mean, the scan shift simulation through all sixteen
chains, and the four-state check after 400 core cycles.

5 What followed
===============

The repair stage now extracts its own result again and swaps threshold
voltages where setup misses (commit df898eb). On this run's database that
pass made 33 swaps and left -0.7 ps at one endpoint. A second pass of the
stage, which repaired setup by sizing and buffering as well and routed
again (commit 6ce12b9), was tried on a copy of this run's database outside
``make signoff``. Its slew repair buffered the net once more before any
setup repair and read +19.4 ps on estimates, so it found no setup
violation to size. After routing, its extraction read -41.5 ps on 53
endpoints, and swaps reached -36.1 ps on 26::

  route_repair: before   WC  worst setup    -41.5 ps, worst hold     23.7 ps
  route_repair: swapped  WC  worst setup    -36.1 ps, worst hold     23.7 ps
  route_repair: swapped  setup violations 26, hold violations 0

The second pass was taken out again. The cause underneath is that
global-route estimates read this 119-load net about 33 ps faster than its
extraction, and that slew at FF was first repaired after routing, where
every new buffer is judged on such estimates. Placement now keeps 20%
below the slew limit (commit 1b31e8f), so that such nets are buffered
before the tree, where timing repair still sees them. No run has been
made with it yet.

The ECO part of ``make signoff`` started the ECO stage of commit bd4bfa3,
without the slew and hold repair of the new nets that later commits add,
and was stopped during its synthesis. The ECO stage of commit 2992155 ran
instead on a copy of this run's base database.

Not run: the views of this database.
