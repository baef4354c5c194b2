-- SIZE
-- Warp 1 is cut down to its allocations (see CUTS). Warp 0 has the whole pipeline.
const
  WARPS: 2;
  TOKENS: 3;
  REGS: 2;
  KINDS: 5;                   -- a cut keeps a prefix of the kind list
  REGSET: 3;
  TOKENSET: 7;

-- SWITCHES
const
  ECO: false;                 -- clears beat allocation writes, and the write register holds the allocation stage
  COUNT_TO_REPORT: true;      -- an issued instruction counts in the tracker until its head moves
  FOLLOWS_INJECT: true;
  FOLLOWS_AT_LEAVING: true;   -- the intake compare sees an older instruction that leaves on this edge
  BYPASS_AT_READ: true;       -- the allocation write bypass covers the lookup that reads on its edge
  BYPASS_IN_FLIGHT: true;     -- and the lookups in the read and lane stages
  RETURN_MASK: true;          -- row insertion also masks the returns of its cycle
  STRIP: true;
  SKIP_OWN_WRITE: true;
  REUSE_GAP: 3;               -- edges from the last clear to the earliest new pick

-- CUTS
-- Warp 1 only issues long instructions, whose groups are in this bit set. Its lookups and rows are the
-- logic that warp 0 exercises in full, so it brings only token reuse across warps and bank port
-- collisions.
const
  WARP1_GROUPS: 8;
  WARP1_TOKENS: 1;            -- tokens that warp 1 may hold at once

type
  Warp: 0..WARPS-1;
  Token: 0..TOKENS-1;
  Reg: 0..REGS-1;
  Kind: 0..KINDS-1;
  RowIndex: 0..1;
  TokenState: enum { FREE, COOL, OUT, DRAIN };

  Entry: record
    valid: boolean;
    token: Token;
  end;

  Lookup: record
    valid: boolean;
    named: 0..REGSET;         -- sources and destination group
    long: boolean;
    dst: 0..REGSET;           -- long instructions only
    follows: boolean;
    fed: Entry;               -- token put in by the older instruction's allocation
    lane: array [Reg] of Entry;
  end;

  Row: record
    valid: boolean;
    named: 0..REGSET;
    long: boolean;
    dst: 0..REGSET;
    follows: boolean;
    bits: 0..TOKENSET;
  end;

  TokenRecord: record
    state: TokenState;
    wait: 1..3;               -- cooling edges left
    warp: Warp;
    dst: 0..REGSET;           -- group as allocated, for the checks only
    mask: 0..REGSET;          -- clears still to write
  end;

  WriteRegister: record
    valid: boolean;
    warp: Warp;
    mask: 0..REGSET;
    token: Token;
  end;

var
  reading: Lookup;            -- macro read in progress
  laneReg: Lookup;            -- lane register
  rows: array [RowIndex] of Row;
  head: RowIndex;
  table: array [Warp] of array [Reg] of Entry;
  tokens: array [Token] of TokenRecord;
  allocWrite: WriteRegister;
  returns: 0..TOKENSET;       -- slice return register
  clearNext: Token;           -- round-robin pointer of the clear engine
  waiting: boolean;           -- warp 0's issue report waits in the allocation stage

-- INSTRUCTION KINDS
-- Registers are bit sets. Kind 8 is a long instruction with no register, whose token has nothing to clear.
function kindNamed(k: Kind): 0..REGSET;
begin
  switch k
    case 0: return 1;         -- short, reads r0
    case 1: return 1;         -- long, writes r0
    case 2: return 2;         -- long, writes r1
    case 3: return 3;         -- long, writes r0 and r1
    case 4: return 3;         -- short, reads r0 and r1
    case 5: return 2;         -- short, reads r1
    case 6: return 3;         -- long, writes r0 and reads r1
    case 7: return 3;         -- long, writes r1 and reads r0
    else return 0;
  end;
end;

function kindDst(k: Kind): 0..REGSET;
begin
  switch k
    case 1: return 1;
    case 2: return 2;
    case 3: return 3;
    case 6: return 1;
    case 7: return 2;
    else return 0;
  end;
end;

function kindLong(k: Kind): boolean;
begin
  return k = 1 | k = 2 | k = 3 | k >= 6;
end;

function bit(t: Token): 0..TOKENSET;
begin
  return 1 << t;
end;

function has(s: 0..REGSET; r: Reg): boolean;
begin
  return ((s >> r) & 1) = 1;
end;

function hasToken(s: 0..TOKENSET; t: Token): boolean;
begin
  return ((s >> t) & 1) = 1;
end;

-- STATE VIEWS
function outstanding(): 0..TOKENSET;
var s: 0..TOKENSET;
begin
  s := 0;
  for t: Token do
    if tokens[t].state = OUT then s := s | bit(t); end;
  end;
  return s;
end;

-- Tokens of older long instructions of the warp that write a register of the set.
function trueDeps(w: Warp; named: 0..REGSET): 0..TOKENSET;
var s: 0..TOKENSET;
begin
  s := 0;
  for t: Token do
    if tokens[t].state = OUT then
      if tokens[t].warp = w & (tokens[t].dst & named) != 0 then s := s | bit(t); end;
    end;
  end;
  return s;
end;

function lowestFree(): Token;
begin
  for t: Token do
    if tokens[t].state = FREE then return t; end;
  end;
  return 0;
end;

function ready(): boolean;
begin
  return rows[head].valid & rows[head].bits = 0 & !rows[head].follows;
end;

function inSlice(): 0..4;
var n: 0..4;
begin
  n := 0;
  if reading.valid then n := n + 1; end;
  if laneReg.valid then n := n + 1; end;
  for i: RowIndex do
    if rows[i].valid then n := n + 1; end;
  end;
  return n;
end;

function warp1Live(): 0..TOKENS;
var n: 0..TOKENS;
begin
  n := 0;
  for t: Token do
    if tokens[t].state = OUT | tokens[t].state = DRAIN then
      if tokens[t].warp = 1 then n := n + 1; end;
    end;
  end;
  return n;
end;

function covers(w: Warp; r: Reg): boolean;
begin
  return allocWrite.valid & allocWrite.warp = w & has(allocWrite.mask, r);
end;

function clearable(t: Token): boolean;
begin
  if tokens[t].state != DRAIN then return false; end;
  if tokens[t].mask = 0 then return false; end;
  return !(SKIP_OWN_WRITE & allocWrite.valid & allocWrite.token = t);
end;

-- The clear engine offers one draining token a cycle, round-robin from its pointer. TOKENS means none.
function clearPick(): 0..TOKENS;
var t: Token;
begin
  t := clearNext;
  for i: Token do
    if clearable(t) then return t; end;
    t := (t + 1) % TOKENS;
  end;
  return TOKENS;
end;

-- A clear that wins a bank holds the allocation write register in the ECO revision, and with it the
-- whole allocation stage.
function held(c: 0..TOKENS): boolean;
begin
  if !ECO | !allocWrite.valid | c = TOKENS then return false; end;
  return (tokens[c].mask & allocWrite.mask) != 0;
end;

-- The intake compare: the youngest instruction ahead of the arriving one.
-- Result: 0 none, 1 reading, 2 lane register, 3 younger row, 4 head row.
function older(): 0..4;
begin
  if reading.valid then return 1; end;
  if laneReg.valid then return 2; end;
  if rows[1 - head].valid then return 3; end;
  if rows[head].valid then return 4; end;
  return 0;
end;

function arrivingFollows(named: 0..REGSET; leaving: boolean): boolean;
begin
  switch older()
    case 1: return reading.long & (reading.dst & named) != 0;
    case 2: return laneReg.long & (laneReg.dst & named) != 0;
    case 3: return rows[1 - head].long & (rows[1 - head].dst & named) != 0;
    case 4:
      if leaving & !FOLLOWS_AT_LEAVING then return false; end;
      return rows[head].long & (rows[head].dst & named) != 0;
    else return false;
  end;
end;

procedure bypass(var x: Lookup);
begin
  if x.valid & allocWrite.valid & allocWrite.warp = 0 then
    for r: Reg do
      if has(allocWrite.mask & x.named, r) then
        x.lane[r].valid := true;
        x.lane[r].token := allocWrite.token;
      end;
    end;
  end;
end;

procedure emptyLookup(var x: Lookup);
begin
  undefine x;
  x.valid := false;
end;

procedure freeToken(var x: TokenRecord);
begin
  undefine x;
  x.state := FREE;
end;

-- SCHEDULER AND MEMORY
-- take: 0 none, else warp 0 offers kind take-1.
-- alloc: 0 none, 1 warp 0 issues its head, 2 to 4 warp 1 issues a long instruction with group alloc-1.
-- The scheduler keeps the interface rules: fewer than two instructions of warp 0 in the tracker, an
-- issue only of a ready head, and an issue only while a token is free. Warp 1 issues a group only when
-- no pending writer of the group is left, which is when its instruction would be ready. The memory
-- system returns any outstanding token once.
-- An issued instruction leaves the tracker on the edge that moves its head. The issue report reaches the
-- pins two cycles later, so this scheduler may offer earlier than rule 1 lets a real one.
function legal(take: 0..KINDS; alloc: 0..4; ret: 0..TOKENS): boolean;
var
  dst: 0..REGSET;
  leaving: boolean;
begin
  if ret < TOKENS then
    if tokens[ret].state != OUT | hasToken(returns, ret) then return false; end;
  end;

  if alloc > 0 then
    if waiting then return false; end;
    if !(exists t: Token do tokens[t].state = FREE end) then return false; end;
    if alloc = 1 then
      if !ready() then return false; end;
    else
      dst := alloc - 1;
      if ((WARP1_GROUPS >> dst) & 1) = 0 then return false; end;
      if warp1Live() >= WARP1_TOKENS then return false; end;
      if trueDeps(1, dst) != 0 then return false; end;
      if held(clearPick()) then return false; end;
    end;
  end;

  if take > 0 then
    if COUNT_TO_REPORT then
      leaving := (waiting | alloc = 1) & !held(clearPick());
    else
      leaving := waiting | alloc = 1;
    end;
    if leaving then
      if inSlice() - 1 >= 2 then return false; end;
    else
      if inSlice() >= 2 then return false; end;
    end;
  end;
  return true;
end;

startstate
begin
  emptyLookup(reading);
  emptyLookup(laneReg);
  head := 0;
  for i: RowIndex do
    undefine rows[i];
    rows[i].valid := false;
  end;
  for w: Warp do
    for r: Reg do
      undefine table[w][r];
      table[w][r].valid := false;
    end;
  end;
  for t: Token do
    freeToken(tokens[t]);
  end;
  undefine allocWrite;
  allocWrite.valid := false;
  returns := 0;
  clearNext := 0;
  waiting := false;
end;

-- ONE CLOCK CYCLE
-- The slice intake and issue registers hold what the scheduler chose in the cycle before, so the scheduler
-- drives the macro read and the token pick directly. Both paths keep their timing to each other.
-- Everything below is computed from the state before the edge, then written.
ruleset take: 0..KINDS do
ruleset alloc: 0..4 do
ruleset ret: 0..TOKENS do
rule "cycle"
  legal(take, alloc, ret)
==>
var
  arriving: Lookup;
  inserting: Row;
  nextReading: Lookup;
  nextLane: Lookup;
  mask: 0..TOKENSET;
  pick: Token;
  hold: boolean;
  clearToken: 0..TOKENS;
  clearMask: 0..REGSET;      -- registers that the clear takes this cycle
  h: Row;                    -- the instruction that takes the allocation
  w: Warp;
  follower: 0..4;            -- 0 none, 1 younger row, 2 lane register, 3 reading, 4 arriving
  moving: boolean;           -- warp 0's head takes its allocation and leaves
  feeds: boolean;
  oldHead: RowIndex;
  k: Kind;
begin
  pick := lowestFree();
  clearToken := clearPick();
  hold := held(clearToken);
  clearMask := 0;
  if clearToken < TOKENS then clearMask := tokens[clearToken].mask; end;
  moving := (alloc = 1 | waiting) & !hold;
  mask := outstanding();
  if RETURN_MASK then mask := mask & ~returns; end;

  emptyLookup(arriving);
  if take > 0 then
    k := take - 1;
    arriving.valid := true;
    arriving.named := kindNamed(k);
    arriving.long := kindLong(k);
    if kindLong(k) then arriving.dst := kindDst(k); end;
    arriving.fed.valid := false;
    arriving.follows := arrivingFollows(arriving.named, moving);
  end;

  -- ALLOCATION TARGET
  undefine h;
  h.valid := false;
  w := 0;
  if moving then
    h := rows[head];
  elsif alloc > 1 then
    w := 1;
    h.valid := true;
    h.long := true;
    h.dst := alloc - 1;
  end;

  -- The next instruction of warp 0 takes the token wherever it is.
  follower := 0;
  feeds := false;
  if moving then
    if rows[1 - head].valid then
      follower := 1;
      feeds := rows[1 - head].follows;
    elsif laneReg.valid then
      follower := 2;
      feeds := laneReg.follows;
    elsif reading.valid then
      follower := 3;
      feeds := reading.follows;
    elsif arriving.valid then
      follower := 4;
      feeds := arriving.follows;
    end;
    if feeds then
      assert h.long "follows mark behind a short instruction";
    end;
  end;

  -- ROW INSERTION
  undefine inserting;
  inserting.valid := false;
  if laneReg.valid then
    nextLane := laneReg;
    if BYPASS_IN_FLIGHT then bypass(nextLane); end;
    inserting.valid := true;
    inserting.named := laneReg.named;
    inserting.long := laneReg.long;
    if laneReg.long then inserting.dst := laneReg.dst; end;
    inserting.bits := 0;
    for r: Reg do
      if has(laneReg.named, r) then
        if nextLane.lane[r].valid then inserting.bits := inserting.bits | bit(nextLane.lane[r].token); end;
      end;
    end;
    if laneReg.fed.valid then inserting.bits := inserting.bits | bit(laneReg.fed.token); end;
    inserting.bits := inserting.bits & mask;
    inserting.follows := laneReg.follows;
    if follower = 2 & feeds then
      inserting.follows := false;
      if FOLLOWS_INJECT then inserting.bits := inserting.bits | bit(pick); end;
    end;
  end;

  -- LANE REGISTER
  nextLane := reading;
  if BYPASS_IN_FLIGHT then bypass(nextLane); end;
  if follower = 3 & feeds then
    nextLane.follows := false;
    if FOLLOWS_INJECT then
      nextLane.fed.valid := true;
      nextLane.fed.token := pick;
    end;
  end;

  -- MACRO READ
  -- A read on the edge of a write returns the old word.
  nextReading := arriving;
  if arriving.valid then
    for r: Reg do
      if has(arriving.named, r) then
        nextReading.lane[r] := table[0][r];
      end;
    end;
    if BYPASS_AT_READ then bypass(nextReading); end;
    if follower = 4 & feeds then
      nextReading.follows := false;
      if FOLLOWS_INJECT then
        nextReading.fed.valid := true;
        nextReading.fed.token := pick;
      end;
    end;
  end;

  -- WRITE PORTS
  -- One bank per register here, so a clear and the allocation write meet when they name the same register.
  if clearToken < TOKENS then
    w := tokens[clearToken].warp;
    for r: Reg do
      if has(tokens[clearToken].mask, r) then
        if ECO | !(allocWrite.valid & has(allocWrite.mask, r)) then
          assert !(allocWrite.valid & allocWrite.token = clearToken) "clear overtakes its own allocation write";
          assert table[w][r].valid & table[w][r].token = clearToken "clear erases a newer allocation";
          undefine table[w][r];
          table[w][r].valid := false;
          tokens[clearToken].mask := tokens[clearToken].mask & ~(1 << r);
        end;
      end;
    end;
    clearNext := (clearToken + 1) % TOKENS;
  end;

  -- A held write is still written to the banks that no clear takes, and again once it lands.
  if allocWrite.valid then
    for r: Reg do
      if has(allocWrite.mask, r) & !(hold & has(clearMask, r)) then
        if table[allocWrite.warp][r].valid & table[allocWrite.warp][r].token != allocWrite.token then
          assert tokens[table[allocWrite.warp][r].token].state != OUT "allocation write replaces a pending writer";
        end;
        table[allocWrite.warp][r].valid := true;
        table[allocWrite.warp][r].token := allocWrite.token;
      end;
    end;
    if !hold then
      undefine allocWrite;
      allocWrite.valid := false;
    end;
  end;

  -- TOKEN STATES
  -- Returns become draining. The strip below sees the draining tokens of the cycle before the edge.
  for t: Token do
    if tokens[t].state = COOL then
      if tokens[t].wait = 1 then
        freeToken(tokens[t]);
      else
        tokens[t].wait := tokens[t].wait - 1;
      end;
    end;
  end;

  -- ALLOCATION
  if moving | alloc > 1 then
    w := 0;
    if alloc > 1 then w := 1; end;
    if h.long then
      assert tokens[pick].state = FREE "no free token for an accepted issue";
      if STRIP then
        for t: Token do
          if tokens[t].state = DRAIN then
            if tokens[t].warp = w then
              tokens[t].mask := tokens[t].mask & ~h.dst;
            end;
          end;
        end;
      end;
      tokens[pick].state := OUT;
      tokens[pick].warp := w;
      tokens[pick].dst := h.dst;
      tokens[pick].mask := h.dst;
      if h.dst != 0 then
        assert !allocWrite.valid "allocation write register busy";
        allocWrite.valid := true;
        allocWrite.warp := w;
        allocWrite.mask := h.dst;
        allocWrite.token := pick;
      end;
    end;
  end;

  -- COLUMN CLEAR
  for t: Token do
    if hasToken(returns, t) then
      assert tokens[t].state = OUT "return of a token that is not outstanding";
      tokens[t].state := DRAIN;
    end;
  end;
  for i: RowIndex do
    if rows[i].valid then
      rows[i].bits := rows[i].bits & ~returns;
    end;
  end;

  -- REUSE GAP
  for t: Token do
    if tokens[t].state = DRAIN & tokens[t].mask = 0 then
      if REUSE_GAP = 1 then
        freeToken(tokens[t]);
      else
        undefine tokens[t];
        tokens[t].state := COOL;
        tokens[t].wait := REUSE_GAP - 1;
      end;
    end;
  end;

  -- HEAD MOVE AND INJECTION
  waiting := (alloc = 1 | waiting) & !moving;
  if moving then
    oldHead := head;
    if follower = 1 & feeds then
      rows[1 - oldHead].follows := false;
      if FOLLOWS_INJECT then
        rows[1 - oldHead].bits := rows[1 - oldHead].bits | bit(pick);
      end;
    end;
    undefine rows[oldHead];
    rows[oldHead].valid := false;
    head := 1 - oldHead;
  end;

  if inserting.valid then
    if rows[head].valid then
      assert !rows[1 - head].valid "no free row for an inserted instruction";
      rows[1 - head] := inserting;
    else
      rows[head] := inserting;
    end;
  end;

  -- The two rows are alike, so an empty warp's pointer goes back to row 0 to merge states.
  if !rows[0].valid & !rows[1].valid then head := 0; end;

  laneReg := nextLane;
  reading := nextReading;
  returns := 0;
  if ret < TOKENS then returns := bit(ret); end;
end;
end; end; end;

-- OWNERSHIP
invariant "one pending writer per register"
  forall w: Warp do forall r: Reg do forall a: Token do forall b: Token do
    (a != b & tokens[a].state = OUT & tokens[b].state = OUT)
    -> !(tokens[a].warp = w & tokens[b].warp = w & has(tokens[a].dst, r) & has(tokens[b].dst, r))
  end end end end;

invariant "allocation write holds a live token"
  allocWrite.valid -> (tokens[allocWrite.token].state = OUT | tokens[allocWrite.token].state = DRAIN);

invariant "idle tokens are nowhere"
  forall t: Token do
    (tokens[t].state = FREE | tokens[t].state = COOL) ->
      (!hasToken(returns, t)
       & (forall i: RowIndex do rows[i].valid -> !hasToken(rows[i].bits, t) end)
       & (forall w: Warp do forall r: Reg do
            (table[w][r].valid & table[w][r].token = t) -> covers(w, r) end end))
  end;

-- DATA
invariant "table holds every pending writer"
  forall t: Token do forall r: Reg do
    (tokens[t].state = OUT & has(tokens[t].dst, r)) ->
      ((table[tokens[t].warp][r].valid & table[tokens[t].warp][r].token = t)
       | (covers(tokens[t].warp, r) & allocWrite.token = t))
  end end;

invariant "table entries name their writer"
  forall w: Warp do forall r: Reg do
    (table[w][r].valid & !covers(w, r)) ->
      ((tokens[table[w][r].token].state = OUT | tokens[table[w][r].token].state = DRAIN)
       & tokens[table[w][r].token].warp = w
       & has(tokens[table[w][r].token].dst, r)
       & (tokens[table[w][r].token].state = DRAIN -> has(tokens[table[w][r].token].mask, r)))
  end end;

invariant "rows wait on exactly their pending writers"
  forall i: RowIndex do
    rows[i].valid -> rows[i].bits = trueDeps(0, rows[i].named)
  end;

invariant "follows mark exactly when the older instruction is long and overlaps"
  (rows[head].valid -> !rows[head].follows)
  & (rows[1 - head].valid ->
      (rows[head].valid
       & rows[1 - head].follows = (rows[head].long & (rows[head].dst & rows[1 - head].named) != 0)));

invariant "a ready instruction has no pending dependency"
  ready() -> trueDeps(0, rows[head].named) = 0;

-- ORDER
invariant "draining clears are still in the table"
  forall t: Token do forall r: Reg do
    (tokens[t].state = DRAIN & has(tokens[t].mask, r)) ->
      ((table[tokens[t].warp][r].valid & table[tokens[t].warp][r].token = t)
       | (covers(tokens[t].warp, r) & allocWrite.token = t))
  end end;

-- PROGRESS
liveness "the slice can always drain to idle"
  inSlice() = 0 & (forall t: Token do tokens[t].state = FREE end);
