==========================================
Sumbing-MC specification
==========================================

Sumbing-MC is the motion-compensation pipe of an AV1 decoder core. It takes
inter-block descriptors, fetches reference samples through its own tile cache
over a 256-bit AXI4 read port, interpolates each reference with the separable
8-tap filters of AV1, averages, weights or blends the two references of a
compound block, clips, and sends four 10-bit samples a cycle to
reconstruction. The order is always interpolate, then weight or blend, then
clip. Two copies of the block, one in each decoder core, together decode
8K60 10-bit 4:2:0.

The block is hardened flat as one level, ``sumbing_mc``, in ASAP7. It
contains 13 SRAM macros and about 50,000 standard cells, and runs at
1,188 MHz, twice the 4K60 pixel clock. The parameter ``LANES`` sets the
number of filter lanes and with it the size of the datapath. Four lanes are
planned, and every figure below is for ``LANES`` = 4 unless another value is
named. Values of 4 to 6 are accepted.

1 Function
==========

A descriptor describes one prediction block of one plane, with one or two
references. For each reference the block reads a window of reference samples
around the motion vector's integer position, filters it horizontally into
16-bit intermediates and then vertically. A single-reference block is
rounded and clipped at once. For a compound block the vertical output of
reference 0 is kept in the prediction buffer until reference 1 reaches the
same sample, and the blender then averages the two, weights them by frame
distance, or blends them with a wedge or difference-weighted mask. Every
output sample is clipped to 0 to 1,023 as the last step.

Reference pictures are stored in memory as tiles of 24 x 8 samples. The
cache holds 64 such tiles. A miss is fetched as one AXI4 burst while the
scheduler goes on looking up the rows behind it, so fills overlap with
lookups. At most four fills are outstanding at once, as section 5.4
explains.

The ports, the descriptor fields, the memory layout, the output order, the
registers and the outcome wherever requests meet are specified in the
Sumbing-MC interface document, sections 1 to 9. They are not repeated here.

2 Interfaces
============

Each interface has its own port prefix and die edge. Budgets are external
delays in the ``func`` mode, counted from the mean clock arrival at the
block's registers, with a minimum of 0. Table 1 gives them.

=================  ==========  ===========  =====  ================
interface          prefix      clock        edge   budget each way
=================  ==========  ===========  =====  ================
descriptors        ``desc_``   ``clk``      west   300 ps
AXI4 read master   ``axi_``    ``clk``      north  460 ps
predictions        ``pred_``   ``clk``      east   340 ps
registers          ``reg_``    ``reg_clk``  south  1,600 ps
clocks, resets     none                     south
and test
=================  ==========  ===========  =====  ================

Every input is registered at its edge, except the ready inputs
``axi_arready`` and ``pred_ready``. These drive the load enables of their own
output registers directly, so that an accepted AR or prediction beat is
replaced at the same edge. Every output leaves a register, except the
constant AR fields (``axi_araddr[7:0]``, ``axi_arlen``, ``axi_arsize`` and
``axi_arburst``), which are tied. The handshake
outputs ``desc_ready``, ``axi_arvalid``, ``axi_rready`` and ``pred_valid``
are also gated by the ``rst_n`` pin, and ``reg_ack`` by the ``reg_rst_n``
pin, so each falls as soon as the reset of its own domain is asserted
(section 10).

3 Units and pipeline
====================

The block is divided into the units of Table 2. The
cell counts are first estimates at ``LANES`` = 4. They add to the planned
size, and the first synthesis replaces them with counts by unit.

======================  ========================================  ==============================================  ==========
unit                    modules                                   function                                        est. cells
======================  ========================================  ==============================================  ==========
descriptor intake       ``mc_desc_in``                            skid buffer, decode, clamp limits, footprint    2,000
scheduler               ``mc_sched``                              walks strips row by row ahead of the window     2,500
tag array               ``mc_tags``                               64 entries in flops, two lookups a cycle,       5,500
                                                                  pins, LRU
AXI read master         ``mc_axi_rd``                             miss registers, request queue, AR issue,        2,500
                                                                  ID table, R capture
fill queue              ``mc_fill_q``                             shift queue of four 256-bit beats with bank     2,000
                                                                  addresses
bank arbiter            ``mc_bank_arb``                           fill against read, enables and addresses        1,500
window                  ``mc_window``                             bank select, rotation, edge replication         3,000
interpolator            ``mc_interp``, ``mc_hfilter``,            ``LANES`` horizontal and vertical 8-tap          20,000
                        ``mc_vfilter``                            filters, eight-row history per strip
prediction buffer       ``mc_predbuf``                            reference 0 of a compound block, up to 64x64    800
mask unit               ``mc_mask``                               wedge and difference masks, luma mask store     4,000
blender                 ``mc_blend``                              average, weight, blend, round, clip, queue      5,000
registers               ``mc_regs``, ``mc_reg_cdc``               register file and handshake crossing            2,000
total                                                                                                             50,800
======================  ========================================  ==============================================  ==========

3.1 Strips and windows
----------------------

A block is processed in vertical strips ``LANES`` output columns wide, from
left to right, reference 0 before reference 1. Each cycle the window register
holds ``LANES`` + 7 consecutive samples of one reference row. The horizontal
lanes turn it into ``LANES`` intermediates of 16 bits. The vertical lanes keep
the last eight intermediate rows of the strip and give one row of outputs a
cycle from the eighth row on. A strip covers ``h`` + 7 reference rows, from
three above the block's integer position to four below its last row, and
every strip takes that many cycles whatever its phase.

Reference 0 of a compound block goes whole into the prediction buffer.
Reference 1 then meets it in the blender, sample for sample in the same
order. A single-reference block bypasses the buffer. Predictions leave in the
order given in the interface document, section 3.

The scheduler walks each strip row by row ahead of the window, looking up the
tiles of one row a cycle. A row enters the window as soon as its lines are
known and filled, so at four lanes the rows of one strip, the strips of one
block and successive blocks follow each other with no bubble on cache hits.
At five and six lanes the output port and the mask store add bubbles, as
section 8 describes. Two strips can be in the walker and the window at
once, each with its own pin set in the tag array.

3.2 One-cycle paths
-------------------

Two paths are one cycle by design, and their budgets are given in section 13.

1. SRAM read, bank select and rotation into the window register.
2. Tag lookup with allocation. The two tiles that a window row can touch are
   looked up together, and a miss writes its new tag, marked as filling, in
   the cycle of the lookup, because the next row may hit the same line. The
   set indices and each set's victim ways are registered a cycle before the
   lookup. Besides the tags, the lookup result loads the pins, the line
   states and the row queue at its own edge. The row registers advance on
   every lookup whatever its result, and the age bits and the request queue
   take the registered result a cycle later (sections 5.2 to 5.4).

Every other path is pipelined to the same standard.

4 AV1 arithmetic
================

.. include:: arithmetic.rst

5 Reference cache
=================

5.1 Lines, sets and banks
-------------------------

A cache line is one tile of 24 x 8 samples, 256 bytes. It is fetched as one
INCR burst of eight 32-byte beats, one tile row a beat. A 64-bit word holds
six samples, sample ``k`` in bits 10k+9 to 10k, with bits 63 to 60 zero, so a
tile row is four words. The 64 lines take 64 x 8 x 4 = 2,048 words, which is
exactly the eight banks of 256 words.

The cache is four-way set associative with 16 sets. Table 3 gives how a tile
at tile coordinates (``tx``, ``ty``) and word column ``c`` of the tile
(0 to 3) is placed.

==================  =================================================================
item                value
==================  =================================================================
set                 {``ty[1:0]``, ``tx[1:0]``}
tag (20 bits)       {slot[2:0], plane[1:0], ``tx[8:2]``, ``ty[9:2]``}
bank                4 ``tx[0]`` + ``c``
word address        {``ty[1:0]``, ``tx[1]``, way[1:0], row[2:0]}, 8 bits
fill beat           word ``j`` of the beat to bank ``j`` (even ``tx``) or ``j`` + 4 (odd)
==================  =================================================================

The tiles of even and odd tile columns use the two halves of the banks.
Three consecutive word columns therefore always lie in three different banks,
within one tile or across the boundary of two. A window of ``LANES`` + 7
samples spans at most three words (13 samples starting at the last sample of
a word take 1 + 6 + 6), so every window row reads in one cycle for every
``LANES`` from 4 to 6. A fill beat writes four banks of one half at one
address.

5.2 Lookup and allocation
-------------------------

The scheduler looks up one window row's tiles a cycle. A row touches one
tile, or two adjacent tiles in one tile row. Adjacent tiles differ in
``tx[1:0]`` and so in their set, and the two four-way compares run side by
side. A lookup matches a line that is valid or still filling.

A miss allocates the least recently used way of its set whose pin count is
zero, writes the new tag marked as filling, and queues the fill. The victim
ways are chosen a cycle ahead, for the four sets of the tile row that the
next lookup will touch, as the oldest and second oldest unpinned way of each
set. The choice is made from the pins and age bits at the start of that
cycle, so it does not see the pins set by the lookup made in the same cycle.
The next lookup therefore compares the oldest way of each of its sets with
the way that each tile of the lookup before it used in that set, whether
that tile hit or allocated. When they are equal, the second oldest is taken,
and otherwise the oldest. The lookup before pins at most one way of a set,
because its two tiles lie in different sets, and nothing else pins a way, so
the way taken is always unpinned. That bypass lets a lookup follow an
allocation in its own set with no idle cycle. A way unpinned in the cycle of
the choice still counts as pinned and is offered from the next choice on.

The order of the ways in each set is kept as six pairwise age bits. Every
lookup that completes makes its way the newest, at the edge after the lookup
and from the registered result. The victim choice made in between is not
affected by the late update, because the way is pinned by then and pinned
ways take no part in the ranking. The way stays pinned for that cycle,
because a strip unpins only when the bank read of its last row is granted,
which is at the earliest in the cycle after that row's lookup, and its pins
are cleared at the end of that cycle.

Lines are pinned strip by strip. A lookup sets the line's pin bit of the
strip that made it, and the strip's pin bits are cleared together in the
cycle in which the bank read of its last row is granted. A pinned line is
never chosen as a victim.

5.3 Stall and capacity
----------------------

The walker makes no lookup while two looked-up rows are already waiting for
their lines, or while the fill request queue lacks space for two more
misses (section 5.4). A lookup that is made does not complete when either
of the following holds:

- a missing tile finds all four ways of its set pinned
- a missing tile's oldest unpinned way was taken by the lookup before, and
  its set has no second unpinned way

The row registers advance on every lookup, before its result is known, so
that the tag compare drives none of their enables. A held copy keeps the row
in lookup. A lookup that does not complete is replayed from that copy in the
idle cycle after it, in which the victim ways of its tile row are chosen
again, and the row is looked up once more in the following cycle.

A strip enters the row registers in the cycle of the lookup ahead of it.
The entry is confirmed in the next cycle, unless that lookup is replayed, in
which case the entry is withdrawn and made again. In the confirming cycle
the descriptor of a new block is taken from the intake, the strip is given
one of the two strip slots, which is marked busy, and the strip cursor
moves on.

One strip needs at most 2 x 10 lines. A window row touches at most two tile
columns, and ``h`` + 7 rows (at most 71) span at most ten tile rows. Ten
consecutive tile rows give each value of ``ty[1:0]`` at most three times, so a
strip needs at most three ways of any set and can always be served alone. A
strip is looked up whole before the next strip's first lookup, and a strip
that has been looked up needs nothing more from the tag array. A stalled
lookup therefore always ends when the strip ahead of it leaves the window.

5.4 Fills
---------

The misses of a lookup are registered and pushed into a four-entry request
queue in the next cycle, up to two a cycle. A lookup is made only while the
queue, counting the misses still in the miss registers, has at least two
free entries after the current cycle's pushes and pop. The AXI read master
takes the requests in queue order, turns each into an AR with the lowest
free ID, and keeps the line's entry for that ID in its ID table. The tile
address needs ``ty`` times the pitch, which is formed two pitch bits a
cycle, so an AR leaves at most every seven cycles. That is still faster
than the eight beats of each fill. Beats of different IDs may interleave.
The ID table counts the beats of each ID, and the count gives the tile row
of each beat. Each captured beat enters the fill queue of four entries with
its line and row. The fill queue is a shift queue whose head entry is a
register, so the bank arbiter and the tag array see the head beat straight
from flops. ``axi_rready`` is set from the fill queue as rule 13 of section
6 gives, and in the base revision it is high in every cycle once the core
is out of reset, because the fill queue never holds more than one beat.

The AXI ID field allows 16 fills, but at most four are outstanding. A line
that is queued or filling was allocated by a looked-up row, and that row
waits in the two-row queue until all of its lines are valid. A row touches
at most two tiles, so the two rows hold at most four such lines. An ID is
freed before its line becomes valid, so at most four IDs are busy, and the
lowest-free rule uses only IDs 0 to 3.

A line becomes valid at the edge that writes its eighth beat into the banks,
not when that beat is captured. A row waiting for the line is read after
that edge. In the base revision a fill write wins every bank conflict, and
the window row that lost waits one cycle. The fill queue then never holds
more than one beat. In the ECO revision a filter read wins, as section 5.6
gives.

5.5 Errors and invalidation
---------------------------

A response other than OKAY fills the line as received and sets the sticky
``STATUS`` bit 0. The line is marked failed when its last beat is written
into the banks, not when the bad beat is captured. It stays valid while it
is pinned, and is invalidated when its last user unpins it, so the next
lookup of that tile fetches it again.

A write to a reference slot's base registers invalidates every line of that
slot, and a write of 1 to ``CONTROL`` bit 0 invalidates the whole cache. A
write to ``PITCH`` invalidates the whole cache as well, because the pitch
enters every tile address and the tag does not hold it. Each of these
writes waits, with ``reg_ack`` and ``desc_ready`` low, until no block is in
flight and no fill is outstanding, and until that has held for 16
consecutive cycles. The valid bits are then cleared and the access is
acknowledged. A write to ``LUMA_SIZE`` waits in the same way and clears no
valid bit. The plane size only sets the clamp limits, which a block takes at
decode, and a line holds a tile of memory whatever the size.

The 16 cycles cover a window row that sits in the registers between two
units whose idle flags are registered. The run of idle cycles is counted at
all times, so a write that reaches an idle core waits one cycle only. The
descriptor intake derives its clamp constants from ``LUMA_SIZE`` through
two register stages, so ``desc_ready`` stays low for one cycle after the
register is written. The idle condition is the one that ``STATUS`` bit 1
reports, and the interface document, section 4, gives it together with the
edges at which ``desc_ready`` falls and rises.

5.6 Bank arbitration in the ECO revision
----------------------------------------

The ECO revision changes ``mc_bank_arb`` alone, by about 60 gates and a
two-bit loss count. A conflict exists when the head row of the row queue
requests its read (``read_valid``, every line valid and a window credit
free) and one of the banks that it reads is among the four banks of the
fill queue's head beat. On a conflict the read is granted and the beat
waits, unless the fill queue holds three or more beats or the loss count is
3, in which case the beat is written and the row waits. The loss count
counts the cycles in which a valid beat is refused, which happens only
when a read is granted over it. It saturates at 3 and clears in every cycle
in which a beat is written. The grant reaches the fill queue's shift, load
and count and the ``fill_done`` of the tag array and the row queue, so a
refused beat stays at the head and its line is not marked written.

The scheduler sets ``read_enable`` from the head row's banks whether or not
the row can read, so the conflict must include ``read_valid``. Taken from
``read_enable`` alone, it would let a head row that waits for a line refuse
that line's own beats with no read made. On a cold miss the fill queue
would then reach three beats and ``axi_rready`` would fall before any row
was read. An assertion in ``mc_bank_arb`` stops a simulation in which a
valid beat is refused while no read is granted.

Neither forced-write term is reached from the ports. A line that is queued
or filling was allocated by a looked-up row, which stays in the two-row
queue until the line is valid (section 5.4). A read wins only for the head
row with all its lines valid, so the beat that loses belongs to a line of
the second row. That row is the head in the next cycle and cannot read
until the beat is written, so the beat is written then, and the loss count
never passes 1. The next loss needs a beat of a line allocated by a row
looked up after the first loss. The miss register, the request queue, the
six-cycle address stage and the capture register put at least ten cycles
between that lookup and the beat's entry into the fill queue. Within four
cycles of a loss the queue is back to one beat, because the fill wins in
every one of them and ``axi_rready`` leaves a gap in the beats as soon as
two are queued with a third in capture (rule 13 of section 6). The queue
therefore holds at most two beats. Both terms stay as a guard, and a
module-level bench of the arbiter and the fill queue drives them.

``axi_rready`` keeps rule 13, so it falls for a cycle when a loss leaves two
beats queued while the fabric sends beats back to back. The ECO revision
guarantees rule 13 at the port, and that every beat taken is written into
its line exactly once and in order, with no beat pushed into a full queue.
It does not keep the base revision's ``axi_rready`` high from the third
``clk`` edge after the release of ``rst_n``.

``rst_n`` clears the loss count with every other core register.
``reg_rst_n`` alone leaves it unchanged, as it leaves the fill queue.

6 Cache protocol model
======================

.. include:: cache_protocol.rst

7 Edge clamping
===============

AV1 replaces every reference sample outside the plane by the nearest edge
sample, tap by tap, as stated in section 4. The hardware reaches the same
result in three steps, so that no window ever needs a row or word that lies
outside the plane.

1. Each window row's ``y`` is clamped to [0, H−1] before it is split into tile
   row and row within the tile. A block at ``y`` = 0 whose vector points
   above the plane reads row 0 for every row above it.
2. The window's first ``x`` is clamped to [−(``LANES`` + 6), W−1]. A window
   starting at −(``LANES`` + 6) still ends at sample 0, and a window starting
   at W−1 begins with the last sample, so the words read always hold the
   edge sample. Words wholly left of 0 or right of the edge word are not
   read.
3. The replication stage after the window register repeats sample 0 into
   every position left of 0, and sample W−1 into every position right of
   W−1.

W and H are the luma sizes from ``LUMA_SIZE``, and a chroma plane uses
(W + 1) >> 1 and (H + 1) >> 1. Samples that memory holds beyond W−1 or H−1,
inside the last tile column or row, are never used. The clamp limits are
computed when a descriptor is decoded and carried with each strip.

The clamps also keep every fetch inside the plane. A window row is looked
up only for the tiles of the words that it reads, and a word is read only
when it holds a sample in [0, W−1]. A row that starts left of sample 0 reads
tile 0 alone, and the tile to the right of the row's first tile is looked up
only when one of its words is read. Its tile column is then at most
ceil(W / 24) − 1, and the clamped ``y`` keeps the tile row within
0 to ceil(H / 8) − 1. A tile outside those ranges is never looked up,
allocated, pinned or fetched. The words of such a tile lie wholly outside
the plane, so the positions they would fill are replaced by step 3 and no
output sample depends on them.

8 Throughput and latency
========================

A reference takes ceil(``w`` / ``LANES``) x (``h`` + 7) cycles on cache
hits. The predictions of a compound block leave during reference 1, four
samples a cycle, so a compound block takes the cycles of reference 0 plus
the larger of the cycles of reference 1 and its output beats. At four lanes
the filters are always the slower. Table 4 gives the figures at four lanes,
derived from that rule.

==========  ==========  ============  =============
block       references  LANES 4       output beats
==========  ==========  ============  =============
4x4         1           11            4
8x8         1           30            16
8x8         2           60            16
16x16       2           184           64
32x32       2           624           256
64x64       2           2,272         1,024
==========  ==========  ============  =============

A 16x16 compound luma block with fractional vectors takes 2 x 4 x 23 = 184
cycles at four lanes, which is the throughput target. The figure needs no
bubble between strips, references or blocks, which is why the scheduler
walks ahead of the window.

At five and six lanes a strip wider than four columns makes ``LANES``
samples a row, more than the four that the port sends a cycle. The output
queue holds twelve beats, which is only the credit of the rows in the
eleven-cycle pipe, so it cannot even out the strips of a block. The intake
therefore takes an output row of a wide strip only while the output queue
has room for it, and such a strip takes at most 7 + ``h`` x ``LANES`` / 4
cycles. Strips of reference 0 of a compound block, and strips of four
columns or fewer, keep ``h`` + 7. For a 16x16 compound block the bound gives
92 + 3 x 27 + 23 = 196 cycles at five lanes and 69 + 2 x 31 + 23 = 154 at
six (derived). The testbench's ``workload`` run measured the same 196 and
154 in scratch builds at ``LANES`` 5 and 6, which are not kept as recorded
runs.

A hitting descriptor loads its first window within six cycles of its
acceptance, when no strip is ahead of it, and rows then follow one a cycle.
The first prediction beat of a single-reference block follows from the
stages of the datapath. Table 5 gives the edges, counted from the edge that
accepts the descriptor, with ``pred_ready`` high.

=====  ====================================================================
edge   step
=====  ====================================================================
0      descriptor taken into the intake
1      fields decoded and registered (positions, clamp limits, strips, and
       the tile column bits of the first row's set indices)
2      first row's tile coordinates, set indices and victim ways registered
3      both tiles looked up, and the row's bank addresses registered
4      banks read
5      rotated row 0 loaded into the window register
12     row 7, the first that gives outputs, in the window register
13     row 7 taken by the filters (stage 0)
17     vertical result of row 7 (stage 4)
21     blended, rounded and clipped samples (stage 8)
22     beat written into the output queue
23     beat loaded into the port register, ``pred_valid`` high
24     first beat taken
=====  ====================================================================

The first-beat latency derived from the stages is therefore 24 cycles. A
compound block adds the cycles of reference 0, 92 for a 16x16 block. The
testbench's ``latency`` run measures it as ``first_beat_latency`` over blocks
at every alignment of ``x`` to the tile.

Every output row follows the same stages, so with ``pred_ready`` high the
beat of a row accepted by the filters at edge ``n`` is taken at edge
``n`` + 11. The block-done pulse (``blk_done``), which counts ``BLOCKS``,
is high in the cycle after the edge that takes a block's last beat.

At five and six lanes the intake also leaves one idle cycle after every
fourth luma output row, or every second chroma row, of reference 1 of a
wedge or difference-weighted block, so that the mask store can take the
words that a strip straddles. Such blocks take correspondingly longer than
the rule above gives.

9 Memories
==========

All SRAMs stand behind the wrappers ``mc_sram_256x64`` and
``mc_sram_256x128``. Read data is undefined in a cycle after one without a
read, so every read is captured in the next cycle. The macros have no write
mask, and every write is a whole word. Table 6 lists the stores.

==================  ===================  =====  ============================  =======================================
store               macro                count  instances                     word
==================  ===================  =====  ============================  =======================================
reference banks     ``fakeram_256x64``   8      ``u_bank0`` to ``u_bank7``    six 10-bit samples of one tile row
prediction buffer   ``fakeram_256x64``   4      ``u_buf0`` to ``u_buf3``      four 16-bit intermediates of a column
luma mask store     ``fakeram_256x128``  1      ``u_mask_store``              a 4x4 block of 8-bit luma mask values
==================  ===================  =====  ============================  =======================================

A prediction buffer word holds output rows 4g to 4g+3 of one column, row 4g
in the low bits, in the stored form of section 4. Column ``c`` lives in
macro ``c`` mod 4 at address {``c[5:2]``, ``g``}. Each lane collects the
rows of a word in a staging register and writes whole words. A 64x64 block
therefore takes exactly 4,096 / 4 = 1,024 words, the four macros of 256
words, for every ``LANES`` from 4 to 6. A layout by strip rows would need
more words at five or six lanes, and packing across strips would overwrite
samples, because the macros have no write mask.

Counted in the stages of the row pipeline, lanes 0 to 3 read at stage 1 and
write at stage 4. Lanes 4 and 5 share the macros of lanes 0 and 1, so they
read one stage earlier, at stage 0, and write one stage later, at stage 5.
Writes are made only during reference 0 and reads only during reference 1,
and both only for rows 7 and on of a strip. The seven leading rows of a
strip therefore stand between the last write of reference 0 and the first
read of reference 1, and between the last read of one block and the first
write of the next, so a read and a write never meet in one macro.

The luma mask store holds 4,096 mask values, one 64x64 luma block, as 256
words. A word is a 4x4 block of values, value (y, x) in bits 8(4y+x)+7 to
8(4y+x), at address {block row, block column}. A chroma block reads the
words of its luma row pair ahead of use and reduces each to the four 2x2
sums that its subsampled mask needs.

The 256x64 macro is 16.72 x 42.00 um and the 256x128 is 16.72 x 84.00 um,
9,831 um² for all 13. All signal pins are on the west edge on M4, and M1 to
M4 are obstructed over the macro. The Liberty view is typical only (218 ps
clock to output, 50 ps setup and hold). Sign-off derates it by 10%, and every
timing or power figure that rests on it is an estimate.

10 Clocks, resets and modes
===========================

The two clocks are asynchronous to each other. Uncertainty is 25 ps for
setup and 8 ps for hold in every mode. Setup is signed off at SS (0.63 V,
100 °C) and hold at SS and FF, with 5% OCV. Table 7 gives the clocks.

=============  =====================  ===========  =======================================
clock          ``func`` period        ``shift``    registers
                                      period
=============  =====================  ===========  =======================================
``clk``        841.75 ps (1,188 MHz)  10 ns        all but the register port's own
``reg_clk``    4.000 ns (250 MHz)     10 ns        request capture, read data, acknowledge
=============  =====================  ===========  =======================================

The register file lives in the ``clk`` domain. Only the request and the
acknowledge cross, each as a level through a two-flop synchroniser behind
the ``mc_sync`` wrapper. Address, write flag and write data are held on the
``reg_clk`` side from before the request rises until the port is idle, and
read data is held on the ``clk`` side while the acknowledge is high, so both
cross as qualified data.

Each domain has a reset synchroniser behind ``mc_reset_sync``, with
asynchronous assert and synchronous release. Its two flops keep their
asynchronous clear and are not scanned. Every other flop has a synchronous
reset or none, because no ASAP7 scan flop has an asynchronous reset. In
``test_mode`` the synchronisers are bypassed so that both resets are
controlled from their pins.

The handshake outputs are gated by the reset pins themselves, not by the
synchronised resets. ``desc_ready``, ``axi_arvalid``, ``axi_rready`` and
``pred_valid`` are gated by ``rst_n``, and ``reg_ack`` by ``reg_rst_n``
alone. The registers behind them are low for two edges after a release, so
the pin gives the same behaviour at the ports and needs no path across the
die from the synchroniser. ``rst_n`` must not gate ``reg_ack``. It would
lower the acknowledge before ``reg_req`` at an arbitrary point of the
``reg_clk`` cycle and raise it again on release. Each reset must be held
low for the minimum time given in the interface document, section 8.

A reset of one domain alone has the following effect. No port accepts a
transfer while the logic behind it is in reset.

- ``rst_n`` ends every block in flight and returns the register file and the
  cache to their reset values. ``desc_ready``, ``axi_arvalid``,
  ``axi_rready`` and ``pred_valid`` are low from the moment it is
  asserted. AXI4 requires ARESETn to span master and interconnect, so
  ``rst_n`` must also reset the fabric port, and no read is outstanding
  across it. The register port's own logic keeps its handshake. The core
  takes no request while it is in reset, and a request that it had taken
  but not yet acknowledged is still high on the register side, so it is
  taken again after the release. The request level falls at the
  ``reg_clk`` edge that sees the acknowledge, so an access already
  acknowledged is never taken again. The interface document, section 8,
  gives the outcome at each phase of the handshake.
- ``reg_rst_n`` returns the handshake to idle and keeps the register file.
  An access already taken by the core completes in the core. When the
  request falls under it, the core finishes it without an acknowledge, so
  that a new request is never answered by the old access, and takes the
  next request only after it. After the reset the register side starts no
  request until the core's acknowledge has fallen, and it waits three
  ``reg_clk`` cycles after its reset for that reason. An acknowledge of the
  old access falls at most four ``clk`` cycles after the first ``reg_clk``
  edge of the reset, because the request level falls at that edge and
  takes up to three ``clk`` edges through its synchroniser. With the
  minimum reset width and the two-edge release, the wait samples the
  acknowledge at least seven ``reg_clk`` cycles after that edge. The wait is
  therefore enough while four ``clk`` periods are shorter than seven
  ``reg_clk`` periods, that is, while ``clk`` runs at more than 4/7 of the
  frequency of ``reg_clk``. At the specified clocks that is 3.4 ns against
  28 ns. The same margin keeps the request level low for many ``clk``
  cycles, so the core always sees it fall and finishes the old access
  without an acknowledge.

The ``shift`` mode has ``scan_en`` and ``test_mode`` high and both clocks at
100 MHz. Every flop except the two flops of each ``mc_reset_sync`` is an
ASAP7 scan flop (``SDFHx1``, or a larger size after repair) on one of
sixteen chains, which run from ``scan_in[n]`` to ``scan_out[n]``. The
chains are stitched after global placement, so that they follow the
placement, and obey the following rules.

- No chain mixes clock domains. A flop's domain is found by tracing its
  clock pin back through buffers, inverters and clock gates to ``clk`` or
  ``reg_clk``. A falling-edge flop, or a clock from any other source,
  stops the stitch.
- Chain 15 holds every ``reg_clk`` flop (86 at the first stitch).
- Chains 0 to 14 hold the ``clk`` flops, cut by position into fifteen
  north-south columns of the core, numbered from west to east. Their
  lengths differ by at most one (673 or 674 at the first stitch, about 670
  rather than the 600 first estimated). The two flops of the ECO
  revision's loss count join two chains of 673, one each, so the lengths
  still differ by at most one.
- Each chain is ordered in an even number of north-south strips about 3 um
  wide, so that it starts and ends at the south end of its column, near
  the scan pins.
- The second stage of each ``mc_sync`` follows its first stage directly in
  the chain, so that the first stage drives nothing but its own second
  stage and no chain ends on a first stage. A first stage that drives
  ``scan_out`` fails the crossing check after layout.
- ``scan_out[n]`` is driven by the output of the last flop of chain ``n``,
  and the tie of the RTL is removed.

The ``SDFH`` flops have only an inverted output, so every stage inverts.
In a chain of L flops, the bit at ``scan_in[n]`` before clock edge k
appears at ``scan_out[n]`` after edge k + L − 1, inverted when L is odd.
The stitch writes a chain map (chain, position and instance of every flop)
beside the placed database, and the scan shift simulation takes the chain
lengths from it.

11 Floorplan
============

11.1 Outline
------------

The macros take 9,831 um². The plan estimated 7,000 um² of standard cells,
which at 50% starting utilization, counted as synthesized cell area plus
macro area over the core area, gives a 4:3 core of 212 x 159 um. The first
synthesis (run r01) gave 10,441 um² of cells, so the core needs
(10,441 + 9,831) / 0.5 = 40,545 um², and a 4:3 rectangle of that area is
232.5 x 174.4 um. The flow sets the core to 232.47 x 174.42 um (4,305 sites
by 646 rows) inside a 2.16 um margin. The outline stays fixed from that
synthesis.

With the outline and the macros fixed, the starting utilization moves only
with the synthesized cell area. It is held to 48 to 52%, which is 811 um²
of cells either way, about 8% of the first synthesis. The synthesized area
has moved 1.4% since then (10,441 to 10,299 um²), and the ECO adds at most
300 cells, so a figure outside the band means a change of the design that
needs a new outline. The core's aspect ratio is held to within 5% of 4:3
(1.267 to 1.400). At a fixed area that moves each side by about 2.5%, up
to 6 um of width and 4.5 um of height, which the 15.4 um that the south
band has beyond the plan's stack can absorb.

11.2 Bands
----------

The floorplan follows the data flow from west and north to east. The bands
are stacked from north to south as Table 8 gives, halos included. The plan's
159 um stack is kept, and the south band takes the 15.4 um that the larger
outline adds.

=======================================================================  ==============
band                                                                     height
=======================================================================  ==============
AXI capture, ID table, fill queue                                        12 um
halo, reference banks, halo                                              2 + 42 + 2 um
bank arbiter, window rotation, edge replication                          15 um
interpolator over the prediction buffer, beside the mask store and halo  101.4 um
total                                                                    174.4 um
=======================================================================  ==============

The scheduler, tag array, descriptor intake and registers stand in the west
of the south band, the interpolator lanes across its middle, and the
blender, mask logic and output queue in its east.

::

                 north: axi_ar* (west half), axi_r* (across)
      +------------------------------------------------------------------+
      | AXI capture, ID table, fill queue                       (12 um)  |
      | [B0 B4] [B1 B5] [B2 B6] [B3 B7]   reference banks        (42 um)  |
      | bank arbiter, window rotation, edge replication         (15 um)  |
    W | scheduler,   | interpolator lanes, H then V            | blender, | E
      | tag array,   |                                         | mask     |
      | desc intake  |                                         | logic,   |
      |--------------|   [P0 P1]  clk  [P2 P3] [M]             | output   |
      | registers    |   prediction buffer, mask store         | queue    |
      +------------------------------------------------------------------+
                 south: reg_* (west), clk (middle), rst_n and scan (east)

11.3 Macros
-----------

The eight reference banks stand in one row under the AXI band. Banks ``j``
and ``j`` + 4 face each other across a 10 um channel, and the four pairs
stand back to back, 4 x (2 x 16.72 + 10) = 173.8 um in all, centred on the
core. The two banks of a pair take the same fill word, since word ``j`` of a
beat goes to bank ``j`` or ``j`` + 4. The prediction buffer stands on the
south edge as two facing pairs either side of an 18 um gap at the middle,
where the clock enters. The mask store stands back to back with ``u_buf3``,
flush with the south edge, with its pins facing the mask logic to the east.
Table 9 gives the orientations. Only R0 and MY are used, so every pin edge
faces west or east.

======================================================  ===========  ====================
macros                                                  orientation  pins face
======================================================  ===========  ====================
``u_bank0`` to ``u_bank3``, ``u_buf0``, ``u_buf2``      MY           east, into channel
``u_bank4`` to ``u_bank7``, ``u_buf1``, ``u_buf3``      R0           west, into channel
``u_mask_store``                                        MY           east, to mask logic
======================================================  ===========  ====================

Each bank channel carries the pair's fill word down from the north and both
banks' read data south into the rotation band, with addresses and enables.
That is about 212 vertical nets against about 640 vertical tracks in 10 um on
M3, M5 and M7 (pitches 36, 48 and 64 nm), a third of the capacity. The
rotation is an AND-OR select spread along the band, so three 60-bit words
(180 bits) run to the middle instead of 512.

Every macro keeps a 2 um halo. Each channel mouth gets a soft placement
blockage 4 um deep, so that cells do not crowd the point where the wires turn
into the channel. ``mc_bank_arb`` is held in a region in the middle of the
rotation band, at least 20 um wide, under a partial blockage of 80% density.
About a fifth of that area stays free for the arbitration change of the ECO,
and the arbiter's paths into the SRAM enables and addresses keep at least
60 ps of setup slack in the base revision. The ECO's grant also reaches the
fill queue's enables and, through ``fill_done``, the tag array's line valid
flags and the row queue's ready flags. The flow keeps room on those paths
with the margins listed under Flow constraints in the constraints document.

11.4 Pins
---------

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. Table 10 gives them by edge.

=====  ================================================================  =====  ================================
edge   signals                                                           pins   placed
=====  ================================================================  =====  ================================
west   ``desc_*``                                                        130    whole edge
north  ``axi_ar*``                                                       59     west half
north  ``axi_r*``                                                        265    whole edge
east   ``pred_*``                                                        43     whole edge
south  ``clk``                                                           1      middle, between the buffer pairs
south  ``reg_*``, with ``reg_clk`` and ``reg_rst_n``                     85     west of the prediction buffer
south  ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  35     east of the mask store
=====  ================================================================  =====  ================================

12 Clock tree and power grid
============================

12.1 Clock tree
---------------

The ``clk`` pin is at the middle of the south edge. The tree is built from
it as an H-tree by the flow's clock tree step, with a BUFx16f at the root,
BUFx12f at the branch points and leaf buffers of BUFx4 to BUFx12f, each
serving a cluster of about ten flops. Every clock net above the leaves,
the trunk and the H-tree, is routed on M6 and M7 with a non-default rule of
double spacing. The width stays at the default, because the kit allows
only rectangles on M2 to M7, and a wider wire that meets a via or a
default-width segment breaks that rule. The leaf nets route on the signal
layers with the default rule, so that they reach the flop pins without a
via stack from M6. The ``reg_clk`` tree is built the same way from its
own pin.

The SRAM clock pins, at the north end of each macro's pin edge, hang on the
register tree. The clock tree step takes them off the clock net, builds the
register tree, and then gives each of them a BUFx24 beside the nearest leaf
buffer of ``clk``, driven from that leaf's parent net. The pin's 25 fF would
slow a shared leaf, or a smaller buffer, by 50 ps or more.

Insertion delay at every flop and macro clock pin is at most 350 ps, so that
the decoder core's shared tree can balance the block. Skew, the latest minus
the earliest arrival over all flop and macro clock pins together, is at most
80 ps. A macro pin may be tapped up to 20 ps early to help the SRAM read
path, and that comes out of the same 80 ps, so the flops' own spread is at
most 60 ps. Registers on port paths stay within 5% of the period of the mean
arrival (42 ps for ``clk``). The tree builder does not know which registers
those are, so the repair stage after detailed routing reports each port
register that arrives more than 34 ps from the mean, with a leaf within
40 um whose arrival is nearer the mean. The SRAMs' 50 ps hold at FF is met
by delay cells on the SRAM input nets where the tree alone does not meet
it. Until routing, the flow gives the SRAM clock pins 33 ps of hold
uncertainty against sign-off's 8 ps, because run r10's global-route
estimates read those nets 20 ps better than extraction. The repair stage
after routing adds what is still missing on extracted parasitics and
routes the new cells incrementally.

12.2 Power grid
---------------

Standard-cell rails run on M1 and M2. The M9 straps (vertical) reach the
rails through via stacks where they cross a rail. M5 straps inside each
macro's outline pick up its M4 supply pins and reach M9 through M8 straps
(horizontal) over the macro. No other supply strap uses M3 to M8, and
signals stay on M1 to M7. Each via stack from a rail to an M9 strap is one
cut wide, so that it takes one track of M3, M5 and M7, and its M8 pad is
widened to 60 nm, the least that the kit's deck allows for a short M8
shape. A stack as wide as the strap (run r10) blocked 10 to 16 tracks of
those layers under every strap and left M5 pads of 0.48 um, an even
multiple of the minimum width, which the deck forbids. The M9 straps are the block's supply pins, so the limit
below covers the drop from those pins down, and the integrator's grid above
them takes its own share. Table 11 gives the grid.

=========================  ========  ========  ======================================
item                       width     pitch     note
=========================  ========  ========  ======================================
M1 and M2 rails            0.018 um  0.54 um   each net, on every row boundary
M9 straps                  0.6 um    5.0 um    VDD and VSS 1.9 um apart, supply pins
M8 macro straps            0.6 um    10.0 um   over the macros only
M5 macro straps            0.12 um   2.7 um    six of each net over every macro
=========================  ========  ========  ======================================

The static drop is at most 3% per rail at SS, 18.9 mV at 0.63 V, with the
currents taken at 0.63 V. Table 12 gives the currents, derived from the
plan's power estimates.

=========================  ========  ===========
load                       power     current
=========================  ========  ===========
each 256x64 macro          3 mW      4.8 mA
the 256x128 macro          5 mW      7.9 mA
all 13 macros              41 mW     65 mA
logic (estimate)           40 mW     63 mA
total                      81 mW     129 mA
=========================  ========  ===========

The rail term is derived from the platform's layer resistances (M1 70 Ω/um
and M2 46 Ω/um at 18 nm width, 28 Ω/um together, and about 81 Ω for a
single-cut stack from M2 to M9). The logic current over the 23,900 um² outside
the macros is 2.7 uA/um², so a VDD rail serving 0.54 um of height carries
1.4 uA/um. Fed from both ends every 5 um, it drops 1.4 uA/um x 28 Ω/um x
(5 um)² / 8 = 0.12 mV at its middle, and each stack carries 7 uA and drops
0.6 mV. The rails and stacks take 0.7 mV of the 18.9 mV, and the rest is
left to the M9 straps and the macro pickups. Run r10, with strap-wide
stacks every 10 um, read 10.2 mV (1.62%) on VDD at SS. On the placed
database of run r11's first attempt (commit 5500475, stopped after
placement), the flow's own drop analysis read a mean of 3.9 mV with that
grid, 9.0 mV with one-cut stacks every 10 um, and 3.6 mV with the grid
above.

13 Path budgets
===============

Table 13 gives the budget of each one-cycle path at SS, with 5% OCV,
against the 841.75 ps period. Figures are from the LVT SS Liberty: 76 ps
clock to output and 27 ps setup for the scan flop ``SDFHx1``, and about
35 ps for a loaded logic level. The SRAM clock to output is the typical
218 ps derated by 10%.

====================================================  =========  ==========
item                                                  SRAM read  tag lookup
====================================================  =========  ==========
uncertainty                                           25         25
setup of the capturing flop                           27         27
clock to output of the launching flop or SRAM         240        76
wire from the SRAM pins to the rotation, up to 90 um  60
way read by the registered set index, 4 levels                   140
AND-OR select and rotation, 8 levels                  280
tag compare and way choice, 8 levels                             280
tag write enables, fan-out and data mux, 3 levels                120
OCV on the data path                                  30         35
total                                                 662        703
slack                                                 180        139
====================================================  =========  ==========

All figures are in ps. The OCV rows are 5% of the data path rounded up (29
and 31 ps), and the tag lookup keeps the 4 ps above its share as margin.

A path that cannot be brought to that depth may use SLVT cells within the
25% share. SLVT is held to at most 25% of cells, so the flow maps to LVT
first and uses SLVT only in repair.

The port paths have the rest of the period after the external budget, the
uncertainty, the 5% arrival offset of the port register and its setup or
clock to output.
Table 14 gives what is left inside the block, derived from the budgets of
section 2.

===========================================  ==========  =========  ===========
path                                         external    offset     left inside
===========================================  ==========  =========  ===========
``desc_*`` input to register                 300         42         448
``desc_ready`` register to pin               300         42         399
R channel inputs to register                 460         42         288
``axi_arready`` to the AR load enables       460         42         288
``axi_ar*``, ``axi_rready`` register to pin  460         42         239
``pred_ready`` to the output load enables    340         42         408
``pred_*`` register to pin                   340         42         359
``reg_*`` input to register                  1,600       200        2,148
``reg_ack``, ``reg_rdata`` register to pin   1,600       200        2,099
===========================================  ==========  =========  ===========

All figures are in ps. The tightest is the AR load enable, where
``axi_arready`` reaches the 37 AR output registers (valid, address bits
39:8 and ID) in 288 ps.

14 Constraints
==============

.. include:: constraints.rst

15 Verification and sign-off
============================

15.1 Sign-off
-------------

Sign-off is the installed ``signoff`` command, one flat level, with the
limits locked from the requirements. The base revision is signed off with
``signoff run signoff/sumbing_mc.toml`` and the ECO revision with
``signoff/sumbing_mc_eco.toml``, which holds the same limits and a
``[frozen]`` table. CI runs ``signoff run --only lock,design,bench``, with
mutants from the first passing testbench and coverage from RTL freeze,
``signoff run --early`` on the placed database, and the flow through global
placement. The floorplan check ``scripts/check_floorplan.py`` holds the
placed design and the flow's settings to the utilization, keep-outs, pin
sides, macro orientations, scan chains and routing layers of this
specification. ``make signoff`` rebuilds the block from a clean checkout to
GDS, ECO included, and runs the command and the project's own scripts.

The project's own scripts cover the targets that the command does not
measure, as section 15.5 describes. Two more run a scan shift simulation
through every chain and a short four-state simulation in Icarus in which no
control output is unknown after reset.

The scan shift simulation (``make scan-sim``) runs the gate netlist in
Verilator with cell models written by Yosys from the ASAP7 Liberty and the
SRAM models of the testbench. With ``scan_en`` and ``test_mode`` high and
both clocks at 10 ns, each chain is fed from its own 32-bit LFSR for twice
the longest chain plus 16 edges. Every bit that has passed a whole chain is
compared at ``scan_out``, with the inversion of section 10, so each chain
is unloaded at least once after it was filled. The check fails on any
mismatch, on a chain that is not reported, and on a netlist whose scan
flops differ from the chain map.

15.2 Models
-----------

The reference model ``model/mc_model.py`` follows section 4 to the bit, and
``model/test_model.py`` checks it against a literal transcription of the AV1
equations. ``model/gen_cases.py`` generates every testbench case in
``tests/cases`` from the model. The cache protocol is model-checked in Murphi
by the models under ``model/murphi``, run with ``make model`` outside CI, as
section 6 describes.

15.3 Testbench
--------------

The self-checking testbench ``tb_sumbing_mc`` is written from this
specification and the interface document. It checks every prediction beat
against the model, the AXI4 rules of the master, the register handshake and
the reset behaviour of each port. Table 15 gives its runs.

================  ===========================================================================
run               content
================  ===========================================================================
``workload``      16x16 compound luma blocks with fractional vectors on cache hits, which
                  print ``FIGURE compound16_cycles``, the mean cycles per block in steady state
``random1``       200 random blocks of every AV1 luma size and every compound type
``random2``       the same with random stalls on every port, and other blocks between a
                  masked luma block and its chroma blocks
``edges``         blocks at every edge and corner of a 100 x 60 plane, with vectors inside,
                  at, beyond and far beyond the edge, and vectors at the ends of the field,
                  then windows at every edge of a 170 x 90 plane with padded tile rows and
                  of a 7,680 x 8 plane
``refresh``       a slot reprogrammed with a new picture between two frames, then a
                  whole-cache invalidation, then ``LUMA_SIZE``, ``PITCH`` and both slots
                  rewritten under held blocks and a ``PITCH`` write that empties the cache
``large``         64x64 and 8x8 compound blocks that reach both compound extremes
``errors``        error responses for one slot, ``STATUS`` set and cleared, clean blocks after
``reset_core``    ``rst_n`` alone in mid-traffic, then reprogramming and more blocks, then
                  ``rst_n`` under an acknowledged write whose request stays high and under
                  a write that waits for the drain
``reset_reg``     ``reg_rst_n`` alone, idle and with the core busy, and accesses after it,
                  then ``reg_rst_n`` while a slot write waits for blocks held by
                  ``pred_ready``, followed by a write or a read, then ``reg_clk`` at
                  700 ps and ``reg_rst_n`` under a read that the core can still take,
                  with a write set up on the port under the reset
``regs``          reset values, unmapped and read-only addresses, write and read back, clears
``latency``       single-reference blocks on hits at every ``x`` alignment modulo 24, which
                  print ``FIGURE first_beat_latency``
``protocol``      the protocol model's cases (section 6): the stale victim with the sharp
                  filter, slot rewrites and a whole-cache invalidation with blocks queued,
                  ``STATUS`` and an invalidation while beats wait at the port, every way of
                  nine sets, same-set misses from six slots, long ``pred_ready`` holds,
                  slow fabric, two misses in one set on consecutive lookups, and a miss
                  after each ordered pair of lines is made the two oldest of a full set
================  ===========================================================================

Sign-off runs the testbench at ``LANES`` = 4. ``make bench-lanes`` builds it
again at ``LANES`` 5 and 6 and runs all twelve cases on each build, and every run
checks that ``axi_rready`` is high from the third ``clk`` edge after
``rst_n`` is released. That check holds for the base revision only. On the
ECO revision the bench checks instead that ``axi_rready`` follows rule 13
of section 6 and that every beat taken at the port is written once, in
order, into a queue that is not full (section 5.6).

15.4 Targets
------------

Table 16 gives the targets and the check that judges each. Results are
kept with the runs, not here.

===============================================  ==========================================  ==================================
target                                           limit                                       judged by
===============================================  ==========================================  ==================================
core clock                                       841.75 ps at SS, 0.63 V, 100 °C, 5% OCV     ``signoff`` timing
register clock                                   4.000 ns                                    ``signoff`` timing
shift clocks                                     10 ns                                       ``signoff`` timing
hold                                             at SS and FF                                ``signoff`` timing
uncertainty                                      25 ps setup, 8 ps hold                      ``signoff`` sdc
port budgets                                     Table 1                                     ``signoff`` sdc and clocks
throughput                                       at most 184 cycles a 16x16 compound block   ``signoff`` goals
insertion delay                                  at most 350 ps, every flop and macro pin    own check ``insertion``
skew                                             at most 80 ps, flops and macro pins         own check ``skew``
SLVT share                                       at most 25% of cells                        own check ``slvt_share``
outline and utilization                          near 4:3, 50% at the start (section 11.1)   own checks ``utilization``, ``aspect``
routing layers                                   signals M1 to M7, power M8 and M9           ``signoff`` routing, floorplan check
clock trunk and H-tree                           M6 and M7 (section 12.1)                    own check ``clock_layers``
static IR drop                                   at most 3% a rail at SS (18.9 mV)           ``signoff`` ir
global routing                                   no overflow                                 own check ``gr_overflow``
macro pin access                                 no violation at any macro                   own check ``macro_pin_access``
size                                             about 50,000 cells planned                  ``signoff`` size
===============================================  ==========================================  ==================================

15.5 Own target checks
----------------------

``scripts/own_checks.sh`` runs the target checks on one run's results
folder and writes one verdict line for each key, ``CHECK key PASS`` or
``CHECK key FAIL`` with its figure, to ``own_checks.txt`` in the run's
reports, with the scripts' own lines in ``own_checks.log``. Each key judges
the limit of its row in Table 16. A check that cannot run, for a missing
database, log or report, a line it cannot parse or a tool that stops, fails.
The script goes on past a failure and exits non-zero if any key failed.
Table 17 gives the keys.

====================  ======================================================  ==========================================
key                   measured                                                runs on
====================  ======================================================  ==========================================
``slvt_share``        cells ending ``_SL`` among the logic and tie cells,     the latest database of any stage
                      macros, taps, fillers and decaps left out
``utilization``       synthesized cell and macro area over the core area      the latest database, from the floorplan on
``aspect``            core width over core height                             the latest database, from the floorplan on
``gr_overflow``       total overflow in every congestion table, nets that     the global route log
                      the incremental routes report overflowing, and errors
``macro_pin_access``  macro pins that the router's log names without an       the routed database, the detailed
                      access point, connected macro pins without a routed     router's log and its marker report
                      net, and router markers within 1 um of a macro pin
``clock_layers``      share of the trunk and H-tree wire (clock nets whose    the routed database
                      loads are all tree buffers) on M6 and M7, at least
                      90%, with pin stubs under 2 um left out, and
                      unrouted trunk nets
``insertion``         latest clock arrival at every flop and macro clock      the latest database from the clock tree on
                      pin of ``clk`` and ``reg_clk``, at SS and FF
``skew``              latest minus earliest arrival within each clock's       the latest database from the clock tree on
                      sinks, flops and macros together, at SS and FF
====================  ======================================================  ==========================================

The clock checks load one corner in each OpenROAD session, because the
delays of several loaded corners mix. The func SDC is read with
``clock_tree_built`` set, so that both clocks are propagated. Each sink's
arrival is its late rise arrival with the derates of the SDC. Parasitics
come from the final SPEF where the final database is judged, from
extraction of a routed database without one, and from placement estimates
before routing. The full listing (``own_clock_tree.txt``) gives the ten
earliest and latest sinks of each clock and each port register's offset
from the mean, but the offsets are judged by the sign-off ``clocks`` check.
The utilization and aspect keys come from the floorplan check, run with
``--only outline``. Pin access is judged only after detailed routing, so
``macro_pin_access`` fails on a run that has not reached it.
