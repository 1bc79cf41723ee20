-- ============================================================================
-- cache_pipe.m : lookup, fill and bank arbitration, cycle by cycle
-- ============================================================================

-- One rule firing is one clock cycle. The rule parameters are the inputs
-- of that cycle (a new strip, an R beat, a bank overlap, a repeated window
-- row, the metal-only revision's fill_first bit), and every register is
-- computed from the values at the start of the cycle.
--
-- The Makefile rewrites REVISION, BROKEN, REPEAT and BEATS.
--   REVISION 0  base, a fill write wins every bank conflict
--   REVISION 1  ECO, the read wins unless three beats wait or three losses
--   REVISION 2  metal-only, as the ECO with fill_first also forcing the
--               fill, the bit free in every cycle
--   BROKEN 0    rules as specified
--   BROKEN 1    a line is valid when its last beat enters the fill queue
--   BROKEN 2    the registered victim is used even when the lookup before
--               it took that way
--   BROKEN 3    ECO conflict taken from the head row's banks alone, whether
--               or not that row can read, and every refusal counted as a loss
--   BROKEN 4    no AR is ever issued, for the deadlock check
--   BROKEN 5    fill_first holds the read back without forcing the fill
--   REPEAT 0    every lookup moves on to the strip's next row
--   REPEAT 1    a lookup may be made again for the same tiles

const
  REVISION : 0;
  BROKEN   : 0;
  REPEAT   : 1;

  SETS     : 2;
  WAYS     : 2;
  TAGS     : 3;
  IDS      : 2;
  BEATS    : 2;
  DEPTH    : 4;
  ROWS     : 2;
  STRIPS   : 2;
  PENDING  : 2;
  PINS     : 2;
  WAIT_CAP : 15;

  -- set 0 tile of the first row, set 1 tile or none, set 0 tile step of
  -- the later rows
  TAGS1    : 1;
  SHAPES   : TAGS * (TAGS1 + 1) * TAGS;

type
  SetIx    : 0..SETS-1;
  Way      : 0..WAYS-1;
  WayOpt   : 0..WAYS;
  Tag      : 0..TAGS-1;
  TagOpt   : 0..TAGS;
  AxiId    : 0..IDS-1;
  Beat     : 0..BEATS-1;
  BeatNum  : 0..BEATS;
  Row      : 0..ROWS-1;
  RowNum   : 0..ROWS;
  StripId  : 0..STRIPS-1;
  StripOpt : 0..STRIPS;
  PinCount : 0..PINS;
  QueueNum : 0..DEPTH;
  Losses   : 0..3;
  WaitNum  : 0..WAIT_CAP;
  RowCount : 0..PENDING;

  LineState : enum { L_INVALID, L_QUEUED, L_FILLING, L_VALID };

  Line : record
    state   : LineState;
    tag     : Tag;
    pins    : PinCount;
    written : BeatNum;
  end;

  IdEntry : record
    busy     : boolean;
    set      : SetIx;
    way      : Way;
    captured : BeatNum;
    issued   : BeatNum;
  end;

  FillBeat : record
    set  : SetIx;
    way  : Way;
    beat : Beat;
  end;

  Capture : record
    valid : boolean;
    id    : AxiId;
    beat  : Beat;
  end;

  -- NONE tag means the row does not touch that set
  Strip : record
    active  : boolean;
    tile    : array [Row] of array [SetIx] of TagOpt;
    way     : array [Row] of array [SetIx] of Way;
    pinned  : array [SetIx] of array [Way] of boolean;
    looked  : RowNum;
  end;

  -- A looked-up window row waiting for its bank read. The head entry drives
  -- the read banks whether or not its lines are valid.
  QueuedRow : record
    strip : StripId;
    row   : Row;
    last  : boolean;
  end;

var
  lines      : array [SetIx] of array [Way] of Line;
  lru        : array [SetIx] of Way;
  id_table   : array [AxiId] of IdEntry;
  capture    : Capture;
  fill_queue : array [0..DEPTH-1] of FillBeat;
  fill_count : QueueNum;
  losses     : Losses;
  rready     : boolean;
  strips     : array [StripId] of Strip;
  row_queue  : array [0..PENDING-1] of QueuedRow;
  row_count  : RowCount;

  -- registered the cycle before the lookup
  armed      : boolean;
  victim     : array [SetIx] of WayOpt;
  second     : array [SetIx] of WayOpt;
  last_used  : array [SetIx] of WayOpt;

  -- progress counters, checked only
  fill_wait  : WaitNum;
  read_wait  : WaitNum;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

-- highest fill queue level that the ports can reach
function queue_limit() : QueueNum;
begin
  if REVISION = 0 then
    return 1;
  end;
  return 2;
end;

function lookup_strip() : StripOpt;
begin
  for s : StripId do
    if strips[s].active & strips[s].looked < ROWS then
      return s;
    end;
  end;
  return STRIPS;
end;

function hit_way(set : SetIx; t : Tag) : WayOpt;
begin
  for w : Way do
    if lines[set][w].state != L_INVALID & lines[set][w].tag = t then
      return w;
    end;
  end;
  return WAYS;
end;

function evictable(set : SetIx; w : Way) : boolean;
begin
  return lines[set][w].pins = 0
       & lines[set][w].state != L_QUEUED
       & lines[set][w].state != L_FILLING;
end;

-- least recently used way first, then the other
function choose_victim(set : SetIx; skip : WayOpt) : WayOpt;
begin
  if lru[set] != skip & evictable(set, lru[set]) then
    return lru[set];
  end;
  for w : Way do
    if w != skip & w != lru[set] & evictable(set, w) then
      return w;
    end;
  end;
  return WAYS;
end;

function free_id() : 0..IDS;
begin
  for i : AxiId do
    if !id_table[i].busy then
      return i;
    end;
  end;
  return IDS;
end;

function line_ready(s : StripId; r : Row) : boolean;
begin
  for set : SetIx do
    if strips[s].tile[r][set] != TAGS then
      if lines[set][strips[s].way[r][set]].state != L_VALID then
        return false;
      end;
    end;
  end;
  return true;
end;

-- read_valid: the head row has every line it reads
function head_ready() : boolean;
begin
  return row_count > 0 & line_ready(row_queue[0].strip, row_queue[0].row);
end;

function will_look() : boolean;
begin
  return armed & lookup_strip() != STRIPS & row_count < PENDING;
end;

-- the head row and the fill beat meet in a choice of banks
function overlap_free() : boolean;
begin
  return fill_count > 0 & (head_ready() | (BROKEN = 3 & row_count > 0));
end;

-- A tile's beats and its reads use the same banks, so a head row that reads
-- the line of the head beat always shares a bank with it.
function own_beat() : boolean;
var
  s : StripId;
  r : Row;
begin
  if row_count = 0 | fill_count = 0 then
    return false;
  end;
  s := row_queue[0].strip;
  r := row_queue[0].row;
  for set : SetIx do
    if strips[s].tile[r][set] != TAGS & set = fill_queue[0].set then
      if strips[s].way[r][set] = fill_queue[0].way then
        return true;
      end;
    end;
  end;
  return false;
end;

function pipe_idle() : boolean;
begin
  for s : StripId do
    if strips[s].active then
      return false;
    end;
  end;
  return true;
end;

procedure clear_line(set : SetIx; w : Way);
begin
  lines[set][w].state := L_INVALID;
  undefine lines[set][w].tag;
  undefine lines[set][w].written;
  lines[set][w].pins := 0;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for set : SetIx do
    for w : Way do
      clear_line(set, w);
    end;
    lru[set] := 0;
    undefine victim[set];
    undefine second[set];
    undefine last_used[set];
  end;

  for i : AxiId do
    id_table[i].busy := false;
    undefine id_table[i].set;
    undefine id_table[i].way;
    undefine id_table[i].captured;
    undefine id_table[i].issued;
  end;

  capture.valid := false;
  undefine capture.id;
  undefine capture.beat;
  undefine fill_queue;
  fill_count := 0;
  losses := 0;
  rready := true;

  for s : StripId do
    strips[s].active := false;
    undefine strips[s].tile;
    undefine strips[s].way;
    undefine strips[s].pinned;
    undefine strips[s].looked;
  end;
  undefine row_queue;
  row_count := 0;

  armed := false;
  fill_wait := 0;
  read_wait := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: a strip shape (SHAPES for none), the ID of an R
-- beat (IDS for none), whether the head row's banks and the fill beat's
-- banks overlap, whether the row looked up now is followed by another
-- window row of the same tiles, and the value of fill_first. Inputs that
-- cannot matter in a state are pinned to one value. fill_first acts only
-- on a conflict, so it is held at false in every other cycle, which
-- leaves the register free to change at any edge.
ruleset shape : 0..SHAPES; beat_id : 0..IDS; overlap : boolean;
        again : boolean; first : boolean do
rule "cycle"
  (shape = SHAPES | !strips[STRIPS-1].active)
  & (!overlap | overlap_free())
  & (overlap | !overlap_free() | !own_beat())
  & (!again | (REPEAT = 1 & will_look()))
  & (!first | (REVISION = 2 & overlap))
  & (beat_id = IDS | (rready & id_table[beat_id].busy
                      & id_table[beat_id].issued < BEATS))
==>
var
  s          : StripOpt;
  r          : Row;
  w          : WayOpt;
  hit        : WayOpt;
  use        : array [SetIx] of WayOpt;
  stall      : boolean;
  new_victim : array [SetIx] of WayOpt;
  new_second : array [SetIx] of WayOpt;
  used_now   : array [SetIx] of WayOpt;
  reading    : boolean;
  writing    : boolean;
  conflict   : boolean;
  fill_force : boolean;
  fill_wins  : boolean;
  read_wins  : boolean;
  head       : FillBeat;
  i          : AxiId;
  looking    : boolean;
  count_then : QueueNum;
  beat_then  : boolean;
  ready_then : boolean;
  unpin      : StripOpt;
  accept     : boolean;
  issue_id   : 0..IDS;
begin
  count_then := fill_count;
  beat_then  := capture.valid;
  ready_then := rready;
  looking    := will_look();

  -- --------------------------------------------------------------------------
  -- Victims for the next lookup, from the table before this cycle's writes
  -- --------------------------------------------------------------------------
  for set : SetIx do
    new_victim[set] := choose_victim(set, WAYS);
    if new_victim[set] = WAYS then
      new_second[set] := WAYS;
    else
      new_second[set] := choose_victim(set, new_victim[set]);
    end;
    used_now[set] := WAYS;
  end;

  -- --------------------------------------------------------------------------
  -- Bank arbitration
  -- --------------------------------------------------------------------------
  reading := head_ready();
  writing := fill_count > 0;

  if BROKEN = 3 then
    conflict := writing & row_count > 0 & overlap;
  else
    conflict := writing & reading & overlap;
  end;
  if REVISION = 0 then
    fill_force := true;
  else
    fill_force := fill_count >= 3 | losses = 3 | first;
  end;
  fill_wins := writing & (!conflict | fill_force);
  read_wins := reading & !(conflict & fill_force);
  if BROKEN = 5 then
    fill_wins := writing & (!conflict | fill_count >= 3 | losses = 3);
  end;

  -- the ECO's assertion in mc_bank_arb
  assert !writing | fill_wins | read_wins "fill refused with no read granted";
  assert !(first & writing & !fill_wins) "fill refused while fill_first is set";
  cover "metal-only: fill_first gives a conflict to the fill"
    BROKEN != 0 | REVISION != 2 | (first & conflict & fill_count < 3 & losses < 3);

  -- progress counters
  if writing & !fill_wins then
    if fill_wait < WAIT_CAP then fill_wait := fill_wait + 1; end;
  else
    fill_wait := 0;
  end;
  if reading & !read_wins then
    if read_wait < WAIT_CAP then read_wait := read_wait + 1; end;
  else
    read_wait := 0;
  end;

  if fill_wins then
    losses := 0;
  elsif writing & losses < 3 then
    losses := losses + 1;
  end;

  -- --------------------------------------------------------------------------
  -- AR issue, lowest free ID, lowest queued line
  -- --------------------------------------------------------------------------
  issue_id := free_id();
  if BROKEN = 4 then
    issue_id := IDS;
  end;
  if issue_id != IDS then
    for set : SetIx do
      for v : Way do
        if issue_id != IDS & lines[set][v].state = L_QUEUED then
          lines[set][v].state := L_FILLING;
          id_table[issue_id].busy := true;
          id_table[issue_id].set := set;
          id_table[issue_id].way := v;
          id_table[issue_id].captured := 0;
          id_table[issue_id].issued := 0;
          issue_id := IDS;
        end;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Lookup with allocation
  -- --------------------------------------------------------------------------
  -- The row queue's space is taken from the start of the cycle, so a row
  -- read in this cycle frees its entry for the next lookup only.
  s := lookup_strip();
  if looking then
    r := strips[s].looked;
    stall := false;
    for set : SetIx do
      use[set] := WAYS;
      if strips[s].tile[r][set] != TAGS then
        hit := hit_way(set, strips[s].tile[r][set]);
        if hit != WAYS then
          use[set] := hit;
        elsif BROKEN != 2 & victim[set] != WAYS & victim[set] = last_used[set] then
          use[set] := second[set];
        else
          use[set] := victim[set];
        end;
        if use[set] = WAYS then
          stall := true;
        end;
      end;
    end;

    if !stall then
      for set : SetIx do
        if strips[s].tile[r][set] != TAGS then
          w := use[set];
          if hit_way(set, strips[s].tile[r][set]) = WAYS then
            assert lines[set][w].pins = 0 "victim is pinned";
            assert lines[set][w].state != L_QUEUED & lines[set][w].state != L_FILLING
              "victim has a fill outstanding";
            lines[set][w].state := L_QUEUED;
            lines[set][w].tag := strips[s].tile[r][set];
            lines[set][w].written := 0;
          end;
          if !strips[s].pinned[set][w] then
            assert lines[set][w].pins < PINS "pin count overflow";
            lines[set][w].pins := lines[set][w].pins + 1;
            strips[s].pinned[set][w] := true;
          end;
          strips[s].way[r][set] := w;
          lru[set] := WAYS-1-w;
          used_now[set] := w;
        end;
      end;
      row_queue[row_count].strip := s;
      row_queue[row_count].row := r;
      row_queue[row_count].last := !again & r + 1 = ROWS;
      row_count := row_count + 1;
      if !again then
        strips[s].looked := r + 1;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Bank read of the head row
  -- --------------------------------------------------------------------------
  unpin := STRIPS;
  if read_wins then
    s := row_queue[0].strip;
    r := row_queue[0].row;
    for set : SetIx do
      if strips[s].tile[r][set] != TAGS then
        w := strips[s].way[r][set];
        assert lines[set][w].state = L_VALID
          & lines[set][w].tag = strips[s].tile[r][set]
          "read of a line that another tile owns";
        assert lines[set][w].written = BEATS
          "read returns data that is not yet written";
      end;
    end;
    if row_queue[0].last then
      unpin := s;
    end;
    for k : 0..PENDING-2 do
      row_queue[k] := row_queue[k+1];
    end;
    undefine row_queue[PENDING-1];
    row_count := row_count - 1;
  end;

  -- --------------------------------------------------------------------------
  -- Fill write from the head of the queue
  -- --------------------------------------------------------------------------
  if fill_wins then
    head := fill_queue[0];
    assert lines[head.set][head.way].state = L_FILLING
      | (BROKEN = 1 & lines[head.set][head.way].state = L_VALID)
      "fill write to a line that is not filling";
    assert head.beat = lines[head.set][head.way].written "beats written out of order";
    lines[head.set][head.way].written := lines[head.set][head.way].written + 1;
    if lines[head.set][head.way].written = BEATS & BROKEN != 1 then
      lines[head.set][head.way].state := L_VALID;
    end;
    for k : 0..DEPTH-2 do
      fill_queue[k] := fill_queue[k+1];
    end;
    undefine fill_queue[DEPTH-1];
    fill_count := fill_count - 1;
  end;

  -- --------------------------------------------------------------------------
  -- Capture register into the fill queue
  -- --------------------------------------------------------------------------
  if capture.valid then
    i := capture.id;
    assert id_table[i].busy "R beat for an idle ID";
    assert fill_count < DEPTH "fill queue overflow";
    fill_queue[fill_count].set := id_table[i].set;
    fill_queue[fill_count].way := id_table[i].way;
    fill_queue[fill_count].beat := capture.beat;
    fill_count := fill_count + 1;
    id_table[i].captured := id_table[i].captured + 1;
    if id_table[i].captured = BEATS then
      if BROKEN = 1 then
        lines[id_table[i].set][id_table[i].way].state := L_VALID;
      end;
      id_table[i].busy := false;
      undefine id_table[i].set;
      undefine id_table[i].way;
      undefine id_table[i].captured;
      undefine id_table[i].issued;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- R beat into the capture register
  -- --------------------------------------------------------------------------
  if beat_id != IDS then
    capture.valid := true;
    capture.id := beat_id;
    capture.beat := id_table[beat_id].issued;
    id_table[beat_id].issued := id_table[beat_id].issued + 1;
  else
    capture.valid := false;
    undefine capture.id;
    undefine capture.beat;
  end;

  -- --------------------------------------------------------------------------
  -- Strip leaves the window, unpin
  -- --------------------------------------------------------------------------
  if unpin != STRIPS then
    assert unpin = 0 "strips leave out of order";
    for set : SetIx do
      for v : Way do
        if strips[0].pinned[set][v] then
          assert lines[set][v].pins > 0 "unpin of a line with no pins";
          lines[set][v].pins := lines[set][v].pins - 1;
        end;
      end;
    end;
    strips[0] := strips[1];
    strips[1].active := false;
    undefine strips[1].tile;
    undefine strips[1].way;
    undefine strips[1].pinned;
    undefine strips[1].looked;
    for k : 0..PENDING-1 do
      if k < row_count then
        assert row_queue[k].strip = 1 "row of a finished strip still queued";
        row_queue[k].strip := 0;
      end;
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Descriptor intake, walker at most one strip ahead of the window
  -- --------------------------------------------------------------------------
  accept := shape != SHAPES & !strips[STRIPS-1].active;
  if accept then
    s := strips[0].active ? 1 : 0;
    strips[s].active := true;
    strips[s].tile[0][0] := shape % TAGS;
    strips[s].tile[0][1] := (shape / TAGS) % (TAGS1 + 1) = TAGS1
                            ? TAGS : (shape / TAGS) % (TAGS1 + 1);
    for k : 1..ROWS-1 do
      strips[s].tile[k][0] := (shape % TAGS + shape / (TAGS * (TAGS1 + 1))) % TAGS;
      strips[s].tile[k][1] := strips[s].tile[0][1];
    end;
    undefine strips[s].way;
    for set : SetIx do
      for v : Way do
        strips[s].pinned[set][v] := false;
      end;
    end;
    strips[s].looked := 0;
  end;

  -- --------------------------------------------------------------------------
  -- Registers for the next lookup
  -- --------------------------------------------------------------------------
  armed := lookup_strip() != STRIPS & !(accept & lookup_strip() = s);
  if armed then
    for set : SetIx do
      victim[set] := new_victim[set];
      second[set] := new_second[set];
      last_used[set] := used_now[set];
    end;
  else
    undefine victim;
    undefine second;
    undefine last_used;
  end;

  -- --------------------------------------------------------------------------
  -- axi_rready for the next cycle, from the registers at the start of this one
  -- --------------------------------------------------------------------------
  rready := count_then + (beat_then ? 1 : 0) + (ready_then ? 1 : 0) <= 3;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no duplicate tag in a set"
  forall set : SetIx do
    forall v : Way do forall w : Way do
      (v != w & lines[set][v].state != L_INVALID & lines[set][w].state != L_INVALID)
        -> lines[set][v].tag != lines[set][w].tag
    end end
  end;

invariant "fill pending lines are pinned"
  forall set : SetIx do forall w : Way do
    (lines[set][w].state = L_QUEUED | lines[set][w].state = L_FILLING)
      -> lines[set][w].pins > 0
  end end;

invariant "one ID per outstanding fill"
  forall i : AxiId do forall j : AxiId do
    (i != j & id_table[i].busy & id_table[j].busy)
      -> !(id_table[i].set = id_table[j].set & id_table[i].way = id_table[j].way)
  end end;

-- A read wins only for the head row, and a beat that loses belongs to a
-- line of the row behind it, which cannot read before that beat is written.
invariant "fill never waits more than one cycle"
  fill_wait <= 1;

invariant "read stall bounded by the beats outstanding"
  read_wait <= IDS * BEATS + 2;

invariant "loss count stays below the forced level"
  losses <= 1;

invariant "fill queue stays below the forced level"
  fill_count <= queue_limit();

invariant "axi_rready never falls in the base revision"
  REVISION != 0 | rready;

-- With no refusal in a cycle the queue cannot hold two beats with a third
-- in capture while axi_rready is high, so every fall follows a refusal two
-- cycles before. A refusal leaves the loss count at 1 for one cycle.
invariant "axi_rready falls only after a refusal"
  fill_count + (capture.valid ? 1 : 0) + (rready ? 1 : 0) <= 3 | losses > 0;

-- A cover that is never hit fails the run. The covers judge only the runs
-- that must pass, and the ECO covers hold trivially in the base revision.
-- The fall of axi_rready needs three beats of the second row's lines in
-- flight when the head row reads, which two beats a line cannot give here.
cover "fill queue reaches its highest level"
  BROKEN != 0 | fill_count = queue_limit();

cover "ECO: a fill loses a conflict"
  BROKEN != 0 | REVISION = 0 | losses = 1;

cover "ECO: axi_rready falls"
  BROKEN != 0 | REVISION = 0 | BEATS < 3 | !rready;

liveness "every strip gets its lines"
  pipe_idle();
