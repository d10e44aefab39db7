-- Sizes are cut to three logical lanes. The ratios follow the design:
-- MODULUS = LANES x FRAME (2040 = 20 x 102), BUFFER divides MODULUS
-- (2040 = 34 x 60), and OVERRUN_MIN sits two words below BUFFER (58 = 60 - 2).

const
  LANES:        3;
  FRAME:        6;
  MODULUS:      18;
  BUFFER:       6;
  AVAIL_MIN:    2;
  OVERRUN_MIN:  4;
  SEARCH_STEPS: 3;     -- MODULUS / FRAME candidates in one turn
  SKEW_MAX:     3;     -- enough to overrun before the last lane fills
  SKEW_SAFE:    1;     -- OVERRUN_MIN - AVAIL_MIN - 1
  FAULTS:       1;     -- losses, ID changes and stop requests in one run

type
  lane_t:  scalarset(LANES);
  id_t:    0..LANES-1;
  pos_t:   0..MODULUS-1;
  step_t:  0..SEARCH_STEPS;
  state_t: enum { HUNTING, FIND, PASS, FILL, RUNNING };
  news_t:  enum { NONE, WROTE, LEFT, ENTERED, RENAMED };

  lane_rec: record
    in_frame: boolean;
    id:       id_t;
    wr_pos:   pos_t;      -- P, position of the next word written
    filled:   boolean;    -- a whole buffer written since the FAS word
    foreign:  boolean;    -- ID changed in frame after the lane map was taken
    news:     news_t;     -- last change, not yet seen by the controller
    old_id:   id_t;       -- ID the controller still sees after RENAMED
  end;

var
  lane:       array [lane_t] of lane_rec;
  held_id:    array [lane_t] of id_t;     -- lane map taken on entry to aligning
  state:      state_t;
  rd_pos:     pos_t;
  fresh:      boolean;                    -- flags for rd_pos have reached the controller
  steps:      step_t;
  row_half:   boolean;                    -- first read of a row issued
  stop_req:   boolean;
  calm:       boolean;                    -- no more faults from here on
  faults_left: 0..FAULTS;
  burst:      boolean;

-- POSITION ARITHMETIC

-- signed a - b in -MODULUS/2 .. MODULUS/2-1
function words_ahead(a: pos_t; b: pos_t): -MODULUS..MODULUS;
begin
  return (a - b + MODULUS + MODULUS / 2) % MODULUS - MODULUS / 2;
end;

-- a lane at new_pos stays within limit words of every other lane in frame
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

-- Rotating every position by one frame and every ID by one gives an
-- equivalent state, so states are kept with rd_pos below FRAME.
procedure rotate_to_first_frame();
var k: 0..LANES-1;
begin
  k := rd_pos / FRAME;
  if k != 0 then
    rd_pos := rd_pos - k * FRAME;
    for i: lane_t do
      if !isundefined(lane[i].wr_pos) then
        lane[i].wr_pos := (lane[i].wr_pos + MODULUS - k * FRAME) % MODULUS;
      endif;
      if !isundefined(lane[i].id) then
        lane[i].id := (lane[i].id + LANES - k) % LANES;
      endif;
      if !isundefined(lane[i].old_id) then
        lane[i].old_id := (lane[i].old_id + LANES - k) % LANES;
      endif;
      if !isundefined(held_id[i]) then
        held_id[i] := (held_id[i] + LANES - k) % LANES;
      endif;
    endfor;
  endif;
end;

-- CONTROLLER VIEW
-- What the controller sees of a lane is the lane itself, less its last
-- change while that change is still on its way.

function seen_in_frame(i: lane_t): boolean;
begin
  if lane[i].news = LEFT then
    return true;
  elsif lane[i].news = ENTERED then
    return false;
  endif;
  return lane[i].in_frame;
end;

function seen_id(i: lane_t): id_t;
begin
  if lane[i].news = RENAMED then
    return lane[i].old_id;
  endif;
  return lane[i].id;
end;

-- Flags may run ahead of the ID, so after RENAMED they already belong
-- to the new position.
function seen_ahead(i: lane_t): -MODULUS..MODULUS;
begin
  if lane[i].news = WROTE then
    return words_ahead((lane[i].wr_pos + MODULUS - 1) % MODULUS, rd_pos);
  endif;
  return words_ahead(lane[i].wr_pos, rd_pos);
end;

function seen_avail(i: lane_t): boolean;
begin
  return seen_in_frame(i) & seen_ahead(i) >= AVAIL_MIN;
end;

function seen_overrun(i: lane_t): boolean;
begin
  return seen_in_frame(i) & seen_ahead(i) >= OVERRUN_MIN;
end;

function ids_complete(): boolean;
begin
  for c: id_t do
    if !(exists i: lane_t do seen_in_frame(i) & seen_id(i) = c endexists) then
      return false;
    endif;
  endfor;
  return forall i: lane_t do seen_in_frame(i) endforall;
end;

function lanes_lost(): boolean;
begin
  return exists i: lane_t do !seen_in_frame(i) | seen_id(i) != held_id[i] endexists;
end;

function any_avail(): boolean;
begin
  return exists i: lane_t do seen_avail(i) endexists;
end;

function all_avail(): boolean;
begin
  return forall i: lane_t do seen_avail(i) endforall;
end;

function any_overrun(): boolean;
begin
  return exists i: lane_t do seen_overrun(i) endexists;
end;

procedure move_to(new_pos: pos_t);
begin
  rd_pos := new_pos;
  fresh := false;
  rotate_to_first_frame();
end;

procedure enter_hunting();
begin
  state := HUNTING;
  undefine steps;
  undefine held_id;
  burst := false;
  -- a stream out of frame keeps nothing the controller can still read
  for i: lane_t do
    if !lane[i].in_frame & lane[i].news = NONE then
      undefine lane[i].id;
      undefine lane[i].wr_pos;
      undefine lane[i].filled;
      lane[i].foreign := false;
    endif;
  endfor;
end;

-- One read of position pos from every buffer, checked against what was written.
procedure read_row_word(pos: pos_t);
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
    undefine lane[i].filled;
    lane[i].foreign := false;
    lane[i].news := NONE;
    undefine lane[i].old_id;
  endfor;
  undefine held_id;
  state := HUNTING;
  rd_pos := 0;
  fresh := true;
  undefine steps;
  row_half := false;
  stop_req := false;
  burst := false;
end;

startstate "reset"
begin
  reset_all();
  calm := false;
  faults_left := FAULTS;
end;

-- LANES
-- A lane changes one thing at a time and waits until the controller has
-- seen it. A buffer word is 8 bytes of one stream, at least 8 core
-- cycles, against a flag latency of 4 cycles.

ruleset i: lane_t do

  -- the two reads of a row are one cycle apart, too close for a write
  rule "lane writes a word"
    lane[i].in_frame & lane[i].news = NONE & !row_half
    & skew_within(i, (lane[i].wr_pos + 1) % MODULUS, skew_limit())
  ==>
  begin
    lane[i].wr_pos := (lane[i].wr_pos + 1) % MODULUS;
    if words_ahead(lane[i].wr_pos, lane[i].id * FRAME) >= BUFFER then
      lane[i].filled := true;
    endif;
    lane[i].news := WROTE;
  end;

  rule "lane leaves frame"
    !calm & faults_left > 0 & lane[i].in_frame & lane[i].news = NONE
  ==>
  begin
    faults_left := faults_left - 1;
    lane[i].in_frame := false;
    lane[i].news := LEFT;
  end;

  ruleset c: id_t do

    -- Out of frame lasts at least one lane frame, so the controller has
    -- always seen the loss and gone to hunting before the stream finds
    -- its FAS again.
    rule "lane enters frame at its FAS word"
      !calm & !lane[i].in_frame & lane[i].news = NONE & state = HUNTING
      & skew_within(i, c * FRAME, skew_limit())
    ==>
    begin
      lane[i].in_frame := true;
      lane[i].id := c;
      lane[i].wr_pos := c * FRAME;
      lane[i].filled := false;
      lane[i].foreign := false;
      lane[i].news := ENTERED;
    end;

    rule "lane takes a new ID in frame"
      !calm & faults_left > 0 & lane[i].in_frame & lane[i].news = NONE & lane[i].id != c
      & skew_within(i, c * FRAME, skew_limit())
    ==>
    begin
      faults_left := faults_left - 1;
      lane[i].old_id := lane[i].id;
      lane[i].id := c;
      lane[i].wr_pos := c * FRAME;
      lane[i].filled := false;
      lane[i].foreign := true;
      lane[i].news := RENAMED;
    end;

  endruleset;

  rule "controller sees the change of a lane"
    lane[i].news != NONE
  ==>
  begin
    -- a stream comes back in frame only while the controller hunts
    if lane[i].news = ENTERED & state != HUNTING then
      error "frame entry seen outside hunting";
    endif;
    if lane[i].news = WROTE & !lane[i].in_frame then
      error "write seen from a stream out of frame";
    endif;
    lane[i].news := NONE;
    undefine lane[i].old_id;
    if state = HUNTING & !lane[i].in_frame then
      undefine lane[i].id;
      undefine lane[i].wr_pos;
      undefine lane[i].filled;
      lane[i].foreign := false;
    endif;
  end;

endruleset;

-- Flags and lane state share one pipeline, so every change made before
-- the move has been seen by the time flags for the new position arrive.
rule "flags for the new read position arrive"
  !fresh & (forall i: lane_t do lane[i].news = NONE endforall)
==>
begin
  fresh := true;
end;

-- CONTROLLER

rule "hunting: lanes complete, take the lane map"
  state = HUNTING & !stop_req & ids_complete()
==>
begin
  for i: lane_t do
    held_id[i] := seen_id(i);
    lane[i].foreign := false;
  endfor;
  state := FIND;
  steps := 0;
  -- the search starts at a frame start, the first one below rd_pos
  if rd_pos != 0 then
    move_to(0);
  endif;
end;

rule "aligning: lanes lost or stop, back to hunting"
  (state = FIND | state = PASS | state = FILL) & (stop_req | lanes_lost())
==>
begin
  enter_hunting();
end;

rule "aligning: find a candidate that some lane has passed"
  state = FIND & !stop_req & !lanes_lost() & fresh
==>
begin
  if any_avail() then
    state := PASS;
    steps := 0;
    move_to((rd_pos + FRAME) % MODULUS);
  elsif steps = SEARCH_STEPS then
    enter_hunting();
  else
    steps := steps + 1;
    move_to((rd_pos + FRAME) % MODULUS);
  endif;
end;

rule "aligning: step to the next frame start ahead of every lane"
  state = PASS & !stop_req & !lanes_lost() & fresh
==>
begin
  if !any_avail() then
    state := FILL;
    undefine steps;
  elsif steps = SEARCH_STEPS then
    enter_hunting();
  else
    steps := steps + 1;
    move_to((rd_pos + FRAME) % MODULUS);
  endif;
end;

rule "aligning: wait until every lane holds the first row"
  state = FILL & !stop_req & !lanes_lost() & fresh & (any_overrun() | all_avail())
==>
begin
  if any_overrun() then
    enter_hunting();
  else
    state := RUNNING;
  endif;
end;

rule "running: loss, overrun or stop, back to hunting"
  state = RUNNING & !row_half & (stop_req | lanes_lost() | (fresh & any_overrun()))
==>
begin
  enter_hunting();
end;

rule "running: first read of a row"
  state = RUNNING & !row_half & !stop_req & !lanes_lost()
  & fresh & !any_overrun() & all_avail()
==>
begin
  if !burst & rd_pos % FRAME != 0 then
    error "burst starts off a frame boundary";
  endif;
  if exists i: lane_t do lane[i].foreign & lane[i].news != RENAMED endexists then
    error "row starts after an ID change has reached the controller";
  endif;
  burst := true;
  read_row_word(rd_pos);
  row_half := true;
end;

-- rows are never cut, whatever the lanes do meanwhile
rule "running: second read of a row"
  row_half
==>
begin
  read_row_word((rd_pos + 1) % MODULUS);
  row_half := false;
  move_to((rd_pos + 2) % MODULUS);
end;

-- ENVIRONMENT

rule "idle entry requested"
  !calm & faults_left > 0 & !stop_req
==>
begin
  faults_left := faults_left - 1;
  stop_req := true;
end;

rule "idle exit resets the lanes and the controller"
  stop_req & state = HUNTING & !row_half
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

invariant "rows only while running"
  row_half -> state = RUNNING;

invariant "a burst only while running"
  burst -> state = RUNNING;

liveness "running is reached once faults stop"
  state = RUNNING | !calm;
