==================================================
r17: the three revisions from one make signoff
==================================================

This run took a clean clone at commit f178d06, with run r16's synthesis
and floorplan copied in, rebuilt the base revision from global placement
with ``make final`` on eight threads, and then ran ``make signoff`` at
commit 12a4dbc, which found the base revision up to date and ran the
three lanes: the base revision's judge beside the ECO layout, then the
ECO revision's judge beside the metal-only layout, then the metal-only
revision's judge. Between f178d06 and 12a4dbc only the ECO and metal-only
stages and ``make signoff`` itself changed. The clone was brought to
commit ee6fb21 while the ECO layout ran, so the metal-only lane ran that
commit's stage scripts. It is not a release run, because its first stages
were copied and it was started in two steps.

1 Stages
========

Table 1 gives the stages from ``build/stage_times.txt``. The machine ran
run r16's stages and a CI check beside it.

=============================  ==========  ==============================================
stage                          time        figures
=============================  ==========  ==============================================
global placement, spares,      7 min       94 spare groups, 16 chains
stitch
resize, detailed place         3 min
clock tree and repair          5 min       3 flops moved off nets above the leaves
global route and repair        8 min       no overflow
detailed route                 30 min      0 markers
repair stage                   21 min      5 buffers, 10 nets, one attempt, 0 markers
fill, final report, GDS        4 min
base judge (lane 1)            20 min      27 checks pass, electrical fails
ECO layout (lane 2)            43 min      145 cells added or resized, 0 markers
ECO judge (lane 2)             20 min      27 checks pass, frozen and electrical fail
metal-only layout (lane 3)     24 min      stopped: one router marker on both layer
                                           ranges (section 4)
metal-only judge (lane 3)      not run
``make signoff`` in all        1 h 11 min  all three lanes report a failure
=============================  ==========  ==============================================

The first ``make signoff``, at commit 8a1321c, was stopped after a minute:
it ran the lanes with ``-j 3``, and the jobserver reached the ECO stage's
own make, which started ORFS's ``do-1_synth`` before Yosys had written the
ECO netlist. ``make signoff`` now makes the base revision with one job and
runs one job inside each lane (commit 12a4dbc).

2 Base revision
===============

The clock tree change of commit f178d06 moved three flops from nets above
the leaves to leaf nets, the same three as on run r16's tree, and the
clock check passed (run r16 failed it at 83.3 ps). The own skew figure
fell from 72.7 to 53.1 ps. ``signoff`` passed 27 checks and failed one:

::

  FAIL  electrical   11 of 13 items passed, 200 s
          fail slew/func/FF: 12 pins over; worst u_cache/u_desc_in/_8191_/A2 0.3225 ns (at most 0.32), u_cache/u_desc_in/_8187_/B 0.3224 ns (at most 0.32)
  SIGNOFF FAIL sumbing_mc (not signed off): 27 passed; failed: electrical

The net was within the flow's margin at SS, where repair judges slew, and
over the limit at FF, whose input pins are about 17% larger. Repair after
routing now keeps 20% below the limit at SS, against 15% (commit c429afd).
One own check failed by 0.1 point:

::

  CHECK clock_layers FAIL 89.9% of 7920 um of trunk and H-tree wire on M6 and M7 (at least 90%), 0 unrouted

Its cause has not been read. Every other own check, the scan shift
simulation and the four-state check passed.

=====================================  ======================  ======================
figure                                 r16                     r17
=====================================  ======================  ======================
setup at SS                            +14.4 ps                +10.4 ps
hold at SS / FF                        +21.0 / +6.7 ps         +24.1 / +5.6 ps
slew at FF                             met                     322.5 ps at 12 pins
clock slew at TT                       83.3 ps at one flop     met
insertion, skew at SS (own)            266.0, 72.7 ps          256.7, 53.1 ps
clock layers (own)                     90.3%                   89.9%
IR drop, power                         1.21%, 118.3 mW         1.20%, 118.4 mW
cell area                              11,849 um2              11,865 um2
=====================================  ======================  ======================

3 ECO revision
==============

The ECO stage added 144 cells and resized one, with no router marker, and
its grant paths read +13.9 ps at the fill queue and +100.3 ps at the bank
pins. Outside the arbiter it removed the same six buffers as in run r16,
and ``clone11231`` where run r16 removed ``clone11230``: the frozen
exceptions of commit 12a4dbc, taken from run r16, name the latter.
``signoff`` on the ECO revision passed 27 checks and failed two:

::

  FAIL  frozen       7 of 9 items passed, 214 s
          fail placement: 1 changes: clone11231 (removed)
          fail listed: 1 frozen.except names that match no change: clone11230
  SIGNOFF FAIL sumbing_mc_eco (not signed off): 27 passed; failed: frozen, electrical

The electrical miss is the base revision's. An ECO stage that left idle
cells outside the arbiter in place, so that the exceptions would not name
base cells, was tried on run r16's database twice (commits a7e8aca and
after): it kept a buffer of ``mc_window`` whose input the patch had left
undriven, and stopped on ``u_cache/bank_we[4]`` with no driver. It was
reverted. The exceptions now name run r17's cells, and a release run must
take them again from its own ECO stage. Every own check but
``clock_layers`` (89.9%, as the base revision) passed.

4 Metal-only revision
=====================

The metal-only lane ran commit ee6fb21's stage on this run's ECO
revision. Its edit chose the same twelve spares as on run r16 and changed
25 nets. The routing session left one marker on M2 to M5 and the same one
on M2 to M7, so the stage stopped and the lane reported a failure:

::

  violation type: Short
          srcs: net:meco_fill_first_far net:net10815
          bbox = (107.4190, 111.2760) - (107.4560, 111.2940) on Layer M2
  meco-layout: no layer range routed the nets clean

The short lies at a pin of the spare BUFx6f ``spare_bank_arb_buf_0``, where
a held net's M2 wire, routed over the unused spare in the base revision,
leaves its pin no access that the router may take. On run r16's layout
the same spare routed clean. The stage does not yet keep the spares' pins
free in the base routing, nor try the next spare of a kind when a marker
stands on a spare's pin.

5 What was not run
==================

The metal-only revision's ``signoff`` was not run, because its layout
stopped. ``--release``, ``make views`` and the other DRC draws were not
run on any revision of this run.
