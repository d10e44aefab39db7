-- One rule is one core clock edge. The controller registers are those of
-- otl_deskew; the lane and top registers are the ones the interface fixes.
-- Two lanes suffice here because every lane has the same timing.
-- Sizes keep the design's ratios: MODULUS = LANES x FRAME, BUFFER divides
-- MODULUS, and OVERRUN_MIN sits two words below BUFFER.

const
  LANES:        2;
  FRAME:        12;
  MODULUS:      24;
  BUFFER:       8;
  AVAIL_MIN:    2;
  OVERRUN_MIN:  6;
  SEARCH_STEPS: 2;     -- MODULUS / FRAME
  FLAG_DELAY:   4;     -- 3 cycles in the lane, 1 in the top register
  ROW_SPACING:  3;     -- below the flag round trip, so freshness is what paces
  ROW_FLIGHT:   8;
  WRITE_GAP:    4;     -- fewest cycles between two writes of one lane
  SKEW_MAX:     5;
  SKEW_SAFE:    3;
  FAULTS:       1;

type
  lane_t:  0..LANES-1;
  id_t:    0..LANES-1;
  pos_t:   0..MODULUS-1;
  state_t: enum { HUNTING, ALIGNING, RUNNING };
  phase_t: enum { FIND, PASS, FILL };
  age_t:   0..FLAG_DELAY;
  count_t: 0..ROW_FLIGHT;
  gap_t:   0..WRITE_GAP;

  -- environment choice for one edge
  event_t: enum { QUIET_EDGE, LEAVE, RENAME, ENTER, STOP };

  lane_rec: record
    -- aligner and writer
    in_frame: boolean;
    id:       id_t;
    wr_pos:   pos_t;
    gap:      gap_t;
    filled:   boolean;     -- a whole buffer written since the FAS word
    foreign:  boolean;     -- ID changed in frame after the lane map was taken
    -- flag pipeline inside the lane, then the top register
    calc_avail:   boolean;
    calc_overrun: boolean;
    out_avail:    boolean;
    out_overrun:  boolean;
    top_avail:    boolean;
    top_overrun:  boolean;
    top_in_frame: boolean;
    top_id:       id_t;
    -- otl_deskew lane check register
    seen_id:      id_t;
  end;

var
  lane:          array [lane_t] of lane_rec;

  -- lane boundary registers, common to all lanes
  lane_pos_q:    pos_t;
  lane_rd_en:    boolean;
  lane_rd_word:  pos_t;          -- position the read was issued for

  -- otl_deskew
  state:         state_t;
  phase:         phase_t;
  rd_pos:        pos_t;
  rd_en:         boolean;
  rd_word:       pos_t;
  row_second:    boolean;
  flag_age:      age_t;
  spacing:       count_t;
  steps:         0..SEARCH_STEPS;
  frame_all:     boolean;
  held_id:       array [lane_t] of id_t;
  quiet:         boolean;
  stop_req:      boolean;

  -- checking only
  calm:          boolean;
  faults_left:   0..FAULTS;
  burst:         boolean;
  stopped_quiet: boolean;        -- quiet seen with stop_req high

-- POSITION ARITHMETIC

function words_ahead(a: pos_t; b: pos_t): -MODULUS..MODULUS;
begin
  return (a - b + MODULUS + MODULUS / 2) % MODULUS - MODULUS / 2;
end;

function skew_within(i: lane_t; new_pos: pos_t; limit: 0..MODULUS): boolean;
var d: -MODULUS..MODULUS;
begin
  for j: lane_t do
    if j != i & lane[j].in_frame then
      d := words_ahead(new_pos, lane[j].wr_pos);
      if d > limit | d < -limit then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function skew_limit(): 0..MODULUS;
begin
  if calm then
    return SKEW_SAFE;
  endif;
  return SKEW_MAX;
end;

function chosen(writes: 0..3; i: lane_t): boolean;
begin
  if i = 0 then
    return writes % 2 = 1;
  endif;
  return writes / 2 = 1;
end;

function can_write(i: lane_t): boolean;
begin
  return lane[i].in_frame & lane[i].gap = WRITE_GAP
         & skew_within(i, (lane[i].wr_pos + 1) % MODULUS, skew_limit());
end;

-- OTL_DESKEW COMBINATIONAL TERMS

function ids_complete(): boolean;
begin
  return forall c: id_t do exists i: lane_t do lane[i].seen_id = c endexists endforall;
end;

function map_changed(): boolean;
begin
  return exists i: lane_t do lane[i].seen_id != held_id[i] endexists;
end;

function fresh(): boolean;
begin
  return flag_age = FLAG_DELAY;
end;

function any_avail(): boolean;
begin
  return exists i: lane_t do lane[i].top_avail endexists;
end;

function all_avail(): boolean;
begin
  return forall i: lane_t do lane[i].top_avail endforall;
end;

function any_overrun(): boolean;
begin
  return exists i: lane_t do lane[i].top_overrun endexists;
end;

-- SRAM READ CHECK

procedure check_read(pos: pos_t; writes: 0..3);
var d: -MODULUS..MODULUS;
begin
  for i: lane_t do
    if !lane[i].foreign then
      if isundefined(lane[i].wr_pos) then
        error "row reads a lane that holds no data";
      endif;
      if lane[i].id != held_id[i] then
        error "row reads a lane that carries another lane ID";
      endif;
      d := words_ahead(lane[i].wr_pos, pos);
      if d < 1 then
        error "row reads a word not yet written";
      endif;
      -- a write in the same edge counts as done, whatever the SRAM returns
      if chosen(writes, i) then
        d := d + 1;
      endif;
      if d > BUFFER then
        error "row reads a word already overwritten";
      endif;
      if !lane[i].filled & words_ahead(lane[i].id * FRAME, pos) > 0 then
        error "row reads a word from before the FAS word";
      endif;
    endif;
  endfor;
end;

procedure reset_all();
begin
  for i: lane_t do
    lane[i].in_frame := false;
    undefine lane[i].id;
    undefine lane[i].wr_pos;
    lane[i].gap := WRITE_GAP;
    undefine lane[i].filled;
    lane[i].foreign := false;
    lane[i].calc_avail := false;
    lane[i].calc_overrun := false;
    lane[i].out_avail := false;
    lane[i].out_overrun := false;
    lane[i].top_avail := false;
    lane[i].top_overrun := false;
    lane[i].top_in_frame := false;
    lane[i].top_id := 0;
    lane[i].seen_id := 0;
  endfor;
  lane_pos_q := 0;
  lane_rd_en := false;
  undefine lane_rd_word;
  state := HUNTING;
  undefine phase;
  rd_pos := 0;
  rd_en := false;
  undefine rd_word;
  row_second := false;
  flag_age := 0;
  spacing := ROW_FLIGHT;
  undefine steps;
  frame_all := false;
  undefine held_id;
  quiet := true;
  stop_req := false;
  burst := false;
  stopped_quiet := false;
end;

startstate "reset"
begin
  reset_all();
  calm := false;
  faults_left := FAULTS;
end;

-- CLOCK EDGE BODY

function writes_ok(writes: 0..3): boolean;
begin
  return forall i: lane_t do chosen(writes, i) -> can_write(i) endforall;
end;

procedure clock_edge(writes: 0..3; event: event_t; target: lane_t; new_id: id_t);
var
  n_state:      state_t;
  n_phase:      phase_t;
  n_rd_pos:     pos_t;
  n_rd_en:      boolean;
  n_rd_word:    pos_t;
  n_row_second: boolean;
  n_flag_age:   age_t;
  n_spacing:    count_t;
  n_steps:      0..SEARCH_STEPS;
  n_held:       array [lane_t] of id_t;
  leaving:      boolean;
  row_go:       boolean;
  moved:        boolean;
begin
  -- OTL_DESKEW NEXT STATE
  n_state := state;
  if isundefined(phase) then
    undefine n_phase;
  else
    n_phase := phase;
  endif;
  n_rd_pos := rd_pos;
  n_rd_en := false;
  undefine n_rd_word;
  n_row_second := false;
  if isundefined(steps) then
    undefine n_steps;
  else
    n_steps := steps;
  endif;
  for i: lane_t do
    if isundefined(held_id[i]) then
      undefine n_held[i];
    else
      n_held[i] := held_id[i];
    endif;
  endfor;
  moved := false;
  row_go := false;
  leaving := false;

  switch state
  case HUNTING:
    -- hunting holds R at 0, where the search starts
    n_rd_pos := 0;
    moved := rd_pos != 0;
    -- the lane map changes only once the last row has left the crossbar
    if frame_all & ids_complete() & !stop_req & quiet then
      n_state := ALIGNING;
      n_phase := FIND;
      n_steps := 0;
      for i: lane_t do
        n_held[i] := lane[i].seen_id;
      endfor;
    endif;

  case ALIGNING:
    if !frame_all | !ids_complete() | map_changed() | stop_req then
      leaving := true;
    elsif fresh() then
      switch phase
      case FIND:
        if any_avail() then
          n_phase := PASS;
          n_steps := 0;
          n_rd_pos := (rd_pos + FRAME) % MODULUS;
          moved := true;
        elsif steps = SEARCH_STEPS then
          leaving := true;
        else
          n_steps := steps + 1;
          n_rd_pos := (rd_pos + FRAME) % MODULUS;
          moved := true;
        endif;
      case PASS:
        if !any_avail() then
          n_phase := FILL;
          undefine n_steps;
        elsif steps = SEARCH_STEPS then
          leaving := true;
        else
          n_steps := steps + 1;
          n_rd_pos := (rd_pos + FRAME) % MODULUS;
          moved := true;
        endif;
      case FILL:
        if any_overrun() then
          leaving := true;
        elsif all_avail() then
          n_state := RUNNING;
          undefine n_phase;
        endif;
      endswitch;
    endif;

  case RUNNING:
    if row_second then
      n_rd_en := true;
      n_rd_word := (rd_pos + 1) % MODULUS;
      n_rd_pos := (rd_pos + 2) % MODULUS;
      moved := true;
    elsif !frame_all | !ids_complete() | map_changed() | stop_req | (fresh() & any_overrun()) then
      leaving := true;
    elsif fresh() & all_avail() & spacing >= ROW_SPACING - 1 then
      row_go := true;
      n_rd_en := true;
      n_rd_word := rd_pos;
      n_row_second := true;
    endif;
  endswitch;

  if leaving then
    n_state := HUNTING;
    undefine n_phase;
    undefine n_steps;
  endif;

  if moved then
    n_flag_age := 0;
  elsif flag_age < FLAG_DELAY then
    n_flag_age := flag_age + 1;
  else
    n_flag_age := flag_age;
  endif;

  if row_go then
    n_spacing := 0;
  elsif spacing < ROW_FLIGHT then
    n_spacing := spacing + 1;
  else
    n_spacing := spacing;
  endif;

  -- CHECKS ON THE OLD STATE
  if row_go then
    if stopped_quiet then
      error "row started after quiet was given to a stop request";
    endif;
    if !burst & rd_pos % FRAME != 0 then
      error "burst starts off a frame boundary";
    endif;
    if exists i: lane_t do lane[i].foreign & lane[i].seen_id = lane[i].id endexists then
      error "row starts after an ID change has reached the controller";
    endif;
  endif;
  if stop_req & quiet then
    stopped_quiet := true;
  endif;

  -- SRAM READ, sampled from the lane boundary registers
  if lane_rd_en then
    check_read(lane_rd_word, writes);
  endif;

  -- TOP AND LANE REGISTERS, from the old values
  for i: lane_t do
    lane[i].seen_id := lane[i].top_id;
    lane[i].top_in_frame := lane[i].in_frame;
    if lane[i].in_frame then
      lane[i].top_id := lane[i].id;
    endif;
    lane[i].top_avail := lane[i].out_avail;
    lane[i].top_overrun := lane[i].out_overrun;
    lane[i].out_avail := lane[i].calc_avail;
    lane[i].out_overrun := lane[i].calc_overrun;
    lane[i].calc_avail := lane[i].in_frame & words_ahead(lane[i].wr_pos, lane_pos_q) >= AVAIL_MIN;
    lane[i].calc_overrun := lane[i].in_frame & words_ahead(lane[i].wr_pos, lane_pos_q) >= OVERRUN_MIN;
  endfor;
  frame_all := forall i: lane_t do lane[i].top_in_frame endforall;
  lane_pos_q := rd_pos;
  lane_rd_en := rd_en;
  if rd_en then
    lane_rd_word := rd_word;
  else
    undefine lane_rd_word;
  endif;

  -- CONTROLLER REGISTERS
  if state = HUNTING & n_state = ALIGNING then
    for i: lane_t do
      lane[i].foreign := false;
    endfor;
  endif;
  if row_go then
    burst := true;
  endif;
  if n_state != RUNNING then
    burst := false;
  endif;
  state := n_state;
  if isundefined(n_phase) then
    undefine phase;
  else
    phase := n_phase;
  endif;
  rd_pos := n_rd_pos;
  rd_en := n_rd_en;
  if n_rd_en then
    rd_word := n_rd_word;
  else
    undefine rd_word;
  endif;
  row_second := n_row_second;
  flag_age := n_flag_age;
  spacing := n_spacing;
  if isundefined(n_steps) then
    undefine steps;
  else
    steps := n_steps;
  endif;
  for i: lane_t do
    if isundefined(n_held[i]) then
      undefine held_id[i];
    else
      held_id[i] := n_held[i];
    endif;
  endfor;
  quiet := n_state = HUNTING & n_spacing = ROW_FLIGHT;

  -- LANE WRITERS AND ENVIRONMENT
  for i: lane_t do
    if chosen(writes, i) then
      lane[i].wr_pos := (lane[i].wr_pos + 1) % MODULUS;
      lane[i].gap := 1;
      if words_ahead(lane[i].wr_pos, lane[i].id * FRAME) >= BUFFER then
        lane[i].filled := true;
      endif;
    elsif lane[i].gap < WRITE_GAP then
      lane[i].gap := lane[i].gap + 1;
    endif;
  endfor;

  switch event
  case LEAVE:
    faults_left := faults_left - 1;
    lane[target].in_frame := false;
  case RENAME:
    faults_left := faults_left - 1;
    lane[target].id := new_id;
    lane[target].wr_pos := new_id * FRAME;
    lane[target].gap := WRITE_GAP;
    lane[target].filled := false;
    lane[target].foreign := true;
  case ENTER:
    lane[target].in_frame := true;
    lane[target].id := new_id;
    lane[target].wr_pos := new_id * FRAME;
    lane[target].gap := WRITE_GAP;
    lane[target].filled := false;
    lane[target].foreign := false;
  case STOP:
    faults_left := faults_left - 1;
    stop_req := true;
  else
  endswitch;

  -- nothing left to read: the map and streams out of frame are idle
  if state = HUNTING & !rd_en & !lane_rd_en then
    undefine held_id;
    for i: lane_t do
      if !lane[i].in_frame & event != LEAVE then
        undefine lane[i].id;
        undefine lane[i].wr_pos;
        undefine lane[i].filled;
        lane[i].gap := WRITE_GAP;
        lane[i].foreign := false;
        if !lane[i].top_in_frame & !frame_all then
          lane[i].top_id := 0;
          lane[i].seen_id := 0;
        endif;
      endif;
    endfor;
  endif;
end;

-- ONE CLOCK EDGE
-- writes: bit i set means lane i writes a word in this edge. At most one
-- fault or frame entry happens in one edge.

ruleset writes: 0..3 do

  rule "clock edge"
    writes_ok(writes)
  ==>
  begin
    clock_edge(writes, QUIET_EDGE, 0, 0);
  end;

  rule "clock edge, idle entry requested"
    !calm & faults_left > 0 & !stop_req & writes_ok(writes)
  ==>
  begin
    clock_edge(writes, STOP, 0, 0);
  end;

  ruleset target: lane_t do

    rule "clock edge, stream leaves frame"
      !calm & faults_left > 0 & lane[target].in_frame & writes_ok(writes)
    ==>
    begin
      clock_edge(writes, LEAVE, target, 0);
    end;

    ruleset new_id: id_t do

      rule "clock edge, stream takes a new ID in frame"
        !calm & faults_left > 0 & lane[target].in_frame & lane[target].id != new_id
        & writes_ok(writes) & skew_within(target, new_id * FRAME, skew_limit())
      ==>
      begin
        clock_edge(writes, RENAME, target, new_id);
      end;

      -- Out of frame lasts a lane frame, far longer than the controller
      -- needs to see it, so a stream finds its FAS again only once
      -- hunting has begun and the last read has left.
      rule "clock edge, stream enters frame at its FAS word"
        !calm & !lane[target].in_frame & state = HUNTING & !lane[target].top_in_frame
        & !lane_rd_en & !rd_en & writes_ok(writes)
        & skew_within(target, new_id * FRAME, skew_limit())
      ==>
      begin
        clock_edge(writes, ENTER, target, new_id);
      end;

    endruleset;
  endruleset;
endruleset;

-- ENVIRONMENT

rule "idle exit resets the lanes and the controller"
  stop_req & quiet
==>
begin
  reset_all();
end;

rule "faults stop, skew settles within the buffer"
  !calm & !stop_req
  & (forall i: lane_t do lane[i].in_frame endforall)
  & (forall c: id_t do exists i: lane_t do lane[i].id = c endexists endforall)
  & (forall i: lane_t do skew_within(i, lane[i].wr_pos, SKEW_SAFE) endforall)
==>
begin
  calm := true;
end;

-- PROPERTIES

invariant "second read only while running"
  row_second -> state = RUNNING;

invariant "quiet means no read in flight"
  quiet -> (!rd_en & !lane_rd_en & !row_second);

liveness "running is reached once faults stop"
  state = RUNNING | !calm;
