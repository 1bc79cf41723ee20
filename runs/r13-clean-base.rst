=======================================
r13: the base revision passes sign-off
=======================================

This run rebuilt the base revision from an empty build folder with
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone at commit
c44a2ea, on eight threads. Every ``signoff`` check passed on its GDS, and
every own check passed. The verdict was still SIGNOFF FAIL, because
``signoff/pending`` held the two rows of run r12's setup miss, and a
pending row under which nothing fails is itself a failure. Commit c9ce0ef
removed the rows and took the recorded figures into ``runs/signoff.csv``.
The ECO part of the same ``make signoff`` was stopped at its start,
because later commits changed the ECO stage.

.. image:: r13-layout.jpg
   :width: 480

1 Changes since run r12
=======================

Run r12 missed setup by 13.2 ps behind ``desc_valid``, where the slew
repair after routing buffered a 119-load net that was slow only at FF.
Placement now keeps 20% below the slew limit, so that such nets are
buffered before the clock tree, where timing repair still sees them. The
repair after routing keeps 15% below the slew limit and 5% below the
capacitance limit, and after its cell changes it extracts the database
again and swaps threshold voltages on that extraction. In this run it
found 4 slew violations and added 4 buffers, and setup stayed at +10.8 ps
on its own extraction, the figure that sign-off then measured.

2 Stages
========

Table 1 gives the stages. Slack is the flow's own at SS, hold at FF.

=========================  ==========  ==============================================
stage                      time        figures
=========================  ==========  ==============================================
synthesis                  5 min       77,412 cells
floorplan and grid         3 min
global placement, stitch   12 min      16 chains
resize, detailed place     3 min
clock tree and repair      13 min      +1.2 / +11.3 ps
global route and repair    17 min      no overflow, +11.8 ps setup, 26 hold
                                       buffers, 524 cells resized (422 by
                                       threshold voltage)
detailed route             1 h 24 min  0 markers after seven passes (23,529, 3,386,
                                       2,360, 98, 3, 3, 0), 15.4 GB peak
own extraction, swaps      7 min       -44.5 ps on 70 endpoints, +15.9 ps after 8
                                       swaps
slew and hold repair       80 min      4 slew buffers, no hold repair; a second
                                       attempt after DRT-1231 (below)
extraction, swaps again    5 min       +10.8 ps setup, +5.2 ps hold, no swap
fill, final report, GDS    7 min
``signoff``                35 min      every check passed (section 3)
own checks, scan, xcheck   7 min       all pass
=========================  ==========  ==============================================

The repair stage's incremental detailed route stopped with DRT-1231 at
``u_regs/hit_count_q[1]$_SDFF_PN0_/SI``, a pin that no edit touched, in
its third pass. The stage removed that net's wire and routed again, on
top of the part routes that the stopped attempt had left. The second
attempt kept 59 markers (9 shorts on M2 and M4, 50 of type Recheck)
through 60 passes:

::

  [INFO DRT-0199]   Number of violations = 59.
  route_eco: router markers 0 after routing, 59 after this stage

Sign-off's routing check on the final database read 0 shorts and 0
violations, and the deck found no marker in the 87 of 432 windows that it
ran, so the run passed with them. Commit b42be6e makes every retry start
from clean wires on all of the stage's nets, and sends the nets of any
marker that a finished attempt leaves round once more.

.. image:: r13-congestion.jpg
   :width: 400

The picture shows the routing congestion of the final database. The
rotation band under the reference banks is the densest logic, and no
global-routing edge overflows.

3 Sign-off
==========

Table 2 gives the figures of the ``signoff`` run against run r12's.

=============================  ================  ================
figure                         run r12           run r13
=============================  ================  ================
setup at SS, func              -13.2 ps          +10.8 ps
hold at SS / FF                +23.6 / +8.4 ps   +24.8 / +5.2 ps
slew at SS / FF, worst         met               0.269 / 0.260 ns
port skew, ``clk``             22.7 ps           27.9 ps
IR drop, VDD / VSS             1.00 / 1.14%      1.00 / 1.00%
power                          118.1 mW          118.1 mW
cell area                      11,695 um2        11,744 um2
router markers, DRC markers    0, 0              0, 0
=============================  ================  ================

The worst setup path at SS runs from the window's ``read_tag`` flop
through its 400-load buffer tree into ``fifo_row[0][33]``:

::

  u_cache/u_window/read_tag$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)  0.2955
  u_cache/u_window/load_slew17492/Y (BUFx24_ASAP7_75t_L)        0.6539
  u_cache/u_window/fifo_row[0][33]$_DFFE_PP_/D                  0.9795
  0.0108   slack (MET)

The worst hold path at FF is a scan shift path, from
``u_cache/u_desc_in/right_full[6]`` to the scan input of
``u_datapath/u_predbuf/strip[13]``, at +5.2 ps.

With the pending rows removed (commit c9ce0ef), ``signoff run
signoff/sumbing_mc.toml --release`` on the same build folder gave:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sumbing_mc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no locked limits beside it, so the lock check was not
applicable there. ``signoff lock`` in the project's own checkout passes
(2 locked files, none changed).

4 Own checks
============

Every own check passed: SLVT share 1.08%, utilization 49.6%, aspect
1.333, no global-route overflow, no macro pin without access, 90.6% of
the trunk and H-tree wire on M6 and M7, insertion 259.9 ps and skew
54.7 ps at SS, 175.7 ps and 48.8 ps at FF, the scan shift simulation
through all sixteen chains, and the four-state check after 400 core
cycles.

5 Not run
=========

The ECO revision was not made in this run. The ``signoff`` deck ran on a
sample of 87 windows of the die, as it does by default.
