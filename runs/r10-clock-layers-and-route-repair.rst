===================================================
r10: clock trunk on M6 and M7, repair after routing
===================================================

This run takes run r09's database after the clock tree (commit 4c4dc50,
whose stages up to the tree are unchanged since) through global and
detailed routing at commit 69a555f, which holds the clock trunk and
H-tree to M6 and M7. The new repair stage after routing (``make fix``)
then took three forms before one served; the database that went on to
fill, GDS and the whole ``signoff`` command (ten jobs, ``--record``) is
that of commit 9f02e11.

.. image:: r10-clock-tree.jpg
   :width: 480

The picture shows the routed database with the trunk and H-tree nets
highlighted: the clock nets above the leaves, which run on M6 and M7 from
the ``clk`` pin at the middle of the south edge.

1 Clock layers
==============

The global router holds its clock layer range to clock nets that drive no
register, which are the trunk and the H-tree, and leaves the leaf nets on
the signal range. Run r08 set that range to M4-M7, so the trunk ran on M4
and M5. This run sets M6-M7 in a hook before global routing, because the
floorplan step stores the platform's range in the database. Table 1 gives
the routed length of the 170 trunk and H-tree nets by layer, as the own
check ``clock_layers`` reads it.

=====  ===================  ===================
layer  r08, M4-M7 (um)      r10, M6-M7 (um)
=====  ===================  ===================
M2     80.8                 94.8
M3     295.0                209.0
M4     3,380.6              205.3
M5     4,047.5              166.8
M6     256.3                3,342.6
M7     5.8                  3,886.4
share  3.3% on M6 and M7    91.4% on M6 and M7
=====  ===================  ===================

The rest of the r10 length is the stacks and short stubs at the buffer
pins. The check passes at 90% or more, and fails on run r08's database.
Global routing used 6.0% of M6 and 2.2% of M7, with no overflow on any
layer.

2 Stages
========

Table 2 gives the stages of this run. Slack up to detailed routing is the
flow's own at SS, with the repair margins of 20 ps for setup and 15 ps for
hold. The repair stage reads extracted parasitics and uses margins of 10
and 5 ps.

=========================  ==========  ==============================================
stage                      time        figures
=========================  ==========  ==============================================
up to the clock tree       run r09     +20.0 / +12.9 ps, 5,837 hold buffers
global route and repair    17 min      no overflow, +20.2 / +15.0 ps, 213 hold
                                       buffers
detailed route             1 h 56 min  25,872 violations after the first pass, 2
                                       after the 64th and last, peak 23 GB on
                                       eight threads
repair after routing       5 min       before: -3.5 ps setup at SS (7 endpoints),
                                       -4.5 ps hold at FF (2 endpoints); after 67
                                       swaps of threshold voltage: +11.2 ps setup,
                                       hold unchanged
fill, final report, GDS    7 min       84,587 cells, 454 mm of wire
whole sign-off run         27 min      SIGNOFF FAIL, 21 checks passed, 6 failed
=========================  ==========  ==============================================

Detailed routing held two M3 spacing markers between signal nets and the
VSS via stacks of the grid from its 21st pass to its last::

    violation type: Metal Spacing
        srcs: net:net10845 net:VSS
        bbox = (44.2800, 77.2370) - (44.2980, 77.2510) on Layer M3

The repair stage removes the wires of the nets that these markers name,
with those of the nets that repair changes, and routes them again.

3 Repair after routing
======================

The stage extracts the routed database in a session of its own, because
extraction drops the router's patches from the database in memory, and
reads the SPEF for both corners and the func SDC after it, so that the
port budgets count from the routed tree. On run r08's routed database
this extraction gave sign-off's misses exactly: -6.4 ps setup at SS over
54 endpoints, and -0.6 and -2.0 ps hold at SS and FF over 3. On this run
it read -3.5 ps setup at SS (7 endpoints) and -4.5 ps hold at FF (2
endpoints, fill queue data into the write data of bank 6). The paths
through ``mc_bank_arb`` into the SRAM enables and addresses read +65.0 ps,
above the 60 ps that the arbitration change of the ECO revision needs, and
no port register lay more than 34 ps from its clock's mean arrival.

Table 3 gives the three forms of the repair that were run.

=======  ========================================  ============================================
commit   repair                                    outcome
=======  ========================================  ============================================
2d94b4f  setup and hold by the resizer (30 swaps   +10.5 / +5.0 ps on estimates; the detailed
         of threshold voltage, one pin swap, one   router stopped twice with DRT-1231 on the
         hold buffer), 94 nets routed again        scan enable pin of an untouched flop, then
         incrementally                             ended its 64 passes with 105 markers, 46 of
                                                   them shorts; not used
b6fb427  setup by swaps of threshold voltage       signal 11 in the global router's callback
         alone, in the routed session              on the first swap; not used
9f02e11  setup by swaps of threshold voltage in a  67 swaps, +11.2 ps setup at SS on the
         session whose database is dropped, the    extracted parasitics, every signal net
         list applied to the routed database with  keeps its wire; hold at FF stays at
         swapMaster in a session of its own        -4.5 ps
=======  ========================================  ============================================

The router's first stop read::

    [ERROR DRT-1231] Pin u_cache/u_fill_q/data\[1\]\[91\]$_DFFE_PP_/SE does not have access point

No cell within 1 um of that flop had changed, and removing the wire of the
pin's net let the next attempt past it. The cause inside the router was
not found. The kit's LVT and SLVT cells have the same pin shapes, so a
swap between them needs no new wire, and the form that was kept changes
no wire at all. Hold at FF is not repaired after routing, since a delay
cell needs routing.

On run r08's routed database the first form also moved four port
registers onto leaves nearer the mean, among them ``u_predbuf/strip[18]``,
the first flop of scan chain 8, from +59.6 to 0.0 ps of late arrival.
Moving registers needs the same incremental routing, so the kept form only
reports them.

4 Sign-off
==========

The verdict was SIGNOFF FAIL. Table 4 gives the checks that failed.
Three of them (rtl, clocks and one item of slack) failed only because a
row of ``signoff/pending`` no longer matched a miss, and those rows are
gone. Figures through the SRAMs rest on their typical-only view and are
estimates.

============  ================================  ===========================================
check         item                              figure
============  ================================  ===========================================
slack         hold, func and shift, FF          -4.5 ps, two endpoints, -5.1 ps in all
electrical    slew, func and shift, SS          0.368 ns against 0.32 ns, 5 pins
drc           M5.W.3                            6,097 markers
routing       Metal_Spacing on M3               2 markers
rtl           pending row no longer matched     passes without it
clocks        pending row no longer matched     passes without it
============  ================================  ===========================================

Table 5 compares the main figures with run r08. Both are the ``signoff``
command's, except insertion, whose figure is the own check's.

=========================  ===========================  ===========================
figure                     r08 (62721a0)                r10 (9f02e11)
=========================  ===========================  ===========================
setup slack, SS            -6.4 ps, 54 endpoints        +11.2 ps
hold slack, SS             -0.56 ps                     +24.5 ps
hold slack, FF             -2.0 ps                      -4.5 ps
port skew, clk, SS         54.1 ps (limit 42.1)         24.6 ps
clock skew, SS             69.2 ps                      40.0 ps
insertion, SS (own)        289.3 ps                     257.1 ps
slew                       0.658 ns, 61 pins            0.368 ns, 5 pins
port buffers               13 scan ports without        all buffered
rtl registers              2,266 differ                 all matched
DRC markers judged         3,125 (M7.W.2, M6.W.2)       6,097 (M5.W.3)
router markers             0                            2 (M3 spacing)
IR drop, VDD               2.02% (12.7 mV)              1.62% (10.2 mV)
power                      118.3 mW                     118.0 mW
=========================  ===========================  ===========================

Setup now passes with 11.2 ps to spare, and hold at SS passes. The two
hold misses at FF lie on the fill queue's write data into bank 6, where
the flow's own estimate after global routing still read +15 ps; no delay
cell can be added after routing without the incremental routing that
failed here. The slew misses are five pins of the prediction buffer's
staging registers, just over the limit. The clock trunk on M6 and M7
shortened the insertion delay by 32 ps and the skew by 29 ps.

The M5.W.3 markers are the cost of the narrower straps that cleared M7.W.2
and M6.W.2. The via stacks under the 0.6 um M9 straps leave an M5 shape
0.48 um wide at every rail, 20 times the minimum width, and the rule
forbids even multiples. The markers lie on the straps' x positions, such
as 103.92 to 104.40 um::

    M5.W.3 103.92 109.593 104.4 109.593
    M5.W.3 103.92 109.647 104.4 109.647

The two M3 spacing markers are the ones that detailed routing could not
clear. The own checks all passed: SLVT 0.82%, utilization 49.6%, aspect
1.333, no overflow, macro pin access, clock layers 91.4%, insertion
257.1 ps and skew 49.4 ps at SS (172.8 ps and 43.3 ps at FF), the scan
shift through all 16 chains on the final netlist, and the four-state
check.

5 Not run or not checked
========================

The stages up to the clock tree were not run again for this record; they
are run r09's. The own checks of ``make signoff`` read, for macro pin
access, a marker report left by the first form of the repair stage; the
check was run again by hand on the route stage's report and log (2
markers, none within 1 um of a macro pin) and passed, and
``own_checks.sh`` now reads those alone. The repair stage's forms at commits 2d94b4f and b6fb427 did
not reach a GDS. The DRC deck ran on 87 of the 432 windows, as the
command chooses. The cause of DRT-1231 inside the router was not found.
