==========================================
Sumbing-MC integration notes
==========================================

Sumbing-MC is delivered to the decoder core as one hard block,
``sumbing_mc``, in ASAP7. It is a flat layout of 236.79 x 178.74 um with 13
SRAM macros, run from ``clk`` at 1,188 MHz and ``reg_clk`` at 250 MHz. Two
revisions are delivered. The ECO revision changes only the arbitration
between fill writes and window reads on the reference banks, and keeps the
outline, pins, macros, placement, clock tree and M8 and M9 grid of the base
revision.

Every figure below is of the base revision unless it says otherwise, and
names the run that measured it. Run r15, one ``make signoff`` from an
empty build folder at commit f4a35a3 (release 1.0), built the base
revision and made the ECO revision on its routed database (section 7),
and every check of the ``signoff`` command passed on each GDS. The views
of both revisions were written from run r15's databases.

1 Outline and pins
==================

The abstract was written from run r15's final database by ``make views``.
Table 1 gives the outline that it describes.

======================  ======================================================
item                    value
======================  ======================================================
die (LEF ``SIZE``)      236.79 x 178.74 um
core                    232.47 x 174.42 um, 2.16 um from the die edge
signal layers           M1 to M7
supply layers           M8 and M9, with M8 only over the macros
obstructions            M1 to M9 and the four threshold-voltage layers, each
                        over the whole die
pins                    620, of which 618 signal pins, ``VDD`` and ``VSS``
======================  ======================================================

No core wire can cross the block, because every metal layer is obstructed
over the whole outline. Table 2 gives the signal pins by edge, as the LEF of
run r15 places them. Positions are pin centres, in um from the die's lower
left corner.

=====  =====  ===================================================  =====  ======================
edge   layer  signals                                              pins   position
=====  =====  ===================================================  =====  ======================
west   M4     ``desc_*``                                           130    y 71.92 to 177.90
north  M5     ``axi_ar*``                                          59     x 40.14 to 118.38
north  M5     ``axi_r*``                                           265    x 17.39 to 235.98
east   M4     ``pred_*``                                           43     y 27.47 to 76.43
south  M5     ``clk``                                              1      x 118.38
south  M5     ``reg_*``                                            85     x 0.78 to 63.85
south  M5     ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,  35     x 189.61 to 192.88
              ``scan_out``
=====  =====  ===================================================  =====  ======================

The ``reg_*`` group includes ``reg_clk`` and ``reg_rst_n``. Signal pins are
24 nm wide and reach 84 nm into the die, with centres at least 96 nm apart.
The ``clk`` pin is 384 nm long and is placed at the middle of the south edge,
between the two pairs of prediction buffer macros, where the clock trunk
starts. Edges and layers are fixed by the flow. The positions inside each
edge's region are chosen by the pin placer, so a rebuild of the base
revision can move them, while the ECO revision keeps them.

The views are timed with the drivers and loads of Table 3, which the
Sumbing-MC specification, section 14, derives from the neighbours at each
edge.

=============================================  ====================================
port                                           driver or load
=============================================  ====================================
``clk``, ``reg_clk``                           ``BUFx8_ASAP7_75t_L``
every other input                              ``BUFx4_ASAP7_75t_L``
``axi_ar*`` outputs and ``axi_rready``         10 fF
every other output                             4 fF
=============================================  ====================================

2 Clocks
========

``clk`` and ``reg_clk`` are asynchronous to each other and enter on the south
edge. Each is distributed inside the block by its own H-tree, and the SRAM
clock pins hang on the ``clk`` tree. The decoder core's shared tree balances
the block by its insertion delay, which must stay within 350 ps at every flop
and macro clock pin, with a skew within 80 ps. Table 4 gives the arrivals
measured by the own checks ``insertion`` and ``skew`` on run r15's final
SPEF (commit f4a35a3). Arrivals are late rise arrivals from the clock pin,
with the 5% OCV of the ``func`` SDC and the pin driven by
``BUFx8_ASAP7_75t_L``.

=======================================  ===============  ===============  ==============  ==============
item                                     ``clk`` SS       ``clk`` FF       ``reg_clk`` SS  ``reg_clk`` FF
=======================================  ===============  ===============  ==============  ==============
sinks                                    10,083 flops,    10,083 flops,    88 flops        88 flops
                                         13 macro pins    13 macro pins
earliest arrival                         205.2            126.8            62.2            38.0
mean arrival                             224.8            143.3            63.2            39.0
insertion delay (latest arrival)         259.9            175.7            64.7            40.5
skew                                     54.7             48.8             2.5             2.5
macro clock pins                         224.8 to 259.9   143.5 to 175.3
mean flop arrival for the port budgets   208.0            133.0            57.8            35.8
port registers from that mean            -16.1 to +27.9   -12.8 to +28.5   -0.9 to +1.3    -0.9 to +1.3
=======================================  ===============  ===============  ==============  ==============

All figures are in ps. SS is 0.63 V and 100 °C, and FF is 0.77 V and 0 °C.
The latest sink at SS is an SRAM clock pin (``u_bank5`` at 259.9 ps), and
at FF a flop of the prediction buffer (175.7 ps). The
mean flop arrival is the average of each flop's early and late arrival. Port
registers must stay within 42 ps of it on ``clk`` and 200 ps on ``reg_clk``.

The port budgets of the specification, section 2, count from the mean clock
arrival at the block's registers. A neighbour gets its whole budget when its
own registers are clocked at that mean, that is 208.0 ps (SS) and 133.0 ps
(FF) after ``clk`` reaches this block's pin. The Liberty models carry the
insertion delay in their arcs, so a timing run of the core with the models
sets no latency on the block's clock pins.

``reg_clk`` may be stopped while no register access is under way. The core
runs without it, and it must run again before a request is raised or
``reg_rst_n`` is released.

3 Resets
========

Each clock domain has its own active-low reset. A reset is asserted at once
and released through a two-flop synchroniser in its own domain, so its clock
must run for the release to take effect. The handshake outputs are gated by
the reset pins themselves and fall as soon as the reset is asserted. Table 5
gives the two resets, and the Sumbing-MC interface document, section 8,
gives their effect on an access under way.

=============  ===========  ====================================  ==================================
pin            domain       while asserted                        after release
=============  ===========  ====================================  ==================================
``rst_n``      ``clk``      ``desc_ready``, ``axi_arvalid``,      ``desc_ready`` and ``axi_rready``
                            ``axi_rready`` and ``pred_valid``     rise at the third ``clk`` edge
                            low, blocks in flight ended,
                            registers and cache reset
``reg_rst_n``  ``reg_clk``  ``reg_ack`` low, handshake idle,      no request taken for three
                            register file kept                    ``reg_clk`` cycles
=============  ===========  ====================================  ==================================

The integrator must keep the following rules.

- Each reset is held low for at least four ``reg_clk`` cycles (16 ns).
- ``rst_n`` also resets the fabric's side of the AXI4 read port, because
  ARESETn spans master and interconnect. No burst may be outstanding across
  a core reset.
- The register port's requester shares ``reg_rst_n`` and lowers ``reg_req``
  with it.
- Writes made before a core reset are undone by it. ``LUMA_SIZE``, ``PITCH``
  and the slot bases are written after the last release of ``rst_n`` and
  before the first descriptor.
- ``clk`` runs at more than four times the frequency of ``reg_clk``, so that
  the register handshake keeps the timing of the interface document,
  section 5.1. At 1,188 and 250 MHz the ratio is 4.75.

The interface document sets no order between the two resets. A register
request raised while ``rst_n`` is asserted is taken once the core has left
reset. A power-up sequence that keeps these rules asserts both resets with
both clocks running, releases them, programs the registers and then sends
descriptors. In
``test_mode`` the synchronisers are bypassed and both resets act straight
from their pins. The ``func`` SDC bounds ``rst_n`` at one ``clk`` period and
``reg_rst_n`` at one ``reg_clk`` period from the pin, with no hold check.

4 Supply and power
==================

4.1 Supply pins
---------------

The block's supply pins are its M9 straps. They run vertically over the
height of the core, and the core's grid lands on them. Below them, the
standard-cell rails on M1 and M2 reach M9 through via stacks, and the macros
reach it through M5 and M8 straps of their own. Table 6 gives the straps as
the flow sets them from commit fa24c01 on, as run r15's LEF gives them.

=========================  ===================================================
item                       value
=========================  ===================================================
layer                      M9, vertical
width                      0.6 um
pitch                      5.0 um for each net
spacing                    VDD and VSS alternate, centres 2.5 um apart
                           (1.9 um gap)
count                      46 VDD, 47 VSS
first strap                VSS at x 3.86 um, VDD at x 6.36 um
length                     from y 2.12 to 176.62 um
=========================  ===================================================

4.2 Static drop
---------------

The static drop is limited to 3% a rail at SS, 18.9 mV at 0.63 V. The drops
of the core's grid and of this block add, so the limit is shared between the
two levels. The block was judged against the whole 3%, with ideal supplies
at its M9 straps. Table 7 gives what it took in run r15 (``signoff`` check
``ir``, commit f4a35a3) and what is left for the core level from its supply
down to those straps.

====  ===============  ========================================  =================
rail  block, run r15   worst point                               left for the core
====  ===============  ========================================  =================
VDD   6.3 mV (1.00%)   ``u_bank5`` macro at (110.00, 142.13) um  12.6 mV (2.00%)
VSS   6.3 mV (1.00%)   ``clkbuf_sram_8`` at (190.62, 84.24) um   12.6 mV (2.00%)
====  ===============  ========================================  =================

The block thus uses a third of each rail's budget. Run r10's grid, with
via stacks as wide as the straps and straps 10 um apart, took 10.2 mV on
VDD and 7.0 mV on VSS.

4.3 Power
---------

Table 8 gives the power at SS from the ``signoff`` check ``power`` of run
r15 (commit f4a35a3). Activity comes from the testbench's ``workload`` run
(16x16 compound luma blocks on cache hits, ``clk`` at 1,188 MHz) without
cell delays, so glitch power is left out.

=====================================  ========
part                                   power
=====================================  ========
clock network                          13.1 mW
registers                              13.5 mW
combinational logic                    7.0 mW
SRAM macros                            84.5 mW
total                                  118.1 mW
=====================================  ========

The total includes 2.8 mW of leakage, and is a current of 187 mA at 0.63 V. The macro
part is the sum of two estimates. The ``fakeram`` Liberty views give
43.5 mW, and the sign-off configuration adds 3 mW for each 256x64 macro and
5 mW for the 256x128 macro, 41.0 mW in all. The IR drop of section 4.2 is
computed from the same power.

5 Views
=======

``make views`` writes the hand-off views of a revision from its final
database into ``build/views/``, in a folder named after the flow variant. The Liberty models are written one corner to a session, because
with several corners loaded the fast model takes the slow corner's
clock-to-output. They come from the ``func`` SDC without its
``set_driving_cell`` lines, because the model would count the input's
driving cell into every arc and the core adds its own driver. Table 9 gives
the views.

===========================  ==========================================  =========
file                         content                                     corner
===========================  ==========================================  =========
``sumbing_mc.gds``           final layout                                none
``sumbing_mc.lef``           abstract of section 1                       none
``sumbing_mc_SS.lib``        timing model, ``func`` mode                 SS
``sumbing_mc_FF.lib``        timing model, ``func`` mode                 FF
``sumbing_mc.v``             netlist without physical-only cells         none
``sumbing_mc_SS.spef``       parasitics                                  SS
``sumbing_mc_FF.spef``       parasitics                                  FF
``sumbing_mc_func.sdc``      ``func`` mode constraints                   both
``sumbing_mc_shift.sdc``     ``shift`` mode constraints                  both
``sumbing_mc_views.sdc``     ``func`` without drivers, for the models    both
===========================  ==========================================  =========

The kit's extraction rules have one corner, so both SPEF files hold the
same extraction under the two corner names. Each model has 2,068 arcs: 900
setup, 898 hold, 260 clock-to-output and 10 combinational arcs, the last
from the reset pins to the handshake outputs that they gate. No arc passes
through an SRAM, because every port is registered at its edge.

The read-back compares each view with the database and with flat timing of
the netlist and its SPEF in OpenSTA under the same SDC. Table 10 gives its
items and their outcome on the base revision's views of run r15, where all
27 items passed.

=====================================  ==================================  ===========================
item                                   required                            run r15, worst at SS and FF
=====================================  ==================================  ===========================
GDS and netlist                        identical to the database's files   identical
SPEF                                   one extraction for both corners     one
LEF pins                               names, directions, layers, shapes   620 pins, 711 shapes
                                       and edges as in the database
LEF supply pins                        on M9                               46 VDD and 47 VSS straps
LEF obstructions                       every occupied layer                13 layers
setup and hold                         within 0.05 ps of flat timing       0.001 ps
clock-to-output and combinational      within 0.05 ps of flat timing       0.001 ps
at the block's own load
clock-to-output at the SDC's loads     within 15 ps of flat timing         12.2 and 13.8 ps short
combinational at the SDC's loads       within 15 ps of flat timing         4.0 and 5.1 ps short
=====================================  ==================================  ===========================

The models add the core's load at the driving cell, so they miss the delay
of that load through the block's own wire to the pin. The difference is
largest on the AXI address outputs (``axi_araddr[39]``), whose port wires
carry 8 to 15 fF and see 10 fF. A core timing run with the models must
therefore allow up to 12.2 ps at SS and 13.8 ps at FF on the outputs at
these loads, or time the block flat from its netlist and SPEF.

6 Scan and test modes
=====================

The block is constrained in two modes, ``func`` with ``scan_en`` and
``test_mode`` low, and ``shift`` with both high and both clocks at 10 ns
(100 MHz). No other mode is constrained or signed off. In ``shift`` the
clocks run without a fixed phase. ``scan_en`` changes only while the tester
has stopped both clocks, and ``test_mode`` is static.

Every flop is an ASAP7 scan flop on one of 16 chains from ``scan_in[n]`` to
``scan_out[n]``, except the two flops of each reset synchroniser. No chain
mixes the two clock domains. Table 11 gives the chains with their lengths
in run r15, from the scan shift simulation on its final netlist, which
passed every chain with no mismatch.

=========  ===========  ============  ===============  ===========  ===========
chains     clock        flops         output inverted  ``func``     ``shift``
                                                       budget       budget
=========  ===========  ============  ===============  ===========  ===========
0          ``clk``      673           yes              337 ps       4,000 ps
1 to 14    ``clk``      672 each      no               337 ps       4,000 ps
15         ``reg_clk``  86            no               1,600 ps     4,000 ps
=========  ===========  ============  ===============  ===========  ===========

Budgets apply each way, from the mean arrival of the chain's clock. Every
stage inverts, so in a chain of L flops the bit at ``scan_in[n]`` before
clock edge k appears at ``scan_out[n]`` after edge k + L − 1, inverted when
L is odd. The chains are stitched by placement, and the stitch writes a
chain map (chain, position and instance of every flop) beside the placed
database. The map is not among the views of section 5, and a pattern
generator must take the map of the build that it tests, since the scan
reorder of commit 5500475 changes the order in the next build.

7 Revisions
===========

The two revisions differ in ``mc_bank_arb`` alone, by about 60 gates and a
two-bit loss count (``loss_count``). Table 12 gives what the integrator
sees change. The Sumbing-MC specification, section 5.6, and the interface
document, section 9, give the rules.

========================  ===================================  ===========================================
item                      base revision                        ECO revision
========================  ===================================  ===========================================
bank conflict             the fill write wins and the window   the window read wins, unless three or more
                          row waits one cycle                  beats are queued or the loss count is 3
fill queue                at most one beat                     at most two beats
``axi_rready``            high from the third ``clk`` edge     low in a cycle when, in the cycle before,
                          after ``rst_n`` is released, while   the queued beats, the captured beat and one
                          the core is out of reset             more if ``axi_rready`` was high exceeded
                                                               three, so it can fall for a cycle while
                                                               the core runs
loss count                none                                 saturates at 3, cleared in every cycle in
                                                               which a beat is written and by ``rst_n``,
                                                               kept by ``reg_rst_n``
scan flops                10,081 on chains 0 to 14, and 86     two more, one in each of two of chains 0
                          on chain 15                          to 14, lengths still within one of each
                                                               other
sign-off configuration    ``signoff/sumbing_mc.toml``          ``signoff/sumbing_mc_eco.toml``, the same
                                                               limits and a ``[frozen]`` table
========================  ===================================  ===========================================

Both revisions write every beat taken at the port into its line exactly
once and in order. A fabric can rely on ``axi_rready`` staying high with the
base revision only. In the ECO revision a chain that gains a flop changes
its length by one, and with it whether its output is inverted.

The ECO revision is placed into the routed database of the base revision.
Outline, pins, macros, placement, clock tree and the layers from V7 to M9
are frozen, and every cell that it adds is named ``eco_``.

7.1 Figures of the ECO revision
-------------------------------

Run r15 made the ECO revision on its own routed base database, and its
whole ``signoff`` run gave SIGNOFF PASS. Its outline, pins, grid, clock
arrivals and views are those of sections 1, 2, 4 and 5 to within the
figures of Table 13, so the core can take either revision with the same
floorplan and clock balance.

=========================================  ======================  ======================
figure                                     base, run r15           ECO, run r15
=========================================  ======================  ======================
setup at SS                                +10.5 ps                +10.1 ps
hold at SS / FF                            +24.8 / +5.2 ps         +24.7 / +5.2 ps
insertion delay at SS / FF                 259.9 / 175.7 ps        259.9 / 175.7 ps
skew at SS / FF                            54.7 / 48.8 ps          54.7 / 48.8 ps
mean flop arrival at SS / FF               208.0 / 133.0 ps        208.0 / 133.0 ps
static drop, VDD / VSS                     6.27 / 6.28 mV          6.27 / 6.28 mV
power at SS                                118.1 mW                118.1 mW
scan chains at 673 flops                   chain 0                 chains 0, 1 and 14
Liberty clock-to-output at the SDC's       12.2 / 13.8 ps short    12.2 / 13.8 ps short
loads, SS / FF
cells added or resized against the base    none                    141 of 300
=========================================  ======================  ======================

The new grant's paths, from the row queue through the arbiter to the fill
queue's enables, the tag array and the row queue's ready flags, have at
least +23.9 ps at SS in the ECO revision, and the SRAM enables and
addresses +99.3 ps.

7.2 Spare cells
---------------

From release 1.1 the base revision holds spare cells for later metal-only
fixes, and both later revisions keep them. They stand in groups of 13 on a
20 um grid over the standard-cell rows, with one more group beside each of
``mc_bank_arb``, ``mc_regs``, ``mc_fill_q`` and ``mc_sched``. Table 14 gives
a group. Every name starts with ``spare_`` and the group's label, and every
spare is fixed in place after detailed placement.

===========  =====  ============================================================
cell         count  use
===========  =====  ============================================================
INVx1        2      inverters
NAND2x1      1      logic
NOR2x1       1      logic
OR2x2        1      logic
AO22x1       1      a two-input multiplexer with one inverter
XOR2x1       1      logic
BUFx6f       2      strong buffers for long wires
BUFx2        1      delay for hold, the buffer that hold repair itself uses
TIEHIx1      1      constant 1
TIELOx1      1      constant 0, which ties every spare input of the group
SDFHx1       1      scan flop on ``clk``, data input tied, in a scan chain
===========  =====  ============================================================

The kit's hold cells (``HB*``) are kept out of the flow, so the delay
spare is a plain buffer. Spare inputs are tied and outputs left open, and
every combinational spare and tie is dont_touch. The spare flops are sinks
of the ``clk`` tree, so the insertion and skew figures count them, and
they lengthen the core chains to 678 or 679 flops. In functional mode a
spare flop holds 0 and drives only the next scan input.

7.3 Metal-only revision
-----------------------

The metal-only revision adds ``STATUS`` bit 2 (``fill_first``) to the ECO
revision. While it is clear the arbitration is that of the ECO revision,
and while it is set every bank conflict goes to the fill write, as in the
base revision. The bit resets to 0 with ``rst_n`` and keeps its value
through a ``reg_rst_n`` reset. A write to ``STATUS`` does not drain the
core, so the bit can be changed while blocks stream, and no fill beat or
read is lost when it changes. The interface document, section 9.1, gives
the rules.

Software sets or clears the bit by a read-modify-write of ``STATUS``, with
bit 0 written as 0 unless the AXI error is to be cleared. Every write to
``STATUS`` loads bit 2, so a write that clears the AXI error must carry the
bit's current value, or it also clears the bit. Software can tell the
metal-only revision from the others by writing 1 to bit 2 and reading it
back, because the ``ID`` register is the same in all three.

The revision is built from spare cells with wires and vias alone, on the
ECO revision's final layout. No cell is added, moved or resized, and the
layers from V7 to M9 are untouched. Only the nets that it rewires are
routed again, and the layers whose shapes change are the masks of the
respin. In run r16 the revision rewired 25 nets and changed M1 to M5 and
V1 to V4, M5 and V4 because three of the rewired nets had run there. In
run r18 it rewired 27 nets, with a spare BUFx6f on the fill count's top
bit, and changed the same masks, M1 to M5 and V1 to V4. Run r19 made the
same layout in one ``make signoff`` and it passed every check, but it is
not a release yet (README, section 3).

8 Estimates
===========

The SRAMs are ``fakeram`` macros whose Liberty view is typical only, with
218 ps clock-to-output and 50 ps setup and hold. Sign-off derates their arcs
by 10%, and the figures that rest on them are estimates. Table 15 gives
those figures.

============================================  ====================================================
figure                                        rests on
============================================  ====================================================
setup and hold slack through an SRAM          the typical view, derated by 10%
arrivals at the 13 macro clock pins           the clock pin capacitance of the typical view
(Table 4)
SRAM macro power, 84.5 mW                     the typical view's 43.5 mW and the configured
                                              3 mW and 5 mW a macro
total power, 118.1 mW                         the macro power above
static drop on both rails (Table 7)           the total power above
============================================  ====================================================

The outline, the pins and the scan chains rest on neither.
