=====================================================
r18: three revisions from an empty build folder
=====================================================

This run took a clean clone at commit bcf364d, with an empty build folder,
and ran ``make signoff`` without ``--record``. The base revision was built
and judged in the first lane as planned. The ECO lane failed its netlist
comparison, and the metal-only lane did not start. The ECO stage was fixed
(commit 8a31a03) and run again in the clone with ``make eco``, the ECO
revision was judged by hand with the same commands as its lane, and the
metal-only stage was run by hand with the stage scripts of commit 5b80e2a.
The metal-only stage was then run once more with commit fbf8ca5's
scripts and judged by hand. It is therefore not a release run.

1 Stages
========

Table 1 gives the stages from ``build/stage_times.txt``. The machine ran
trials of the metal-only stage beside the run, so the times are longer
than on an idle machine.

=============================  ==========  ==============================================
stage                          time        figures
=============================  ==========  ==============================================
synthesis, floorplan           6 min
global placement, spares,      7 min       94 spare groups, the group beside
stitch                                     ``mc_bank_arb`` inside its kept area
resize, detailed place         3 min
clock tree and repair          5 min
global route and repair        9 min       no overflow
detailed route                 31 min      0 markers
repair stage                   22 min      one attempt, 0 markers
fill, final report, GDS        4 min
base revision in all           1 h 28 min
base judge (lane 1)            24 min      every check passes (section 2)
ECO layout (lane 2)            38 min      stopped: netlist comparison fails
ECO layout, commit 8a31a03     42 min      147 cells added or resized, 0 markers
ECO judge, by hand             27 min      ``SIGNOFF PASS``
metal-only layout, commit      47 min      stopped after eight attempts, one marker left
5b80e2a, by hand
metal-only layout, commit      49 min      clean after six attempts, 27 nets rerouted
fbf8ca5, by hand
metal-only judge, by hand      22 min      every check passes (section 4)
=============================  ==========  ==============================================

2 Base revision
===============

Commit c429afd put the spare group of ``mc_bank_arb`` inside the area kept
free for the arbitration ECO (at 112.95, 111.51 um) and raised the repair
margin for slew from 15% to 20%. Run r17's slew miss at FF (322.5 ps) is
gone: the worst slew is 254.4 ps at SS and 243.0 ps at FF, against 320 ps.
The only failed item is the pending row that no longer has a miss under
it:

::

  FAIL  electrical   13 of 14 items passed, 222 s
  SIGNOFF FAIL sumbing_mc (not signed off): 27 passed; failed: electrical

  pending/*: nothing fails under the pending row sumbing_mc:electrical: remove the row

So every check of the base revision passes, with setup +20.0 ps at SS,
hold +21.5 ps at SS and +7.3 ps at FF, 0 DRC markers outside the stock
classes, 1.38% IR drop and 118.3 mW. The own checks pass: insertion 253.5
ps, skew 46.5 ps, 1,222 spares with no fault and every row within 20.4 um
of a group, no global-route overflow, no macro pin fault, and the scan
shift simulation and the four-state reset check. ``clock_layers`` read
90.8% with the check of commit bcf364d, and reads 99.3% with pin stubs
under 2 um left out (commit ac6e757, which also shows it failing at 0.5% on
a copy with the H-tree redrawn on M4).

The estimate of the bit's register paths on the repaired database
(placement parasitics) gives a worst setup slack of +101.8 ps and a worst
hold slack of +27.7 ps. It does not cover the force term, which the
metal-only stage reaches on the ECO revision.

3 ECO revision
==============

The ECO stage's own comparison of the patched database with the ECO
synthesis failed on run r18's base, though the patch was the same line for
line as on run r17:

::

  eco_compare: mismatch at u_cache/u_sched/queue_ready_a[0]$_DFF_P_ next in 5 patterns
  eco_compare: mismatch at u_cache/u_tags/line_error[0]$_SDFFE_PN0P_ next in 2 patterns
  (20 registers in all)

The fan-in of ``line_error[0]`` had lost the fill queue's last-beat flag.
Repair in the base run had swapped the inputs of the AND2 that forms
``fill_done`` (``fill_valid`` on A, where synthesis put it on B), so the
patch, which names pins as synthesis wired them, moved the last-beat flag
to the new grant and left ``fill_valid`` in place. A second case was found
once that was mended: an AO21 of ``mc_fill_q`` took ``fill_valid`` from
``clone11232``, a gate copy that repair had made of its driver, so no pin
of the AO21 held ``fill_valid`` itself. The patch now gives the old source
of each outside pin it moves, and the stage reconnects the input whose net,
ahead of buffers and gate copies, is that source:

::

  eco_route: u_cache/u_fill_q/_7410_ B holds another net in the database, so A is reconnected
  eco_compare: 10186 state elements and macros matched by name, 11342 compare points, 4096 random patterns
  COMPARE PASS

The stage removed ``clone11232`` and the six buffers of ``u_window`` that
run r17 also removed, and the frozen exceptions now name ``clone11232``.
With those, the ECO revision passes every check:

::

  SIGNOFF PASS sumbing_mc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup is +15.6 ps at SS, hold +21.6 ps at SS and +7.2 ps at FF, with 147
cells added or resized (limit 300), 1.38% IR drop, and the own checks, the
scan shift simulation and the four-state check pass.

A second fault showed in the lane: ``make -k`` in the lanes carried the
ECO stage from the failed comparison into its fill step, which then
stopped on a missing file. The layout stages now run with ``-S``.

4 Metal-only revision
=====================

Run r16's layout broke corner spacing against held wires 20 times, and run
r17's stopped on a short at a spare's pin under a held M2 wire. The routing
session holds every other net as special wiring, and its router does not
weigh corner spacing or end-of-line rules against special wiring, so those
markers show only once the routes are back in a database where every net
is a plain net. Commits f607983 to 5b80e2a check the spliced database
with the router's own checker around each rewired net (it finds run r16's
20 markers exactly), feed the markers into further attempts, and route in
those only the rewired nets that the markers name. Run r18's trial of the
stage ran the scripts of commit 5b80e2a on its ECO revision.

The force term missed by 84.6 ps in run r16: the INVx1 of the fill count's
top bit in ``mc_fill_q`` drove the long wire to the NOR2 by the arbiter
with 284 ps of slew when the same database was routed again. A spare
BUFx6f beside ``mc_fill_q`` now drives that wire, and the old inverter by
the arbiter, left without loads, has its input tied low. The edit chose
thirteen spare gates and the flop:

::

  meco_edit: count_top_far   buf    spare_g0806_buf_1        at  128.30  167.26  from count_top
  meco_edit: force_n         nor2   spare_bank_arb_nor2      at  113.72  111.64  from count_top_far fill_first
  meco_edit: eco_u_cache_u_bank_arb_063 input tied low by spare_bank_arb_tielo

.. image:: r18-metal-only.jpg
   :width: 360

The picture shows the trial's last spliced database from 98 to 138 um
across and 100 to 172 um up (``scripts/save_image.tcl`` with
``IMAGE_AREA``): a reference bank in the middle, the AXI band above it and
the rotation band below, spare cells in green and the rewired nets in
yellow. The BUFx6f beside ``mc_fill_q`` at the top drives the count's top
bit down the edge of the bank to the NOR2 in the arbiter's group.

Table 2 gives the attempts. The first full route ended on a short at the
NAND2 of the arbiter's group, under a held M2 wire, so the second edit took
the NAND2 of the neighbouring group.

=========  ===========  ===================  ==========================
attempt    nets routed  obstructions         markers after the attempt
=========  ===========  ===================  ==========================
1          27           0                    1 router marker (short at
                                             ``spare_bank_arb_nand2``)
2          27           0                    24 in the check
3          8            20                   14
4          6            29                   9
5          5            34                   4
6          3            36                   3
7          3            38                   4
8          2            41                   1
=========  ===========  ===================  ==========================

The first six attempts changed M1 to M5 and V1 to V4. The last two, on M2
to M7, put wire of two nets on M6, so that layout would also change V5 and
M6.

The last marker, a corner spacing on M3 between ``u_regs/_03596_`` and a
held net at 53.19, 47.39 um, came back at the same place in attempts 4, 7
and 8: the router chose the same pin access each time, and the rule that
keeps obstructions off cells with a rewired pin left it unblocked. Commit
fbf8ca5 gives a marker that comes back an obstruction of its own size and
allows ten attempts. The stage was run again in the clone with that
commit's scripts, and repeated the first attempts exactly, since every
step runs at a fixed thread count. Table 3 gives its attempts.

=========  ===========  ===================  ==========================
attempt    nets routed  obstructions         markers after the attempt
=========  ===========  ===================  ==========================
1          27           0                    1 router marker, as before
2          27           0                    24 in the check
3          8            20                   14
4          6            31                   7
5          3            37                   1
6          1            38                   0
=========  ===========  ===================  ==========================

The stage took 49 min with its synthesis, report, GDS and checks. It
rewired 27 nets and changed M1 to M5 and V1 to V4. Its comparison with the
ECO revision's layout, with the bit held at 0, and the scan shift
simulation passed:

::

  eco_compare: 10187 state elements and macros matched by name, 11342 compare points, 4096 random patterns, scan_en, test_mode held low
  COMPARE PASS
  meco_timing: worst setup 3.6 ps, worst hold 31.7 ps (through the rewired spares)

The metal-only revision was judged by hand with the commands of its lane.
Every check passed. The three failed items are pending rows whose misses
are gone, and the record is open because no run with ``--record`` has
written the revision's row:

::

  FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row sumbing_mc_meco:slack: remove the row
  FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row sumbing_mc_meco:routing: remove the row
  FAIL  drc          3 of 4 items passed
          fail pending/*: nothing fails under the pending row sumbing_mc_meco:drc: remove the row
  OPEN  record       0 of 1 items passed
  SIGNOFF FAIL sumbing_mc_meco (not signed off): 25 passed; failed: routing, drc, slack; open: record

``frozen`` found no change in ``base_layers``, the clock tree, the pins,
the outline or V7 to M9, and ``signoff`` counted 27 nets rerouted, as the
stage recorded. Setup is +3.6 ps at SS, hold +21.6 ps at SS and +7.2 ps at
FF, with 0 router and 0 DRC markers outside the stock classes. The own
checks, the four-state check and the spare check with the 13 rewired
spares and the flop left out passed.

5 Not run
=========

No ``--record``, no ``make views`` and no ``--release`` were run. The
release run, one ``make signoff`` from an empty build folder at one commit,
is still to come. The pending rows for the metal-only slack, routing and
DRC were taken out after this run.
