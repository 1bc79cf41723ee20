================================================================
r16: spare cells, the repair stage's markers, a first metal-only
================================================================

This run built the base revision with spare cells for the first time, with
the repair and ECO stages no longer routing the scan enable tree again. It
was built stage by stage in the working checkout at commits 004fecb to
eb8f9b3, eight threads for the base revision and four for the ECO and
metal-only stages. The spare step was added after the stock global
placement had been written, so that placement was stitched once before
the spares were added and stitched again after them. It is not a release
run, and it left one clock slew miss, which run r17 takes up.

.. image:: r16-spares.jpg
   :width: 480

The picture shows the final base database with the spare groups
highlighted: the 20 um grid over the rows, and the four groups beside
``mc_bank_arb`` (in the middle of the rotation band), ``mc_regs``,
``mc_fill_q`` and ``mc_sched``.

1 Stages
========

Table 1 gives the stages of the base revision from the stage times that
``make`` now records (``build/stage_times.txt``).

=========================  ==========  ==============================================
stage                      time        figures
=========================  ==========  ==============================================
resize, detailed place     3 min       1,222 spares fixed in place
clock tree and repair      5 min
global route and repair    8 min       no overflow
detailed route             28 min      0 markers
repair stage               22 min      4 buffers, 8 nets routed again, one
                                       attempt, 0 markers (section 2)
fill, final report, GDS    4 min
``signoff``, own checks    23 min      28 checks pass, clocks fails (section 4)
=========================  ==========  ==============================================

2 Router markers of the repair stage
====================================

Runs r13 and r15 ended the repair stage on the same 59 markers after
three attempts, 9 shorts on M2 and M4 and 50 of type Recheck, on 34 nets
that were mostly scan enable buffer nets. The stage then removed the wire
of every scan enable net (302 of them) before its incremental route,
because the router had once stopped with DRT-1231 on a scan enable pin
that no edit touched (run r10). Those 302 nets were the ones routed again
in full in every attempt, and the markers stood on them.

The stage now removes only the wires of nets whose pins changed. On this
run's database that was 8 nets for 4 slew buffers, and one attempt ended
with no marker and no DRT-1231:

::

  route_eco: 4 cells added, 0 changed or moved, 8 nets changed, 4 wires removed
  [INFO DRT-0199]   Number of violations = 206.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.
  route_eco: router markers 0 after routing, 0 after this stage

The repair stage took 22 min against 2 h 28 min in run r15, and the
incremental route 17 min against 2 h 18 min. The markers of runs r13 and
r15 were therefore made by routing the whole scan enable tree again on a
routed database, and not by the four slew buffers. An attempt that ends on
the same markers, type, layer and box, as the one before now ends the
retries, which run r15 would have cut from four attempts to two. The ECO
stage drops its full reroute of the scan enable tree in the same way.

3 Spare cells
=============

``scripts/spares.py`` placed 94 groups after global placement: 90 on the
20 um grid (those whose point fell on a macro moved to the nearest free
row within 10 um, or were left out) and four beside the control units.
Each group holds 13 cells. The scan stitch then ran over every scan
flop, spares included. ``scripts/check_spares.py`` on the final database:

::

  spare groups      94
  spare cells       1222 of 85820 placed cells (1.42%)
    inv        188
    nand2       94
    nor2        94
    or2         94
    ao22        94
    xor2        94
    buf        188
    delay       94
    tiehi       94
    tielo       94
    flop        94
  largest distance from a row to the nearest group 20.5 um, at 119.2 100.8
  CHECK spare_cells PASS 94 groups, 1222 cells, 0 faults
  CHECK spare_reach PASS 20.5 um from a row to the nearest group, limit 30 um

The same check on a copy with one spare input left floating fails, as it
must (``make check-spares``, also in CI):

::

  fault_spares: spare_g0000_nand2/A left floating
  CHECK spare_cells FAIL 94 groups, 1222 cells, 1 faults

The first attempt of this run was stopped at the clock tree and redone
twice. In the first, the spare flops' scan enables hung on the
``scan_en`` port net ahead of its buffer tree, and hold repair reported
-239 ps at a spare's SE. They now take the enable net of the nearest scan
flop. In the second, placement improvement moved a group's tie cell 19 um
and its flop 20 um away, and the largest distance from a row to a group
rose to 31.1 um. The placement hook now fixes every spare in place after
legalization, and no spare cell of the final database lies more than
1.13 um from where the spare step put it (median 0).

4 Base revision
===============

``signoff`` on the base revision passed 28 checks and failed one:

::

  FAIL  clocks       14 of 16 items passed, 668 s
          fail slew/func/TT: 83.321 ps (at most 60), u_cache/u_fill_q/data[0][86]$_DFFE_PP_/CLK; 1 of 10265 pins over
  SIGNOFF FAIL sumbing_mc (not signed off): 28 passed; failed: clocks

The tree builder had left that flop, north of the banks, on
``clknet_7_62__leaf_clk``, a net that drives nine leaf buffers from a
BUFx16f south of the banks, at the end of 93 um of wire. In run r15 no
flop hung on a net above the leaves. ``flow/cts_post.tcl`` now moves a
flop on a net that also drives clock buffers, and farther than 20 um from
its driver, to the nearest leaf net of flops alone, if that leaf's buffer
is nearer. On this run's tree that moves three flops, this one to a leaf
8 um away, and ``spare_g0000_flop``, whose early arrival at 30 um from an
upper net's buffer set the own skew figure of 72.7 ps.

Table 2 gives the base revision's figures against run r15's.

=====================================  ======================  ======================
figure                                 r15, release 1.0        r16, spares
=====================================  ======================  ======================
setup at SS                            +10.5 ps                +14.4 ps
hold at SS / FF                        +24.8 / +5.2 ps         +21.0 / +6.7 ps
IR drop                                1.00%                   1.21% (7.6 mV)
power at SS                            118.1 mW                118.3 mW
cell area                              11,744 um2              11,849 um2
placed cells                           84,875                  85,820
clock skew (own check, SS)             54.7 ps                 72.7 ps
clock slew at TT                       met                     83.3 ps at one flop
=====================================  ======================  ======================

Every own check, the scan shift simulation through all sixteen chains
(678 and 679 flops in the core chains) and the four-state check passed.

5 The metal-only bit's paths on the base revision
=================================================

``make meco-estimate`` made the metal-only patch's register half on the
repaired base database (``5_route.odb``), with the spare flop beside
``mc_bank_arb``, and timed it on placement parasitics. The first estimate
gave 292 and 295 ps of slew where a NOR2x1 and an INVx1 drove the STATUS
write and the bit over the 70 um between ``mc_regs`` and
``mc_bank_arb``, against the 320 ps limit, which no sizing could mend in a
metal-only stage. Each now leaves through a spare BUFx6f:

::

  spare                     signal             setup ps    hold ps
  spare_regs_or2            strobe_page_n         256.6      123.3
  spare_regs_nor2           status_write          256.6      123.3
  spare_regs_buf_0          status_write_far      256.6      123.3
  spare_g0102_nor2          status_read           303.5      120.9
  spare_regs_ao22           rdata2                107.8       84.4
  spare_bank_arb_inv_1      fill_first            445.5       60.1
  spare_bank_arb_buf_0      fill_first_far        445.5      130.5
  spare_bank_arb_inv_0      status_write_n        256.6      123.3
  spare_bank_arb_ao22       next                  256.6       60.1
  spare_bank_arb_nand2      next_reset_n          256.6       60.1
  spare_g0505_inv_1         fill_first_d          256.6       60.1
  spare_bank_arb_flop       fill_first_n          445.5       23.0

The forcing term's half of the patch exists only in the ECO revision, so
it is timed there.

6 ECO revision on the base with spares
======================================

``make eco`` ran on this base revision with commit 004fecb's stage, which
no longer routes the scan enable tree again. Its netlist comparison left
the 94 spare flops with tied data inputs free (review finding S1):

::

  eco_compare: 94 spare flops with tied data inputs left free
  eco_compare: 10186 state elements and macros matched by name, 11342 compare points, 4096 random patterns, scan_en, test_mode held low
  COMPARE PASS

The stage added 144 cells and resized one (limit 300), routed 246 changed
nets with no marker after four passes (1,782, 88, 54, 0), and joined the
two loss-count flops to chains 13 and 14, which went to 679 flops. Outside
the arbiter it removed the six buffers in ``mc_window`` that run r13 had
also removed and ``clone11230`` (``clone11234`` and ``rebuffer17434`` in
run r13), and ``signoff/sumbing_mc_eco.toml`` takes its frozen exceptions
from this list. The new grant's paths read +17.3 ps at the fill queue and
+104.5 ps at the bank pins at SS on extracted parasitics.

``signoff`` on the ECO revision passed 29 checks, frozen and equiv among
them, and failed clocks on the base revision's flop of section 4 (83.3 ps
at TT). Every own check passed.

7 Metal-only revision
=====================

``make meco`` made the revision on the ECO revision's final database.
``meco_edit.py`` finds its taps by query: the write strobe flop's inverted
output, the page and word selects as the other inputs of the clear of
``STATUS`` bit 0 (told apart by the width of their address cones), write
data bit 2 behind the access register's inverter, the reset as
``axi_error`` takes it, the read hold register's data input, and the force
term's consumers behind the loss count's OR2. Each spare is the nearest
free one of its kind to where it is sought. ``meco_route.py`` read the
edited layout from DEF, turned the 85,125 other nets into special wiring
(1,514,547 shapes), and routed the 25 rewired nets with no marker in about
9 min. ``meco_splice.py`` copied their wires back and checked each copy
shape for shape. The record of the last layout gives the nets and layers:

::

  meco_edit: 12 spare gates and spare_bank_arb_flop rewired, 25 nets changed
  meco_route: 0 router markers, 0 rewired nets without a wire
  meco_splice: 25 nets rewired, layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5

The masks of M1 to M5 and V1 to V4 change. M5 and V4 change because the
old wires of ``access_rdata[2]``, the write data branch and the fill
count's top bit, which the patch rewires, ran on M5.

The comparison of the revision's layout netlist with the ECO revision's,
with the bit's flop held at 0, matched at all 11,342 compare points, and
with one spare input of the force term flipped it differed at 1,164. A
first comparison against a fresh synthesis of the metal-only RTL failed on
registers that the two syntheses keep or resolve differently (the kept
copies of ``mc_tags``'s column picks, and ``mc_desc_in``'s ``dec_right`` in
states that random patterns reach), while sign-off's equiv and rtl proved
the same layout against that synthesis and the RTL. The scan shift
simulation passed through all sixteen chains.

Three attempts at the force term
--------------------------------

In the ECO revision the forcing term is not one net: each of four
consumers ANDs the inverted fill count's top bit, the inverted AND of its
two low bits and the loss count below three. Table 3 gives the three
layouts that were made.

=======================================  =============  ==================================
attempt                                  setup at SS    cause
=======================================  =============  ==================================
two NOR2 rebuild the loss count term     -11.2 ps       the loss flops' QN drove five
from the loss flops' QN, routes on M2                   loads over 15 um, 164 ps of slew
to M4
one NOR2 of the fill count's top bit     -101.5 ps      the rerouted top-bit net grew from
and the bit, in the top-bit inverter's                  10.0 to 22.7 fF, 296 ps of slew
place, routes on M2 to M4
the same, routes on M2 to M5             -84.6 ps       21.1 fF and 275 ps of slew; the
                                                        NOR2x1 then takes 142 ps
=======================================  =============  ==================================

In all three the spare gates stood 12 to 15 um west of the consumers,
because the arbiter's spare group was placed outside the area kept free
around ``mc_bank_arb``, and no spare stands inside it. The third layout is
the one signed off below. The base revision's spare step now puts the
arbiter's group inside the kept area, 3 um from the arbiter's region
(commit c429afd), which no run has built yet.

``signoff`` on the metal-only revision:

::

  PASS  frozen       8 of 8 items passed, 286 s
  PASS  equiv        6 of 6 items passed, 338 s
  PASS  lvs          7 of 7 items passed, 414 s
  PASS  electrical   13 of 13 items passed, 430 s
  FAIL  slack        41 of 42 items passed, 432 s
          fail setup/func/SS: -0.084551 ns (at least 0), u_cache/u_fill_q/fill_count[2]$_SDFF_PN0_/QN to u_cache/u_fill_q/data[0][193]$_DFFE_PP_/D; 479 of 21400 endpoints miss, by 15.75 ns in all

The frozen check held ``base_layers`` with no exception, so no cell was
added, moved or resized, fill included. The bit's other paths read at
least +41.1 ps setup and +23.6 ps hold (``meco_timing.rpt``).

Two more classes failed, and both come from the way the routes were made:

::

  FAIL  routing      5 of 8 items passed, 983 s
          fail rules/Corner_Spacing/M3: 13 in .../routing/violations.txt: clknet_leaf_590_clk and meco_fill_first_d at 107.127 111.684 um, ...
  FAIL  drc          3 of 5 items passed, 1592 s
          fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (101.26, 112.49) in sumbing_mc, ...

Sign-off's routing check found 20 corner spacing violations on M2 to M4,
each between a new route and a held wire, and the deck found the same
class (M2.S.6 once, M3.S.6 nine times) in its 87 windows. The routing
session held every other net as special wiring, and its detailed router
left no marker, because it does not check corner spacing against special
wiring. The held wires must reach the router in a form that it checks,
or the new routes must be checked and mended against them after the
splice, and neither has been built. The clocks check failed on the base
revision's flop of section 4, and the record check because no run of
this revision has written its row to ``runs/signoff.csv``:

::

  SIGNOFF FAIL sumbing_mc_meco (not signed off): 25 passed; failed: routing, drc, slack, clocks, record

The revision changed no cell (``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0) and rerouted 25 nets
(``nets_rerouted``), the count that the stage wrote. Hold read +21.7 ps at
SS and +6.7 ps at FF. The own check ``gr_overflow`` failed once because it
took the end of the routing session's log for an unfinished route; it now
takes the session's last line as its end, and passes on this log.

8 What was not run
==================

No run built the base revision with the arbiter's spare group inside the
kept area. The release run's ``--release`` and ``make views`` were not
run on any revision of this run.
