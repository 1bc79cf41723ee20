Sumbing-MC is constrained in two modes, ``func`` and ``shift``, each with its
own SDC file in ``constraints/``. Both files are written in ps and fF, the
units of the ASAP7 Liberty, and are arranged by clock and interface. They
differ only in the clock periods, the case analysis of the test pins, the
scan port budgets and the bounds that follow from the periods. The flow
reads the ``func`` file. It sets ``clock_tree_built`` once the tree exists,
and the SDC then propagates both clocks, so that every port budget counts
from the mean clock arrival at the registers.

Clocks and modes
----------------

The table below gives the clocks and the case analysis of each mode. Both
modes carry 25 ps of setup and 8 ps of hold uncertainty on both clocks.

======================  ================  ================
item                    ``func``          ``shift``
======================  ================  ================
``clk`` period          841.75 ps         10,000 ps
``reg_clk`` period      4,000 ps          10,000 ps
``scan_en``             0                 1
``test_mode``           0                 1
======================  ================  ================

The two clocks are asynchronous in both modes. In ``shift`` they run at the
same period but are started by the tester without a fixed phase, so the
crossing bounds below apply there too. No scan chain joins the two domains,
because chain 15 holds every ``reg_clk`` register.

The ASAP7 scan flops keep setup and hold checks on both data inputs whatever
the level of ``SE``. Every port therefore has a budget in both modes: the
functional ports reach the ``D`` inputs in ``shift`` and the scan ports reach
the ``SI`` inputs in ``func``.

Port drivers and loads
----------------------

The requirements give no drivers or loads, so they are chosen from the
neighbours at each edge. Every data input is driven by
``BUFx4_ASAP7_75t_L``, the size of a port buffer that a neighbouring block
places behind its own output register. Both clock inputs are driven by
``BUFx8_ASAP7_75t_L``, the last stage of the decoder core's shared tree and
the strongest driver that sign-off accepts.

Output loads follow from the wire to the receiving flop. The ASAP7 signal
layers carry about 0.17 fF/um and a flop input about 0.5 fF. The table gives
the load of each group of outputs.

================================  ==========  ======================================
outputs                           load        origin
================================  ==========  ======================================
``desc_``, ``pred_``, ``reg_``    4 fF        20 um of wire and one flop input
``scan_out``                      4 fF        20 um of wire and one flop input
``axi_ar*``, ``axi_rready``       10 fF       50 um of wire to the fabric's repeater
================================  ==========  ======================================

No slew or fanout limit is set in the SDC, so the Liberty limits apply.

Port budgets
------------

The functional budgets of the specification hold in ``func``. Each is an
external delay of the given value for ``-max`` and 0 for ``-min``, counted
from the mean arrival of the port's clock at the registers.

In ``shift`` the functional ports keep the same budgets. The outside delay
of such a port is a neighbour's clock to output and wire, which does not
change with the clock period, so the shift period only adds slack.

The scan ports have no budget in the requirements. They are given 40% of the
period of their chain's clock each way, the share that the register port
has in ``func`` (1,600 ps of 4,000 ps) and the largest fraction of any
interface that leaves the decoder core. Chains 0 to 14 run on ``clk`` and
chain 15 on ``reg_clk``. The table gives the result.

=====================  ========  ===========  ============================
ports                  mode      clock        ``-max`` in and out
=====================  ========  ===========  ============================
``scan_in[14:0]``      func      ``clk``      337 ps
``scan_out[14:0]``     func      ``clk``      337 ps
``scan_in[15]``        func      ``reg_clk``  1,600 ps
``scan_out[15]``       func      ``reg_clk``  1,600 ps
``scan_in``            shift     both         4,000 ps
``scan_out``           shift     both         4,000 ps
=====================  ========  ===========  ============================

The inside of a scan port path is the wire between the pin and the first
or last flop of a chain, with the buffers that the flow puts on it. The
stitch keeps both ends of every chain at the south edge, and the longest
such wire at the first stitch was 240 um by Manhattan estimate (from the
last flop of chain 0 to ``scan_out[0]``). That leaves 5,975 ps in
``shift`` and 480 ps in ``func`` for chains 0 to 14.
``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
no path from them is timed and they carry no budget. ``scan_en`` changes only
while the tester has stopped both clocks between shift and capture.

Crossings
---------

The register file lives in the ``clk`` domain. Only the request level and
the core acknowledge cross through two-flop synchronisers (``mc_sync``).
Address, write flag, write data and read data are held across the
four-phase handshake and cross as qualified data. Each crossing is bounded
by ``set_max_delay -ignore_clock_latency`` at one period of ``clk`` (one
shift period in ``shift``), counted from the launching clock pin, with
``set_false_path -hold`` on the same paths. No clock group is declared, so
any other path between the domains would be timed and would show.

The table gives each crossing. All launching registers are in ``u_reg_cdc``.

================================================  ===============  ============  ==========================
launching registers                               to domain        scheme        qualifier
================================================  ===============  ============  ==========================
``req_level``                                     ``clk``          synchroniser  none
``core_ack``                                      ``reg_clk``      synchroniser  none
``write_hold``, ``addr_hold``, ``wdata_hold``     ``clk``          qualified     synchronised request
``read_hold``                                     ``reg_clk``      qualified     synchronised acknowledge
================================================  ===============  ============  ==========================

The held address and data keep their value from at least one ``reg_clk``
cycle (4,000 ps) before the request level rises, and the request then spends
two ``clk`` cycles in its synchroniser, so the 841.75 ps bound leaves them
settled by a wide margin. The read data is loaded on the same ``clk`` edge as
the acknowledge level, and the register side loads it only after the
acknowledge has passed its synchroniser, at least one ``reg_clk`` cycle
later.

Resets
------

``rst_n`` and ``reg_rst_n`` enter ``mc_reset_sync``, which asserts at once
and releases on the second edge of its clock. In ``func`` each is bounded at
one period of its own clock (841.75 ps and 4,000 ps), so that assertion
reaches both synchroniser flops within a cycle, and its hold check is
removed because release is synchronised.

The reset pins also gate the five handshake outputs directly, so that they
fall the moment a reset is asserted. ``rst_n`` gates the four outputs on
``clk`` and ``reg_rst_n`` gates ``reg_ack``, so each gate stays within its
own clock domain. The bounds above cover those paths too. A release cannot
raise an output, because the output's own register is still low for two
edges after it.

In ``shift`` the bypass selected by ``test_mode`` takes both resets straight
to the synchronous resets of every flop. The tester changes them only
between shift cycles, so each is bounded at one shift period, again without
a hold check. Each also gets an input delay of 4,000 ps on its own clock,
the tester's share that the scan ports have. With the bypass open the
registered copies of the resets (``u_cache/tags_rst_n`` and
``u_regs/slot_rst_n``) take their D from the pin alone, and OpenSTA reports
them as unconstrained endpoints without that delay. Sign-off lists the
reset scheme for ``func`` alone and a separate entry for ``shift``.

Exceptions
----------

Every exception in both files is listed below with its reason. Each
``set_max_delay`` carries ``-ignore_clock_latency`` and has a
``set_false_path -hold`` on the same paths. None is a full false path, and
none names a whole clock as its start.

========================================================  =====================  ======================================================
paths                                                     exception              reason
========================================================  =====================  ======================================================
``scan_en``                                               ``set_case_analysis``  selects the functional or the scan input of every flop
``test_mode``                                             ``set_case_analysis``  closes or opens the reset synchroniser bypass
from ``rst_n``                                            max delay, hold cut    asynchronous reset, release synchronised
from ``reg_rst_n``                                        max delay, hold cut    asynchronous reset, release synchronised
``req_level`` to ``u_req_sync`` first stage               max delay, hold cut    request level into its synchroniser
``core_ack`` to ``u_ack_sync`` first stage                max delay, hold cut    acknowledge level into its synchroniser
``write_hold``, ``addr_hold``, ``wdata_hold`` to ``clk``  max delay, hold cut    held request data, qualified by the request
``read_hold`` to ``reg_clk``                              max delay, hold cut    held read data, qualified by the acknowledge
========================================================  =====================  ======================================================

Derates
-------

Cells and nets carry 5% early and late in both modes. The fakeram macros
have a typical Liberty view alone, so their cell arcs carry 10% early and
late instead, set on the library cells ``fakeram_256x64`` and
``fakeram_256x128``. Every figure that rests on the macro arcs is an
estimate for that reason.

Flow constraints
----------------

The flow reads a third file, ``sumbing_mc_flow.sdc``, which sources the
``func`` file, frees the test pins and adds margins that apply from the
clock tree until routing. The repair stages after routing return to the
sign-off values, so every margin below shapes placement and the tree alone.
The table lists them.

==============================================  ==============================  ==========================================================
endpoints                                       flow value                      reason
==============================================  ==============================  ==========================================================
SRAM clock pins                                 33 ps hold uncertainty          global-route estimates read SRAM input hold 20 ps better
                                                                                than extraction
fill queue registers                            220 ps setup uncertainty        room for the arbitration ECO's grant, about 190 ps later
``line_valid`` flags of ``mc_tags``             65 ps setup uncertainty         room for the same grant through ``fill_done``
``queue_ready`` flags of ``mc_sched``, from     max delay of the period less    room for the same grant through ``fill_done`` and the
the fill queue                                  300 ps                          lookup bypass, on these paths alone
==============================================  ==============================  ==========================================================

The ``queue_ready`` flags also end the tag lookup, one of the two
one-cycle paths, with about 60 ps to spare. A larger uncertainty there
would tighten the lookup as well, so only the paths that start in the fill
queue get the tighter limit.
