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
