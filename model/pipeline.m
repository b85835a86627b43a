-- SIZES
-- Two pages, each the only modelled page of its own bias entry, both
-- entries in one set of two ways, and one flip tracker entry. Reads of a
-- third page only move the macro outputs to another set, which holds no
-- modelled entry.
-- Only page 0 is flipped, and page 1 keeps the bias it starts with, host or
-- device. With both pages flipped the held sets make the state space too
-- large for the liveness proof within the time limit.
-- One rule firing of "cycle" is one core clock edge. Memory and software
-- act between edges.
const
  PAGES : 2;
  OTHER : PAGES;               -- page whose entry is in the other set
  FLIPPED : 0;
  WAYS : 2;

  -- The planned design is RELEASE_DELAY 2, FLIP_IN_L1 false,
  -- RECORD_TO_INSTALL true, INVALIDATE_ALL true and GATE_COMMIT_READ true.
  RELEASE_DELAY : 2;           -- edges from the invalidation write edge to the release edge, -1 to 2
  FLIP_IN_L1 : false;          -- tracker compared in the decision cycle instead of in L0
  RECORD_TO_INSTALL : true;    -- false frees a refill record when its return arrives
  INVALIDATE_ALL : true;       -- false invalidates only the first matching way
  GATE_COMMIT_READ : true;     -- false leaves the commit's set read out of the tag clock enable

type
  Page : 0..PAGES-1;
  ReadPage : 0..OTHER;
  WayId : 0..WAYS-1;
  Choice : 0..PAGES;           -- PAGES means none
  RequestChoice : 0..OTHER+1;  -- OTHER+1 means none
  SetName : enum { PAGE_SET, OTHER_SET };
  Bias : enum { HOST, DEVICE };
  RefillKind : enum { DEMAND, PREFETCH };
  RefillPhase : enum { FREE, MEMORY, SERVED, HELD };
  InstallPhase : enum { NONE, WAITING, BOOKED };
  PortOp : enum { IDLE, INSTALL_DEMAND, INSTALL_PREFETCH, COMMIT_READ, COMMIT_WRITE };
  CommitPhase : enum { NO_COMMIT, READ_WAIT, READ_BOOKED, READING, COMPARE, WRITING, RELEASE_WAIT };
  SoftwareFlip : enum { NO_FLIP, START_ISSUED, STARTED, WRITTEN, COMMIT_ISSUED };
  Command : enum { NO_COMMAND, START, COMMIT };
  Count : 0..2;

  Tag : record
    valid : boolean;
    entry : Page;
  end;

  HeldSet : record
    valid : boolean;
    set : SetName;
  end;

  Refill : record
    phase : RefillPhase;
    entry : Page;
    stale : boolean;
    word : Bias;
    absentAtStart : boolean;   -- entry was in no way when the refill started
  end;

  Install : record
    phase : InstallPhase;
    entry : Page;
    stale : boolean;
    word : Bias;
    absentAtStart : boolean;
  end;

  Stage0 : record
    valid : boolean;
    page : ReadPage;
  end;

  Stage1 : record
    valid : boolean;
    page : Page;
    flip : boolean;            -- tracker match registered from L0
    own : boolean;             -- host could hold a modified copy when the read was in L0
  end;

var
  -- LOOKUP TABLES
  tags : array [WayId] of Tag;
  biases : array [WayId] of Bias;
  refills : array [RefillKind] of Refill;
  installs : array [RefillKind] of Install;
  trackerLive : boolean;

  -- MACRO OUTPUTS
  tagOut : array [WayId] of Tag;
  biasOut : array [WayId] of Bias;
  tagHeld : HeldSet;
  biasHeld : HeldSet;

  -- PIPELINE
  l0 : Stage0;
  l1 : Stage1;
  portNext : PortOp;           -- booked for two cycles ahead, drives bubble_req
  portNow : PortOp;            -- macro port user in this cycle

  -- COMMIT SEQUENCER
  commit : CommitPhase;
  mask : array [WayId] of boolean;
  releaseCount : Count;
  released : boolean;

  -- SOFTWARE AND MEMORY
  command : Command;
  software : SoftwareFlip;
  flipPage : Page;
  table : array [Page] of Bias;

-- FUNCTIONS
function setOf(p : ReadPage) : SetName;
begin
  return p = OTHER ? OTHER_SET : PAGE_SET;
end;

function present(p : Page) : boolean;
begin
  return exists w : WayId do tags[w].valid & tags[w].entry = p endexists;
end;

function outstanding(p : Page) : boolean;
begin
  return exists k : RefillKind do refills[k].phase != FREE & refills[k].entry = p endexists;
end;

-- Macro outputs compared with the set of the modelled entries. An undefined
-- output never matches.
function tagsShown() : boolean;
begin
  return forall w : WayId do
    !isundefined(tagOut[w].valid)
    & tagOut[w].valid = tags[w].valid
    & (tags[w].valid -> (!isundefined(tagOut[w].entry) & tagOut[w].entry = tags[w].entry))
  endforall;
end;

function biasesShown() : boolean;
begin
  return forall w : WayId do
    tags[w].valid -> (!isundefined(biasOut[w]) & biasOut[w] = biases[w])
  endforall;
end;

-- The other set holds no modelled entry, so its tags read as invalid.
procedure readTags(s : SetName);
begin
  if s = PAGE_SET then
    tagOut := tags;
  else
    undefine tagOut;
    for w : WayId do
      tagOut[w].valid := false;
    endfor;
  endif;
  tagHeld.valid := true;
  tagHeld.set := s;
end;

procedure readBiases(s : SetName);
begin
  if s = PAGE_SET then
    biasOut := biases;
  else
    undefine biasOut;
  endif;
  biasHeld.valid := true;
  biasHeld.set := s;
end;

-- A group without a held set is read again before any use, so its outputs
-- are dropped to keep the state space small.
procedure clearTags();
begin
  undefine tagHeld;
  tagHeld.valid := false;
  undefine tagOut;
end;

procedure clearBiases();
begin
  undefine biasHeld;
  biasHeld.valid := false;
  undefine biasOut;
end;

function tracks(p : Page) : boolean;
begin
  return trackerLive & flipPage = p;
end;

function hostMayOwn(p : Page) : boolean;
begin
  return table[p] = HOST
    | ((software = STARTED | software = WRITTEN | software = COMMIT_ISSUED) & flipPage = p);
end;

function installOp(k : RefillKind) : PortOp;
begin
  if k = DEMAND then
    return INSTALL_DEMAND;
  endif;
  return INSTALL_PREFETCH;
end;

procedure startRefill(k : RefillKind; p : Page);
begin
  refills[k].phase := MEMORY;
  refills[k].entry := p;
  refills[k].stale := false;
  refills[k].absentAtStart := !present(p);
end;

procedure freeRefill(k : RefillKind);
begin
  undefine refills[k];
  refills[k].phase := FREE;
end;

procedure finishCommit();
begin
  undefine mask;
  undefine releaseCount;
  undefine released;
  commit := NO_COMMIT;
  command := NO_COMMAND;
  software := NO_FLIP;
  undefine flipPage;
end;

procedure release();
begin
  trackerLive := false;
  released := true;
end;

-- CLOCK CYCLE
-- request: page entering L0 at this edge. arrival: refill return seen in
-- this cycle. prefetch: entry of a prefetch started in this cycle. book:
-- port user booked in this cycle. victim: way an install writes, an invalid
-- one while the set has one.
ruleset request : RequestChoice; arrival : 0..2; prefetch : Choice; book : PortOp; victim : WayId do
  rule "cycle"
    (request <= OTHER -> portNext = IDLE)
    & (arrival < 2 -> (refills[arrival = 0 ? DEMAND : PREFETCH].phase = SERVED
                       & installs[arrival = 0 ? DEMAND : PREFETCH].phase = NONE))
    & (book = COMMIT_WRITE -> commit = READING)
    & (book = COMMIT_READ -> commit = READ_WAIT)
    & (book = INSTALL_DEMAND -> installs[DEMAND].phase = WAITING)
    & (book = INSTALL_PREFETCH -> installs[PREFETCH].phase = WAITING)
    & (commit = READING -> book = COMMIT_WRITE)
    & ((book = IDLE & commit != READING) ->
         (commit != READ_WAIT & installs[DEMAND].phase != WAITING & installs[PREFETCH].phase != WAITING))
    & (victim != 0 -> portNow = INSTALL_DEMAND | portNow = INSTALL_PREFETCH)
    & ((portNow = INSTALL_DEMAND | portNow = INSTALL_PREFETCH) & (exists w : WayId do !tags[w].valid endexists)
         -> !tags[victim].valid)
  ==>
  var nextL0 : Stage0;
      nextL1 : Stage1;
      compared : array [WayId] of boolean;
      demandStarted : boolean;
      kind : RefillKind;
      hit : boolean;
      device : boolean;
      flipMatch : boolean;
      first : boolean;
      stale : boolean;
      entry : Page;
      word : Bias;
      absent : boolean;
      portSet : SetName;
  begin
    -- Every right-hand side below reads the state before this edge. The
    -- statements are ordered so that no variable is read after it is written.
    assert !(l0.valid & portNow != IDLE) "L0 holds a read while the lookup macros are busy";

    -- L1 decision on the macro outputs
    hit := false;
    device := false;
    if l1.valid then
      for w : WayId do
        if tagOut[w].valid & tagOut[w].entry = l1.page then
          hit := true;
          if biasOut[w] = DEVICE then
            device := true;
          endif;
        endif;
      endfor;
      if FLIP_IN_L1 then
        flipMatch := tracks(l1.page);
      else
        flipMatch := l1.flip;
      endif;
      if device & !flipMatch then
        assert !l1.own "device path while the host may hold a modified copy";
      endif;
    endif;

    -- L0 tracker compare, other set reads end here
    undefine nextL1;
    nextL1.valid := l0.valid & l0.page != OTHER;
    if nextL1.valid then
      nextL1.page := l0.page;
      nextL1.flip := tracks(l0.page);
      nextL1.own := hostMayOwn(l0.page);
    endif;

    -- admission, none while a port user is booked
    undefine nextL0;
    nextL0.valid := request <= OTHER;
    if request <= OTHER then
      nextL0.page := request;
    endif;

    -- commit compare on the tag outputs of its set read
    undefine compared;
    if commit = COMPARE then
      first := true;
      for w : WayId do
        compared[w] := tagOut[w].valid & tagOut[w].entry = flipPage & (INVALIDATE_ALL | first);
        if compared[w] then
          first := false;
        endif;
      endfor;
    endif;

    -- commands, taken while no commit is in progress
    if commit = NO_COMMIT & command = START then
      trackerLive := true;
      command := NO_COMMAND;
      software := STARTED;
    elsif commit = NO_COMMIT & command = COMMIT then
      for k : RefillKind do
        if refills[k].phase != FREE & refills[k].entry = flipPage then
          refills[k].stale := true;
        endif;
        if !RECORD_TO_INSTALL & installs[k].phase != NONE & installs[k].entry = flipPage then
          installs[k].stale := true;
        endif;
      endfor;
      released := false;
      commit := READ_WAIT;
    endif;

    -- refill request from an L1 miss
    demandStarted := false;
    if l1.valid & !hit & refills[DEMAND].phase = FREE & !outstanding(l1.page) then
      startRefill(DEMAND, l1.page);
      demandStarted := true;
    endif;

    -- prefetch, sharing the refill request port with demand misses
    if prefetch < PAGES & !demandStarted & refills[PREFETCH].phase = FREE & !outstanding(prefetch) then
      startRefill(PREFETCH, prefetch);
    endif;

    -- request read, each group clocked only when its held set differs
    if l0.valid then
      portSet := setOf(l0.page);
      if !tagHeld.valid | tagHeld.set != portSet then
        readTags(portSet);
      endif;
      if !biasHeld.valid | biasHeld.set != portSet then
        readBiases(portSet);
      endif;
    endif;

    -- macro operation of this cycle
    -- A written way returns the old word of its set, and the other ways keep
    -- their outputs.
    switch portNow
    case COMMIT_READ:
      if GATE_COMMIT_READ then
        readTags(PAGE_SET);
      endif;
    case INSTALL_DEMAND, INSTALL_PREFETCH:
      if portNow = INSTALL_DEMAND then
        kind := DEMAND;
      else
        kind := PREFETCH;
      endif;
      if RECORD_TO_INSTALL then
        stale := refills[kind].stale;
        entry := refills[kind].entry;
        word := refills[kind].word;
        absent := refills[kind].absentAtStart;
        freeRefill(kind);
      else
        stale := installs[kind].stale;
        entry := installs[kind].entry;
        word := installs[kind].word;
        absent := installs[kind].absentAtStart;
      endif;
      -- A stale return is dropped without an install, so neither group is clocked
      if !stale then
        assert !(absent & present(entry)) "second refill of an entry installs a duplicate";
        tagOut[victim] := tags[victim];
        if isundefined(biases[victim]) then
          undefine biasOut[victim];
        else
          biasOut[victim] := biases[victim];
        endif;
        tags[victim].valid := true;
        tags[victim].entry := entry;
        biases[victim] := word;
        clearTags();
        clearBiases();
      endif;
      undefine installs[kind];
      installs[kind].phase := NONE;
    case COMMIT_WRITE:
      -- The bias macro keeps the word of an invalidated way. It is dropped
      -- here as in the table, since only an install makes the way hit again
      -- and that clears the bias held set.
      for w : WayId do
        if mask[w] then
          tagOut[w] := tags[w];
          undefine tags[w];
          tags[w].valid := false;
          undefine biases[w];
          undefine biasOut[w];
        endif;
      endfor;
      -- An invalidation that found no way writes nothing, so the tag clock
      -- stays stopped and the held set stands.
      if exists w : WayId do mask[w] endexists then
        clearTags();
      endif;
    else
    endswitch;

    -- commit sequencer
    switch commit
    case READ_BOOKED:
      commit := READING;
    case READING:
      commit := COMPARE;
    case COMPARE:
      mask := compared;
      if RELEASE_DELAY = -1 then
        release();
      endif;
      commit := WRITING;
    case WRITING:
      if RELEASE_DELAY = 0 then
        release();
      endif;
      if released then
        finishCommit();
      else
        releaseCount := RELEASE_DELAY - 1;
        commit := RELEASE_WAIT;
      endif;
    case RELEASE_WAIT:
      if releaseCount = 0 then
        release();
        finishCommit();
      else
        releaseCount := releaseCount - 1;
      endif;
    else
    endswitch;

    -- refill return, entry and word kept with the install only when the
    -- record does not wait for it
    if arrival < 2 then
      if arrival = 0 then
        kind := DEMAND;
      else
        kind := PREFETCH;
      endif;
      installs[kind].phase := WAITING;
      if RECORD_TO_INSTALL then
        refills[kind].phase := HELD;
      else
        installs[kind].entry := refills[kind].entry;
        installs[kind].stale := refills[kind].stale;
        installs[kind].word := refills[kind].word;
        installs[kind].absentAtStart := refills[kind].absentAtStart;
        freeRefill(kind);
      endif;
    endif;

    -- port booking
    switch book
    case COMMIT_READ:
      commit := READ_BOOKED;
    case INSTALL_DEMAND:
      installs[DEMAND].phase := BOOKED;
    case INSTALL_PREFETCH:
      installs[PREFETCH].phase := BOOKED;
    else
    endswitch;

    portNow := portNext;
    portNext := book;
    l0 := nextL0;
    l1 := nextL1;
  end;
endruleset;

-- MEMORY
-- The bias word is read at some time between the refill request and its return.
ruleset k : RefillKind do
  rule "refill memory read"
    refills[k].phase = MEMORY
  ==>
  begin
    refills[k].word := table[refills[k].entry];
    refills[k].phase := SERVED;
  end;
endruleset;

-- SOFTWARE
-- The new bias is written into the bias table before the commit is issued.
rule "flip start"
  software = NO_FLIP
==>
begin
  flipPage := FLIPPED;
  software := START_ISSUED;
  command := START;
end;

rule "software writes new bias"
  software = STARTED
==>
begin
  if table[flipPage] = HOST then
    table[flipPage] := DEVICE;
  else
    table[flipPage] := HOST;
  endif;
  software := WRITTEN;
end;

rule "flip commit"
  software = WRITTEN
==>
begin
  software := COMMIT_ISSUED;
  command := COMMIT;
end;

-- INITIAL STATE
-- After the sweep every tag is invalid and neither group holds a set.
ruleset fixed : Bias do
startstate
begin
  undefine tags;
  undefine biases;
  undefine refills;
  undefine installs;
  undefine l0;
  undefine l1;
  undefine mask;
  undefine releaseCount;
  undefine released;
  undefine flipPage;
  for w : WayId do
    tags[w].valid := false;
  endfor;
  clearTags();
  clearBiases();
  for k : RefillKind do
    refills[k].phase := FREE;
    installs[k].phase := NONE;
  endfor;
  trackerLive := false;
  l0.valid := false;
  l1.valid := false;
  portNext := IDLE;
  portNow := IDLE;
  commit := NO_COMMIT;
  command := NO_COMMAND;
  software := NO_FLIP;
  table[0] := DEVICE;
  table[1] := fixed;
end;
endruleset;

-- PROPERTIES
invariant "decision sees the tag and bias tables"
  l1.valid -> (tagsShown() & biasesShown());

invariant "commit compare sees the tag table"
  commit = COMPARE -> tagsShown();

-- Design review, row R15, with the flipped page still cached
cover "commit reads its set while the tags hold the other set"
  portNow = COMMIT_READ & tagHeld.valid & tagHeld.set = OTHER_SET & present(flipPage);

liveness "flip commands and refills complete"
  software = NO_FLIP
  & (forall k : RefillKind do refills[k].phase = FREE & installs[k].phase = NONE endforall);
