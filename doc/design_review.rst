==========================================
Sumbing-MC design review
==========================================

The plan of Sumbing-MC was reviewed once before design work, against the
requirements alone. The review worked concrete cases through the plan in
ordinary operation, at its limits with errors and mode changes, and across
its budgets, and kept only faults that it could show with a failing case.
Eleven faults were shown. Each is fixed in the specification, and each has a
test or run that covers it. A later change to the architecture is reviewed in
the same way.

1 Findings
==========

Table 1 gives the findings. Section numbers refer to the Sumbing-MC
specification unless the interface document is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``axi_arready`` or ``pred_ready`` registered, the ready arrives a
       cycle late. An accepted AR is offered again, so one ID gets 16 beats
       and the second line is corrupted, or a prediction beat is sent twice
       or lost.
     - high
     - The ready inputs drive the load enables of their own output registers
       directly (section 2). The port budget inside the block is derived in
       section 13.
     - Bench run ``random2`` with ``+stalls=1``, with random
       ``axi_arready`` and ``pred_ready`` stalls, in which every AR and every
       sample is counted once.
   * - R2
     - At ``LANES`` 5 or 6 a strip row is wider than one 64-bit word. A
       64x64 compound block then needs 1,344 or 1,600 words against 1,024,
       and packing across strips overwrites samples because the macros have
       no write mask.
     - high
     - A buffer word holds four vertically adjacent intermediates of one
       column and is written whole from a four-row staging register. The
       mask store holds 4x4 blocks (section 9).
     - Bench run ``large`` (64x64 and 8x8 compound blocks) at ``LANES`` 4,
       and ``make bench-lanes``, which runs all twelve cases on builds
       at ``LANES`` 5 and 6.
   * - R3
     - Clamping the tile coordinates leaves the row within the tile
       unclamped. A block at y = 0 with a vertical vector of −0.75 reads
       rows 4 to 7 of the tile for rows −4 to −1. A block left of x = 0
       never reads sample 0, so the replication has nothing to copy.
     - high
     - Each row's y is clamped before it is split. The window's first x is
       clamped to [−(``LANES`` + 6), W−1], and the edge is replicated after
       the window register (section 7).
     - Bench run ``edges``, at every edge and corner of a 100 x 60 plane,
       whose size is not a multiple of the tile, with vectors inside, at,
       beyond and far beyond the edge.
   * - R4
     - After the ECO a filter read can win over the last fill beat of a line
       that was marked valid when that beat was captured, and loads stale
       samples.
     - high
     - A line becomes valid at the edge that writes its eighth beat into the
       banks (section 5.4).
     - ``make model``: the message model and the pipeline model of both
       revisions pass, and their variants that mark a line valid at capture
       must fail. The ECO revision's bench is not yet run.
   * - R5
     - Handshake outputs with a synchronous reset stay high for up to a
       cycle after ``rst_n`` is asserted. A descriptor is taken and lost, a
       prediction is offered, and ARVALID is high in reset.
     - medium
     - ``desc_ready``, ``axi_arvalid``, ``axi_rready`` and ``pred_valid``
       are gated by the ``rst_n`` pin, and ``reg_ack`` by the ``reg_rst_n``
       pin alone (interface document, section 8, and finding R14).
     - Bench runs ``reset_core`` and ``reset_reg``, each reset alone in
       mid-traffic and off the clock edge, with the outputs checked at the
       instant of assertion and an access in the first cycle after the
       reset ends.
   * - R6
     - A window row that straddles two tiles needs two lookups, and a strip
       was queued only after its whole walk, so the first window came at
       edge 7 to 12 instead of within six cycles.
     - high
     - Both tiles of a row are looked up in one cycle, since they always lie
       in different sets, and a row enters the window once its lines are
       known (sections 5.2 and 8).
     - Bench run ``latency``, single-reference blocks on hits at every x
       alignment modulo 24, against the 24-cycle first-beat latency derived
       in section 8.
   * - R7
     - A reference slot refreshed with a new picture still hits lines of the
       old picture.
     - high
     - A write to a slot's base registers waits for idle and then
       invalidates the slot's lines. A register command invalidates the
       whole cache (section 5.5).
     - ``make model``, whose message-model variant that invalidates
       without waiting must fail. Bench runs ``refresh`` and ``protocol``,
       which check that every invalidating write holds ``desc_ready`` low
       and waits for the blocks accepted before it.
   * - R8
     - Macro clock pins tapped 40 to 60 ps early, beside port registers
       allowed ±42 ps of the mean, give 95 ps of skew against the 80 ps
       limit.
     - high
     - Skew counts flops and macro pins together. A macro tap is at most
       20 ps early and the flops' spread at most 60 ps. SRAM hold is met by
       delay cells (section 12.1).
     - The project's skew and insertion check over every flop and macro
       clock pin, one corner a session. After the tree in run r05: 45.8 ps
       at SS and 41.5 ps at FF, with the SRAM pins within the flops'
       spread. After routing in runs r13 and r15: 54.7 ps at SS and
       48.8 ps at FF, with insertion at most 259.9 ps.
   * - R9
     - The IR limit was taken at 0.70 V. At SS, 0.63 V, 3% is 18.9 mV and
       the currents are 11% higher, so a grid sized to 21 mV reads 3.7%.
     - medium
     - The limit is 18.9 mV with the currents at 0.63 V, and the locked
       limits put power and drop analysis at SS (section 12.2).
     - ``signoff`` ir check at SS, with the grid sized from a first power
       run. Not yet run.
   * - R10
     - The tag-lookup budget used 50 ps clock to output and 25 ps a level.
       The SS Liberty gives 76 ps for ``SDFHx1`` and about 35 ps a level,
       which leaves no slack at 16 levels.
     - medium
     - The set indices and victim ways are registered before the lookup
       cycle with a same-set bypass, and the budget is taken from the SS
       Liberty with 139 ps of planned slack (section 13).
     - Placed timing at SS with scan flops in the run log. Run r01 placed
       the lookup before the fix (-220 ps). Run r02 placed the fixed lookup,
       whose paths no longer fail, and ended 30 ps short on the
       fresh-descriptor path into the set selects. The pipeline model of ``make model`` covers the bypass,
       and its variant that uses the registered victim alone must fail.
   * - R11
     - With bands of 14, 42 and 18 um and their halos, the 84 um mask store
       does not fit beneath the rotation band in a 159 um core.
     - low
     - The stack is budgeted with halos as 12 + 46 + 15 + 86 = 159 um, with
       the mask store flush with the south edge (section 11.2).
     - Floorplan check ``scripts/check_floorplan.py`` in CI (macro
       positions, halos, orientations).

2 Second review
===============

A second review read the plan and the requirements again and worked five
further cases through them. Each held against the plan as written. Table 2
gives them, with what the design does and the bench run that shows it. Two
were already handled by the design, and three needed a change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R12
     - Two lookups in a row miss in one set. The victim of the second was
       registered before the first allocated, so both take the oldest way,
       the first line is overwritten while pinned and pending, and two
       fills target one entry.
     - high
     - Already in the design. The next lookup takes the second-oldest free
       way whenever the oldest is the way that either tile of the lookup
       before it used in that set, hit or allocation (section 5.2).
     - Bench run ``protocol``, whose last scenario has reference 1 of a
       compound chroma block miss in the set that reference 0 allocated in
       the cycle before, with a different picture in each slot, and the
       variant with a hit on the oldest way. The pipeline model of
       ``make model`` holds the same choice.
   * - R13
     - After a ``reg_rst_n`` pulse, a new request can start while a slot
       base write taken before the reset still waits for the drain. The new
       request replaces the address and data held on the register side and
       is answered by the old access.
     - high
     - Already in the design. The core copies address, data and direction
       when it takes a request, finishes an access whose request fell
       without acknowledging it, and takes the next request only when the
       old access has ended (interface document, section 8).
     - Bench run ``reset_reg``, whose last scenario holds a base write
       waiting for blocks held by ``pred_ready`` across ``reg_rst_n`` of the
       minimum and a longer width, with a write or a read in the first cycle
       after the reset.
   * - R14
     - ``rst_n`` forced ``reg_ack`` low at once, at any point of the
       ``reg_clk`` cycle and before ``reg_req`` fell, and let it rise again
       when ``rst_n`` was released, so one request was acknowledged twice.
     - medium
     - ``reg_ack`` is gated by ``reg_rst_n`` alone and falls only after
       ``reg_req``. The outcome of ``rst_n`` in each phase of the handshake
       is specified (interface document, Table 9).
     - Bench run ``reset_core``, whose last scenario asserts ``rst_n``
       under both kinds of write, and the register port monitor of every
       run, which allows one rise of ``reg_ack`` for each request and no
       fall before ``reg_req`` falls.
   * - R15
     - A window at the left or right edge of a plane could look up and fetch
       tiles outside it (tile column −1, or one past the last), outside the
       reference buffer, and a legal stream would then set the error status.
     - medium
     - Already in the design. A tile is looked up only if a word of it that
       holds a sample in [0, W−1] is read, and every row is clamped to
       [0, H−1]. The memory that a plane occupies is specified (section 7).
     - Bench run ``edges``, whose last scenario places blocks at every edge
       and corner of a plane whose width is not a multiple of 24 and of a
       7,680-wide plane, and the memory model of every run, which fails on
       any read outside the programmed planes.
   * - R16
     - Writes to the plane size and pitch registers took effect under blocks
       in flight, so the remaining rows clamped at the new width and misses
       fetched tiles at the new pitch, without an error.
     - high
     - A write to ``LUMA_SIZE`` or ``PITCH`` waits for the drain like a slot
       base write, and a ``PITCH`` write also invalidates the whole cache
       (interface document, section 4).
     - Bench run ``refresh``, whose last scenario writes the size, pitch and
       base registers while blocks are held in flight and checks every block
       against the configuration under which it was accepted.

3 ECO review
============

The arbitration change of the ECO revision was reviewed against the base
revision's RTL, its flat netlist and the cache protocol rules. Table 3
gives the findings. Runs named as not yet run are part of the ECO
revision's sign-off and are still open. The bench figures are from
``make eco-bench`` and ``signoff run signoff/sumbing_mc_eco.toml --only
lock,design,bench`` at commit b8d8eeb.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The base revision's ``conflict`` is the overlap of the fill beat's
       banks with ``read_enable``, which ``mc_sched`` keeps set while the
       head row waits for its lines. Built on it, the ECO refuses a beat
       behind a read that is never made. On a cold miss the row waits for
       the beats that wait for the row, the fill queue reaches three beats
       and ``axi_rready`` falls with no read made.
     - high
     - The conflict is ``read_valid`` and the bank overlap. A loss is
       counted only when a read is granted over a valid beat, and the count
       clears when a beat is written (section 5.6). An assertion in
       ``mc_bank_arb`` stops any simulation in which a valid beat is
       refused while no read is granted.
     - ``make model``: the ECO pipeline model passes, and its variant with
       the unqualified conflict must fail on a refused beat with no read.
       The assertion fired at 703 ns in bench run ``workload`` on a copy of
       the ECO RTL with the unqualified conflict. The module-level bench
       ``tb_eco_arb`` under ``eco/tb/`` passes seeds 1 to 3 with
       ``read_enable`` set over the fill while ``read_valid`` is low.
   * - E2
     - With the conflict qualified, a beat loses at most one conflict in a
       row and the fill queue never holds three beats when driven from the
       ports. The forced-write terms (three beats queued, three losses) are
       then unreachable at the top, so no bench run of the block can show a
       fault in them.
     - medium
     - The specification states that both terms are unreachable from the
       ports and derives it (section 5.6). They stay as a guard and are
       driven at module level.
     - ``make model``: the ECO pipeline model holds the loss count at 0 or 1
       and the queue at two beats. ``tb_eco_arb`` drives ``mc_bank_arb``
       with ``mc_fill_q`` to writes forced by three beats and by three
       losses, and passes seeds 1 to 3.
   * - E3
     - In the flat base netlist ``fill_grant`` is the fill queue's
       head-valid flop (``held[0]``), which drives the shift and load
       enables of about 1,070 flops, the count behind ``axi_rready``, and
       ``fill_done`` into ``mc_tags`` and ``mc_sched``. A patch that gave
       only the banks the new grant would drop a refused beat from the
       queue or mark its line written.
     - high
     - ``mc_fill_q`` takes ``fill_grant`` as an input for its shift, load,
       count and ``fill_done``, so the patched grant reaches every one of
       them in the RTL. The ECO stage rebuilds all loads of the old
       ``held[0]`` net from the new grant.
     - The twelve bench runs of the ECO revision's sign-off pass, with every
       beat delivered and ``compound16_cycles`` at 184. The base revision's
       flow keeps 300 ps of room on the paths from the fill queue to the
       row queue's ready flags (constraints document, Flow constraints).
       Run r15 made the ECO on its own routed base database with 138 cells
       added, 3 resized and none moved (limit 300). Its timing report of the
       new grant's fan-out at SS on extracted parasitics reads +23.9 ps at
       the 1,075 fill queue endpoints, +102.8 ps in ``mc_tags``, +120.1 ps
       in ``mc_sched`` and +99.3 ps at the bank pins, and the ECO
       revision's sign-off proves the routed netlist equivalent to the
       patched RTL.
   * - E4
     - The ECO needs new wire for its cells, their clock and scan
       connections and the reconnected loads of E3. The only incremental
       route tried on the base database, run r10's first repair form, stopped
       twice on DRT-1231 at a scan enable pin that no edit touched and ended
       with 105 markers, 46 of them shorts in the tag array.
     - high
     - The repair stage after routing of the base revision adds and resizes
       cells and routes them incrementally. Only new cells are padded and
       free to move in legalization, every net whose pins changed loses its
       wire, and a pin named by DRT-1231 has its net's wire removed before
       the router runs again (``flow/route_eco.tcl``).
     - The ECO stage of runs r14 and r15 routed its 257 changed nets and
       the scan enable nets again on the base database with no router
       marker, and the ECO revision's sign-off found no routing or DRC
       fault. In runs r13 and r15 the base revision's repair stage, which
       adds four slew buffers, stopped once on DRT-1231 and its later
       attempts each kept the same 59 router markers. No shapes of two nets
       overlap at any of their nine shorts in the final database, and
       sign-off's routing check, LVS and DRC passed, so they are taken as
       stale entries of the router's report (run r15's record).
   * - E5
     - The specification's bench check that ``axi_rready`` stays high from
       the third ``clk`` edge after the release of ``rst_n`` does not hold
       in the ECO revision. Rule 13 lowers ``axi_rready`` for a cycle when a
       loss leaves two beats queued with a third in capture.
     - low
     - The ECO revision guarantees rule 13 itself at the port, and that
       every beat is written once and in order with none pushed into a full
       queue (section 5.6, and interface document, section 9).
     - ``make model``: the ECO pipeline model with three beats a line
       reaches a fall of ``axi_rready`` and no overflow. The ECO bench
       patch under ``eco/tb/`` replaces the check, and the twelve runs pass
       with it. The base bench without the patch failed only that check, in
       5 of its 12 runs, on the ECO RTL of commit 02f98f5.
   * - E6
     - The two flops of the loss count must join the scan chains without
       breaking their balance of 673 or 674 flops.
     - low
     - One flop joins each of two chains of 673 (section 10).
     - In runs r14 and r15 the two flops joined chains 1 and 14, which went from 672
       to 673 flops like chain 0, and the scan shift simulation passed on
       the ECO revision's final netlist through all sixteen chains.

4 Spare cell and metal-only review
==================================

The spare cells of the base revision and the metal-only revision built on
them were reviewed against the project at release 1.0. Table 4 gives the
findings. Figures named by a run come from that run's record, and none of
runs r16 to r19 is a release run. Run r19 made all three revisions in one
``make signoff`` from an empty build folder, but the metal-only verdict
failed on a pending row that the run itself had left with no miss.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The ECO stage's netlist comparison rejects any flop that the
       database holds and the ECO synthesis does not, so the first spare
       flop stops ``make eco``. The ECO revision's frozen exceptions name
       buffers of an earlier base run, which spares placed before detailed
       placement renumber.
     - high
     - The comparison leaves a ``spare_`` flop whose data input is tied
       free and uncompared (``eco/flow/eco_compare.py``). A spare flop with
       a driven data input is compared like any register. The frozen
       exceptions are taken again from the base run with spares.
     - Run r16: the comparison left 94 spare flops free and passed, and the
       ECO revision's sign-off passed frozen and equiv with the exceptions
       of that run. Run r17's ECO stage removed a cell under another name,
       so the exceptions are taken from the base run that a release
       repeats; a stage that kept such cells stopped on an undriven input
       and was reverted. Run r18: the comparison also caught pins that
       repair had swapped or moved to a gate copy (fixed at commit
       8a31a03), and the ECO revision passed every check with run r18's
       exceptions. Run r19 made the same cells, and its ECO revision gave
       ``SIGNOFF PASS`` in ``make signoff``.
   * - S2
     - The ECO revision's keep list (placement, clock tree, pins, outline)
       does not see added cells or changed masters, so swaps, repair
       buffers and refill would pass a metal-only sign-off.
     - high
     - The metal-only revision keeps ``base_layers``, the clock tree, pins,
       the outline and V7 to M9 with no exception. The stage has no swap,
       repair or refill step.
     - ``signoff/sumbing_mc_meco.toml``. Run r16's metal-only sign-off
       passed frozen with ``base_layers`` and no exception.
   * - S3
     - Every read-write core register with free bits drains the core on a
       write, so a bit placed there never changes while blocks stream.
     - high
     - The bit is ``STATUS`` bit 2, whose write does not drain (interface
       document, section 9.1).
     - Bench run ``meco_toggle`` (``make meco-bench-top``, seeds 1 to 3)
       changes the bit about 190 times while blocks stream, several times
       in or just after a bank conflict, and checks that every R beat is
       written once and every prediction arrives. ``meco_status`` checks
       that a ``STATUS`` write is acknowledged before the blocks drain.
   * - S4
     - The bit's flop beside ``mc_regs`` would add about 180 um of wire to
       the forcing term, whose fan-out had +23.9 ps, and no sizing can
       mend it in a metal-only stage.
     - high
     - The bit is the spare flop beside ``mc_bank_arb``. The write data,
       strobe and reset travel into its data input, and its output goes
       back to the read multiplexer. The paths are estimated on the base
       revision's repaired database before its final run.
     - ``make meco-estimate`` on run r16's base revision: +107.8 ps setup
       and +23.0 ps hold on the register paths, after spare BUFx6f were
       put on the two long wires. On the metal-only layout the register
       paths read +41.1 ps and +23.6 ps, and the force term -84.6 ps, with
       its spares 12 to 15 um from the arbiter (run r16, three attempts).
       The arbiter's spare group now stands inside the kept area (commit
       c429afd), where run r18's estimate read +101.8 ps and +27.7 ps. The
       force term's loss came from the INVx1 of the count's top bit driving
       the long wire; with a spare BUFx6f beside ``mc_fill_q`` on it, run
       r18's metal-only revision read +3.6 ps and +31.7 ps through every
       rewired spare, and its sign-off passed slack (+3.6 ps at SS). Run r19
       repeated both figures.
   * - S5
     - The landed incremental route rips up neighbouring nets, and the
       router moves neighbours and clock trunks even when fixed. A
       metal-only route could then miss timing with nothing to repair it,
       and change every signal mask.
     - high
     - Only the rewired nets are routed, in a session read from DEF in
       which every other net is special wiring. Their wires are copied
       into the edited database. Layers are tried from M2 to M4 upward.
       The stage writes the nets and layers that changed.
     - Run r16: 25 nets rerouted, masks M1 to M5 and V1 to V4, timing
       kept elsewhere. The routes broke corner spacing against the held
       wires (20 in sign-off's routing check), which the router does not
       check against special wiring. The stage now checks the spliced
       database with the router's checker and feeds the markers back. Run
       r18: 27 nets rerouted, clean after six attempts, masks M1 to M5 and
       V1 to V4, and the sign-off passed routing, DRC and frozen with
       ``nets_rerouted`` 27. Run r19 repeated the six attempts and the
       figures exactly.
   * - S6
     - Three revisions one after another take about 6 h 20 min on run
       r15's stage times.
     - medium
     - ``make signoff`` runs the base revision's sign-off beside the ECO
       layout, and the ECO revision's beside the metal-only layout, at 7
       plus 4 plus 4 threads.
     - Run r17: the base revision's judge and the ECO layout ran side by
       side, then the ECO judge and the metal-only layout; the stage times
       are in its record. Run r19: all three revisions from an empty build
       folder in one ``make signoff`` in 3 h 28 min, with no step started
       by hand.
   * - S7
     - ``eco-src`` applies every ``eco/rtl/*.patch``, so a metal-only patch
       there would enter the ECO revision too.
     - low
     - The metal-only patches stand in ``eco/meco/`` and only
       ``meco-src`` applies them, after the ECO revision's.
     - The ECO revision's sources are unchanged, and its equivalence passed
       in run r16.
   * - S8
     - OpenDB will not disconnect a pin of a dont_touch cell (ODB-0370), or
       of a dont_touch net (ODB-0372).
     - low
     - The stage clears dont_touch on each spare it rewires and on its tie
       net.
     - The metal-only stage of run r16, and ``scripts/fault_spares.py``,
       which does the same to float one input for the spare check's own
       failing run in CI.

5 Remarks
=========

Two further points were raised that are not faults.

The compound vertical output spans −20,588 to 36,956, which fits 16 bits
only with an offset. The specification states the stored form in its
arithmetic section (section 4).

Under the stated arbitration the fill queue cannot fill in either revision.
In the base revision ``axi_rready`` therefore stays high whenever the core
is out of reset, which the pipeline model of ``make model`` and every bench
run check. In the ECO revision ``axi_rready`` follows rule 13 of the cache
protocol section (section 6), as finding E5 gives.
