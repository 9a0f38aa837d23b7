const
  LANES : 2;
  PAGES : 2;
  GROUPS : 1;
  ENGINES : 1;
  SIDS : 8;
  WINDOW : 2;
  LATE : 4;

type
  Lane : scalarset(LANES);
  Page : scalarset(PAGES);
  Group : 0..GROUPS-1;
  Engine : 0..ENGINES-1;
  Sid : 0..SIDS-1;
  Slot : 0..WINDOW-1;
  Count : 0..LANES*PAGES+1;

  PageState : enum { Free, Used, Freeing };
  MarkKind : enum { Lost, Close };

  StoredPage : record
    state : PageState;
    sid : Sid;
    group : Group;
  end;

  Notice : record
    valid : boolean;
    page : Page;
  end;

  -- group, sid and epoch of a read travel with it for checking only
  Command : record
    valid : boolean;
    page : Page;
    discard : boolean;
    group : Group;
    sid : Sid;
    epoch : boolean;
  end;

  LaneState : record
    pages : array [Page] of StoredPage;
    notice : Notice;
    command : Command;
    read : Command;
  end;

  Entry : record
    valid : boolean;
    lane : Lane;
    page : Page;
  end;

  Beyond : record
    valid : boolean;
    sid : Sid;
  end;

  GroupState : record
    enabled : boolean;
    scrubbing : boolean;
    scrub : 0..WINDOW;
    started : boolean;
    expected : Sid;
    slots : array [Slot] of Entry;
    beyond : Beyond;
    epoch : boolean;
  end;

  Mark : record
    valid : boolean;
    kind : MarkKind;
    group : Group;
    sid : Sid;
  end;

  Context : record
    synced : boolean;
    next : Sid;
    epoch : boolean;
  end;

  EngineState : record
    mark : Mark;
    contexts : array [Group] of Context;
  end;

var
  lanes : array [Lane] of LaneState;
  groups : array [Group] of GroupState;
  engines : array [Engine] of EngineState;
  traffic : boolean;
  tick : boolean;

function engine_of(g : Group) : Engine;
begin
  return g % ENGINES;
end;

function offset(g : Group; s : Sid) : Sid;
begin
  return (s + SIDS - groups[g].expected) % SIDS;
end;

function head(g : Group) : Slot;
begin
  return groups[g].expected % WINDOW;
end;

function stored(g : Group) : boolean;
begin
  return exists i : Slot do groups[g].slots[i].valid endexists;
end;

function waiting(g : Group) : boolean;
begin
  return !groups[g].slots[head(g)].valid & (stored(g) | groups[g].beyond.valid);
end;

function backlog(g : Group) : boolean;
begin
  return stored(g) | groups[g].beyond.valid;
end;

function lane_free(l : Lane) : boolean;
begin
  return !lanes[l].command.valid & !lanes[l].read.valid;
end;

-- a read bound for the engine is queued at a lane or on a read bus
function engine_reading(e : Engine) : boolean;
begin
  return exists l : Lane do
      (lanes[l].command.valid & !lanes[l].command.discard & engine_of(lanes[l].command.group) = e)
    | (lanes[l].read.valid & engine_of(lanes[l].read.group) = e)
  endexists;
end;

function engine_free(e : Engine) : boolean;
begin
  return !engine_reading(e) & !engines[e].mark.valid;
end;

function owners(l : Lane; p : Page) : Count;
var n : Count;
begin
  n := 0;
  if lanes[l].notice.valid & lanes[l].notice.page = p then n := n + 1; end;
  if lanes[l].command.valid & lanes[l].command.page = p then n := n + 1; end;
  if lanes[l].read.valid & lanes[l].read.page = p then n := n + 1; end;
  for g : Group do
    for i : Slot do
      if groups[g].slots[i].valid & groups[g].slots[i].lane = l & groups[g].slots[i].page = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure send_discard(l : Lane; p : Page);
begin
  lanes[l].command.valid := true;
  lanes[l].command.page := p;
  lanes[l].command.discard := true;
  undefine lanes[l].command.group;
  undefine lanes[l].command.sid;
  undefine lanes[l].command.epoch;
end;

procedure send_read(l : Lane; p : Page; g : Group);
begin
  lanes[l].command.valid := true;
  lanes[l].command.page := p;
  lanes[l].command.discard := false;
  lanes[l].command.group := g;
  lanes[l].command.sid := groups[g].expected;
  lanes[l].command.epoch := groups[g].epoch;
end;

procedure advance(g : Group);
begin
  groups[g].expected := (groups[g].expected + 1) % SIDS;
  if groups[g].beyond.valid & groups[g].expected = (groups[g].beyond.sid + 1) % SIDS then
    groups[g].beyond.valid := false;
    undefine groups[g].beyond.sid;
  end;
end;

-- every SID of one group is shifted, with its slots, so that its E is zero,
-- and its epochs are flipped so that the engine's is false. Only differences
-- of SIDs modulo SIDS and equality of epochs are checked, so this is a
-- symmetry of the model.
procedure normalize();
var k : Sid;
    slots : array [Slot] of Entry;
begin
  for g : Group do
    if engines[engine_of(g)].contexts[g].epoch then
      engines[engine_of(g)].contexts[g].epoch := false;
      groups[g].epoch := !groups[g].epoch;
      for l : Lane do
        if lanes[l].command.valid & !lanes[l].command.discard & lanes[l].command.group = g then
          lanes[l].command.epoch := !lanes[l].command.epoch;
        end;
        if lanes[l].read.valid & lanes[l].read.group = g then
          lanes[l].read.epoch := !lanes[l].read.epoch;
        end;
      end;
    end;
    if groups[g].started & groups[g].expected != 0 then
      k := SIDS - groups[g].expected;
      groups[g].expected := 0;
      slots := groups[g].slots;
      for i : Slot do
        groups[g].slots[(i + k) % WINDOW] := slots[i];
      end;
      if groups[g].beyond.valid then
        groups[g].beyond.sid := (groups[g].beyond.sid + k) % SIDS;
      end;
      for l : Lane do
        for p : Page do
          if lanes[l].pages[p].state = Used & lanes[l].pages[p].group = g then
            lanes[l].pages[p].sid := (lanes[l].pages[p].sid + k) % SIDS;
          end;
        end;
        if lanes[l].command.valid & !lanes[l].command.discard & lanes[l].command.group = g then
          lanes[l].command.sid := (lanes[l].command.sid + k) % SIDS;
        end;
        if lanes[l].read.valid & lanes[l].read.group = g then
          lanes[l].read.sid := (lanes[l].read.sid + k) % SIDS;
        end;
      end;
      for e : Engine do
        if engines[e].contexts[g].synced then
          engines[e].contexts[g].next := (engines[e].contexts[g].next + k) % SIDS;
        end;
        if engines[e].mark.valid & engines[e].mark.kind = Lost & engines[e].mark.group = g then
          engines[e].mark.sid := (engines[e].mark.sid + k) % SIDS;
        end;
      end;
    end;
  end;
end;

procedure clear_slot(g : Group; i : Slot);
begin
  groups[g].slots[i].valid := false;
  undefine groups[g].slots[i].lane;
  undefine groups[g].slots[i].page;
end;

procedure reset_all();
begin
  for l : Lane do
    for p : Page do
      lanes[l].pages[p].state := Free;
      undefine lanes[l].pages[p].sid;
      undefine lanes[l].pages[p].group;
    end;
    lanes[l].notice.valid := false;
    undefine lanes[l].notice.page;
    lanes[l].command.valid := false;
    undefine lanes[l].command.page;
    undefine lanes[l].command.discard;
    undefine lanes[l].command.group;
    undefine lanes[l].command.sid;
    undefine lanes[l].command.epoch;
    lanes[l].read := lanes[l].command;
  end;
  for g : Group do
    groups[g].enabled := false;
    groups[g].scrubbing := false;
    undefine groups[g].scrub;
    groups[g].started := false;
    undefine groups[g].expected;
    for i : Slot do
      clear_slot(g, i);
    end;
    groups[g].beyond.valid := false;
    undefine groups[g].beyond.sid;
    groups[g].epoch := false;
  end;
  for e : Engine do
    engines[e].mark.valid := false;
    undefine engines[e].mark.kind;
    undefine engines[e].mark.group;
    undefine engines[e].mark.sid;
    for g : Group do
      engines[e].contexts[g].synced := false;
      undefine engines[e].contexts[g].next;
      engines[e].contexts[g].epoch := false;
    end;
  end;
end;

startstate "power on"
begin
  reset_all();
  traffic := true;
  tick := false;
end;

-- after this no cell is stored and no group is disabled or reset, so the
-- liveness property must then be reached by the protocol alone.
rule "traffic stops"
  traffic
==>
begin
  traffic := false;
end;

function drained() : boolean;
begin
  return !traffic
    & forall l : Lane do forall p : Page do lanes[l].pages[p].state = Free endforall endforall
    & forall g : Group do !groups[g].scrubbing endforall
    & forall e : Engine do !engines[e].mark.valid endforall;
end;

-- a drained state has no step of the protocol left, so it toggles tick to
-- stay clear of the verifier's deadlock check, which then reports every
-- other state without a step that changes it
rule "drained"
  drained()
==>
begin
  tick := !tick;
end;

-- lane stores a cell and posts its notice
ruleset l : Lane; p : Page; g : Group; s : Sid do
  rule "store cell"
    traffic & lanes[l].pages[p].state = Free & !lanes[l].notice.valid
  ==>
  begin
    lanes[l].pages[p].state := Used;
    lanes[l].pages[p].sid := s;
    lanes[l].pages[p].group := g;
    lanes[l].notice.valid := true;
    lanes[l].notice.page := p;
  end;
endruleset;

-- window takes one notice
ruleset l : Lane do
  rule "arrival"
    lanes[l].notice.valid
  ==>
  var p : Page;
      g : Group;
      s : Sid;
      d : Sid;
  begin
    p := lanes[l].notice.page;
    g := lanes[l].pages[p].group;
    s := lanes[l].pages[p].sid;

    if !groups[g].enabled | groups[g].scrubbing then
      if lane_free(l) then
        send_discard(l, p);
        lanes[l].notice.valid := false;
        undefine lanes[l].notice.page;
      end;
      return;
    end;

    if !groups[g].started then
      groups[g].started := true;
      groups[g].expected := s;
    end;
    d := offset(g, s);

    if d = 0 & !backlog(g) & lane_free(l) & engine_free(engine_of(g)) then
      send_read(l, p, g);
      advance(g);
    elsif d < WINDOW & !groups[g].slots[s % WINDOW].valid then
      groups[g].slots[s % WINDOW].valid := true;
      groups[g].slots[s % WINDOW].lane := l;
      groups[g].slots[s % WINDOW].page := p;
    elsif !lane_free(l) then
      return;
    elsif d < WINDOW then
      send_discard(l, p);
    elsif d < LATE then
      send_discard(l, p);
      if !groups[g].beyond.valid then
        groups[g].beyond.valid := true;
        groups[g].beyond.sid := s;
      elsif d > offset(g, groups[g].beyond.sid) then
        groups[g].beyond.sid := s;
      end;
    else
      send_discard(l, p);
    end;
    lanes[l].notice.valid := false;
    undefine lanes[l].notice.page;
    normalize();
  end;
endruleset;

-- head delivery
ruleset g : Group do
  rule "deliver"
    groups[g].enabled & !groups[g].scrubbing & groups[g].started
    & groups[g].slots[head(g)].valid
    & lane_free(groups[g].slots[head(g)].lane)
    & engine_free(engine_of(g))
  ==>
  var i : Slot;
  begin
    i := head(g);
    send_read(groups[g].slots[i].lane, groups[g].slots[i].page, g);
    clear_slot(g, i);
    advance(g);
    normalize();
  end;
endruleset;

-- timeout expired on the reference cell
ruleset g : Group do
  rule "loss"
    groups[g].enabled & !groups[g].scrubbing & groups[g].started
    & waiting(g)
    & engine_free(engine_of(g))
  ==>
  var e : Engine;
  begin
    e := engine_of(g);
    engines[e].mark.valid := true;
    engines[e].mark.kind := Lost;
    engines[e].mark.group := g;
    engines[e].mark.sid := groups[g].expected;
    advance(g);
    normalize();
  end;
endruleset;

-- software enable and disable
ruleset g : Group do
  rule "enable"
    !groups[g].enabled & !groups[g].scrubbing
  ==>
  begin
    groups[g].enabled := true;
  end;

  rule "disable"
    traffic & groups[g].enabled
  ==>
  begin
    groups[g].enabled := false;
    groups[g].scrubbing := true;
    groups[g].scrub := 0;
    groups[g].beyond.valid := false;
    undefine groups[g].beyond.sid;
    groups[g].epoch := !groups[g].epoch;
  end;

  rule "scrub slot"
    groups[g].scrubbing & groups[g].scrub < WINDOW
    & (!groups[g].slots[groups[g].scrub].valid | lane_free(groups[g].slots[groups[g].scrub].lane))
  ==>
  var i : Slot;
  begin
    i := groups[g].scrub;
    if groups[g].slots[i].valid then
      send_discard(groups[g].slots[i].lane, groups[g].slots[i].page);
      clear_slot(g, i);
    end;
    groups[g].scrub := groups[g].scrub + 1;
  end;

  rule "scrub close"
    groups[g].scrubbing & groups[g].scrub = WINDOW
    & engine_free(engine_of(g))
  ==>
  var e : Engine;
  begin
    e := engine_of(g);
    engines[e].mark.valid := true;
    engines[e].mark.kind := Close;
    engines[e].mark.group := g;
    undefine engines[e].mark.sid;
    groups[g].scrubbing := false;
    undefine groups[g].scrub;
    groups[g].started := false;
    undefine groups[g].expected;
  end;
endruleset;

-- lane serves a command
ruleset l : Lane do
  rule "command"
    lanes[l].command.valid
  ==>
  var p : Page;
  begin
    p := lanes[l].command.page;
    if lanes[l].pages[p].state != Used then
      error "command for a page that is not stored";
    end;
    if lanes[l].command.discard then
      lanes[l].pages[p].state := Freeing;
      undefine lanes[l].pages[p].sid;
      undefine lanes[l].pages[p].group;
    else
      if lanes[l].read.valid then
        error "read command while the read bus is busy";
      end;
      lanes[l].read := lanes[l].command;
    end;
    lanes[l].command.valid := false;
    undefine lanes[l].command.page;
    undefine lanes[l].command.discard;
    undefine lanes[l].command.group;
    undefine lanes[l].command.sid;
    undefine lanes[l].command.epoch;
  end;

  rule "page free"
    exists p : Page do lanes[l].pages[p].state = Freeing endexists
  ==>
  begin
    for p : Page do
      if lanes[l].pages[p].state = Freeing then
        lanes[l].pages[p].state := Free;
      end;
    end;
  end;
endruleset;

-- engine takes a cell from a read bus
ruleset l : Lane do
  rule "engine cell"
    lanes[l].read.valid
  ==>
  var p : Page;
      g : Group;
      e : Engine;
  begin
    p := lanes[l].read.page;
    g := lanes[l].read.group;
    e := engine_of(g);
    if lanes[l].pages[p].sid != lanes[l].read.sid | lanes[l].pages[p].group != g then
      error "delivered cell is not the one stored for its SID";
    end;
    if engines[e].contexts[g].epoch != lanes[l].read.epoch then
      error "cell of a closed frame reached the engine after the close";
    end;
    if engines[e].contexts[g].synced & engines[e].contexts[g].next != lanes[l].read.sid then
      error "cell out of order";
    end;
    engines[e].contexts[g].synced := true;
    engines[e].contexts[g].next := (lanes[l].read.sid + 1) % SIDS;
    lanes[l].pages[p].state := Freeing;
    undefine lanes[l].pages[p].sid;
    undefine lanes[l].pages[p].group;
    lanes[l].read.valid := false;
    undefine lanes[l].read.page;
    undefine lanes[l].read.discard;
    undefine lanes[l].read.group;
    undefine lanes[l].read.sid;
    undefine lanes[l].read.epoch;
  end;
endruleset;

-- engine takes a loss or close mark
ruleset e : Engine do
  rule "engine mark"
    engines[e].mark.valid
  ==>
  var g : Group;
  begin
    g := engines[e].mark.group;
    if engines[e].mark.kind = Lost then
      if engines[e].contexts[g].synced & engines[e].contexts[g].next != engines[e].mark.sid then
        error "loss mark out of order";
      end;
      engines[e].contexts[g].synced := true;
      engines[e].contexts[g].next := (engines[e].mark.sid + 1) % SIDS;
    else
      engines[e].contexts[g].synced := false;
      undefine engines[e].contexts[g].next;
      engines[e].contexts[g].epoch := !engines[e].contexts[g].epoch;
    end;
    engines[e].mark.valid := false;
    undefine engines[e].mark.kind;
    undefine engines[e].mark.group;
    undefine engines[e].mark.sid;
    normalize();
  end;
endruleset;

rule "core reset"
  traffic
==>
begin
  reset_all();
end;

invariant "page owned once"
  forall l : Lane do forall p : Page do
    owners(l, p) = (lanes[l].pages[p].state = Used ? 1 : 0)
  endforall endforall;

invariant "slot holds the SID the window places there"
  forall g : Group do forall i : Slot do
    groups[g].slots[i].valid ->
      ( groups[g].started
      & lanes[groups[g].slots[i].lane].pages[groups[g].slots[i].page].group = g
      & lanes[groups[g].slots[i].lane].pages[groups[g].slots[i].page].sid % WINDOW = i
      & offset(g, lanes[groups[g].slots[i].lane].pages[groups[g].slots[i].page].sid) < WINDOW )
  endforall endforall;

invariant "beyond SID not yet passed"
  forall g : Group do
    groups[g].beyond.valid -> (groups[g].started & offset(g, groups[g].beyond.sid) < LATE)
  endforall;

invariant "idle group holds no cell"
  forall g : Group do
    (!groups[g].enabled & !groups[g].scrubbing) -> !stored(g)
  endforall;

liveness "every page returns to the free list once traffic stops"
  drained();
