=================================================
r15: both revisions from one clean make signoff
=================================================

This run rebuilt both revisions from an empty build folder with ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone at commit f4a35a3, on
eight threads (the ECO stage on its default four). The base revision and
the ECO revision each gave SIGNOFF PASS, every own check passed on each,
and ``signoff run --release`` then passed on each. Commit f4a35a3 is
release 1.0.

.. image:: r15-layout.jpg
   :width: 480

The ECO layout was started by ``make eco`` in the same checkout as soon
as the base revision's final database was written, while ``make
signoff`` ran the base revision's ``signoff`` and own checks, so that
both fitted into one working session. ``make signoff`` was held after
its four-state check until ``make eco`` had ended, and its own ``eco``
step then found the layout up to date by its key (the base revision's
final key and the ECO's inputs) and ran the ECO checks again. No other
stage of either revision was started outside ``make signoff``, and the
ECO layout is the one that ``make signoff`` alone would have made at
this commit. The ``--release`` runs, the views and two further DRC draws
were run beside it on the same build.

1 Stages
========

Table 1 gives the stages. Slack is the flow's own at SS, hold at FF.
Up to detailed routing the run repeated run r13 exactly: the same
netlist, the same placed netlist after global placement, the same cells
in the same places after global routing, and the same marker counts in
every pass of detailed routing.

=========================  ==========  ==============================================
stage                      time        figures
=========================  ==========  ==============================================
synthesis                  6 min       77,412 cells
floorplan and grid         3 min
global placement, stitch   15 min      16 chains
resize, detailed place     6 min
clock tree and repair      12 min
global route and repair    16 min      no overflow
detailed route             71 min      0 markers after seven passes (23,529, 3,386,
                                       ..., 3, 3, 0)
own extraction, swaps      5 min       -44.5 ps on 70 endpoints, +15.9 ps after 8
                                       swaps
slew repair, routing       2 h 18 min  4 slew buffers; four routing attempts
                                       (section 2)
extraction, swaps again    5 min       +6.6 ps, +10.5 ps after 1 swap
fill, final report, GDS    6 min
``signoff``, base          27 min      SIGNOFF PASS (section 3)
own checks, scan, xcheck   5 min       all pass
ECO stage                  1 h 36 min  section 4
``signoff``, ECO           38 min      SIGNOFF PASS (section 4)
=========================  ==========  ==============================================

2 Router markers of the repair stage
====================================

The repair stage's incremental detailed route stopped in its first
attempt with DRT-1231 at ``u_regs/hit_count_q[1]$_SDFF_PN0_/SI``, as in
run r13. Each of the three later attempts, with the wires of the marked
nets removed before it, ended with the same 59 markers on 34 nets (9
shorts on M2 and M4, 50 of type Recheck), so the stage kept them after
its fourth attempt:

::

  route_eco: attempt 3, 59 router markers on 34 nets, routed again
  route_eco: 320 wires removed for attempt 4
  route_eco: 59 router markers left after 4 attempts

The report is the same, box for box, as run r13's, although the wires
differ. The nets are mostly the scan enable buffer tree, which the stage
routes again in full. The database was read at the box of each of the
nine shorts: in none of them do shapes of the two nets overlap, and in
two of them neither net has a shape. Sign-off's routing check (0 shorts,
0 rule violations), its LVS (opens and shorts) and its DRC on 87 windows
passed. Two further draws of the DRC check on the base revision
(``signoff run --only drc --seed 1`` and ``--seed 2``) passed as well.
The three draws together checked 180 distinct windows of the die's
432, as read from the extents of their clipped GDS files, and these hold
51 of the 59 marker boxes and 6 of the 9 shorts. The markers are therefore taken as stale entries of the router's
report, and they stand as an open weakness: the three repeated attempts
cost about an hour, and the stage does not yet tell a stale marker from
a real one.

3 Base revision
===============

The ``signoff`` run on the base revision:

::

  PASS  slack        42 of 42 items passed, 357 s
  PASS  lvs          7 of 7 items passed, 494 s
  PASS  routing      6 of 6 items passed, 958 s
  PASS  ir           2 of 2 items passed, 1168 s
  PASS  drc          3 of 3 items passed, 1653 s
        note: the deck ran on 87 of the die's 432 windows; --seed draws others
  SIGNOFF PASS sumbing_mc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Table 2 gives its figures against run r13's.

=============================  ================  ================
figure                         run r13           run r15
=============================  ================  ================
setup at SS, func              +10.8 ps          +10.5 ps
hold at SS / FF                +24.8 / +5.2 ps   +24.8 / +5.2 ps
slew at SS / FF, worst         0.269 / 0.260 ns  0.269 / 0.260 ns
port skew, ``clk``             27.9 ps           27.9 ps
IR drop, VDD / VSS             1.00 / 1.00%      1.00 / 1.00%
power                          118.1 mW          118.1 mW
cell area                      11,744 um2        11,744 um2
wire length                    462,644 um        462,649 um
=============================  ================  ================

The worst setup path at SS is run r13's, from the window's ``read_tag``
flop through its buffer tree into ``fifo_row[0][33]`` (+10.5 ps). The
worst hold path at FF is the scan shift path from
``u_cache/u_desc_in/right_full[6]`` to the scan input of
``u_datapath/u_predbuf/strip[13]`` (+5.2 ps), and at SS the scan path
from ``u_cache/u_fill_q/last[0]`` to ``row[3][0]`` (+24.8 ps).

.. image:: r15-congestion.jpg
   :width: 400

The picture shows the routing congestion of the final database, densest
in the rotation band under the reference banks, with no overflow.

With the figures recorded in ``runs/signoff.csv``, ``signoff run
signoff/sumbing_mc.toml --release`` on the same build gave:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sumbing_mc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no locked limits beside it, so the lock check was not
applicable there. ``signoff lock`` in the project's own checkout passes.

Own checks: SLVT share 1.08%, utilization 49.6%, aspect 1.333, no
global-route overflow, no macro pin without access, 90.6% of the trunk
and H-tree wire on M6 and M7, insertion 259.9 ps and skew 54.7 ps at SS,
175.7 ps and 48.8 ps at FF, the scan shift simulation through all
sixteen chains, and the four-state check after 400 core cycles.

4 ECO revision
==============

Table 3 gives the ECO stage, which ran on four threads beside the base
revision's ``signoff``.

=========================  ==========  ==============================================
stage                      time        figures
=========================  ==========  ==============================================
ECO synthesis              6 min
patch, place, route        71 min      73 of 76 new outputs take over an old net
                                       with its buffers, 34 cells swept, 257 nets
                                       and the 303 scan enable nets routed, 0
                                       markers after five passes (6,783, 618, 223,
                                       9, 0)
extraction, swaps          6 min       -23.4 ps through the new cells, +10.1 ps
                                       after 3 swaps
fill, final report, GDS    7 min
timing report, own checks  6 min       all pass
=========================  ==========  ==============================================

The ECO made the same cell changes as in run r14, and so the frozen list
of ``signoff/sumbing_mc_eco.toml`` named the right swept cells:

::

  added         138
  resized         3
  moved           0
  removed       134  (not counted)
  CHECK eco_cells PASS 141 cells added, resized or moved, limit 300

The new grant's fan-out at SS on the final extraction (``eco_timing.rpt``):

::

  group         endpoints    slack ps  worst endpoint
  fill queue         1075        23.9  u_cache/u_fill_q/data[0][217]$_DFFE_PP_/D
  fill count            3       306.3  u_cache/u_fill_q/fill_count[2]$_SDFF_PN0_/D
  axi_rready            1           -  no path through the grant
  mc_tags            1782       102.8  u_cache/u_tags/line_error[40]$_SDFFE_PN0P_/D
  mc_sched            544       120.1  u_cache/u_sched/queue_ready_b[1]$_DFF_P_/D
  loss count            2       465.3  eco_u_cache_u_bank_arb_loss_count_0_SDFFE_PP0P/D
  bank pins            80        99.3  u_cache/u_window/u_bank0/u_macro/ce_in

The ``signoff`` run on the ECO revision, with the frozen macros, grid,
clock tree and placement and the routed netlist proved equivalent to the
patched RTL:

::

  PASS  equiv        6 of 6 items passed, 513 s
  PASS  frozen       9 of 9 items passed, 644 s
        note: placement: frozen.except allows 134 changes
        note: clock_tree: frozen.except allows 2 changes
  PASS  drc          3 of 3 items passed, 2270 s
  SIGNOFF PASS sumbing_mc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Table 4 gives its figures against the base revision of the same run.

=============================  ================  ================
figure                         base, run r15     ECO, run r15
=============================  ================  ================
setup at SS, func              +10.5 ps          +10.1 ps
hold at SS / FF                +24.8 / +5.2 ps   +24.7 / +5.2 ps
slew at SS / FF, worst         0.269 / 0.260 ns  0.257 / 0.260 ns
port skew, ``clk``             27.9 ps           27.8 ps
IR drop, VDD / VSS             1.00 / 1.00%      1.00 / 1.00%
power                          118.1 mW          118.1 mW
cell area                      11,744 um2        11,747 um2
router markers, DRC markers    59 stale, 0       0, 0
=============================  ================  ================

``signoff run signoff/sumbing_mc_eco.toml --release`` on the same build,
started while the recorded run was still going and so compared with run
r14's figures of the ECO revision, gave:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sumbing_mc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Own checks on the ECO revision: SLVT share 1.09%, utilization 49.6%, no
overflow on the incremental route, no macro pin without access, 90.6% of
the trunk and H-tree wire on M6 and M7, insertion 259.9 ps and skew
54.7 ps at SS, 175.7 ps and 48.8 ps at FF with the two new flops, the
random comparison of the routed netlist with the ECO synthesis, the
scan shift simulation through all sixteen chains (chains 0, 1 and 14 at
673 flops), and the four-state check after 400 core cycles.

``make views`` passed all 27 read-back items on each revision. The whole
``make signoff`` took 7 h 1 min of wall time and exited with status 0.

5 Not run
=========

The ``signoff`` deck ran on 87 of the die's 432 windows for each
revision, as it does by default, and on 180 windows of the base revision
in three draws (section 2). No draw covered the whole die.
