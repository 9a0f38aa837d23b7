const
  LANES : 2;
  PAGES : 2;
  SIDS : 8;
  WINDOW : 2;
  LATE : 4;
  LANE_GAP : 3;
  CELL_GAP : 3;
  CELLS : 3;

type
  Lane : scalarset(LANES);
  Page : scalarset(PAGES);
  Sid : 0..SIDS-1;
  Slot : 0..WINDOW-1;
  Count : 0..LANES*PAGES+1;

  PageState : enum { Free, Used };
  HeadState : enum { HeadEmpty, HeadUnknown, HeadFetch, HeadReady };
  RefState : enum { RefNone, RefSearch, RefValid };
  ReadKind : enum { ReadHead, ReadRef, ReadScrub };
  ScrubState : enum { ScrubIdle, ScrubClose, ScrubFind, ScrubRead, ScrubDiscard };
  WordUser : enum { WordScan, WordCheck, WordEvaluate, WordSearch };
  PinState : enum { PinIdle, PinWrite, PinRead };
  Credit : enum { CreditOk, CreditNone };

  StoredPage : record
    state : PageState;
    sid : Sid;
    epoch : boolean;
  end;

  Notice : record
    valid : boolean;
    page : Page;
    sid : Sid;
  end;

  LaneState : record
    pages : array [Page] of StoredPage;
    capture : Notice;
    held : Notice;
    count : 0..LANE_GAP;
  end;

  Entry : record
    lane : Lane;
    page : Page;
  end;

  ReadStage : record
    valid : boolean;
    kind : ReadKind;
    slot : Slot;
    stale : boolean;
    entry : Entry;
  end;

var
  -- lanes and arrival capture
  lanes : array [Lane] of LaneState;
  first : Lane;

  -- check stage
  check_valid : boolean;
  check_first : boolean;
  check_second : boolean;
  check_again : boolean;
  check_lane : Lane;
  check_page : Page;
  check_sid : Sid;
  outcome_store : boolean;
  outcome_head : boolean;
  outcome_first : boolean;
  outcome_beyond : boolean;
  outcome_beyond_sid : boolean;

  -- shared slot word
  word_user : WordUser;

  -- group registers
  group_on : boolean;
  group_scrub : boolean;
  expected_set : boolean;
  expected : Sid;
  slot_valid : array [Slot] of boolean;
  ram : array [Slot] of Entry;
  any_stored : boolean;
  head_state : HeadState;
  cache : Entry;
  beyond_valid : boolean;
  beyond_sid : Sid;
  ref_state : RefState;
  ref_beyond : boolean;
  ref_slot : Slot;
  expired : boolean;

  -- search
  search_second : boolean;
  search_scrub : boolean;
  search_start : Slot;
  found_any : boolean;
  found_start : boolean;

  -- scrub sequencer
  scrub_state : ScrubState;
  scrub_slot : Slot;
  scrub_entry : Entry;
  scrub_clear : boolean;

  -- window RAM pins and read return
  pin : PinState;
  pin_kind : ReadKind;
  pin_slot : Slot;
  reads : array [0..1] of ReadStage;

  -- registered step
  step_valid : boolean;
  step_cell_q : boolean;
  step_slot : Slot;

  -- delivery
  engine_count : 0..CELL_GAP-1;
  cell_open : boolean;
  mark_open : boolean;

  -- checker: the engine port and epochs
  epoch : boolean;
  engine_epoch : boolean;
  synced : boolean;
  next : Sid;
  since_cell : 0..CELL_GAP;

  traffic : boolean;
  tick : boolean;

function offset(s : Sid; e : Sid) : Sid;
begin
  return (s + SIDS - e) % SIDS;
end;

function used() : Count;
var n : Count;
begin
  n := 0;
  for l : Lane do
    for p : Page do
      if lanes[l].pages[p].state = Used then n := n + 1; end;
    end;
  end;
  return n;
end;

-- offsets 0 and 1 are in the window, 2 is beyond it and 7 is late
function arrival_sid(d : 0..WINDOW+1) : Sid;
begin
  if d <= WINDOW then
    return (expected + d) % SIDS;
  end;
  return (expected + SIDS - 1) % SIDS;
end;

function clearing(i : Slot) : boolean;
begin
  return (step_valid & step_cell_q & step_slot = i) | (scrub_clear & scrub_slot = i);
end;

function owners(l : Lane; p : Page) : Count;
var n : Count;
begin
  n := 0;
  if lanes[l].capture.valid & lanes[l].capture.page = p then n := n + 1; end;
  if lanes[l].held.valid & lanes[l].held.page = p then n := n + 1; end;
  if check_valid & check_lane = l & check_page = p then n := n + 1; end;
  for i : Slot do
    if slot_valid[i] & !clearing(i) & ram[i].lane = l & ram[i].page = p then n := n + 1; end;
  end;
  return n;
end;

procedure clear_notice(var n : Notice);
begin
  n.valid := false;
  undefine n.page;
  undefine n.sid;
end;

procedure free_page(l : Lane; p : Page);
begin
  if lanes[l].pages[p].state != Used then
    error "command for a page that is not stored";
  end;
  lanes[l].pages[p].state := Free;
  undefine lanes[l].pages[p].sid;
  undefine lanes[l].pages[p].epoch;
end;

-- engine port, in issue order: cells and marks reach the crossbar five
-- cycles after their issue, so this is also the order at the engine
procedure engine_cell(l : Lane; p : Page; s : Sid);
begin
  if since_cell < CELL_GAP then
    error "two cells overlap on the engine input";
  end;
  if lanes[l].pages[p].state != Used then
    error "read command for a page that is not stored";
  end;
  if lanes[l].pages[p].sid != s then
    error "delivered cell is not the one stored for its SID";
  end;
  if lanes[l].pages[p].epoch != engine_epoch then
    error "cell of a closed frame reached the engine after the close";
  end;
  if synced & next != s then
    error "cell out of order";
  end;
  synced := true;
  next := (s + 1) % SIDS;
  since_cell := 0;
  free_page(l, p);
end;

procedure engine_mark(close : boolean; s : Sid);
begin
  if since_cell < CELL_GAP then
    error "mark overlaps a cell on the engine input";
  end;
  if close then
    synced := false;
    undefine next;
    engine_epoch := !engine_epoch;
  else
    if synced & next != s then
      error "loss mark out of order";
    end;
    synced := true;
    next := (s + 1) % SIDS;
  end;
end;

-- shift every SID by a multiple of the window so that E is 0 or 1 and the
-- slots stay where they are, and flip every epoch so that the engine's is
-- false. Only differences are checked.
procedure normalize();
var k : Sid;
begin
  if engine_epoch then
    engine_epoch := false;
    epoch := !epoch;
    for l : Lane do
      for p : Page do
        if lanes[l].pages[p].state = Used & !isundefined(lanes[l].pages[p].epoch) then
          lanes[l].pages[p].epoch := !lanes[l].pages[p].epoch;
        end;
      end;
    end;
  end;
  if expected_set & expected >= WINDOW then
    k := SIDS - (expected - expected % WINDOW);
    expected := (expected + k) % SIDS;
    for l : Lane do
      for p : Page do
        if lanes[l].pages[p].state = Used then
          lanes[l].pages[p].sid := (lanes[l].pages[p].sid + k) % SIDS;
        end;
      end;
      if lanes[l].capture.valid then
        lanes[l].capture.sid := (lanes[l].capture.sid + k) % SIDS;
      end;
      if lanes[l].held.valid then
        lanes[l].held.sid := (lanes[l].held.sid + k) % SIDS;
      end;
    end;
    if check_valid then check_sid := (check_sid + k) % SIDS; end;
    if beyond_valid then beyond_sid := (beyond_sid + k) % SIDS; end;
    if synced then next := (next + k) % SIDS; end;
  end;
end;

procedure power_on();
begin
  for l : Lane do
    for p : Page do
      lanes[l].pages[p].state := Free;
      undefine lanes[l].pages[p].sid;
      undefine lanes[l].pages[p].epoch;
    end;
    clear_notice(lanes[l].capture);
    clear_notice(lanes[l].held);
    lanes[l].count := 0;
  end;

  check_valid := false;
  check_first := false;
  check_second := false;
  check_again := false;
  undefine check_lane;
  undefine check_page;
  undefine check_sid;
  undefine outcome_store;
  undefine outcome_head;
  undefine outcome_first;
  undefine outcome_beyond;
  undefine outcome_beyond_sid;

  word_user := WordScan;

  group_on := false;
  group_scrub := false;
  expected_set := false;
  expected := 0;
  for i : Slot do
    slot_valid[i] := false;
    undefine ram[i];
  end;
  any_stored := false;
  head_state := HeadEmpty;
  undefine cache;
  beyond_valid := false;
  undefine beyond_sid;
  ref_state := RefNone;
  ref_beyond := false;
  undefine ref_slot;
  expired := false;

  search_second := false;
  search_scrub := false;
  undefine search_start;
  undefine found_any;
  undefine found_start;

  scrub_state := ScrubIdle;
  undefine scrub_slot;
  undefine scrub_entry;
  scrub_clear := false;

  pin := PinIdle;
  undefine pin_kind;
  undefine pin_slot;
  for k : 0..1 do
    reads[k].valid := false;
    undefine reads[k].kind;
    undefine reads[k].slot;
    undefine reads[k].stale;
    undefine reads[k].entry;
  end;

  step_valid := false;
  step_cell_q := false;
  undefine step_slot;

  engine_count := 0;
  cell_open := true;
  mark_open := true;

  epoch := false;
  engine_epoch := false;
  synced := false;
  undefine next;
  since_cell := CELL_GAP;
end;

-- one core cycle of seq_window and delivery for group 0 on engine 0.
-- mine: the timer scan's word shows group 0 in this cycle. hit: the scan
-- finds the reference expired. credit: the engine's credit after this cycle.
procedure cycle(mine : boolean; hit : boolean; credit : Credit;
                disable : boolean; enable : boolean;
                arrival : boolean; arrival_lane_in : Lane; arrival_page_in : Page; arrival_sid_in : Sid);
var
  word : array [Slot] of boolean;
  word_any : boolean;
  head_slot : Slot;

  -- arrival pick
  offer : array [Lane] of boolean;
  arrival_found : boolean;
  arrival_lane : Lane;
  arrival_page : Page;
  arrival_sid : Sid;

  -- step and clear
  step_passed : boolean;
  clear_now : boolean;
  clear_slot : Slot;

  -- compare
  compare_bit : boolean;
  compare_expected : Sid;
  compare_waiting : boolean;
  compare_offset : Sid;
  compare_ahead : boolean;

  -- update
  check_redo : boolean;
  check_apply : boolean;
  store_now : boolean;
  check_update : boolean;
  reserve_valid : boolean;
  discard_valid : boolean;
  check_done : boolean;
  cache_check : boolean;

  -- evaluate and search
  evaluate_now : boolean;
  evaluate_slot : Slot;
  evaluate_bit : boolean;
  evaluate_valid_next : boolean;
  search_request : boolean;
  search_ok : boolean;
  search_take : boolean;
  search_now : boolean;
  search_found : boolean;
  search_slot : Slot;
  search_any : boolean;
  reference_reading : boolean;
  scrub_finish : boolean;

  -- delivery
  lane_free : array [Lane] of boolean;
  lane_open : array [Lane] of boolean;
  head_ready : boolean;
  loss_ready : boolean;
  held_back : boolean;
  scrub_go : boolean;
  candidate : boolean;
  step_grant : boolean;
  step_cell : boolean;
  bypass_req : boolean;
  bypass_grant : boolean;
  issued : array [Lane] of boolean;
  cell_issue : boolean;
  idle_zero : boolean;

  -- next state
  check_load : boolean;
  arrival_taken : boolean;
  request : boolean;
  request_write : boolean;
  request_kind : ReadKind;
  request_slot : Slot;
  head_next : HeadState;
  ref_next : RefState;
  beyond_next : boolean;
  expected_step : boolean;
  expected_take : boolean;
  expected_clear : boolean;
  any_next : boolean;
  set_next : boolean;
  on_next : boolean;
  scrub_next : boolean;
  cache_next : Entry;
  cache_write : boolean;
  ref_slot_write : boolean;
  ref_beyond_next : boolean;
  expired_next : boolean;
  beyond_sid_written : boolean;
  returned : ReadStage;
  word_user_next : WordUser;
  search_scrub_next : boolean;
  search_start_next : Slot;
  scrub_state_next : ScrubState;
  scrub_discarded : boolean;
  slot_write : boolean;
  write_slot : Slot;
  beyond_sid_next : Sid;
  expected_old : Sid;
begin
  head_slot := expected % WINDOW;
  returned := reads[1];

  -- shared word
  for i : Slot do
    word[i] := slot_valid[i] & (word_user != WordScan | mine);
  end;
  word_any := exists i : Slot do word[i] endexists;

  -- arrival offered to the window, round robin from first
  for l : Lane do
    offer[l] := lanes[l].held.valid | lanes[l].capture.valid;
  end;
  arrival_found := false;
  for l : Lane do
    if offer[l] & (!arrival_found | l = first) then
      arrival_found := true;
      arrival_lane := l;
    end;
  end;
  if arrival_found then
    if lanes[arrival_lane].held.valid then
      arrival_page := lanes[arrival_lane].held.page;
      arrival_sid := lanes[arrival_lane].held.sid;
    else
      arrival_page := lanes[arrival_lane].capture.page;
      arrival_sid := lanes[arrival_lane].capture.sid;
    end;
  end;

  -- step of the previous cycle and slot clears
  step_passed := step_valid & beyond_valid & expected = beyond_sid;
  clear_now := (step_valid & step_cell_q) | scrub_clear;
  if scrub_clear then
    clear_slot := scrub_slot;
  elsif step_valid then
    clear_slot := step_slot;
  end;

  -- window compare
  if check_first then
    compare_bit := word[check_sid % WINDOW] & !(clear_now & clear_slot = check_sid % WINDOW);
    if step_valid then
      compare_expected := (expected + 1) % SIDS;
    else
      compare_expected := expected;
    end;
    compare_waiting := beyond_valid & !(step_valid & step_passed);
    compare_offset := offset(check_sid, compare_expected);
    compare_ahead := beyond_valid & offset(check_sid, beyond_sid) != 0 & offset(check_sid, beyond_sid) < LATE;
  end;

  -- update stage
  check_redo := check_second & step_valid;
  check_apply := check_second & !check_redo
               & !(outcome_store & (clear_now | word_user = WordEvaluate));
  store_now := check_apply & outcome_store;
  check_update := check_apply & group_on;
  reserve_valid := check_valid & !check_first & !outcome_store;
  cache_check := check_update & outcome_store & outcome_head;

  -- delivery resources
  for l : Lane do
    lane_free[l] := lanes[l].count = 0;
    lane_open[l] := lane_free[l] & !(reserve_valid & check_lane = l);
  end;
  discard_valid := reserve_valid & !check_redo & lane_free[check_lane];
  check_done := store_now | discard_valid;

  held_back := (check_second | (check_first & check_again));
  head_ready := group_on & head_state = HeadReady & !held_back;
  loss_ready := group_on & expected_set & head_state = HeadEmpty
              & ref_state = RefValid & expired & !held_back;

  if scrub_state = ScrubClose then
    scrub_go := mark_open;
  elsif scrub_state = ScrubDiscard then
    scrub_go := lane_open[scrub_entry.lane];
  else
    scrub_go := false;
  end;

  candidate := (head_ready & lane_open[cache.lane] & cell_open) | (loss_ready & mark_open);
  step_grant := !scrub_go & candidate;
  step_cell := step_grant & head_ready;

  bypass_req := arrival_found & group_on
              & (!expected_set | (arrival_sid = expected & head_state = HeadEmpty))
              & !check_valid;
  bypass_grant := bypass_req & !candidate
                & !(scrub_go & (scrub_state = ScrubClose | scrub_entry.lane = arrival_lane))
                & lane_open[arrival_lane] & cell_open;

  -- search
  search_request := group_on & expected_set & head_state = HeadEmpty & any_stored & ref_state = RefNone;
  if search_scrub then
    search_ok := scrub_state = ScrubFind;
  else
    search_ok := search_request;
  end;
  reference_reading := (pin = PinRead & pin_kind = ReadRef)
                     | (reads[0].valid & reads[0].kind = ReadRef);
  search_take := word_user = WordSearch & !search_second & search_ok & !clear_now & !reference_reading;
  search_now := search_second & search_ok & word_user = WordSearch & !store_now;
  search_found := search_now & found_any;
  search_any := false;
  if search_now then
    search_slot := 0;
    for i : Slot do
      if !search_any & word[i] & (!found_start | i >= search_start) then
        search_any := true;
        search_slot := i;
      end;
    end;
  end;
  scrub_finish := search_now & search_scrub & !search_found;

  -- head evaluation
  evaluate_now := word_user = WordEvaluate;
  if step_valid then
    evaluate_slot := (step_slot + 1) % WINDOW;
  else
    evaluate_slot := head_slot;
  end;
  evaluate_bit := word[evaluate_slot];
  evaluate_valid_next := step_grant | (head_state = HeadUnknown & !evaluate_now);

  -- arrival taken or held
  check_load := arrival_found & !bypass_grant & !check_valid & !search_take & !step_cell;
  arrival_taken := arrival_found & (bypass_grant | (!check_valid & !search_take & !step_cell));

  -- window RAM request, one per cycle
  request := false;
  request_write := false;
  if store_now then
    request := true;
    request_write := true;
  elsif evaluate_now & evaluate_bit & head_state = HeadUnknown then
    request := true;
    request_kind := ReadHead;
    request_slot := evaluate_slot;
  elsif search_now & search_found then
    request := true;
    request_slot := search_slot;
    if search_scrub then
      request_kind := ReadScrub;
    else
      request_kind := ReadRef;
    end;
  end;

  -- commands of this cycle
  for l : Lane do
    issued[l] := false;
  end;
  cell_issue := false;
  if discard_valid then
    issued[check_lane] := true;
    free_page(check_lane, check_page);
  end;
  if step_grant then
    if step_cell then
      if issued[cache.lane] then
        error "two commands to one lane in one cycle";
      end;
      if !slot_valid[head_slot] | ram[head_slot].lane != cache.lane | ram[head_slot].page != cache.page then
        error "cached head is not the cell in the head slot";
      end;
      issued[cache.lane] := true;
      cell_issue := true;
      engine_cell(cache.lane, cache.page, expected);
    else
      engine_mark(false, expected);
    end;
  end;
  if bypass_grant then
    if issued[arrival_lane] | cell_issue then
      error "bypass meets another command";
    end;
    issued[arrival_lane] := true;
    cell_issue := true;
    lanes[arrival_lane].pages[arrival_page].epoch := epoch;
    engine_cell(arrival_lane, arrival_page, arrival_sid);
  end;
  if scrub_go then
    if scrub_state = ScrubClose then
      if step_grant then
        error "close meets a step";
      end;
      engine_mark(true, 0);
    else
      if issued[scrub_entry.lane] then
        error "two commands to one lane in one cycle";
      end;
      issued[scrub_entry.lane] := true;
      free_page(scrub_entry.lane, scrub_entry.page);
    end;
  end;
  if since_cell < CELL_GAP then
    since_cell := since_cell + 1;
  end;

  -- group next state, later assignments win as in the RTL
  any_next := any_stored;
  head_next := head_state;
  ref_next := ref_state;
  beyond_next := beyond_valid;
  set_next := expected_set;
  on_next := group_on;
  scrub_next := group_scrub;
  expected_step := false;
  expected_take := false;
  expected_clear := false;
  cache_write := false;
  ref_slot_write := false;
  ref_beyond_next := ref_beyond;
  expired_next := expired;

  if word_user != WordScan | mine then
    any_next := word_any;
  end;
  if store_now then
    any_next := true;
  end;

  if returned.valid & returned.kind = ReadHead & head_state = HeadFetch then
    if cache_check then
      head_next := HeadUnknown;
    else
      if returned.stale then
        error "head read returned a slot that holds no cell";
      end;
      head_next := HeadReady;
      cache_write := true;
      cache_next := returned.entry;
    end;
  end;
  if returned.valid & returned.kind = ReadRef & ref_state = RefSearch then
    ref_next := RefValid;
    ref_slot_write := true;
    ref_beyond_next := false;
    expired_next := false;
  end;

  if evaluate_now & head_state = HeadUnknown then
    if evaluate_bit then
      head_next := HeadFetch;
    else
      head_next := HeadEmpty;
    end;
  end;

  if ref_state = RefNone & group_on & expected_set & head_state = HeadEmpty
     & !any_stored & beyond_valid then
    ref_next := RefValid;
    ref_beyond_next := true;
    expired_next := false;
  end;

  if search_now & !search_scrub & search_found then
    ref_next := RefSearch;
  end;

  if hit & ref_state = RefValid then
    expired_next := true;
  end;

  if check_update & outcome_store then
    if outcome_first then
      set_next := true;
      expected_take := true;
    end;
    if outcome_head then
      head_next := HeadReady;
      cache_write := true;
      cache_next.lane := check_lane;
      cache_next.page := check_page;
    end;
  end;
  beyond_sid_written := beyond_valid;
  if beyond_valid then
    beyond_sid_next := beyond_sid;
  end;
  if check_update & outcome_beyond then
    beyond_next := true;
    if outcome_beyond_sid then
      beyond_sid_next := check_sid;
      beyond_sid_written := true;
    end;
  end;

  if bypass_grant | step_grant then
    set_next := true;
    head_next := HeadUnknown;
    if ref_state = RefSearch then
      ref_next := RefNone;
    end;
  end;
  if bypass_grant then
    expected_take := true;
    if beyond_valid & arrival_sid = beyond_sid then
      beyond_next := false;
      if ref_state = RefValid & ref_beyond then
        ref_next := RefNone;
        expired_next := false;
      end;
    end;
  end;
  if step_valid then
    expected_step := true;
    if step_passed then
      beyond_next := false;
    end;
    if ref_state = RefValid
       & ((ref_beyond & step_passed) | (!ref_beyond & ref_slot = step_slot)) then
      ref_next := RefNone;
      expired_next := false;
    end;
  end;

  if group_on & disable then
    on_next := false;
    scrub_next := true;
    set_next := false;
    expected_step := false;
    expected_take := false;
    expected_clear := true;
    head_next := HeadEmpty;
    beyond_next := false;
    ref_next := RefNone;
    expired_next := false;
  elsif !group_on & !group_scrub & enable then
    on_next := true;
    set_next := false;
    head_next := HeadEmpty;
    beyond_next := false;
    ref_next := RefNone;
    expired_next := false;
  end;
  if scrub_finish then
    scrub_next := false;
  end;

  -- expected SID: a first SID is loaded, a step adds one, a disable clears
  expected_old := expected;
  if expected_step & expected_take then
    error "step and load of E in one cycle";
  end;
  if expected_step then
    expected := (expected_old + 1) % SIDS;
  elsif expected_take then
    if check_second & outcome_first then
      expected := check_sid;
    else
      expected := (arrival_sid + 1) % SIDS;
    end;
  elsif expected_clear then
    expected := 0;
  end;

  -- scrub sequencer
  scrub_state_next := scrub_state;
  scrub_discarded := scrub_go & scrub_state = ScrubDiscard;
  switch scrub_state
  case ScrubIdle:
    if group_scrub then scrub_state_next := ScrubClose; end;
  case ScrubClose:
    if scrub_go then scrub_state_next := ScrubFind; end;
  case ScrubFind:
    if scrub_finish then
      scrub_state_next := ScrubIdle;
    elsif search_now & search_scrub then
      scrub_state_next := ScrubRead;
    end;
  case ScrubRead:
    if returned.valid & returned.kind = ReadScrub then
      scrub_state_next := ScrubDiscard;
    end;
  case ScrubDiscard:
    if scrub_go then scrub_state_next := ScrubFind; end;
  endswitch;
  if search_now & search_scrub then
    scrub_slot := search_slot;
  end;
  if returned.valid & returned.kind = ReadScrub then
    if returned.stale then
      error "scrub read a slot that holds no cell";
    end;
    scrub_entry := returned.entry;
  end;
  if scrub_state_next = ScrubIdle then
    undefine scrub_slot;
  end;
  if scrub_state_next != ScrubDiscard then
    undefine scrub_entry;
  end;

  -- slot valid bits, one write per cycle, a set before a clear
  slot_write := store_now | clear_now;
  if store_now then
    write_slot := check_sid % WINDOW;
  elsif clear_now then
    write_slot := clear_slot;
  end;
  if slot_write then
    slot_valid[write_slot] := store_now;
    if store_now then
      ram[write_slot].lane := check_lane;
      ram[write_slot].page := check_page;
    else
      undefine ram[write_slot];
    end;
  end;

  -- window RAM pins, then the read registers
  reads[1] := reads[0];
  if pin = PinRead then
    reads[0].valid := true;
    reads[0].kind := pin_kind;
    reads[0].slot := pin_slot;
    reads[0].stale := !slot_valid[pin_slot];
    if slot_valid[pin_slot] then
      reads[0].entry := ram[pin_slot];
    else
      undefine reads[0].entry;
    end;
  else
    reads[0].valid := false;
    undefine reads[0].kind;
    undefine reads[0].slot;
    undefine reads[0].stale;
    undefine reads[0].entry;
  end;
  if request & !request_write then
    pin := PinRead;
    pin_kind := request_kind;
    pin_slot := request_slot;
  else
    if request then pin := PinWrite; else pin := PinIdle; end;
    undefine pin_kind;
    undefine pin_slot;
  end;

  -- word owner of the next cycle
  if check_redo | check_load then
    word_user_next := WordCheck;
  elsif evaluate_valid_next & !(check_second & outcome_store) then
    word_user_next := WordEvaluate;
  elsif search_take then
    word_user_next := WordSearch;
  elsif scrub_state = ScrubFind | search_request then
    word_user_next := WordSearch;
  else
    word_user_next := WordScan;
  end;

  -- search registers
  search_scrub_next := search_scrub;
  if search_take then
    search_start_next := search_start;
    found_any := word_any;
    found_start := exists i : Slot do word[i] & i >= search_start endexists;
  elsif scrub_state = ScrubFind then
    search_scrub_next := true;
    search_start_next := 0;
  else
    search_scrub_next := false;
    search_start_next := (head_slot + 1) % WINDOW;
  end;
  if !search_take then
    undefine found_any;
    undefine found_start;
  end;
  search_second := search_take;
  search_scrub := search_scrub_next;
  search_start := search_start_next;
  if word_user_next != WordSearch then
    undefine search_start;
  end;

  -- outcome of this cycle's compare
  if check_first then
    outcome_first := !expected_set;
    outcome_beyond := false;
    outcome_beyond_sid := false;
    outcome_head := false;
    if !group_on then
      outcome_store := false;
    elsif !expected_set then
      outcome_store := true;
      outcome_head := true;
    elsif compare_offset < WINDOW then
      outcome_store := !compare_bit;
      outcome_head := !compare_bit & compare_offset = 0;
    elsif compare_offset < LATE then
      outcome_store := false;
      outcome_beyond := true;
      outcome_beyond_sid := !compare_waiting | compare_ahead;
    else
      outcome_store := false;
    end;
    lanes[check_lane].pages[check_page].epoch := epoch;
  end;

  -- check stage registers
  if check_load then
    check_valid := true;
    check_first := true;
    check_second := false;
    check_again := false;
    check_lane := arrival_lane;
    check_page := arrival_page;
    check_sid := arrival_sid;
  elsif check_done then
    check_valid := false;
    check_first := false;
    check_second := false;
    check_again := false;
    undefine check_lane;
    undefine check_page;
    undefine check_sid;
    undefine outcome_store;
    undefine outcome_head;
    undefine outcome_first;
    undefine outcome_beyond;
    undefine outcome_beyond_sid;
  elsif check_redo then
    check_first := true;
    check_second := false;
    check_again := true;
  else
    check_second := check_first | (check_second & outcome_store);
    check_first := false;
  end;

  -- held registers and arrival pointer
  for l : Lane do
    if arrival_taken & arrival_lane = l then
      if lanes[l].held.valid then
        lanes[l].held := lanes[l].capture;
      else
        clear_notice(lanes[l].held);
      end;
    elsif lanes[l].capture.valid then
      if lanes[l].held.valid then
        error "held arrival overwritten";
      end;
      lanes[l].held := lanes[l].capture;
    end;
    clear_notice(lanes[l].capture);
  end;
  if arrival_taken then
    for l : Lane do
      if l != arrival_lane then first := l; end;
    end;
  end;
  if arrival then
    lanes[arrival_lane_in].pages[arrival_page_in].state := Used;
    lanes[arrival_lane_in].pages[arrival_page_in].sid := arrival_sid_in;
    lanes[arrival_lane_in].capture.valid := true;
    lanes[arrival_lane_in].capture.page := arrival_page_in;
    lanes[arrival_lane_in].capture.sid := arrival_sid_in;
  end;

  -- group registers
  if group_on & disable then
    epoch := !epoch;
  end;
  group_on := on_next;
  group_scrub := scrub_next;
  expected_set := set_next;
  any_stored := any_next;
  head_state := head_next;
  if cache_write then
    cache := cache_next;
  elsif head_next != HeadReady then
    undefine cache;
  end;
  beyond_valid := beyond_next;
  if beyond_next then
    if !beyond_sid_written then
      error "beyond-window flag set over a SID register that was never written";
    end;
    beyond_sid := beyond_sid_next;
  else
    undefine beyond_sid;
  end;
  ref_state := ref_next;
  ref_beyond := ref_beyond_next;
  expired := expired_next;
  if ref_slot_write then
    ref_slot := returned.slot;
  end;
  if ref_next != RefValid | ref_beyond then
    undefine ref_slot;
  end;
  if ref_next = RefNone then
    ref_beyond := false;
    expired := false;
  end;
  scrub_state := scrub_state_next;
  scrub_clear := scrub_discarded;
  step_valid := step_grant;
  step_cell_q := step_cell;
  if step_grant then
    step_slot := head_slot;
  else
    undefine step_slot;
  end;
  word_user := word_user_next;

  -- delivery counters
  for l : Lane do
    if issued[l] then
      if lanes[l].count != 0 then
        error "command to a lane within its spacing";
      end;
      lanes[l].count := LANE_GAP;
    elsif lanes[l].count != 0 then
      lanes[l].count := lanes[l].count - 1;
    end;
  end;
  idle_zero := engine_count <= 1;
  if cell_issue then
    engine_count := CELL_GAP - 1;
    cell_open := false;
    mark_open := false;
  else
    if engine_count != 0 then
      engine_count := engine_count - 1;
    end;
    cell_open := idle_zero & credit = CreditOk;
    mark_open := idle_zero & credit = CreditOk;
  end;
end;

ruleset l : Lane do
  startstate "power on"
  begin
    power_on();
    first := l;
    traffic := true;
    tick := false;
  end;
endruleset;

function drained() : boolean;
begin
  return forall l : Lane do
           !lanes[l].capture.valid & !lanes[l].held.valid
           & forall p : Page do lanes[l].pages[p].state = Free endforall
         endforall
       & !check_valid & !group_scrub & scrub_state = ScrubIdle;
end;

-- after the stop no cell arrives, software writes nothing, the engine has
-- credit, the scan shows the group and a reference expires at once, so one
-- cycle leads to one state. A state that then maps onto itself without
-- being drained is a stuck pipeline, which the verifier's stuttering check
-- reports. A drained state toggles tick to stay clear of that check.
rule "traffic stops"
  traffic
==>
begin
  traffic := false;
end;

rule "drained"
  !traffic & drained()
==>
begin
  tick := !tick;
end;

ruleset mine : boolean; hit : boolean; credit : Credit; software : 0..2 do
  rule "cycle"
    (traffic | (mine = (word_user = WordScan) & hit = (ref_state = RefValid) & credit = CreditOk & software = 0 & !drained()))
    & (!mine | word_user = WordScan)
    & (!hit | ref_state = RefValid)
    & (credit = CreditOk | engine_count <= 1)
    & (software != 1 | (group_on & traffic))
    & (software != 2 | (!group_on & !group_scrub))
  ==>
  var l : Lane; p : Page;
  begin
    for k : Lane do l := k; end;
    for k : Page do p := k; end;
    cycle(mine, hit, credit, software = 1, software = 2, false, l, p, 0);
    normalize();
  end;
endruleset;

-- one lane posts a notice in a cycle, and only while its capture and held
-- registers are empty, which the lane's rate of one cell per 106 core
-- cycles gives
ruleset l : Lane; p : Page; d : 0..WINDOW+1; mine : boolean; hit : boolean; credit : Credit; software : 0..2 do
  rule "cycle with an arrival"
    traffic & !lanes[l].capture.valid & !lanes[l].held.valid
    & lanes[l].pages[p].state = Free
    & (!mine | word_user = WordScan)
    & (!hit | ref_state = RefValid)
    & (credit = CreditOk | engine_count <= 1)
    & (software != 1 | group_on)
    & (software != 2 | (!group_on & !group_scrub))
    & used() < CELLS
  ==>
  begin
    cycle(mine, hit, credit, software = 1, software = 2, true, l, p, arrival_sid(d));
    normalize();
  end;
endruleset;

invariant "page owned once"
  forall l : Lane do forall p : Page do
    owners(l, p) = (lanes[l].pages[p].state = Used ? 1 : 0)
  endforall endforall;

invariant "slot holds the SID the window places there"
  forall i : Slot do
    (slot_valid[i] & !clearing(i) & group_on & expected_set) ->
      ( lanes[ram[i].lane].pages[ram[i].page].state = Used
      & lanes[ram[i].lane].pages[ram[i].page].sid % WINDOW = i
      & offset(lanes[ram[i].lane].pages[ram[i].page].sid, expected) < WINDOW )
  endforall;

invariant "cached head is a stored cell"
  head_state = HeadReady -> lanes[cache.lane].pages[cache.page].state = Used;

invariant "scrub discards a stored cell"
  scrub_state = ScrubDiscard -> lanes[scrub_entry.lane].pages[scrub_entry.page].state = Used;

invariant "beyond SID not yet passed"
  beyond_valid -> (group_on & expected_set & offset(beyond_sid, expected) < LATE);

invariant "idle group holds no cell"
  (!group_on & !group_scrub) -> forall i : Slot do !slot_valid[i] | clearing(i) endforall;
