===================
Sumbing-MC run log
===================

Every run that decided something has a record in this folder. Table 1 lists
them. Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps of setup
uncertainty against the 841.75 ps period of ``clk``. Before the clock tree
the clocks are ideal and the wires are estimated from placement. Area is
standard-cell area without the macros.

Table 1 gives the runs.

====  ==========================  ==========  =========  ===========  ======  ========  =====  ========  ==========
run   record                      RTL         stage      WNS (ps)     TNS     hold      ovfl   DRC       cell area
                                                                      (ns)    (ps)                       (um2)
====  ==========================  ==========  =========  ===========  ======  ========  =====  ========  ==========
r01   r01-first-placement.rst     5651df7     global     -220         -351    not run   n/a    n/a       11,060
                                  (tree)      placement
r02   r02-detailed-placement.rst  1519c0f     detailed   -30.1        -0.29   not run   n/a    n/a       10,733
                                              placement
r03   r03-bench-and-mutants.rst   1519c0f     RTL        n/a          n/a     n/a       n/a    n/a       n/a
r04   r04-clock-tree-trials.rst   1519c0f     global     +20 after    n/a     +12       0      n/a       n/a
                                              route      repair
r05   r05-first-full-pass.rst     32d47d4     detailed   +20.0 at     n/a     +14.2     0      44        10,789
                                              route,     global
                                              stopped    route
r06   r06-mutant-survivors.rst    6c03460     RTL        n/a          n/a     n/a       n/a    n/a       n/a
r07   r07-frozen-rtl.rst          4062c07     global     +16.4        n/a     +15.0     0      n/a       n/a
                                              route
r08   r08-first-signoff.rst       62721a0     GDS,       -6.4         -0.122  -2.0      0      3,125     11,751
                                              sign-off
r09   r09-fixes-to-global-        4c4dc50     global     +20.3        n/a     +15.0     0      n/a       n/a
      route.rst                                 route
r10   r10-clock-layers-and-       4c4dc50     GDS,       +11.2        0       -4.5      0      6,097     11,698
      route-repair.rst                        sign-off
r11   r11-grid-margins-scan-      236f893     GDS,       +10.4        0       +9.0      0      0         11,700
      order.rst                               sign-off
r12   r12-fast-corner-slew-eco-   bd4bfa3     GDS,       -13.2        -0.197  +8.4      0      0         11,695
      room.rst                                sign-off
r13   r13-clean-base.rst          c44a2ea     GDS,       +10.8        0       +5.2      0      0         11,744
                                              sign-off
r14   r14-eco-revision.rst        b42be6e     ECO, GDS,  +10.5        0       +5.2      0      0         11,747
                                  (ECO)       sign-off
r15   r15-release.rst             f4a35a3     GDS,       +10.5        0       +5.2      0      0         11,744
                                              sign-off
r15   r15-release.rst             f4a35a3     ECO, GDS,  +10.1        0       +5.2      0      0         11,747
                                  (ECO)       sign-off
r16   r16-spares.rst              004fecb     GDS,       +14.4        0       +6.7      0      0         11,849
                                  to 3992172  sign-off
r16   r16-spares.rst              3992172     ECO, GDS,  +15.3        0       +6.7      0      0         11,855
                                  (ECO)       sign-off
r16   r16-spares.rst              ee6fb21     metal-     -84.6        -15.75  +6.7      0      10        11,855
                                  (metal-     only,
                                  only)       sign-off
r17   r17-three-lanes.rst         12a4dbc     GDS,       +10.4        0       +5.6      0      0         11,865
                                              sign-off
r17   r17-three-lanes.rst         12a4dbc     ECO, GDS,  +11.5        0       +4.6      0      0         11,870
                                  (ECO)       sign-off
r17   r17-three-lanes.rst         ee6fb21     metal-     n/a          n/a     n/a       n/a    1 router  n/a
                                  (metal-     only,                                            marker
                                  only)       stopped
r18   r18-rehearsal.rst           bcf364d     GDS,       +20.0        0       +7.3      0      0         11,858
                                              sign-off
r18   r18-rehearsal.rst           8a31a03     ECO, GDS,  +15.6        0       +7.2      0      0         11,863
                                  (ECO)       sign-off
r18   r18-rehearsal.rst           5b80e2a     metal-     +4.3         n/a     +31.7     0      1 check   n/a
                                  (metal-     only,      through                               marker
                                  only)       stopped    spares
r18   r18-rehearsal.rst           fbf8ca5     metal-     +3.6         0       +7.2      0      0         11,863
                                  (metal-     only,
                                  only)       sign-off
r19   r19-release-run.rst         e4f5e33     GDS,       +20.0        0       +7.3      0      0         11,858
                                              sign-off
r19   r19-release-run.rst         e4f5e33     ECO, GDS,  +15.6        0       +7.2      0      0         11,863
                                  (ECO)       sign-off
r19   r19-release-run.rst         e4f5e33     metal-     +3.6         0       +7.2      0      0         11,863
                                  (metal-     only,
                                  only)       sign-off
====  ==========================  ==========  =========  ===========  ======  ========  =====  ========  ==========

For runs r08 and r10 to r15 the figures are the ``signoff`` command's, with
extracted parasitics: setup at SS, hold at FF, and the DRC markers of the
kit's deck outside the classes that stock blocks also break. Run r10 used
run r09's database up to the clock tree and the flow of commit 9f02e11
after it. Run r14 is the ECO revision, made on run r13's routed database.
Run r15 built both revisions in one ``make signoff`` from an empty build
folder, and its commit is release 1.0. Run r16 was built stage by stage
over several commits, with spare cells, and made the first metal-only
revision. Run r17 rebuilt the base revision from global placement in a
clean clone and ran ``make signoff`` on the three revisions. Run r18 ran
``make signoff`` from an empty build folder; its ECO and metal-only stages
were run again by hand after fixes, at the commits that the table gives.
Run r19 ran ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder at one commit, with no step started by hand.

The RTL is frozen at commit af427ab (md5 of the concatenated ``rtl/*.sv``
8213c10d). Every later change to ``rtl/`` names, in its commit message,
the report, review finding or failing test that calls for it. Runs before
the freeze used earlier RTL, as the table gives.
