==============================================
r11: one-cut grid stacks, margins, scan order
==============================================

This run rebuilds the base revision from an empty build folder at commit
236f893 with ``make signoff``, after the changes that answer run r10's four
classes of sign-off misses: one-cut via stacks in the core grid with M9
straps every 2.5 um, 25 ps more hold uncertainty at the SRAM clock pins
before routing, 10% slew and load margins in repair (40% on scan wires),
the scan chains reordered along the built tree, setup room at the ends of
the ECO's new grant, and a repair stage after routing that adds cells and
routes them incrementally. Before its repair stage the run's copy of
``flow/route_eco.tcl`` was replaced by that of commit dec98e6, which
routes the scan enable nets again (section 6). Every other input of every
stage equals that of the commit of this record. The whole ``signoff``
command ran at the end (section 5).

.. image:: r11-placement.jpg
   :width: 480

The picture shows the detailed placement, with ``mc_bank_arb`` highlighted
in the middle of the rotation band under the reference banks.

A first attempt at commit 5500475, with one-cut stacks and M9 straps every
5 um, was stopped after placement, because the flow's own drop analysis on
its placed database read a mean drop of 9.0 mV against 3.9 mV for run
r10's grid. With straps every 2.5 um it read 3.6 mV (section 2).

1 Stages
========

Table 1 gives the stages. Slack is the flow's own at SS, with the repair
margins of 20 ps for setup and 15 ps for hold, and with the flow's extra
uncertainty at the SRAM clock pins (hold) and at the fill queue's
registers and the line valid flags (setup).

=========================  ==========  ==============================================
stage                      time        figures
=========================  ==========  ==============================================
synthesis                  7 min       77,425 cells
floorplan and grid         3 min       19,204 M8 pads widened to 60 nm
global placement, stitch   14 min      16 chains, 25,715 um of scan wire estimated
resize, detailed place     4 min
clock tree and repair      15 min      chains reordered, 5,840 hold buffers,
                                       +19.9 / +13.1 ps
global route and repair    22 min      no overflow, +13.1 / +15.0 ps, 40 hold
                                       buffers, 1,069 cells resized (1,014 of them
                                       by threshold voltage)
detailed route, 8 threads  1 h 21 min  0 markers after five passes (23,268, 3,343,
                                       2,303, 53, 0), 15.1 GB peak
own extraction             5 min       +10.4 ps setup and +23.9 ps hold at SS,
                                       +9.0 ps hold at FF, 0 violations; +124.8 ps
                                       through ``mc_bank_arb``
setup swaps                5 min       none needed
hold and slew repair       running     2 slew violations on the 5% margin, 1 buffer,
                                       no hold violation; 302 scan enable nets and
                                       2 changed nets to route again
=========================  ==========  ==============================================

Run r10's detailed routing took 1 h 56 min and left 2 markers, and its
extraction read -3.5 ps of setup at SS and -4.5 ps of hold at FF before
its repair. Here the SRAM hold margin before routing left +9.0 ps at FF,
and the one-cut stacks left the router no marker.

2 Power grid
============

The core grid's stacks from the rails to the M9 straps are one cut wide,
with a 60 nm M8 pad, and the straps alternate every 2.5 um. Before any
routing run the new grid was streamed alone from the tapcell database of
run r10 and cut into three windows (logic rows, a macro with its halo,
the die edge), and the kit's deck was run on each. Table 2 gives the
markers of the classes that concern the grid. The remaining markers in
the windows lie in the stock classes (V4.M5.AUX.2 and the like) or on the
windows' cut edges, and M4.W.3 sits in the macro grid's M4-M5 via, whose
M4 pad merges with the macro's pins in the full layout.

==================================  ========  ========  ========  =========
window markers                      M5.W.3    M8.W.2    M8.W.3    M8.L.1
==================================  ========  ========  ========  =========
stacks as wide as the strap (r10)   3,198     0         3,198     0
one cut, pad as generated           0         3,198     0         0
one cut, 60 nm square M8 pad        0         6,396     0         6,396
one cut, pad widened to 60 nm       0         0         0         0 *
==================================  ========  ========  ========  =========

The row marked * covers the logic and macro windows alone. The deck on the
die-edge window of that grid was stopped before its end, and was not run
again.

The generator stretches a one-cut stack's M8 pad to 188 nm for the minimum
area, and the deck asks 60 nm of width of an M8 shape shorter than 400 nm,
so the pad is widened to 60 nm about its centre. A separate square beside
the stretched pad left notches, which M8.L.1 and M8.W.2 then flagged.

Table 3 gives the flow's own static drop analysis (PSM) on the placed
database of the first attempt, with each grid in turn. Its figures are far
above sign-off's (run r10 read 10.2 mV worst on VDD at sign-off against
147 mV here), so only their ratios are used.

=================================  ============  =============
grid                               mean (mV)     worst (mV)
=================================  ============  =============
r10: stacks as wide as the strap   3.9           147
one cut, straps every 5 um         9.0           176
two cuts, straps every 5 um        6.0           152
one cut, straps every 2.5 um       3.6           76
=================================  ============  =============

Global routing's resources rose with the narrower stacks. Table 4 compares
them with run r10's.

=====  ============  ============  ========
layer  r10           r11           change
=====  ============  ============  ========
M2     850,615       850,531       0.0%
M3     1,049,212     1,153,840     +10.0%
M4     872,263       861,109       -1.3%
M5     894,387       954,844       +6.8%
M6     772,693       771,601       -0.1%
M7     725,624       775,695       +6.9%
total  5,164,794     5,367,620     +3.9%
=====  ============  ============  ========

3 Scan order and hold buffers
=============================

The chains are stitched by placement after global placement as before,
and reordered after the tree along its leaves. The reorder cut the links
that change leaf from 4,202 to 1,209, for 30,151 um of scan wire against
23,698 um. Table 5 counts the hold buffers of the tree stage by the pin
that each chain of them ends on, on run r10's tree (scan order by
placement, SRAM hold uncertainty as sign-off's) and on this run's.

==========================================  ========  ========
hold buffers ending on                      r10       r11
==========================================  ========  ========
scan inputs (SI, alone or with others)      2,269     214
SRAM pins                                   971       1,954
logic inputs (A, A1, B and the like)        2,388     3,378
flop data inputs (D)                        189       274
all                                         5,917     5,933
==========================================  ========  ========

The reorder removed nine in ten of the scan hold buffers, as it did on run
r10's placement alone (2,389 to 255, commit 17c1615). The total stayed,
because the 25 ps of extra hold uncertainty at the SRAM clock pins took
about 2,000 more, on the SRAM pins and on the gates that drive them. That
margin covers run r10's 20 ps gap between the global-route estimate and
extraction on the SRAM write data.

4 Room for the arbitration ECO
==============================

The ECO's new grant runs from the row queue's ``read_valid`` through the
conflict to the fill queue's shift and load enables, its count and
``fill_done``. On run r10's routed database at SS, ``read_valid`` arrives
at 436 ps and the fill queue's head-valid flop's output at 299 ps, so the
grant arrives about 140 ps later than today's plus the conflict logic, some
190 ps in all. Paths through the head-valid flop had 126.0 ps of slack at
the fill queue's 1,075 registers, 163.0 ps at the line valid flags and
97.3 ps into ``mc_sched``. The estimate left about -65 ps at the fill
queue and +40 ps at the line valid flags, against the 60 ps wanted. The
flow therefore gives the fill queue's registers 220 ps of setup
uncertainty and the line valid flags 65 ps until routing, and the repair
after routing returns them to sign-off's 25 ps. At the tree stage 1,617
endpoints started below those margins, and repair met them at +19.9 ps.

5 Sign-off
==========

The repair after routing ended with no router marker (0 before it, 0
after), one slew buffer added and all 302 scan enable nets routed again
without a DRT-1231 stop, in about 50 minutes. Fill, the final report and
GDS followed, and the whole ``signoff`` command then gave SIGNOFF FAIL
with 24 checks passed. Three of its four failures are pending rows that
no longer fail (hold at FF, M5.W.3, M3 spacing), and the rows were taken
out. The one real miss is slew at FF. Table 6 gives the figures against
run r10's.

==========================  ==================  ==================
figure                      r10                 r11
==========================  ==================  ==================
setup at SS                 +11.2 ps            +10.4 ps
hold at SS, at FF           +24.5, -4.5 ps      +23.9, +9.0 ps
DRC markers judged          6,097 (M5.W.3)      0
router markers              2                   0
slew                        0.368 ns at SS,     0.3322 ns at FF,
                            5 pins              31 pins
static drop, worst rail     1.62% (VDD)         1.14% (VSS 7.2 mV)
port skew                   24.6 ps             28.7 ps
clock skew, latency         40.0, 257 ps        46.4, 208 ps
power                       118.0 mW            118.1 mW
==========================  ==================  ==================

Setup at SS equals the flow's own extraction (+10.4 ps), and hold at FF
too (+9.0 ps). The slew misses lie on ``mc_desc_in`` gates at the fast
corner, at up to 0.3322 ns against 0.32 ns, in both modes. They are AO21
and NOR2 inputs on wide fan-out nets (``u_desc_in/net8565`` among them),
and on the same extraction none of them is over the limit at SS, so the
flow's repairs did not act on them. Why these nets read slower at FF than
at SS is not yet read.

6 Own checks and what was not run
=================================

Every own check passed after sign-off: SLVT share 1.57% (1,331 of 84,573
cells), utilization 49.6% and aspect 1.333, no global-route overflow,
macro pin access (no marker at 1,935 macro pins), clock layers (91.0% of
7,983 um on M6 and M7), insertion and skew at SS (259.9 ps, 54.8 ps) and
FF (174.9 ps, 48.0 ps), the scan shift simulation through every chain on
the final netlist, and the four-state check after 400 core cycles.

On run r10's routed database the new repair stage had added 16 cells
(10 hold delay cells, 6 slew buffers) and brought hold at FF from -4.5 to
+5.0 ps on extracted parasitics, but its routing stopped twice with
DRT-1231 on scan enable pins of untouched flops, which led to routing all
scan enable nets again (commit dec98e6), the form that this run used. The
views were not written from this run's database.
