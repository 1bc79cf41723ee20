Line protocol
-------------

Each of the 64 tag entries holds one tile of one plane of one reference
slot. An entry moves through four states. A miss allocates it and queues its
read, the AXI read master later gives it an ID, and the line becomes valid
when its eighth beat has been written into the banks. A line leaves the valid
state only by eviction, by a slot or whole-cache invalidation, or when it
holds an error response and its last user unpins it.

The states of an entry are given in the following table.

=============  ================================================  ============================
state          meaning                                           pin count
=============  ================================================  ============================
invalid        no tile, tag and pin count unused                 0
queued         allocated by a miss, read not yet issued          at least 1
filling        AR issued on the entry's own ID, beats arriving   at least 1
valid          all eight beats written into the banks            0, 1 or 2
=============  ================================================  ============================

An entry is a victim candidate only when it is invalid or valid and its pin
count is zero. A queued or filling entry is always pinned by the strip that
allocated it, so it is never chosen.

The events that change an entry are given in the next table. An event that
arrives in a state not listed for it is a protocol error, and the models stop
on it.

==================  ===============================  ====================  ==============================================
event               source                           accepted in           effect
==================  ===============================  ====================  ==============================================
lookup hit          walker                           queued, filling,      pin if the strip has not pinned it, LRU
                                                     valid
lookup miss         walker                           invalid, valid with   new tag, queued, pin count 1, LRU
                                                     pin count 0
AR issue            AXI read master                  queued                lowest free ID taken, filling
R beat              fabric, any interleaving of IDs  filling (by ID)       beat captured, counted against the ID
fill queue push     capture register                 filling               beat with set, way and row queued, ID freed
                                                                           after the eighth
bank write          fill queue head                  filling               beats written in order, valid after the eighth
window read         window                           valid                 row read from the banks
strip leaves        window                           valid                 every entry the strip pinned is unpinned
error unpin         window                           valid, failed         invalid when the pin count reaches 0
invalidate          register write                   invalid, valid        slot lines (or all) invalid, only when idle
==================  ===============================  ====================  ==============================================

Lookup pipeline
~~~~~~~~~~~~~~~

The walker presents one window row a cycle. In the cycle before the lookup,
the set index of each of the row's tiles is registered, together with two
victim choices for each set: the least recently used way that is evictable,
and the next evictable way. In the lookup cycle each tile is compared with
the four ways of its set. A hit pins the way, and a miss writes the new tag
as queued into the first victim choice and pins it. The tag, valid and pin
flops are written at the end of the lookup cycle, so the next lookup
compares against the new tag.

The rest of the lookup's effects are taken from its registered result. The
age bits of the two sets are updated at the edge after the lookup, and the
misses are held in two miss registers and pushed into the request queue in
the next cycle. A victim choice made in between cannot be changed by the
late age update, because the way is pinned by then and pinned ways take no
part in the ranking.

The walker's row registers advance on every lookup, before its result is
known, and a held copy keeps the row in lookup. A lookup that does not
complete is replayed from the held copy in the idle cycle after it. In that
cycle the victim choices are made again for the replayed row's tile row,
and the row is looked up again in the cycle after. A new strip enters the
row registers in the cycle of the lookup ahead of it, so the entry is
confirmed only in the next cycle, when that lookup has not been replayed.
In the confirming cycle the descriptor of a new block is taken from the
intake, the strip's slot is marked busy and the strip cursor steps.

A committed row enters the two-entry row queue, whose head holds the row's
bank addresses, and waits there until every line it needs is valid. Its
bank read is then requested from the arbiter, and the window register is
loaded at the edge after the read.

The R channel is captured into a register at the edge, and the capture
register is written into the fill queue in the next cycle with the set, way
and row from the ID table. The fill queue is a shift queue whose head entry
is a register, so the bank arbiter sees only flops. Each cycle the head of
the fill queue is written into the four banks of its beat, unless a window
read in one of those banks wins arbitration.

Rules for the RTL
-----------------

The cache description leaves the following points open. The RTL follows
each rule as written. The models assume each rule too, except rule 9, whose
abstraction is described under the model sizes and omissions below.

1. The victim choices registered before a lookup are stale by one lookup.
   When the lookup in the previous cycle hit or allocated the first victim
   choice of the same set, the lookup uses the second choice. When there is
   no second choice, the lookup does not complete, and the row is replayed
   after an idle cycle in which both choices are registered again. The
   comparison is by set index against both lookups of the previous row,
   because a row's right tile can share a set with the next row's left tile
   when a new strip starts. Pins cleared in the cycle of the choice are not
   seen by it, and the way is offered from the next choice on.
2. The tag compare must see the allocation of the previous cycle in its set,
   either by reading the tag flops in the lookup cycle or through the
   same-set tag bypass.
3. Both lookups of a row complete in the same cycle or both stall. A row
   never leaves one tile allocated and the other pending.
4. A set in which no way is evictable stalls the walker. No other stall of
   the walker is needed for ownership.
5. Every strip in flight keeps one pinned bit for each of the 64 entries. A
   lookup pins an entry only when the strip's bit is clear, and sets it.
6. At most two strips are in flight: the strip in the window and the strip
   that the walker is looking up. A new strip is taken only when fewer than
   two are in flight, so a pin count never exceeds 2 and is held in two
   bits.
7. A strip leaves the window, and unpins its entries, in the cycle in which
   the bank read of its last row wins arbitration, not when that row is
   looked up or enters the row queue.
8. A row's bank read is requested only when every line it reads is valid.
   The valid bit is set at the end of the cycle in which the eighth beat is
   written into the banks, so the earliest read of the line is in the next
   cycle. A row looked up in that cycle takes the line as ready.
9. A miss takes no AXI ID. The misses of a lookup are registered, and their
   entry numbers and tags are pushed into a four-entry request queue in the
   read master in the next cycle, the left tile before the right. The line
   waits as queued. A lookup is made only while the queue, counting the
   misses still in the miss registers, has at least two free entries after
   the current cycle's pushes and pop, because one row can add two misses.
   The read master takes the queue's head when an ID is free and its address
   stage is empty, and gives it the lowest-numbered free ID. Its first
   address stage holds each request for six cycles while it forms ``ty``
   times the pitch, two pitch bits a cycle, so the master issues at most one
   AR every seven cycles, in queue order.
10. An ID is freed when its eighth beat moves from the capture register into
    the fill queue. The end of a burst is found from the beat count kept in
    the ID table. ``axi_rlast`` is not used for it.
11. A fill queue entry holds one whole beat (four words) and is written in
    one cycle. The queue shifts toward its head entry, which is a register,
    and a new beat goes to the first free entry. The head row of the row
    queue drives the read banks (``read_enable``) whether or not its lines
    are valid. In the base revision the fill write conflicts with a window
    read when any of its four banks is among those banks. In the ECO
    revision it conflicts only while the head row also requests its read
    (``read_valid``).
12. In the ECO revision the fill write wins a conflict when the fill queue
    (not counting the capture register) holds three or more beats, or when
    the loss counter is 3. The loss counter counts each cycle in which a
    valid fill beat is refused, which happens only when a read is granted
    over it. It saturates at 3, clears on every fill write, and is reset by
    ``rst_n`` alone. Neither forced-write term is reached from the ports
    (Sumbing-MC specification, section 5.6).
13. ``axi_rready`` is a register. It is high in the next cycle when the
    beats in the fill queue at the start of this cycle, plus the beat in the
    capture register, plus one when ``axi_rready`` is high in this cycle,
    come to at most three. In the base revision the queue never holds more
    than one beat, so ``axi_rready`` is high in every cycle from the first
    edge after the core leaves reset. In the ECO revision a lost conflict
    can leave two beats queued with a third in capture, and ``axi_rready``
    then falls for a cycle.
14. An error response (``axi_rresp`` other than OKAY) on any beat sets
    ``STATUS`` bit 0 two edges after the beat is captured. The ID table
    keeps an error flag for the burst, each beat carries the flag into the
    fill queue, and the line is marked failed at the edge that writes its
    eighth beat, together with its valid bit. The line's error flag is
    written only with that last beat and is checked only while the line is
    valid, so an allocation, a drop or an invalidation leaves it unchanged.
    Lookups hit the line while it is pinned. It is invalidated in the cycle
    in which its pin count, after that cycle's pins and unpins, is zero.
15. A slot base write or a whole-cache invalidation (a write of 1 to
    ``CONTROL`` bit 0, or a write to ``PITCH``) is taken when no strip is in
    flight, no entry is queued or filling, and the fill queue and capture
    register are empty, and that has held for 16 consecutive cycles, which
    may begin before the access arrives. ``desc_ready`` is low from the
    second cycle after the core takes the access, and rises again in the
    second cycle after the one in which the invalidation is applied. The
    write then clears every valid entry whose tag has that slot (or every
    entry). No queued or filling entry can exist at that point.

Checks
------

The models check the following properties. An assertion stops the run at
the first state that breaks it, and the trace is printed.

=============  ==============================================================  ==============
kind           property                                                        model
=============  ==============================================================  ==============
ownership      a victim is never pinned, queued or filling                     both
ownership      no two ways of a set hold the same tag                          both
ownership      at most one busy ID maps to an entry, and a busy ID's entry     both
               is filling on that ID
ownership      a queued or filling entry is pinned                             both
ownership      a pin count equals the number of strips holding the entry       message
data           a window read finds its tile valid with all beats written       both
data           a valid line holds the current picture of its slot              message
data           a failed line is never valid with a pin count of 0              message
order          beats of a line are written in order, each exactly once         both
order          every event arrives in a state that expects it                  both
deadlock       from every state, all strips can finish                         both
deadlock       from every state, every fill can complete                       message
progress       a fill beat is refused only while a window read is granted      pipeline
progress       a fill beat at the queue head waits at most one cycle           pipeline
progress       a run of lost window reads lasts at most two cycles more than   pipeline
               the beats of the model's two outstanding lines
occupancy      the fill queue holds at most one beat in the base revision      pipeline
               and two in the ECO revision, and the loss counter stays at 0
               or 1
occupancy      ``axi_rready`` never falls in the base revision                 pipeline
reached        the fill queue's highest level, and in the ECO revision a       pipeline
               lost conflict and a fall of ``axi_rready``
=============  ==============================================================  ==============

Model sizes and omissions
-------------------------

Both models run at the smallest size at which requests collide. The sizes
are given in the following table.

=====================  ======================  ======================
item                   message model           pipeline model
=====================  ======================  ======================
sets                   1                       2
ways                   2                       2
tiles                  3 (2 slots)             3 in set 0, 1 in set 1
AXI IDs                2                       2
beats a line           3                       2, and 3 in the ECO run
fill queue             2                       4
strips in flight       2                       2
lookups a strip        2, no repeats           2, each may repeat
row queue              not modelled            2
=====================  ======================  ======================

The message model leaves out timing, bank arbitration and the second lookup
of a row. Its strips are whole blocks, and a block is in flight until its
strip leaves the window. A slot update changes the picture behind the slot,
and a whole-cache invalidation changes every picture. Only the update of
slot 0 is modelled, and slot 1 takes part through the whole-cache
invalidation.

The pipeline model leaves out error responses, invalidation and AR stalls
(``axi_arready`` is always high). Whether the head row's banks and the fill
beat's banks overlap is chosen freely in every cycle in which both exist and
the head row can read, which covers every alignment of window and fill beat.
The variant with the unqualified conflict chooses it while the head row
waits as well. A head row that reads the line of the head beat always
overlaps it, because a tile's beats and its reads use the same banks. A
line has two beats, which is enough for a read to meet the last beat of a
line. The ECO run has three, so that a lost conflict can leave two beats
queued with a third in capture. Set 1 holds a single tile, so the second
lookup of a row allocates once and then adds pins and fill traffic but no
evictions. Set 0 carries every eviction. A strip has two lookups, and the
second may move to another tile of set 0. Any lookup may be made again for
the same tiles, which stands for the further window rows of one tile row.
Each such row enters the two-entry row queue and is read in turn, as in the
RTL, so a run of reads can last as long as a strip.
The order in which queued lines are issued is free in the message model and
lowest entry first in the pipeline model.

Neither model has the miss registers or the request queue of rule 9. A model
issues a queued line directly from the tag state (the pipeline model one a
cycle), while the RTL pushes each miss a cycle after its lookup and issues
the queue's entries in the order in which they were pushed, at most one
every seven cycles. The message model allows any issue order, which includes
queue order, so its ownership, data, order and deadlock properties hold for
the RTL's order as well. Issue order does not enter the ownership checks of
the pipeline model, because a queued line is pinned whichever line goes
first. The stall of the walker on request queue space is not modelled. It
ends without any action of the walker, since the read master pops the queue
whenever an ID is free and IDs are freed by fills already in flight, so it
adds latency but cannot close a cycle of waits. The slower AR rate only
delays fills, and both models already let fills take any number of cycles.

The pipeline model updates the age bits in the lookup cycle, and retries a
lookup that does not complete in the next cycle with victims chosen in the
cycle of the failed lookup. The RTL updates the age bits a cycle later,
which cannot change a victim, as the lookup pipeline above explains. Its
replay adds an idle cycle before the repeated lookup, in which no tag state
changes and the victims are chosen from a later state of the table, so it
only delays the walker.

The pipeline model computes ``axi_rready`` by rule 13 from the registers at
the start of each cycle, as the RTL does. It checks that ``axi_rready``
never falls in the base revision, and shows that it falls in the ECO
revision while the fill queue stays within two beats.

Run times
---------

``make -C model/murphi`` generates each verifier with rumur 2025.02.02,
compiles it with ``-O2 -mcx16``, and runs it on two threads with a limit of
300 seconds. A run that fails, crashes or reaches the limit fails the make,
and so does a run that must pass in which a ``cover`` of the table of checks
is never reached. The times below include the deadlock checks, which take
most of each run. They are from one ``make model`` at commit 11e9521, on a
machine shared with other jobs, which took 15 min 13 s in all. The states
of a failing run vary from run to run, because the threads stop at the
first error that either finds.

=========================================  ===========  ======  ====================
run                                        states       time    result
=========================================  ===========  ======  ====================
message model                              2,639,832    97 s    pass
pipeline model, base                       609,529      154 s   pass
pipeline model, ECO                        606,937      159 s   pass
pipeline model, ECO, three beats a line    508,897      139 s   pass
pipeline model, metal-only                 619,369      178 s   pass
pipeline model, metal-only, three beats    531,277      139 s   pass
message, valid on capture                  7,224        0 s     fails, as required
message, invalidation without wait         11,125       0 s     fails, as required
pipeline, registered victim only           285          0 s     fails, as required
pipeline ECO, valid on capture             12,343       1 s     fails, as required
pipeline ECO, unqualified conflict         1,302        0 s     fails, as required
pipeline, no AR issued                     4,087        0 s     fails, as required
pipeline metal-only, grant ignores the     59,592       3 s     fails, as required
bit in a conflict
=========================================  ===========  ======  ====================

In the metal-only runs ``fill_first`` is a free input that may change in
any cycle, and the checks of the ECO runs hold for every sequence of its
values.
The ECO run with three beats a line makes no repeated lookups. With them it
took 236 to 283 s, too near the limit, and the ECO run at two beats covers
them.

Counterexamples
---------------

Each counterexample below is kept as a broken variant of a model, and
``make -C model/murphi check-broken`` passes only when every variant fails
on its own assertion. One further variant, in which no AR is ever issued,
shows that the deadlock check fails when strips cannot finish. Each
counterexample below also states a testbench case at the ports. The
``protocol`` run holds the stale-victim and invalidation cases of the base
revision. It also holds a ``STATUS`` read and an invalidation while the last
beats wait at a stalled prediction port, four slots that fill every way of
nine sets and then hit in all of them, back-to-back compound blocks whose
lines fall in the same sets from six slots, long ``pred_ready`` holds,
misses from six slots with a fabric that answers 60 to 90 cycles late, and
the victim order of a full set. In that last case the luma tiles (0, 0) of
slots 0 to 3 fill set 0, and in twelve rounds each ordered pair of these
lines is made the oldest and second oldest before slot 4 misses. The three
younger lines are then looked up, and ``HITS`` and ``MISSES`` must rise by
the model's counts, so only the oldest line may be evicted. The ways that
hold the lines are not seen at the ports, which is why every ordered pair is
made. Every block starts on an idle core. The cases of the ECO revision
belong to the ECO revision's own bench runs, whose names begin with
``eco_``. Tiles are written (tx, ty), and motion vectors (row, column) in
eighths of a sample.

Stale victim after a same-set lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With only the same-set tag bypass, the pipeline model fails in its fourth
cycle with a victim that is pinned. A row misses in a set and allocates its
first victim choice. The next lookup misses in the same set with another
tile, and its victim, registered one cycle earlier, is the same way. The new
allocation overwrites a line that is pinned and still filling. Rule 1
removes the fault.

Two lookups in a row meet in one set with different tiles only across a
strip boundary, because the next tile row of a strip is always in another
set. The case is most likely between the last strip of reference 0 and the
first strip of reference 1 of a compound block.

Testbench case: luma, ``LANES`` = 4, cold cache, one 8x8 compound block at x
= 16, y = 5, ``ref_slot0`` = 0, ``ref_slot1`` = 1, ``mv0`` = (4, 4) and
``mv1`` = (116, 100), with the sharp filter in both directions. The last row
of reference 0 (row 16 of strip 1) is the first to touch tile (1, 2) of slot
0, and the first row of reference 1 (row 16 of strip 0) touches tile (1, 2)
of slot 1. Both are in set 9. These rows are the outer rows of the 8-tap
window, and the regular and smooth filters have zero outer taps, so only
the sharp filter makes a wrong line visible in the samples. The same block
at x = 64 meets in set 11, which covers the other value of ``tx[1]``. The
first block is then run again after slot 1 is rewritten with its own base,
which drops its lines, and after a single-reference block at the same
position and vector from slot 0, so that reference 0 hits and the walker
reaches the boundary without waiting for fills. Every predicted sample must
match the reference model, and ``HITS`` and ``MISSES`` must rise by exactly
the model's counts, so each tile is fetched once for each slot.

Read of a line valid on capture, ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the line marked valid when its last beat is captured, the ECO revision
fails in its tenth cycle (design review, finding R4). The row at the head
of the row queue takes the line as ready once its last beat enters the fill
queue, its read wins the conflict with that queued beat, and it returns
data that is not yet written. The base revision passes with the same fault,
because there the last beat is always written in the cycle before the read.
Rule 8 removes the fault in both.

The read that wins is the one that needs the line, and its conflict is with
the write of the line's own last beat, because a tile's beats and its reads
use the same banks.

Testbench case, ECO revision: cold cache, one luma 4x4 block at x = 8,
y = 10 from slot 0 with ``mv0`` = (4, 4). The first window row is y = 7,
which is row 7 of tile (0, 0) and so the eighth beat of its fill. The
fabric returns the eight beats in consecutive cycles. Every predicted
sample must match the reference model.

Invalidation that does not wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a slot update that clears valid lines as soon as it is requested, the
message model fails after 11 events: a strip has pinned a valid line of
the slot, the update clears it, and the pin count no longer matches the
strips in flight. The strip then waits for a line that will never be
filled, or reads a way that has been given to another tile. Rule 15 removes
the fault.

Testbench case: four 16x16 blocks of slot 0 are sent on ``desc_*``, and the
base registers of slot 0 are written with a new picture directly after
them, while the blocks are queued or in flight with misses outstanding.
Four more blocks of slot 0 follow, and slot 0 is then set back to its first
picture. Six compound blocks of slots 0 and 1 are followed by a write of 1
to ``CONTROL`` bit 0 and four Cb blocks of slot 1. For every invalidating
write, ``desc_ready`` must be low from the fourth ``reg_clk`` edge after
``reg_req`` rises until the blocks accepted before the write have left and
16 idle ``clk`` cycles have passed, and ``reg_ack`` must not rise before
then. Every block accepted after a write must read the picture that the
write set.

Fill queue occupancy
~~~~~~~~~~~~~~~~~~~~

No state of the pipeline model has more than one beat in the fill queue in
the base revision, or more than two in the ECO revision, and the ECO
revision's loss counter never passes 1. Both levels are reached. The fill
write can lose only to a window read, and under either arbitration it wins
before the queue fills. None of the stalls in this specification holds back
the fill write, so in the base revision ``axi_rready`` is low only while the
core is in reset, which every testbench run checks from the third ``clk``
edge after ``rst_n`` is released. In the ECO revision a lost conflict can
leave two beats queued with a third in capture, and the model reaches a
fall of ``axi_rready`` there. That check therefore holds for the base
revision only.

The loss counter never passes 1 in the model, because a beat never loses
two conflicts in a row, so its forced write never acts. The counter and the
level of three beats are a guard that the ports cannot reach (Sumbing-MC
specification, section 5.6).

Fill refused behind a row that cannot read, ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the conflict taken from the head row's banks alone, as the base
revision takes it, the pipeline model fails in its seventh cycle on a beat
refused with no read granted. Two strips enter, and the first row of the
first strip misses in both sets and enters the row queue, followed by its
second row. The first line's AR is issued, and its first beat enters the
fill queue in the sixth cycle. In the seventh the head row,
which waits for exactly that line, shares the beat's banks, so the beat is
refused although the row cannot read. With the assertion taken out, the
same model reaches three queued beats, two losses and a low
``axi_rready`` in its eighth cycle with no row read. The row waits for the
beats, and the beats wait for the row, until the forced write releases
them. Rule 11 removes the fault.

Testbench case, ECO revision: cold cache, any block whose first row misses,
with the fabric returning each burst's beats in consecutive cycles. The
assertion in ``mc_bank_arb`` must not fire, and ``axi_rready`` must stay
high until the first window row has been read.

Open points
-----------

The row queue between the lookup and the bank read holds two rows in the
RTL, the depth that the pipeline model checks. The rules above hold for any
depth.

The message model takes a new strip only when the strip before it has
finished its lookups, which is stricter than rule 6. Because it has no
timing, this removes only orderings of an intake with lookups, which do
not change the tag state.
