=================================================
r14: the ECO revision on run r13's database
=================================================

This run made the ECO revision on the routed base database of run r13
with the ECO stage of commit b42be6e (``make eco-synth eco-route
eco-final eco-check`` in a checkout whose base results were run r13's),
then ran ``signoff run signoff/sumbing_mc_eco.toml --record``, the own
checks and the four-state check on it. The ECO stage ran on four threads
beside other runs, so its times are long.

.. image:: r14-layout.jpg
   :width: 480

The picture shows the ECO revision's placement, with the ``eco_`` cells
highlighted in the arbiter's region in the middle of the rotation band.

1 Changes since the ECO runs on runs r11 and r12
================================================

Two changes went into the ECO stage. The new arbiter's inputs join the
net of each source's buffer tree that held the most pins of the old
arbiter, so that 12 sources keep the buffers that the flow had placed for
those pins. After routing, the stage extracts the database and swaps
threshold voltages as the base revision's repair stage does, but only on
cells of paths through its own cells, so that nothing else of the base
revision changes. The stage's detailed routing uses the retry loop of
the base revision's repair stage.

2 Stages
========

Table 1 gives the stages.

=========================  ==========  ==============================================
stage                      time        figures
=========================  ==========  ==============================================
ECO synthesis              6 min       127 cells of ``mc_bank_arb`` for 100 of the
                                       base revision, 2 of them flops
patch, place, route        85 min      73 of 76 new outputs take over an old net
                                       with its buffers, 34 cells swept, 11 repair
                                       buffers, 257 nets and the 303 scan enable
                                       nets routed, 0 markers after four passes
                                       (6,873, 207, then 0)
extraction, swaps          5 min       -22.8 ps on 31 endpoints through the new
                                       cells, +10.5 ps after 3 swaps
fill, final report, GDS    8 min
timing report, own checks  6 min       all pass (section 4)
``signoff``                           section 3
=========================  ==========  ==============================================

The own count of the ECO against the base database:

::

  added         138
  resized         3
  moved           0
  removed       134  (not counted)
  CHECK eco_cells PASS 141 cells added, resized or moved, limit 300

The new grant's fan-out at SS on the final extraction (``eco_timing.rpt``):

::

  group         endpoints    slack ps  worst endpoint
  fill queue         1075        24.5  u_cache/u_fill_q/data[0][217]$_DFFE_PP_/D
  fill count            3       306.9  u_cache/u_fill_q/fill_count[2]$_SDFF_PN0_/D
  axi_rready            1           -  no path through the grant
  mc_tags            1782       101.9  u_cache/u_tags/line_error[40]$_SDFFE_PN0P_/D
  mc_sched            544       120.8  u_cache/u_sched/queue_ready_b[1]$_DFF_P_/D
  loss count            2       465.2  eco_u_cache_u_bank_arb_loss_count_0_SDFFE_PP0P/D
  bank pins            80        96.5  u_cache/u_window/u_bank0/u_macro/ce_in

On run r11's database, which kept no room on these paths, the same
report read -27.4 ps in ``mc_sched`` after routing. The 300 ps that the
base flow now keeps there left +120.8 ps, and the fill queue's enables
are the tightest group.

3 Sign-off
==========

The first ``signoff`` run failed its frozen check on one item: the
configuration named the three swapped cells under ``except``, and the
check, which holds places and not cell types, reported names that match
no change. The list was corrected (commit a7841d3) and the whole run
repeated:

::

  PASS  frozen       9 of 9 items passed, 427 s
        note: placement: frozen.except allows 134 changes
        note: clock_tree: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed, 270 s
  SIGNOFF PASS sumbing_mc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The record check had no earlier figures of the ECO revision to compare
with, and the run wrote them to ``runs/signoff.csv``. Table 2 gives the
figures against run r13's base revision.

=============================  ================  ================
figure                         run r13, base     run r14, ECO
=============================  ================  ================
setup at SS, func              +10.8 ps          +10.5 ps
hold at SS / FF                +24.8 / +5.2 ps   +24.8 / +5.2 ps
slew at SS / FF, worst         0.269 / 0.260 ns  0.265 / 0.260 ns
port skew, ``clk``             27.9 ps           27.9 ps
IR drop, VDD / VSS             1.00 / 1.00%      1.00 / 1.00%
power                          118.1 mW          118.1 mW
cell area                      11,744 um2        11,747 um2
registers proved equivalent    10,171            10,173
router markers, DRC markers    0, 0              0, 0
=============================  ================  ================

The worst setup path of the ECO revision is the base revision's, from the
window's ``read_tag`` flop into ``fifo_row[0][33]``.

With those figures recorded, ``signoff run signoff/sumbing_mc_eco.toml
--release`` on the same build gave:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sumbing_mc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

4 Own checks
============

Every own check passed on the ECO revision: SLVT share 1.09%, utilization
49.6%, no overflow on the incremental route, no macro pin without access,
90.6% of the trunk and H-tree wire on M6 and M7, insertion 259.8 ps and
skew 54.6 ps at SS, 175.7 ps and 48.8 ps at FF with the two new flops, the
random comparison of the routed netlist with the ECO synthesis (4,096
patterns), the scan shift simulation through all sixteen chains (chains
0, 1 and 14 at 673 flops, the others at 672), and the four-state check
after 400 core cycles.

5 Not run
=========

The ECO revision was not made by ``make signoff`` from a clean checkout
in this run, since the base results came from run r13's build folder.
