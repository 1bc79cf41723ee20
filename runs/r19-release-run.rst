=================================================
r19: three revisions from one make signoff
=================================================

This run took a clean clone at commit e4f5e33 with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--record``. No step was started by
hand. It built the base revision to GDS, made the ECO revision on its
routed database and the metal-only revision on the ECO revision's, and
judged each of them in its own lane, in 3 h 28 min in all.

.. image:: r19-layout.jpg
   :width: 480

The base and ECO revisions gave SIGNOFF PASS, with every own check
passing. Every check of the metal-only revision passed as well, but its
verdict was SIGNOFF FAIL: ``signoff/pending`` still held the row
``sumbing_mc_meco:record``, written for the record that this run itself
was to make, and once the record was written nothing failed under the row.
The run therefore does not give SIGNOFF PASS for all three revisions, and
commit e4f5e33 is not a release. Commit 6699474 adds the run's figures to
``runs/signoff.csv`` and removes the row, and ``signoff run --release`` on
each revision was then run at that commit on this run's build (section 6).
The picture shows the metal-only revision's final layout.

1 Stages
========

Table 1 gives the stages from ``build/stage_times.txt``. Nothing else ran
on the machine until the last minutes of the base revision's judge. From
then on the views and the first two ``--release`` runs ran beside the
lanes, on four threads each.

=============================  ==========  ==============================================
stage                          time        figures
=============================  ==========  ==============================================
synthesis                      3 min       77,412 cells
floorplan and grid             2 min
global placement, spares,      6 min       94 spare groups, 16 chains
stitch
resize, detailed place         3 min
clock tree and repair          5 min
global route and repair        8 min       no overflow
detailed route                 31 min      0 markers after five passes (23,484,
                                           3,198, 2,359, 83, 0)
repair stage                   25 min      no swap, 13 cells added, 25 nets
                                           changed, one routing attempt, 0 markers
fill, final report, GDS        5 min
base revision in all           1 h 30 min
base judge (lane 1)            24 min      SIGNOFF PASS, own checks pass
ECO layout (lane 2)            46 min      147 cells added or resized, 0 markers
ECO judge (lane 2)             20 min      SIGNOFF PASS, own checks pass
metal-only layout (lane 3)     51 min      clean after six attempts, 27 nets rerouted
metal-only judge (lane 3)      21 min      every check passes, verdict FAIL on the
                                           pending row
``make signoff`` in all        3 h 28 min
=============================  ==========  ==============================================

Every figure that run r18 recorded came out the same here: the cell
counts, the slack, slew, IR drop and power of each revision, the ECO
stage's cell changes and the metal-only stage's attempts. The base
revision's stages ran on eight threads, and the lanes' layout stages on
four, as in run r18.

2 Base revision
===============

::

  PASS  slack        42 of 42 items passed, 240 s
  PASS  lvs          7 of 7 items passed, 340 s
  PASS  routing      6 of 6 items passed, 834 s
  PASS  drc          3 of 3 items passed, 1119 s
  SIGNOFF PASS sumbing_mc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +20.0 ps at SS, hold +21.5 ps at SS and +7.3 ps at FF, the worst
slew 254.4 ps at SS and 243.0 ps at FF against 320 ps, the IR drop 1.38%
(8.72 mV) and the power 118.3 mW. The own checks:

::

  CHECK slvt_share PASS 1.41% (1208 of 85885, limit 25%)
  CHECK utilization PASS 49.6% (10276 + 9831 um2 over 40547 um2, held to 48 to 52%)
  CHECK spare_cells PASS 94 groups, 1222 cells, 0 faults
  CHECK spare_reach PASS 20.4 um from a row to the nearest group, limit 30 um
  CHECK clock_layers PASS 99.3% of 7041 um of trunk and H-tree wire on M6 and M7, 664 um of pin stubs left out (at least 90%), 0 unrouted
  CHECK insertion PASS 253.5 ps (limit 350, SS clk u_datapath/u_predbuf/prediction[21]$_DFF_P_/CLK)
  CHECK skew PASS 46.5 ps (limit 80, SS clk, ...)
  XCHECK PASS after 400 core cycles

The aspect, overflow, macro pin access and the scan shift simulation
through all sixteen chains passed too. The estimate of the bit's register
paths on the repaired database gave +101.8 ps of setup and +27.7 ps of
hold.

3 ECO revision
==============

The ECO stage made the same changes as in run r18, so the frozen
exceptions of ``signoff/sumbing_mc_eco.toml``, taken from that run, named
the right cells (``clone11232`` and the six buffers of ``u_window``):

::

  eco_route: u_cache/u_fill_q/_7410_ B holds another net in the database, so A is reconnected
  eco_route: 100 cells removed (0 absent already), 127 added, 22 pins of kept cells reconnected
  CHECK eco_cells PASS 147 cells added, resized or moved, limit 300
  PASS  frozen       9 of 9 items passed, 255 s
  SIGNOFF PASS sumbing_mc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its detailed route ended with 0 markers after five passes (1,901, 158,
129, 1, 0). Table 2 gives the new grant's fan-out at SS on the final
extraction (``eco_timing.rpt``).

=============  =========  ========  =============================================
group          endpoints  slack ps  worst endpoint
=============  =========  ========  =============================================
fill queue     1075       15.6      ``u_cache/u_fill_q/data[0][3]$_DFFE_PP_/D``
fill count     3          304.8     ``u_cache/u_fill_q/fill_count[2]$_SDFF_PN0_/D``
``mc_tags``    1782       94.9      ``u_cache/u_tags/pin[0][53]$_SDFFCE_PN0P_/D``
``mc_sched``   544        128.9     ``u_cache/u_sched/queue_ready_b[1]$_DFF_P_/D``
loss count     2          457.0     ``eco_u_cache_u_bank_arb_loss_count_0_SDFFE_PP0P/D``
bank pins      80         86.4      ``u_cache/u_window/u_bank0/u_macro/addr_in[4]``
=============  =========  ========  =============================================

Setup is +15.6 ps at SS, hold +21.6 ps at SS and +7.2 ps at FF, the worst
slew 286.8 ps at SS (``eco_u_cache_u_bank_arb_150/Y``), and every own
check, the scan shift simulation and the four-state check passed.

4 Metal-only revision
=====================

The edit rewired thirteen spare gates and the spare flop beside
``mc_bank_arb``, as in run r18, and the attempts of Table 3 repeated run
r18's second trial exactly.

=========  ===========  ============  ==========================
attempt    nets routed  obstructions  markers after the attempt
=========  ===========  ============  ==========================
1          27           0             1 router marker (short at
                                      ``spare_bank_arb_nand2``)
2          27           0             24 in the check
3          8            20            14
4          6            31            7
5          3            37            1
6          1            38            0
=========  ===========  ============  ==========================

::

  meco_splice: 27 nets rewired, layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
  COMPARE PASS
  SCAN PASS
  meco_timing: worst setup 3.6 ps, worst hold 31.7 ps (through the rewired spares)

The check reads 26 of the 27 nets, because the old inverter's output in
the arbiter has no load left and no wire. The masks of the respin are M1
to M5 and V1 to V4 (``meco_masks.txt``). The ``signoff`` run:

::

  PASS  frozen       8 of 8 items passed, 238 s
  PASS  slack        42 of 42 items passed, 245 s
  PASS  routing      6 of 6 items passed, 696 s
  PASS  drc          3 of 3 items passed, 1101 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row sumbing_mc_meco:record: remove the row
          note: 16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL sumbing_mc_meco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

``frozen`` found no change in ``base_layers``, the clock tree, the pins,
the outline or V7 to M9, and counted 0 cells added, removed, resized or
moved and 27 nets rerouted. Setup is +3.6 ps at SS (the force term through
the spare BUFx6f beside ``mc_fill_q``), hold +21.6 ps at SS and +7.2 ps at
FF. The worst slew at SS is 317.1 ps at ``spare_bank_arb_ao22/A2`` against
320 ps: that pin takes the register write data bit 2 from the register
file in the south-west, about 100 um away, with no spare buffer on the
way. The own checks, the scan shift simulation and the four-state check
passed.

5 Views
=======

``make views`` was run for each revision in the clone. All 27 items of
the read-back passed for each, and the FF models give the fast corner's
clock-to-output (217.7 ps at ``axi_araddr[39]`` on the base revision,
against 359.6 ps at SS), because each corner is written in a session of
its own.

6 Release runs
==============

Table 4 gives ``signoff run --release`` on each revision, on four threads
with its own ``--out``.

=============  =========  ==============================================
revision       commit     verdict
=============  =========  ==============================================
base           e4f5e33    SIGNOFF PASS, 28 passed
ECO            e4f5e33    SIGNOFF PASS, 29 passed
base           6699474    SIGNOFF PASS, 28 passed
ECO            6699474    SIGNOFF PASS, 29 passed
metal-only     6699474    SIGNOFF PASS, 29 passed
=============  =========  ==============================================

The two runs at e4f5e33 read ``runs/signoff.csv`` as the record run had
written it, before it was committed. At 6699474 the flow's inputs are
those of e4f5e33, and only ``runs/signoff.csv`` and ``signoff/pending``
differ. The metal-only revision's record check, against the committed
rows, passed:

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sumbing_mc_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone has no locked limits beside it, so the lock check was not
applicable there. ``signoff lock`` in the project's own checkout passes.
``.ci/run`` passed on commit 6699474 in a clean clone with an empty home
folder, in 30 min beside the three ``--release`` runs.

7 Trial of a buffer on the write data bit
=========================================

After the run, the metal-only stage was run once more, on a copy of this
run's ECO revision, with the edit changed to take the write data bit
through the second spare BUFx6f beside ``mc_regs``
(``spare_regs_buf_1``), as the strobe already is. It rewired fourteen
gates and the flop, 28 nets, was clean after six attempts (17, 8, 6 and 1
markers in the check before the last) and changed the same masks, and its
comparison passed. Table 5 gives its own timing report against the run's.

=========================  ==============  ==============
path through               run r19         trial
=========================  ==============  ==============
``wdata2_far`` (new)       n/a             +430.3 ps
``next``                   +193.6 ps       +186.4 ps
``force_n``                +3.6 ps         -6.4 ps
the bit's flop             +42.2 ps        +29.7 ps
=========================  ==============  ==============

The force term lost 10 ps with no change of its own cells. Its NOR2x1
drives the force term's four consumers, and in the trial the obstructions
of the earlier attempts led that net on a longer route (5.8 fF against
5.3 fF, 74.7 ps against 66.1 ps through the NOR2). The force term's margin
therefore rests on the routes that the attempts happen to take, and a
small change anywhere in the edit can turn it into a miss that no sizing
can mend. The change was not kept, and the trial was not judged by
``signoff``.

8 Open
======

- The release bar: one ``make signoff`` from an empty build folder that
  gives SIGNOFF PASS for all three revisions. This run missed it on the
  metal-only revision's stale pending row alone, so the next such run at a
  commit with nothing pending is the release run.
- The metal-only revision's margins are small: +3.6 ps of setup through
  the force term and 2.9 ps of slew at ``spare_bank_arb_ao22/A2``. The
  trial of section 7 mended the slew's cause but moved the force term to
  -6.4 ps, so the force term needs a stronger driver or a shorter route
  before the edit can change.
- The metal-only stage converges by feedback (six attempts here), which is
  not a bound.
- The ``signoff`` deck checked 87 of the die's 432 windows of 10 um in
  each revision.
