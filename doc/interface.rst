==========================================
Sumbing-MC interface
==========================================

1 Ports
=======

Sumbing-MC has one clock per interface side and no bidirectional pins. The
ports below are those of the top module ``sumbing_mc``. Every input is
registered at its edge, except ``axi_arready`` and ``pred_ready``, which
drive the load enables of their own output registers. Every output leaves a
register, except the constant AR fields (``axi_arlen``, ``axi_arsize``,
``axi_arburst`` and ``axi_araddr[7:0]``), which are tied. The handshake
outputs ``desc_ready``, ``axi_arvalid``, ``axi_rready`` and ``pred_valid``
are also forced low as soon as ``rst_n`` is asserted, and ``reg_ack`` as soon
as ``reg_rst_n`` is asserted.

Table 1 lists the ports.

==================  =====  ======  =========  =====================================
port                dir    width   clock      description
==================  =====  ======  =========  =====================================
``clk``             in     1                  core clock, 1,188 MHz
``rst_n``           in     1       async      core reset, active low
``reg_clk``         in     1                  register port clock, 250 MHz
``reg_rst_n``       in     1       async      register port reset, active low
``desc_valid``      in     1       clk        descriptor offered
``desc_ready``      out    1       clk        descriptor taken when both are high
``desc_data``       in     128     clk        descriptor, section 2
``axi_arvalid``     out    1       clk        AXI4 read address channel
``axi_arready``     in     1       clk
``axi_araddr``      out    40      clk        tile address, 256-byte aligned
``axi_arid``        out    4       clk        one ID for each outstanding line fill
``axi_arlen``       out    8       clk        always 7
``axi_arsize``      out    3       clk        always 5 (32 bytes)
``axi_arburst``     out    2       clk        always 1 (INCR)
``axi_rvalid``      in     1       clk        AXI4 read data channel
``axi_rready``      out    1       clk
``axi_rdata``       in     256     clk        one tile row a beat
``axi_rid``         in     4       clk
``axi_rresp``       in     2       clk
``axi_rlast``       in     1       clk
``pred_valid``      out    1       clk        four predicted samples offered
``pred_ready``      in     1       clk
``pred_data``       out    40      clk        sample k in bits 10k+9 to 10k
``pred_last``       out    1       clk        last beat of a block
``reg_req``         in     1       reg_clk    four-phase request
``reg_write``       in     1       reg_clk    1 for a write
``reg_addr``        in     16      reg_clk    byte address, bits 1:0 ignored
``reg_wdata``       in     32      reg_clk
``reg_ack``         out    1       reg_clk    four-phase acknowledge
``reg_rdata``       out    32      reg_clk    valid while ``reg_ack`` is high
``scan_en``         in     1       any        scan shift enable
``test_mode``       in     1       static     bypasses the reset synchronisers
``scan_in``         in     16      clk        chain inputs, chain 15 on reg_clk
``scan_out``        out    16      clk        chain outputs, chain 15 on reg_clk
==================  =====  ======  =========  =====================================

2 Descriptor
============

A descriptor describes one prediction block of one plane. Positions are in
samples of that plane. Motion vectors are in eighths of a luma sample, as
AV1 codes them. Table 2 gives the fields of ``desc_data``.

========  ===============  ===========================================================
bits      field            meaning
========  ===============  ===========================================================
12:0      ``x``            left column of the block in the plane
25:13     ``y``            top row of the block in the plane
28:26     ``w_code``       width 4 << code (0 to 4: 4 to 64)
31:29     ``h_code``       height 4 << code (0 to 4: 4 to 64)
33:32     ``plane``        0 luma, 1 Cb, 2 Cr (4:2:0)
34        ``compound``     1 for two references
36:35     ``comp_type``    0 average, 1 distance weight, 2 wedge, 3 difference weight
39:37     ``ref_slot0``    reference slot of the first reference
42:40     ``ref_slot1``    reference slot of the second reference
44:43     ``filter_x``     horizontal filter: 0 regular, 1 smooth, 2 sharp
46:45     ``filter_y``     vertical filter, same codes
47        ``mask_invert``  wedge sign, or mask type of a difference-weighted mask
51:48     ``wedge_index``  wedge code book entry
53:52     ``dist_index``   row of the AV1 distance-weight lookup table
54        ``dist_order``   1 when the first reference takes the larger weight
63:55     reserved         written as 0
79:64     ``mv0_row``      first motion vector, rows, signed
95:80     ``mv0_col``      first motion vector, columns, signed
111:96    ``mv1_row``      second motion vector, rows, signed
127:112   ``mv1_col``      second motion vector, columns, signed
========  ===============  ===========================================================

A chroma block whose ``comp_type`` is wedge or difference weight takes its
mask from the luma mask store, subsampled 2:1 in each direction, and ignores
its own ``wedge_index`` and ``mask_invert``. Its luma block must be the last
masked luma block accepted before it. Filter code 3 is reserved and must not
be used.

A single-reference block ignores ``comp_type``, ``mask_invert``,
``wedge_index``, ``dist_index`` and ``dist_order``, and neither reads nor
writes the mask store. A compound block ignores the fields of the modes that
it does not use.

3 Samples and memory layout
===========================

A reference plane is stored as tiles of 24 x 8 samples in raster order of
tiles. The tile at tile column ``tx`` and tile row ``ty`` starts at byte
``base + (ty * pitch + tx) * 256``, where ``pitch`` is the plane's tile
count per row. Row ``r`` of a tile is the 32 bytes at offset ``32 r``, and is
one AXI beat. Word ``j`` of a beat (bits 64j+63 to 64j) holds samples
``6j`` to ``6j+5`` of the row, sample ``k`` in bits 10k+9 to 10k, with bits
63 to 60 zero.

A plane of ``Wp`` x ``Hp`` samples (W x H for luma, and (W + 1) >> 1 by
(H + 1) >> 1 for chroma) is made of the tiles with ``tx`` from 0 to
ceil(``Wp`` / 24) − 1 and ``ty`` from 0 to ceil(``Hp`` / 8) − 1. ``pitch``
must be at least ceil(``Wp`` / 24). Whatever the positions and motion
vectors of the blocks, the block reads only those tiles, each as one whole
burst. It never reads the tile columns from ceil(``Wp`` / 24) to
``pitch`` − 1, memory below ``base``, or memory at or above
``base + 256 ((ceil(Hp / 8) − 1) pitch + ceil(Wp / 24))``.
Samples of the last tile column and row that lie beyond ``Wp`` − 1 or
``Hp`` − 1 are read but never used. ``LUMA_SIZE`` and ``PITCH`` must be
programmed with W and H of at least 1 before a descriptor is sent. A block
accepted with W or H of 0 still sends all of its beats, but its reads and
predictions are not specified.

Predicted samples leave in strips of ``LANES`` columns, from left to right.
Within a strip the rows go from top to bottom, and each row from left to
right. The sequence is packed four samples a beat, sample ``k`` of a beat in
bits 10k+9 to 10k of ``pred_data``. ``pred_last`` is high on the beat that
holds the block's last sample. ``pred_data`` and ``pred_last`` are the beat's
payload, defined only while ``pred_valid`` is high, as are the AR fields
with ``axi_arvalid``. At ``LANES`` = 4 each beat is one row of one strip.

4 Registers
===========

Registers are 32 bits wide. Reads of an unmapped address return 0, and
writes to one are acknowledged and ignored. Table 3 gives the map.

=================  =====================  ======  ===========================================
address            name                   access  fields
=================  =====================  ======  ===========================================
0x0000             ``ID``                 RO      0x4D43_0100
0x0004             ``CONFIG``             RO      [3:0] ``LANES``
0x0008             ``CONTROL``            WO      [0] invalidate the whole cache
0x000C             ``STATUS``             RW1C    [0] AXI error, sticky; [1] idle, RO
                                                  [2] ``fill_first``, RW, metal-only revision
0x0010             ``LUMA_SIZE``          RW      [12:0] width W, [28:16] height H
0x0014             ``PITCH``              RW      [9:0] luma tiles a row, [25:16] chroma
0x0018             ``BLOCKS``             RO      [31:0] blocks sent, wraps
0x001C             ``HITS``               RO      [31:0] tile lookups that hit, wraps
0x0020             ``MISSES``             RO      [31:0] tile lookups that missed, wraps
0x0100 + 0x20 s    ``SLOT_Y_LO``          RW      [31:8] luma base bits 31:8 of slot s
0x0104 + 0x20 s    ``SLOT_Y_HI``          RW      [7:0] luma base bits 39:32
0x0108 + 0x20 s    ``SLOT_CB_LO``         RW      Cb base, as above
0x010C + 0x20 s    ``SLOT_CB_HI``         RW
0x0110 + 0x20 s    ``SLOT_CR_LO``         RW      Cr base, as above
0x0114 + 0x20 s    ``SLOT_CR_HI``         RW
=================  =====================  ======  ===========================================

Chroma plane sizes are ``(W + 1) >> 1`` by ``(H + 1) >> 1``. Every register
resets to 0, so ``STATUS`` reads 0x2 once the core is idle after a reset.
Unused bits read 0, ``CONTROL`` reads 0, and writes to read-only registers
are ignored. ``STATUS`` bit 2 exists only in the metal-only revision
(section 9.1). In the base and ECO revisions it reads 0 and ignores writes.

``STATUS`` bit 1 reads 1 when the core is idle. The core is idle when all
of the following hold:

- no accepted descriptor is waiting or being decoded, and no row of a block
  is being looked up, read, filtered or blended
- no prediction beat is in the output queue or waiting at the prediction
  port with ``pred_valid`` high
- no line fill is waiting to be requested, outstanding on the AXI port or
  waiting to be written into the banks

The bit is sampled in the ``clk`` cycle in which the core performs the read.
The state of the fetch side reaches it through one register, so the bit can
rise one ``clk`` cycle after the fetch side has gone idle. It is the same
condition that a draining write waits for.

A write that changes how a block addresses, clamps or fetches its reference
drains the core. Each such write waits, with ``reg_ack`` and ``desc_ready``
low, until the core has been idle for the time given in section 5.1. The
lines given below are then invalid, the register is written, and the access
is acknowledged. The draining writes are:

- a write to any register of slot ``s``, which invalidates every line of
  slot ``s``
- a write to ``PITCH``, which invalidates every line, because the pitch is
  part of every tile address and not of the tag
- a write of 1 to ``CONTROL`` bit 0, which invalidates every line
- a write to ``LUMA_SIZE``, which invalidates no line, because a line holds
  a tile of memory whatever the plane size

Every descriptor accepted before a draining write is served wholly with the
old register values, and every one accepted after it with the new values.
Other writes, including one of 0 to ``CONTROL`` bit 0, do not drain the
core.

``desc_ready`` falls at the fourth ``clk`` edge after the ``reg_clk`` edge
that passes the request to the core (edge 1 of Table 5), or at the fifth
when the synchroniser resolves late. A descriptor taken at or before that
edge counts as accepted before the write. The hold on ``desc_ready`` ends at
the ``clk`` edge after the one that clears the lines and writes the
register, and before ``reg_ack`` rises.

5 Transfers and back-pressure
=============================

The descriptor, AXI4 and prediction ports transfer on a rising edge of ``clk``
at which valid and ready are both high. An output valid of the block, once
asserted, stays high with its payload unchanged until the transfer, and no
ready output of the block waits for the valid beside it. Drivers of
``desc_valid`` and ``axi_rvalid`` keep the same rules. The ready inputs
``axi_arready`` and ``pred_ready`` act in the cycle in which they are sampled,
so the block never offers an accepted AR or prediction beat a second time.

Table 4 gives the conditions under which each port holds off a transfer.

==================  ===============================================  =============================
signal              low, or holding, while                           seen at the ports as
==================  ===============================================  =============================
``desc_ready``      two descriptors wait behind the one in decode    back-pressure only
``desc_ready``      a draining write waits (section 4)               back-pressure only
``desc_ready``      ``rst_n`` is asserted, and after it (section 8)  no descriptor taken
``axi_arvalid``     no line fill is waiting to be requested          no AR
``axi_arready``     low, which holds the offered AR unchanged        the same AR until taken
``axi_rready``      the fill queue would overflow (below)            R beats held by the fabric
``pred_ready``      low, which stops the pipe behind the beat        the same beat until taken
==================  ===============================================  =============================

In the base revision a fill write wins every bank conflict, so the fill
queue never holds more than one beat and ``axi_rready`` stays high whenever
the core is out of reset. It is low while ``rst_n`` is asserted and in the
first cycle after the core leaves reset. In the ECO revision it can also
fall for a cycle while the core runs, as section 9 gives, and in the
metal-only revision it can do so while ``STATUS`` bit 2 is clear or has
just been set (section 9.1).

At most four fills are outstanding (section 6). The scheduler stops looking
up tiles while its request queue is nearly full, so a long ``axi_arready``
stall stops the walker and then ``desc_ready``. Any pattern of
``pred_ready`` is accepted with no loss, repeat or reorder of samples, and a
stall of any length on any port only adds latency. The throughput and the latency
from acceptance to the first beat are given in the Sumbing-MC specification,
section 8.

5.1 Register handshake
----------------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and keeps them stable until ``reg_ack`` is high. The block raises ``reg_ack``
with ``reg_rdata`` stable. The requester then lowers ``reg_req``, and the
block lowers ``reg_ack``. ``reg_rdata`` holds the read data from the edge that
raises ``reg_ack`` until the next access is acknowledged. For a write its
value is not defined.

Table 5 gives the timing at the port in rising edges of ``reg_clk``, counted
from the edge that first samples ``reg_req`` high (edge 0).

================================================  ===========================================
event                                             edge
================================================  ===========================================
request passed to the core                        1
``reg_ack`` and ``reg_rdata`` loaded              4, or 5 when a synchroniser resolves late
``reg_ack`` lowered                               the edge after the one that samples
                                                  ``reg_req`` low
next request passed to the core                   once the core's acknowledge of the last
                                                  access has fallen, at the earliest the third
                                                  edge after the one that raised ``reg_ack``
================================================  ===========================================

The edges of Table 5 hold for an access that does not wait for the core to
drain (section 4), with ``clk`` running at more than four times the
frequency of ``reg_clk``. The core needs four ``clk`` cycles from the
request to its acknowledge, and they must fit in one ``reg_clk`` cycle. At
the specified 1,188 and 250 MHz the ratio is 4.75.

A draining write (section 4) is acknowledged only once the core has been
idle for 16 consecutive ``clk`` cycles. Cycles before the core takes the
write count towards them. The run starts again when the core leaves reset.
A draining write that reaches a core idle for that long takes one ``clk``
cycle more than other accesses, so its acknowledge is loaded at edge 4 or 5,
or at 6 when a synchroniser resolves late. Otherwise its acknowledge can
take as long as the traffic ahead of it. Each access is performed in the
core exactly once, except where a reset intervenes (section 8).

6 AXI4 read master
==================

The master keeps the rules of the AMBA AXI protocol specification (AXI4)
for a read-only master. Table 6 gives the values that it uses.

=========================  ===================================================================
item                       value
=========================  ===================================================================
``axi_arlen``              7, eight beats
``axi_arsize``             5, 32 bytes a beat
``axi_arburst``            1, INCR
``axi_araddr``             a tile address (section 3), bits 7:0 zero, so no burst crosses 4 KB
bursts outstanding         at most four, each on its own ``axi_arid``
bursts for one ID          at most one outstanding, and the ID is reused only after its
                           ``axi_rlast`` beat has been taken
choice of ID and AR order  not specified
read data                  beats of different IDs may interleave in any way
``axi_rresp``              0 (OKAY), and any other value is an error (section 7.1)
ARLOCK, ARCACHE, ARPROT,   not present at the port, and tied off by the integrator
ARQOS, ARREGION, ARUSER
=========================  ===================================================================

The ID field is four bits wide, so 16 IDs exist, but at most four bursts
are outstanding. A missing line is needed by a looked-up row, the row waits
in a queue of two rows until its lines are valid, and a row needs at most
two lines. An ID is freed before its line becomes valid, so at most four
IDs are in use at once.

Every burst carries exactly eight beats, and ``axi_rlast`` must be high on
the eighth. Beat ``r`` of a burst is row ``r`` of the tile. A tile of one
slot and plane has at most one burst outstanding, because a later lookup of
a line that is still filling finds it and waits for it. Two slots programmed
with the same base are separate lines and may fetch the same address at the
same time.

AXI4 requires ARESETn to span master and interconnect, so the integrator
resets the fabric port with ``rst_n``. No burst is outstanding across a core
reset, and ``axi_rready`` is low while ``rst_n`` is asserted.

7 Where requests meet
=====================

Blocks are processed in the order in which their descriptors are accepted,
and each block's predictions leave whole, in that order, with no beats of two
blocks mixed. The result of every block is the one that the arithmetic gives
for the plane contents and register values described in section 4, whatever
the timing of the ports. Table 7 gives the outcome wherever two requests can
meet on one address or resource inside the block.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - requests that meet
     - outcome
     - seen at the ports as
   * - Fill write and window read on one reference bank, in one cycle
     - Base revision: the fill write goes first and the whole window row
       waits one cycle. ECO revision: the read goes first, as section 9
       gives. Metal-only revision: as the ECO revision while ``STATUS``
       bit 2 is clear, and as the base revision while it is set
       (section 9.1).
     - latency only, and ``axi_rready`` in the ECO and metal-only
       revisions (section 9)
   * - A write to ``STATUS`` and a bank conflict, in one cycle (metal-only
       revision)
     - A conflict in the cycle that ends with the edge loading bit 2 is
       decided by its old value, and every later conflict by the new
       value. A beat or row that waits keeps its place and is requested
       again in the next cycle.
     - latency only, and ``axi_rready`` (section 9.1)
   * - A write to ``STATUS`` and blocks in flight or fills outstanding
     - The write does not drain the core. It is performed when the core
       takes it, and the blocks go on with their fills and reads.
     - ``reg_ack`` as in Table 5, ``desc_ready`` not held
   * - Last fill beat of a line and a window row that needs the line
     - The line becomes valid at the edge that writes its eighth beat into
       the banks, and the row is read after that edge.
     - latency only
   * - Prediction buffer read of one block and write of the next, in one
       macro
     - They never meet. Buffer reads and writes are made only for rows 7
       and on of a strip, a few cycles apart in the row pipeline, so the
       seven leading rows of every strip keep the last read of one block
       apart from the first write of the next.
     - not seen
   * - The two tiles of one window row
     - Both are looked up in one cycle. They always lie in different sets.
     - each counts once in ``HITS`` or ``MISSES``
   * - A lookup and the allocation made by the lookup before it, in one set
     - The lookup sees the new tag and finds the line filling. This counts
       as a hit, and no second fill is requested.
     - one AR for the line
   * - A miss and the lookup in the cycle before it, in one set with
       different tiles
     - The miss takes a different way from the one that the lookup before
       it hit or allocated, and both lines are kept.
     - one AR for each tile
   * - A lookup in a set whose four ways are all pinned
     - The walker stalls until a strip leaves the window and unpins its
       lines.
     - latency only
   * - A draining write (section 4) and blocks in flight or fills
       outstanding
     - The write waits until the core is idle. Descriptors accepted before
       it use the old bases, pitches and plane size, and those after it the
       new ones.
     - ``reg_ack`` and ``desc_ready`` held low
   * - An AXI error being recorded and a write of 1 to ``STATUS`` bit 0, in
       one cycle
     - The bit stays set.
     - ``STATUS`` reads 1 in bit 0
   * - An AXI error being recorded and a write to ``STATUS`` that changes
       bit 2, in one cycle (metal-only revision)
     - Bit 0 is set, whatever the write gives for it, and bit 2 takes the
       written value.
     - ``STATUS`` reads 1 in bit 0 and the written bit 2
   * - A read of ``BLOCKS``, ``HITS`` or ``MISSES`` and a count, in one cycle
     - The order is free. The read returns the count before or after it.
     - either value
   * - A register access and a core reset
     - The outcome depends on the phase of the handshake (section 8,
       Table 9).
     - the handshake order is kept
   * - A register access and a reset of the register port
     - The handshake returns to idle (section 8).
     - ``reg_ack`` low from the reset

``HITS`` and ``MISSES`` count tile lookups, one for each tile that a window
row reads, over every row of every strip of every reference. A strip
narrower than ``LANES`` reads the same ``LANES`` + 7 samples a row as a full
strip, and looks up their tiles. A lookup that stalls is counted once, when
it completes. A lookup that finds its line still filling counts as a hit.

7.1 AXI error responses
-----------------------

A beat whose ``axi_rresp`` is not OKAY is written into its line as
received, and the remaining beats of the burst fill the line as usual. The
blocks that use the line predict from the data received. ``STATUS`` bit 0 is
set no later than the third ``clk`` edge after the edge that transfers the
beat, and stays set until it is written with 1. The line stays valid while
any strip holds it pinned. It is invalidated when its last user unpins it,
so the next lookup of that tile fetches it again. Which later block makes
that lookup depends on the timing of the strips, so a test that returns an
error must return the same data on every fetch of the tile.

8 Resets
========

Each clock domain has its own reset. The logic behind ``desc_ready``,
``axi_arvalid``, ``axi_rready`` and ``pred_valid`` is in the core domain. The
register port spans both domains. Its handshake with the requester runs on
``reg_clk``, and the core takes each request and performs it on ``clk``. No
port accepts a transfer while the logic behind it is in reset. At the
register port this means that ``reg_ack`` is low while ``reg_rst_n`` is
asserted, and that the core takes no request while ``rst_n`` is asserted.
Table 8 gives what each reset does when it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - effect
     - ports
   * - ``rst_n``
     - Every block in flight ends, and none of its remaining beats is sent.
       The register file returns to its reset values and the cache to all
       lines invalid. The register port's own logic is untouched, and an
       access under way follows Table 9.
     - ``desc_ready``, ``axi_arvalid``, ``axi_rready`` and ``pred_valid``
       are low from the moment of assertion until the core has left reset.
       ``reg_ack`` keeps the four-phase order of section 5.1.
   * - ``reg_rst_n``
     - The handshake returns to idle and the register file is kept. An
       access already taken by the core is performed in the core, and no
       acknowledge is given for it. A request that the core has not yet
       taken is either dropped with no effect or taken and performed in the
       same way. The next request is taken only after that access has
       completed, and is performed with its own address and data.
     - ``reg_ack`` is low from the moment of assertion. After the release no
       request is passed to the core until the core's acknowledge of the
       last access has fallen.

Each reset must be held low for at least four ``reg_clk`` cycles (16 ns). A
shorter core reset could end before an acknowledge that was on its way at
the assertion has reached the register side, and the core could then take
the same request a second time.

Table 9 gives what ``rst_n`` does to a register access, by the phase of the
handshake at which it is asserted. An access is performed when the core
reads or writes the register. A write performed before the reset is undone
by it, as is every write acknowledged before the reset. A requester that
needs the effect of a write repeats it after the core has left reset.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - phase at the assertion
     - outcome
     - ``reg_ack``
   * - raised, not yet taken by the core, or raised during the reset
     - The core takes the request after it has left reset and performs it
       on the reset register file.
     - rises once, after the release
   * - taken by the core, not yet performed, such as a write that waits for
       the core to drain (section 4)
     - The access ends with the core's state. The core takes the request
       again after it has left reset and performs it on the reset register
       file.
     - rises once, after the release
   * - performed, acknowledge not yet seen on the ``reg_clk`` side
     - Either the acknowledge reaches the register side, and a read returns
       the value read before the reset, or it is lost, and the core takes
       the request again after it has left reset and performs it on the
       reset register file.
     - rises once, either by the third ``reg_clk`` edge after the assertion
       or after the release
   * - acknowledged, ``reg_ack`` high
     - The access is complete and is not repeated.
     - stays high until ``reg_req`` falls, then falls as in Table 5

The requester of the register port shares ``reg_rst_n`` and lowers
``reg_req`` with it.

Outside ``test_mode`` each reset reaches its domain through a synchroniser
of two flops. ``desc_ready`` and ``axi_rready`` rise at the third ``clk``
edge after ``rst_n`` is released, so a descriptor offered in the first cycle
after the release is taken at the fourth. After ``reg_rst_n`` is
released the register side waits three ``reg_clk`` cycles before it takes a
request, so that the acknowledge of an access taken before the reset can
reach it first. The wait is long enough while ``clk`` runs at more than 4/7
of the frequency of ``reg_clk``, which the Sumbing-MC specification derives
in its section 10. A request raised in the first cycle after the release is
passed to the core at the sixth ``reg_clk`` edge after the release and then
follows Table 5, unless an access taken before the reset is still running
in the core, in which case its acknowledge follows the end of that
access. In ``test_mode`` the synchronisers are bypassed and both
resets act directly from their pins, so every edge above that is counted
from a release comes two edges earlier, and ``desc_ready`` and
``axi_rready`` rise at the first ``clk`` edge after the release of
``rst_n``.

9 ECO revision
==============

The ECO revision changes only the arbitration between fill writes and
window reads on the reference banks. Every other rule of this document
holds for it as written.

A window row is read in one cycle from up to three banks, and a fill beat
writes four banks of one half. The two conflict only when the row's read is
requested, that is, when every line of the row is valid, and they share a
bank. A row that still waits for its lines never holds back a fill beat.
Table 10 gives the outcome in each cycle for the fill queue's head beat and
the oldest waiting window row.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - case
     - fill beat
     - window row
   * - no shared bank, or the row still waits for its lines
     - written
     - read, if its lines are valid
   * - shared bank, fewer than three beats queued and fewer than three
       refusals of the head beat running
     - waits one cycle, one refusal counted
     - read
   * - shared bank, three or more beats queued or three refusals running
     - written
     - waits one cycle

The refusal count clears whenever a beat is written. ``rst_n`` clears it
together with the fill queue and every other core register.
``reg_rst_n`` alone leaves it and the fill queue unchanged.

The last row of Table 10 is never reached from the ports. A beat that
loses a conflict belongs to the row behind the one that is read, and that
row cannot be read before the beat is written, so no beat is refused twice
in a row and the fill queue never holds more than two beats. The
Sumbing-MC specification derives this in its section 5.6.

``axi_rready`` is a register. It is low in a cycle when, in the cycle
before, the beats in the fill queue, the beat in the capture register and
one more beat if ``axi_rready`` was high came to more than three. A
refused beat can leave two beats queued while the fabric sends beats back
to back, so ``axi_rready`` falls for a cycle at such times, although the
queue is never full. The ECO revision therefore guarantees that rule, in
place of the base revision's ``axi_rready`` high from the third edge after
the release of ``rst_n``. It also guarantees that every beat taken at the
port is written into its line exactly once and in order, and that the fill
queue never receives a beat while its four entries are full.

9.1 Metal-only revision
-----------------------

The metal-only revision is the ECO revision with one register bit added,
``STATUS`` bit 2 (``fill_first``), which brings back the base revision's
arbitration without a new base layer mask. The bit is a core register in
the ``clk`` domain and ``rst_n`` clears it. While it is clear, every rule of
section 9 holds as written. While it is set, the fill write wins every bank
conflict and the window row waits one cycle, as in the base revision. The
ports of section 1 are unchanged. Table 11 gives the outcome in each cycle, by the value of the bit in that
cycle.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - case
     - fill beat
     - window row
   * - no shared bank, or the row still waits for its lines
     - written
     - read, if its lines are valid
   * - shared bank, bit 2 clear
     - as Table 10
     - as Table 10
   * - shared bank, bit 2 set
     - written
     - waits one cycle

Bit 2 joins the forcing condition of Table 10, so while it is set no valid
beat is refused. The refusal count then never rises. A count left by
a beat refused in the cycle before the bit took effect clears in the bit's
first cycle, when that beat is written, and stays 0 until the bit is
cleared. The ECO revision's simulation assertion, which stops on a valid
beat refused while no read is granted, holds for either value.

A write to ``STATUS`` always loads bit 2 from ``reg_wdata`` bit 2, and
clears bit 0 only when ``reg_wdata`` bit 0 is 1. Bit 1 stays read-only. The
write does not drain the core, unlike one to ``LUMA_SIZE``, ``PITCH`` or a
slot register (section 4), so it is acknowledged as Table 5 gives while
blocks run. The bit is loaded at the ``clk`` edge after the one that raises
the core's acknowledge, and so holds the new value before ``reg_ack``
rises. A conflict in the cycle that ends with that edge is decided by the
old value, and every later conflict by the new one. Reads return the bit
in bit 2. ``STATUS`` reads 0x2 once the core is idle after a reset, because
the bit resets to 0, and 0x6 once it is idle with the bit set. ``rst_n``
clears the bit as it clears every other register (section 8), and
``reg_rst_n`` alone leaves it unchanged.

Software changes the bit by a read-modify-write. It reads ``STATUS``,
changes bit 2, and writes the word back with bit 0 written as 0, unless the
AXI error is meant to be cleared. Bit 0 written back as read would clear
an error recorded before the read. A write that is meant only to clear the
AXI error must carry the current value of bit 2, because every write to
``STATUS`` loads it.

The bit can be changed in any cycle while traffic runs, and no fill beat or
window read is lost, repeated or reordered. The arbiter's grants are
combinational from the bit, the head beat, the head row and the two counts
in the cycle of the request, and the fill queue, the row queue and the bank
enables all act on the same grants in that cycle. A refused beat or row
stays at the head of its queue and is requested again in the next cycle.
The bit changes only at a ``clk`` edge, so a change decides only who wins
the conflicts that follow it. A beat is refused only while the bit is
clear, and section 9's argument then holds unchanged, so for any sequence
of values the fill queue holds at most two beats and the refusal count
never passes 1.

``axi_rready`` keeps the rule of section 9. It is low in a cycle only when
a beat was refused two cycles before, because a cycle with no refusal
cannot leave two beats queued with a third in capture while ``axi_rready``
is high. It is therefore high from the third ``clk`` cycle after the edge
that sets the bit, for as long as the bit stays set. When the bit is set
by a write acknowledged before the first descriptor after the release of
``rst_n``, the descriptor, AXI and prediction ports behave exactly as in
the base revision, cycle for cycle.

The change is made in metal with spare cells. The bit is the spare scan
flop beside ``mc_bank_arb``, clocked by ``clk``. It has no asynchronous
reset, so its reset is synchronous and is formed in its data input like
that of the other core registers. Table 12 gives the cells, thirteen gates
and the flop.

==========  =====  ===========================================================
cell        count  function
==========  =====  ===========================================================
scan flop   1      ``fill_first``, clocked by ``clk``, output inverted
OR2         1      write strobe or page select, both active low
NOR2        1      ``STATUS`` write, from the OR2 and the word select
BUFx6f      1      ``STATUS`` write, driven to the flop beside ``mc_bank_arb``
NOR2        1      ``STATUS`` read, from the page and word selects
AO22        1      bit into read data bit 2 under the ``STATUS`` read, with
                   the old read data bit 2 on both inputs of the second pair
inverter    1      the bit, from the flop's inverted output
BUFx6f      1      the bit, driven to the read multiplexer in ``mc_regs``
inverter    1      ``STATUS`` write, inverted
AO22        1      hold, or load from write data bit 2
NAND2       1      synchronous reset, with ``rst_n``
inverter    1      synchronous reset, output to the flop
BUFx6f      1      fill count's top bit, driven from beside ``mc_fill_q`` to
                   the NOR2
NOR2        1      fill count's top bit and the bit both clear, for the forcing
                   term
==========  =====  ===========================================================

The write strobe, the page select and the word select are the inputs of the
clear of ``STATUS`` bit 0, all active low. The netlist has no ``STATUS``
select of its own, so the OR2 and the two NOR2 form it. In the ECO
revision's netlist the forcing term is not one net. Each of its four
consumers ANDs three inverted terms: the fill count's top bit clear (an
inverter of that bit), its two low bits not both set, and the refusal
count below 3. The NOR2 of the count's top bit and the bit takes the
inverter's place at all four, so the bit adds no gate in series with the
conflict. That input had the most slack of the three, +55.5 ps at SS in
run r16's ECO revision. The top bit comes from a small inverter in
``mc_fill_q``, and with the NOR2 alone that path missed by 84.6 ps in run r16, so a
strong buffer beside ``mc_fill_q`` drives the long wire to the NOR2. The
old inverter, left without loads, has its input tied low. The old read
data bit 2 is 0 whenever ``STATUS`` is selected, so the AO22 passes it
unchanged for every other address.
