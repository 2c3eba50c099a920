-- Path pipeline, cycle by cycle, at two paths, two-block words and small buffers

const
  PART: 0;                    -- 0 receive front end, 1 receive queue and map, 2 transmit

  PATHS: 2;
  W: 2;                       -- blocks per word (8 in the design)
  GB: 4;                      -- gather and scatter buffer, two words
  WORDS: 2;                   -- words per round (10 in the design)
  Q: 8;                       -- places in a path's queue region
  START_LEVEL: 3;
  SEQ: 4;
  FIRST_CALENDAR: 0;
  LAST_CALENDAR: 3;
  MAX_OWED: 3;

  -- rules; the Makefile turns single ones off to show what they prevent
  RELEASE_COUNT: false;       -- reads stop at unreleased starts, nothing given back
  SQUASH: true;               -- a give-back also takes back the path's younger reads
  OVERFLOW_IN_FILTER: false;  -- overflow decided in the filter, which queues end markers
  END_MARKER: true;           -- lost input ends the queued packet with error and TERM0 (transmit, or filter overflow)
  FREE_AFTER_READ: true;      -- a place is free for the writer once its read is retired
  POINTER_BYPASS: true;
  DROP_NEXT_WRITE: true;      -- the writer also drops the path's write after an overflow
  MAP_ENDS_JOIN: true;        -- the map ends a packet at a start found inside it
  ERROR_REPLACES_LAST: true;  -- with one slot left, the error block replaces the last block
  START_DROPPED_WHOLE: true;  -- a start that would be replaced goes as an idle instead
  FLUSH: true;
  FLUSH_EMPTIES: true;        -- a flush empties the gather buffers and the group handed on
  OAM: true;
  CHECK_LIVENESS: false;
  SHADOW: true;               -- the last path carries anonymous data blocks only, no idles
  USES_RELEASE: PART = 2 | (PART = 1 & RELEASE_COUNT);   -- the transmit side always reads released places
  SCATTER_FULL_READS: false;  -- transmit: refill only with a full word
  SCATTER_CREDIT: false;      -- transmit: count the next word's take as free space
  SCATTER_COUNT_DECIDED: true; -- transmit: the decided read counts as in flight

type
  path_t: 0..PATHS-1;
  owner_t: 0..PATHS;          -- PATHS marks an unused position
  place_t: 0..Q-1;
  count_t: 0..Q;
  word_count_t: 0..W;
  gather_count_t: 0..GB;
  seq_t: 0..SEQ-1;
  oam_seq_t: 0..1;
  owed_t: 0..MAX_OWED;
  word_index_t: 0..WORDS-1;
  position_t: 0..WORDS*W-1;
  kind_t: enum { K_IDLE, K_OAM, K_START, K_DATA, K_TERM, K_ERR, K_TERM0 };
  status_t: enum { FREE, FULL, READING };
  choice_t: array [0..W-1] of 0..2;

  block_t: record
    kind: kind_t;
    seq: seq_t;               -- kept blocks; OAM blocks use oam_seq
    oam_seq: oam_seq_t;
  end;
  word_t: array [0..W-1] of block_t;

  source_t: record
    shadow: boolean;
    in_packet: boolean;
    seq: seq_t;
    oam_seq: oam_seq_t;
  end;

  gather_t: record
    count: gather_count_t;
    blk: array [0..GB-1] of block_t;
  end;

  stage_t: record
    valid: boolean;
    path: path_t;
    count: word_count_t;
    ptr: place_t;             -- queue writes: pointer read from the table
    blk: word_t;
  end;

  queue_t: record
    place: array [place_t] of block_t;
    status: array [place_t] of status_t;
  end;

  read_t: record
    valid: boolean;
    path: path_t;
    count: word_count_t;
    first: place_t;
    blk: word_t;
  end;

  checker_t: record
    shadow: boolean;
    in_packet: boolean;
    error_sent: boolean;      -- error block sent, TERM0 must follow
    gap: boolean;             -- input was lost, a start may skip ahead
    oam_gap: boolean;
    seq: seq_t;
    oam_seq: oam_seq_t;
  end;

var
  calendar: array [position_t] of owner_t;
  source: array [path_t] of source_t;
  word_index: word_index_t;

  -- receive front end
  gather: array [path_t] of gather_t;
  drained: stage_t;
  dropping: array [path_t] of boolean;
  stream_in_packet: array [path_t] of boolean;   -- queued stream is inside a packet
  marker_due: array [path_t] of boolean;

  -- queue writer and queue
  write: stage_t;
  last_valid: boolean;
  last_path: path_t;
  last_next: place_t;
  overflow_valid: boolean;                 -- the write of the last cycle did not fit
  overflow_path: path_t;
  pointer: array [path_t] of place_t;
  queue: array [path_t] of queue_t;
  used: array [path_t] of count_t;         -- the writer's count of places taken
  held: array [path_t] of count_t;
  released: array [path_t] of count_t;
  pending: array [path_t] of boolean;      -- latest start not yet released
  from_start: array [path_t] of count_t;
  terms: array [path_t] of count_t;
  read_ptr: array [path_t] of place_t;

  -- map scheduler and output
  owed: array [path_t] of owed_t;
  round_robin: path_t;
  issued: read_t;
  returned: read_t;
  out_in_packet: array [path_t] of boolean;
  out_dropping: array [path_t] of boolean;
  out_term_due: array [path_t] of boolean;

  -- transmit scatter
  scatter: array [path_t] of gather_t;
  in_flight: array [path_t] of 0..GB;
  decided: read_t;
  tx_in_packet: array [path_t] of boolean;
  tx_dropping: array [path_t] of boolean;
  tx_term_due: array [path_t] of boolean;

  check: array [path_t] of checker_t;

-- HELPERS

function next_seq(s: seq_t): seq_t;
begin
  if s = SEQ - 1 then return 0; else return s + 1; endif;
end;

function wrap(p: 0..2*Q): place_t;
begin
  if p >= Q then return p - Q; else return p; endif;
end;

function is_kept(b: block_t): boolean;
begin
  return b.kind != K_IDLE & b.kind != K_OAM;
end;

-- Block chosen at a position: 0 continues (idle or data), 1 starts or ends a packet, 2 is an OAM block.
function choice_ok(s: source_t; choice: 0..2): boolean;
begin
  if s.shadow then return choice = 0; endif;
  return choice != 2 | (OAM & !s.in_packet);
end;

procedure make_block(var s: source_t; choice: 0..2; var b: block_t);
begin
  undefine b;
  if s.shadow then
    if choice = 0 then b.kind := K_DATA; else b.kind := K_IDLE; endif;
  elsif choice = 2 then
    b.kind := K_OAM;
    b.oam_seq := s.oam_seq;
    s.oam_seq := 1 - s.oam_seq;
  elsif !s.in_packet & choice = 0 then
    b.kind := K_IDLE;
  else
    if !s.in_packet then
      b.kind := K_START;
      s.in_packet := true;
    elsif choice = 0 then
      b.kind := K_DATA;
    else
      b.kind := K_TERM;
      s.in_packet := false;
    endif;
    b.seq := s.seq;
    s.seq := next_seq(s.seq);
  endif;
end;

-- Alignment lost: the line moves on while the lanes realign, so the stream
-- resumes where it stands, a block later, possibly inside a packet.
procedure source_restart(var s: source_t; var c: checker_t);
begin
  if !s.shadow then
    s.seq := next_seq(s.seq);
    c.gap := true;
  endif;
end;

-- OUTPUT CHECKER

procedure check_block(var c: checker_t; b: block_t);
begin
  if c.shadow then return; endif;
  switch b.kind
  case K_IDLE:
    assert !c.in_packet "idle inside a packet";
  case K_OAM:
    assert c.oam_gap | b.oam_seq = c.oam_seq "OAM block lost or out of order";
    c.oam_seq := 1 - b.oam_seq;
  case K_START:
    -- the queue may hold a join after lost input when the map side ends it
    assert !c.in_packet | (PART = 0 & MAP_ENDS_JOIN & c.gap) "start inside a packet: two packets joined";
    -- Once input was lost the gap stays, since blocks ahead of the loss are still arriving.
    assert c.gap | b.seq = c.seq "block lost or out of order";
    c.seq := next_seq(b.seq);
    c.in_packet := true;
  case K_DATA, K_TERM:
    assert c.in_packet "data outside a packet";
    assert !c.error_sent "error block not followed by TERM0";
    assert b.seq = c.seq "block lost or out of order";
    c.seq := next_seq(c.seq);
    if b.kind = K_TERM then c.in_packet := false; endif;
  case K_ERR:
    assert c.in_packet "error block outside a packet";
    c.error_sent := true;
  case K_TERM0:
    assert c.in_packet & c.error_sent "TERM0 without an error block";
    c.error_sent := false;
    c.in_packet := false;
    c.gap := true;
  endswitch;
end;

-- QUEUE WRITE (one cycle of the writer)

procedure queue_write(var q: queue_t; path: path_t; start: place_t; count: word_count_t; blk: word_t);
var
  p: place_t;
  add: count_t;
  newly: count_t;
begin
  newly := 0;
  for i: 0..W-1 do
    if i < count then
      p := wrap(start + i);
      assert q.status[p] = FREE "place written before its earlier block was read";
      q.status[p] := FULL;
      if PART = 0 then
        check_block(check[path], blk[i]);
      else
        q.place[p] := blk[i];
      endif;
      if PART = 1 & !RELEASE_COUNT & (blk[i].kind = K_TERM | blk[i].kind = K_TERM0) then
        terms[path] := terms[path] + 1;
      endif;

      -- release count
      if !USES_RELEASE then
      elsif blk[i].kind = K_START then
        if pending[path] then newly := newly + from_start[path]; endif;
        pending[path] := true;
        from_start[path] := 1;
      elsif pending[path] then
        from_start[path] := from_start[path] + 1;
      else
        newly := newly + 1;
      endif;
      if pending[path] & (blk[i].kind = K_TERM | blk[i].kind = K_TERM0 | from_start[path] >= START_LEVEL) then
        newly := newly + from_start[path];
        pending[path] := false;
        from_start[path] := 0;
      endif;
    endif;
  endfor;
  held[path] := held[path] + count;
  if USES_RELEASE then released[path] := released[path] + newly; endif;
end;

-- RECEIVE CYCLE

function fullest(): owner_t;
var best: owner_t;
begin
  best := PATHS;
  for p: path_t do
    if gather[p].count > 0 & (best = PATHS | gather[p].count > gather[best].count) then best := p; endif;
  endfor;
  return best;
end;

function word_fits(): boolean;
var need: array [path_t] of 0..W;
begin
  for p: path_t do need[p] := 0; endfor;
  for i: 0..W-1 do
    if calendar[word_index*W + i] < PATHS then
      need[calendar[word_index*W + i]] := need[calendar[word_index*W + i]] + 1;
    endif;
  endfor;
  for p: path_t do
    if gather[p].count + need[p] > GB then return false; endif;
  endfor;
  return true;
end;

function input_ok(valid: 0..1; choice: choice_t): boolean;
var
  s: array [path_t] of source_t;
  b: block_t;
  owner: owner_t;
begin
  if valid = 0 then
    for i: 0..W-1 do
      if choice[i] != 0 then return false; endif;
    endfor;
    return true;
  endif;
  s := source;
  for i: 0..W-1 do
    owner := calendar[word_index*W + i];
    if owner = PATHS then
      if choice[i] != 0 then return false; endif;
    else
      if !choice_ok(s[owner], choice[i]) then return false; endif;
      make_block(s[owner], choice[i], b);
    endif;
  endfor;
  return true;
end;

procedure receive_cycle(valid: 0..1; choice: choice_t; due: 0..3; flush: boolean; injected: stage_t);
var
  chosen: owner_t;
  n: word_count_t;
  next_drained: stage_t;
  next_write: stage_t;
  b: block_t;
  owner: owner_t;
  k: word_count_t;
  ptr: place_t;
  space: 0..Q+W;
  fits: boolean;
  count: word_count_t;
  path: path_t;
  avail: count_t;
  sent: word_count_t;
  cut: boolean;
  give_back: word_count_t;
  word: word_t;
  may_start: boolean;
  terms_after: boolean;
  taken: word_count_t;
  used_now: array [path_t] of count_t;
  held_now: array [path_t] of count_t;
  released_now: array [path_t] of count_t;
  pointer_now: array [path_t] of place_t;
  dropping_now: array [path_t] of boolean;
  drop: boolean;
  overflowed: owner_t;
  fills: boolean;
begin
  -- registers as they stand at the start of the cycle
  pointer_now := pointer;
  dropping_now := dropping;
  used_now := used;
  held_now := held;
  released_now := released;

  -- map output: format the word whose data returned
  if returned.valid & PART = 1 then
    path := returned.path;
    sent := 0;
    cut := false;
    give_back := 0;
    undefine word;
    if out_term_due[path] then
      word[0].kind := K_TERM0;
      sent := 1;
      out_term_due[path] := false;
      taken := returned.count;       -- the rest of the word's blocks are dropped
    else
      taken := 0;
    endif;
    for i: 0..W-1 do
      if i < returned.count & i >= taken & !cut then
        b := returned.blk[i];
        if b.kind = K_START & !RELEASE_COUNT then
          terms_after := terms[path] > 0;
          fills := returned.count - i >= W - sent;
          for j: 0..W-1 do
            if j > i & j < returned.count & returned.blk[j].kind = K_TERM then
              terms_after := true;
              fills := true;
            endif;
          endfor;
          may_start := returned.count - i + held_now[path] >= START_LEVEL | terms_after;
          -- a packet starting in a word fills the word or ends in it
          may_start := may_start & fills;
        else
          may_start := true;
        endif;
        if MAP_ENDS_JOIN & b.kind = K_START & out_in_packet[path] then
          -- start inside a packet: input was lost, end the packet and read the start again
          cut := true;
          give_back := returned.count - i;
          check[path].gap := true;
          if sent = W - 1 & ERROR_REPLACES_LAST & START_DROPPED_WHOLE & word[sent - 1].kind = K_START then
            -- the broken packet began in this word: it is dropped whole
            undefine word[sent - 1];
            word[sent - 1].kind := K_IDLE;
          else
            if sent = W - 1 & ERROR_REPLACES_LAST then
              sent := sent - 1;
            endif;
            word[sent].kind := K_ERR;
            sent := sent + 1;
            if sent < W then
              word[sent].kind := K_TERM0;
              sent := sent + 1;
            else
              out_term_due[path] := true;
            endif;
          endif;
          out_in_packet[path] := false;
        elsif b.kind = K_START & !may_start then
          cut := true;
          give_back := returned.count - i;
        elsif out_dropping[path] & b.kind != K_START then
          -- dropped after an underrun
          check[path].gap := true;
        else
          out_dropping[path] := false;
          word[sent] := b;
          sent := sent + 1;
          if b.kind = K_START then out_in_packet[path] := true; endif;
          if b.kind = K_TERM | b.kind = K_TERM0 then out_in_packet[path] := false; endif;
        endif;
      endif;
    endfor;
    if sent < W & out_in_packet[path] then
      -- underrun inside a packet
      if sent = W - 1 & ERROR_REPLACES_LAST then
        sent := sent - 1;
        check[path].gap := true;
      endif;
      word[sent].kind := K_ERR;
      sent := sent + 1;
      if sent < W then
        word[sent].kind := K_TERM0;
        sent := sent + 1;
      else
        out_term_due[path] := true;
      endif;
      out_in_packet[path] := false;
      out_dropping[path] := true;
    endif;
    for i: 0..W-1 do
      if i >= sent then word[i].kind := K_IDLE; endif;
    endfor;
    for i: 0..W-1 do
      check_block(check[path], word[i]);
    endfor;

    -- the younger read of the same path, not yet taken, is squashed
    if SQUASH & give_back > 0 & issued.valid & issued.path = path then
      for i: 0..W-1 do
        if i < issued.count then
          ptr := wrap(issued.first + i);
          assert queue[path].status[ptr] = READING "squashed place not being read";
          queue[path].status[ptr] := FULL;
        endif;
      endfor;
      read_ptr[path] := issued.first;
      held[path] := held[path] + issued.count;
      if !FREE_AFTER_READ then used[path] := used[path] + issued.count; endif;
      if owed[path] < MAX_OWED then owed[path] := owed[path] + 1; endif;
      undefine issued;
      issued.valid := false;
    endif;

    -- give back the newest places read
    for i: 0..W-1 do
      if i >= returned.count - give_back & i < returned.count & !RELEASE_COUNT then
        if returned.blk[i].kind = K_TERM | returned.blk[i].kind = K_TERM0 then terms[path] := terms[path] + 1; endif;
      endif;
    endfor;
    for i: 0..W-1 do
      if i < give_back then
        ptr := wrap(read_ptr[path] + Q - 1 - i);
        assert queue[path].status[ptr] = FREE "given-back place was written or read again";
        queue[path].status[ptr] := FULL;
      endif;
    endfor;
    read_ptr[path] := wrap(read_ptr[path] + Q - give_back);
    held[path] := held[path] + give_back;
    if issued.valid & issued.path = path then ptr := issued.first; else ptr := read_ptr[path]; endif;
    for i: 0..W-1 do
      if i < returned.count - give_back then
        undefine queue[path].place[wrap(ptr + Q - 1 - i)];
      endif;
    endfor;
    if FREE_AFTER_READ then
      used[path] := used[path] - (returned.count - give_back);
    else
      used[path] := used[path] + give_back;
    endif;
  endif;

  -- queue writer
  overflowed := PATHS;
  if write.valid then
    if POINTER_BYPASS & last_valid & last_path = write.path then
      ptr := last_next;
    else
      ptr := write.ptr;
    endif;
    if OVERFLOW_IN_FILTER then
      fits := true;
    else
      fits := used_now[write.path] + write.count <= Q;
    endif;
    if !fits then
      overflowed := write.path;
    endif;
    if DROP_NEXT_WRITE & overflow_valid & overflow_path = write.path then
      fits := false;
    endif;
    if fits then
      queue_write(queue[write.path], write.path, ptr, write.count, write.blk);
      used[write.path] := used[write.path] + write.count;
      pointer[write.path] := wrap(ptr + write.count);
      last_valid := true;
      last_path := write.path;
      last_next := wrap(ptr + write.count);
    else
      -- overflow: the write is dropped and the filter drops until a start
      dropping[write.path] := true;
      check[write.path].gap := true;
      last_valid := false;
      undefine last_path;
      undefine last_next;
    endif;
  else
    last_valid := false;
    undefine last_path;
    undefine last_next;
  endif;
  overflow_valid := overflowed < PATHS;
  if overflow_valid then overflow_path := overflowed; else undefine overflow_path; endif;

  -- queue read: data of last cycle's issue is taken
  returned.valid := false;
  undefine returned;
  returned.valid := false;
  if issued.valid then
    returned.valid := true;
    returned.path := issued.path;
    returned.count := issued.count;
    for i: 0..W-1 do
      if i < issued.count then
        ptr := wrap(issued.first + i);
        assert queue[issued.path].status[ptr] = READING "read of a place that was not held";
        if PART = 1 then
          returned.blk[i] := queue[issued.path].place[ptr];
          if !RELEASE_COUNT & (returned.blk[i].kind = K_TERM | returned.blk[i].kind = K_TERM0) then
            terms[issued.path] := terms[issued.path] - 1;
          endif;
        endif;
        queue[issued.path].status[ptr] := FREE;
        if RELEASE_COUNT then undefine queue[issued.path].place[ptr]; endif;
        if FREE_AFTER_READ & PART = 0 then used[issued.path] := used[issued.path] - 1; endif;
      endif;
    endfor;
  endif;

  -- front end alone: a due path frees its oldest places at once
  if PART = 0 then
    for p: path_t do
      if (due / (p + 1)) % 2 = 1 & (p = 0 | (due % 2) = 0) & held_now[p] > 0 then
        if held_now[p] > W then n := W; else n := held_now[p]; endif;
        for i: 0..W-1 do
          if i < n then
            ptr := wrap(read_ptr[p] + i);
            assert queue[p].status[ptr] = FULL "read of a place that was not written";
            queue[p].status[ptr] := FREE;
          endif;
        endfor;
        read_ptr[p] := wrap(read_ptr[p] + n);
        held[p] := held[p] - n;
        used[p] := used[p] - n;
      endif;
    endfor;
  endif;

  -- map scheduler: issue a read for one due path
  for p: path_t do
    if PART = 1 & (due / (p + 1)) % 2 = 1 & owed[p] < MAX_OWED then owed[p] := owed[p] + 1; endif;
  endfor;
  undefine issued;
  issued.valid := false;
  for step: 0..PATHS-1 do
    if PART = 1 & !issued.valid & owed[(round_robin + step) % PATHS] > 0 then
      path := (round_robin + step) % PATHS;
      if USES_RELEASE then avail := released_now[path]; else avail := held_now[path]; endif;
      if avail > W then n := W; else n := avail; endif;
      issued.valid := true;
      issued.path := path;
      issued.count := n;
      issued.first := read_ptr[path];
      for i: 0..W-1 do
        if i < n then
          ptr := wrap(read_ptr[path] + i);
          assert queue[path].status[ptr] = FULL "read of a place that was not written";
          queue[path].status[ptr] := READING;
        endif;
      endfor;
      read_ptr[path] := wrap(read_ptr[path] + n);
      held[path] := held[path] - n;
      if USES_RELEASE then released[path] := released[path] - n; endif;
      if !FREE_AFTER_READ then used[path] := used[path] - n; endif;
      owed[path] := owed[path] - 1;
      round_robin := (path + 1) % PATHS;
    endif;
  endfor;

  if PART = 1 then
    write := injected;
    if write.valid then write.ptr := pointer_now[write.path]; endif;
    return;
  endif;

  -- filter: idle and OAM removal, drop until start, overflow
  undefine next_write;
  next_write.valid := false;
  if drained.valid then
    path := drained.path;
    drop := dropping_now[path];
    k := 0;
    for i: 0..W-1 do
      if i < drained.count then
        b := drained.blk[i];
        if b.kind = K_OAM then
          check_block(check[path], b);
        elsif b.kind = K_IDLE then
        elsif drop & b.kind != K_START & !source[path].shadow then
          check[path].gap := true;
        else
          drop := false;
          next_write.blk[k] := b;
          k := k + 1;
        endif;
      endif;
    endfor;
    -- an overflow found by the writer this cycle wins over a start passed here
    dropping[path] := drop | overflowed = path;
    if k > 0 then
      fits := true;
      if OVERFLOW_IN_FILTER then
        space := Q - used_now[path];
        if write.valid & write.path = path then
          if write.count > space then space := 0; else space := space - write.count; endif;
        endif;
        fits := k + 2 <= space;
      endif;
      if fits then
        next_write.valid := true;
        next_write.path := path;
        next_write.count := k;
        for i: 0..W-1 do
          if i < k then
            if next_write.blk[i].kind = K_START then stream_in_packet[path] := true; endif;
            if next_write.blk[i].kind = K_TERM then stream_in_packet[path] := false; endif;
          endif;
        endfor;
      else
        undefine next_write;
        next_write.valid := false;
        dropping[path] := true;
        check[path].gap := true;
        if END_MARKER & stream_in_packet[path] then
          next_write.valid := true;
          next_write.path := path;
          next_write.count := 2;
          next_write.blk[0].kind := K_ERR;
          next_write.blk[1].kind := K_TERM0;
          stream_in_packet[path] := false;
        endif;
      endif;
    endif;
  else
    for p: path_t do
      if !next_write.valid & marker_due[p] then
        marker_due[p] := false;
        if stream_in_packet[p] then
          next_write.valid := true;
          next_write.path := p;
          next_write.count := 2;
          next_write.blk[0].kind := K_ERR;
          next_write.blk[1].kind := K_TERM0;
          stream_in_packet[p] := false;
        endif;
      endif;
    endfor;
  endif;
  if next_write.valid then next_write.ptr := pointer_now[next_write.path]; endif;
  write := next_write;

  -- gather: the fullest buffer drains, the word is appended
  undefine next_drained;
  next_drained.valid := false;
  chosen := fullest();
  fits := valid = 1 & word_fits();
  if chosen < PATHS then
    n := 0;
    for i: 0..W-1 do
      if i = n & n < gather[chosen].count & (n = 0 | gather[chosen].blk[n - 1].kind != K_OAM) then
        n := n + 1;
      endif;
    endfor;
    next_drained.valid := true;
    next_drained.path := chosen;
    next_drained.count := n;
    for i: 0..W-1 do
      if i < n then next_drained.blk[i] := gather[chosen].blk[i]; endif;
    endfor;
    for i: 0..GB-1 do
      if i + n < gather[chosen].count then
        gather[chosen].blk[i] := gather[chosen].blk[i + n];
      endif;
    endfor;
    for i: 0..GB-1 do
      if i >= gather[chosen].count - n then undefine gather[chosen].blk[i]; endif;
    endfor;
    gather[chosen].count := gather[chosen].count - n;
  endif;
  drained := next_drained;

  if fits then
    for i: 0..W-1 do
      owner := calendar[word_index*W + i];
      if owner < PATHS then
        make_block(source[owner], choice[i], b);
        gather[owner].blk[gather[owner].count] := b;
        gather[owner].count := gather[owner].count + 1;
      endif;
    endfor;
    word_index := (word_index + 1) % WORDS;
  endif;

  -- flush: alignment lost
  if flush then
    for p: path_t do
      source_restart(source[p], check[p]);
      dropping[p] := true;
      check[p].oam_gap := true;
      if FLUSH_EMPTIES then
        if gather[p].count > 0 | (drained.valid & drained.path = p) then check[p].gap := true; endif;
        gather[p].count := 0;
        undefine gather[p].blk;
        marker_due[p] := END_MARKER & OVERFLOW_IN_FILTER;
      endif;
    endfor;
    if FLUSH_EMPTIES then
      undefine drained;
      drained.valid := false;
    endif;
    word_index := 0;
  endif;
end;

-- TRANSMIT CYCLE

function demap_ok(path: path_t; choice: choice_t): boolean;
var
  s: source_t;
  b: block_t;
begin
  s := source[path];
  for i: 0..W-1 do
    if choice[i] = 2 | (s.shadow & choice[i] != 0) then return false; endif;
    make_block(s, choice[i], b);
  endfor;
  return true;
end;

procedure transmit_cycle(valid: 0..1; path_in: path_t; choice: choice_t; send: boolean);
var
  b: block_t;
  k: word_count_t;
  next_write: stage_t;
  ptr: place_t;
  space: 0..Q+W;
  owner: owner_t;
  path: path_t;
  n: word_count_t;
  avail: count_t;
  free: -W..GB+W;
  best: owner_t;
  best_level: -W..2*GB;
  level: -W..2*GB;
  take: array [path_t] of 0..W;
  fits: boolean;
  used_now: array [path_t] of count_t;
  avail_now: array [path_t] of count_t;
  level_now: array [path_t] of 0..2*GB;
  previous: read_t;
  pointer_now: array [path_t] of place_t;
begin
  -- registers as they stand at the start of the cycle
  pointer_now := pointer;
  used_now := used;
  for p: path_t do
    avail_now[p] := released[p];
    level_now[p] := scatter[p].count + in_flight[p];
  endfor;
  previous := decided;

  -- transmit word: each position takes its path's next block
  if send then
    for i: 0..W-1 do
      owner := calendar[word_index*W + i];
      if owner < PATHS then
        path := owner;
        undefine b;
        if tx_term_due[path] then
          b.kind := K_TERM0;
          tx_term_due[path] := false;
        else
          -- after an underrun, blocks up to the next start are dropped
          while tx_dropping[path] & scatter[path].count > 0 & scatter[path].blk[0].kind != K_START do
            check[path].gap := true;
            for j: 0..GB-2 do
              if j + 1 < scatter[path].count then scatter[path].blk[j] := scatter[path].blk[j + 1]; endif;
            endfor;
            undefine scatter[path].blk[scatter[path].count - 1];
            scatter[path].count := scatter[path].count - 1;
          endwhile;
          if scatter[path].count > 0 then
            tx_dropping[path] := false;
            b := scatter[path].blk[0];
            for j: 0..GB-2 do
              if j + 1 < scatter[path].count then scatter[path].blk[j] := scatter[path].blk[j + 1]; endif;
            endfor;
            undefine scatter[path].blk[scatter[path].count - 1];
            scatter[path].count := scatter[path].count - 1;
            if b.kind = K_START then tx_in_packet[path] := true; endif;
            if b.kind = K_TERM | b.kind = K_TERM0 then tx_in_packet[path] := false; endif;
          elsif tx_in_packet[path] then
            -- underrun inside a packet
            b.kind := K_ERR;
            tx_term_due[path] := true;
            tx_in_packet[path] := false;
            tx_dropping[path] := true;
          else
            b.kind := K_IDLE;
          endif;
        endif;
        check_block(check[path], b);
      endif;
    endfor;
    word_index := (word_index + 1) % WORDS;
  endif;

  -- refill data arrives
  if returned.valid then
    path := returned.path;
    assert scatter[path].count + returned.count <= GB "scatter buffer overflow";
    for i: 0..W-1 do
      if i < returned.count then
        scatter[path].blk[scatter[path].count] := returned.blk[i];
        scatter[path].count := scatter[path].count + 1;
      endif;
    endfor;
    in_flight[path] := in_flight[path] - returned.count;
  endif;

  -- queue read of the refill issued last cycle
  undefine returned;
  returned.valid := false;
  if issued.valid then
    returned.valid := true;
    returned.path := issued.path;
    returned.count := issued.count;
    for i: 0..W-1 do
      if i < issued.count then
        ptr := wrap(issued.first + i);
        assert queue[issued.path].status[ptr] = READING "read of a place that was not held";
        returned.blk[i] := queue[issued.path].place[ptr];
        queue[issued.path].status[ptr] := FREE;
        undefine queue[issued.path].place[ptr];
        used[issued.path] := used[issued.path] - 1;
      endif;
    endfor;
  endif;

  -- refill decided last cycle is issued
  undefine issued;
  issued.valid := false;
  if decided.valid then
    path := decided.path;
    n := decided.count;
    issued.valid := true;
    issued.path := path;
    issued.count := n;
    issued.first := read_ptr[path];
    for i: 0..W-1 do
      if i < n then
        ptr := wrap(read_ptr[path] + i);
        assert queue[path].status[ptr] = FULL "read of a place that was not written";
        queue[path].status[ptr] := READING;
      endif;
    endfor;
    read_ptr[path] := wrap(read_ptr[path] + n);
    held[path] := held[path] - n;
    released[path] := released[path] - n;
    in_flight[path] := in_flight[path] + n;
  endif;

  -- refill decision for the next cycle, most urgent path first
  for p: path_t do take[p] := 0; endfor;
  for i: 0..W-1 do
    owner := calendar[((word_index + 1) % WORDS)*W + i];
    if owner < PATHS then take[owner] := take[owner] + 1; endif;
  endfor;
  -- The read decided last cycle is issued now, so its places are gone from
  -- the held count; its blocks count as in flight only with SCATTER_COUNT_DECIDED.
  best := PATHS;
  best_level := 2*GB;
  for p: path_t do
    avail := avail_now[p];
    level := level_now[p];
    if previous.valid & previous.path = p then
      avail := avail - previous.count;
      if SCATTER_COUNT_DECIDED then level := level + previous.count; endif;
    endif;
    if avail > W then n := W; else n := avail; endif;
    free := GB - level;
    if SCATTER_CREDIT then free := free + take[p]; endif;
    if n > 0 & n <= free & (!SCATTER_FULL_READS | n = W) & level - take[p] < best_level then
      best := p;
      best_level := level - take[p];
    endif;
  endfor;
  undefine decided;
  decided.valid := false;
  if best < PATHS then
    avail := avail_now[best];
    if previous.valid & previous.path = best then avail := avail - previous.count; endif;
    if avail > W then n := W; else n := avail; endif;
    decided.valid := true;
    decided.path := best;
    decided.count := n;
  endif;

  -- queue writer
  if write.valid then
    if POINTER_BYPASS & last_valid & last_path = write.path then
      ptr := last_next;
    else
      ptr := write.ptr;
    endif;
    queue_write(queue[write.path], write.path, ptr, write.count, write.blk);
    used[write.path] := used[write.path] + write.count;
    pointer[write.path] := wrap(ptr + write.count);
    last_valid := true;
    last_path := write.path;
    last_next := wrap(ptr + write.count);
  else
    last_valid := false;
    undefine last_path;
    undefine last_next;
  endif;

  -- demap input: idles deleted, overflow and drop until start decided here
  undefine next_write;
  next_write.valid := false;
  if valid = 1 then
    path := path_in;
    k := 0;
    for i: 0..W-1 do
      make_block(source[path], choice[i], b);
      if b.kind = K_IDLE then
      elsif dropping[path] & b.kind != K_START & !source[path].shadow then
        check[path].gap := true;
      else
        dropping[path] := false;
        next_write.blk[k] := b;
        k := k + 1;
      endif;
    endfor;
    if k > 0 then
      space := Q - used_now[path];
      if write.valid & write.path = path then
        if write.count > space then space := 0; else space := space - write.count; endif;
      endif;
      fits := k + 2 <= space;
      if fits then
        next_write.valid := true;
        next_write.path := path;
        next_write.count := k;
        for i: 0..W-1 do
          if i < k then
            if next_write.blk[i].kind = K_START then stream_in_packet[path] := true; endif;
            if next_write.blk[i].kind = K_TERM then stream_in_packet[path] := false; endif;
          endif;
        endfor;
      else
        undefine next_write;
        next_write.valid := false;
        dropping[path] := true;
        check[path].gap := true;
        if END_MARKER & stream_in_packet[path] then
          next_write.valid := true;
          next_write.path := path;
          next_write.count := 2;
          next_write.blk[0].kind := K_ERR;
          next_write.blk[1].kind := K_TERM0;
          stream_in_packet[path] := false;
        endif;
      endif;
    endif;
  endif;
  if next_write.valid then next_write.ptr := pointer_now[next_write.path]; endif;
  write := next_write;
end;

-- Queue places are renumbered so that the oldest place in use is place 0.
-- Regions have no fixed position in the model, so this only merges states
-- that differ by a rotation.
procedure normalize();
var
  base: place_t;
  moved: queue_t;
begin
  for p: path_t do
    if issued.valid & issued.path = p then base := issued.first; else base := read_ptr[p]; endif;
    if base > 0 then
      for i: place_t do
        moved.place[i] := queue[p].place[wrap(i + base)];
        moved.status[i] := queue[p].status[wrap(i + base)];
      endfor;
      queue[p] := moved;
      pointer[p] := wrap(pointer[p] + Q - base);
      read_ptr[p] := wrap(read_ptr[p] + Q - base);
      if last_valid & last_path = p then last_next := wrap(last_next + Q - base); endif;
      if write.valid & write.path = p then write.ptr := wrap(write.ptr + Q - base); endif;
      if issued.valid & issued.path = p then issued.first := wrap(issued.first + Q - base); endif;
    endif;
  endfor;
end;

-- RULES

function injected_ok(path: path_t; count: 0..W; choice: choice_t; marker: boolean): boolean;
var
  s: source_t;
  b: block_t;
  space: 0..Q+W;
begin
  if count = 0 then return path = 0 & choice[0] = 0 & choice[1] = 0 & !marker; endif;
  space := Q - used[path];
  if write.valid & write.path = path then
    if write.count > space then space := 0; else space := space - write.count; endif;
  endif;
  if marker & !END_MARKER then
    return !source[path].shadow & source[path].in_packet & count = 1 & choice[0] = 1 & choice[1] = 0 & count + 2 <= space;
  endif;
  if marker then
    return !source[path].shadow & count = 2 & choice[0] = 0 & choice[1] = 0 & source[path].in_packet & count <= space;
  endif;
  if count + 2 > space then return false; endif;
  s := source[path];
  if s.shadow then
    return choice[0] = 0 & choice[1] = 0;
  endif;
  for i: 0..W-1 do
    if i < count then
      if !s.in_packet & choice[i] = 0 then return false; endif;
      make_block(s, choice[i], b);
    elsif choice[i] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- Input waits while end markers from a flush are still to be queued.
function no_marker_due(): boolean;
begin
  for p: path_t do
    if marker_due[p] then return false; endif;
  endfor;
  return true;
end;

function choices(c0: 0..2; c1: 0..2): choice_t;
var c: choice_t;
begin
  c[0] := c0;
  c[1] := c1;
  return c;
end;

ruleset valid: 0..1; c0: 0..2; c1: 0..2; due: 0..3; flush: boolean do
rule "receive front end cycle"
  PART = 0 & due < 3 & (FLUSH | !flush) & input_ok(valid, choices(c0, c1)) & (valid = 0 | no_marker_due())
==>
var none: stage_t;
begin
  undefine none;
  none.valid := false;
  receive_cycle(valid, choices(c0, c1), due, flush, none);
  normalize();
end;
endruleset;

-- Writes into the queue as the front end makes them: kept blocks of a
-- well-formed stream, or the end marker, leaving two places free.
ruleset path: path_t; count: 0..W; c0: 0..1; c1: 0..1; marker: boolean; due: 0..3 do
rule "receive queue and map cycle"
  PART = 1 & injected_ok(path, count, choices(c0, c1), marker)
==>
var
  injected: stage_t;
  none: choice_t;
  choice: choice_t;
begin
  choice := choices(c0, c1);
  undefine injected;
  injected.valid := false;
  if count > 0 then
    injected.valid := true;
    injected.path := path;
    injected.count := count;
    if marker & !END_MARKER then
      -- input lost inside a packet: the next start follows at once
      source[path].in_packet := false;
      check[path].gap := true;
      make_block(source[path], 1, injected.blk[0]);
    elsif marker then
      injected.blk[0].kind := K_ERR;
      injected.blk[1].kind := K_TERM0;
      source[path].in_packet := false;
    else
      for i: 0..W-1 do
        if i < count then make_block(source[path], choice[i], injected.blk[i]); endif;
      endfor;
    endif;
  endif;
  none := choices(0, 0);
  receive_cycle(0, none, due, false, injected);
  normalize();
end;
endruleset;

ruleset valid: 0..1; path: path_t; c0: 0..2; c1: 0..2; send: boolean do
rule "transmit cycle"
  PART = 2 & (valid = 1 | (path = 0 & c0 = 0 & c1 = 0)) & (valid = 0 | demap_ok(path, choices(c0, c1)))
==>
begin
  transmit_cycle(valid, path, choices(c0, c1), send);
  normalize();
end;
endruleset;

ruleset choice: FIRST_CALENDAR..LAST_CALENDAR do
startstate
begin
  switch choice
  case 0:                    -- both paths in every word
    calendar[0] := 0; calendar[1] := 1; calendar[2] := 0; calendar[3] := 1;
  case 1:                    -- one path per word
    calendar[0] := 0; calendar[1] := 0; calendar[2] := 1; calendar[3] := 1;
  case 2:                    -- path 1 sparse
    calendar[0] := 0; calendar[1] := 0; calendar[2] := 0; calendar[3] := 1;
  case 3:                    -- an unused position
    calendar[0] := 0; calendar[1] := PATHS; calendar[2] := 1; calendar[3] := 1;
  endswitch;

  word_index := 0;
  undefine drained;
  drained.valid := false;
  undefine write;
  write.valid := false;
  last_valid := false;
  undefine last_path;
  undefine last_next;
  overflow_valid := false;
  undefine overflow_path;
  round_robin := 0;
  undefine issued;
  issued.valid := false;
  undefine returned;
  returned.valid := false;
  undefine decided;
  decided.valid := false;

  for p: path_t do
    source[p].shadow := SHADOW & p = PATHS - 1;
    check[p].shadow := SHADOW & p = PATHS - 1;
    source[p].in_packet := false;
    source[p].seq := 0;
    source[p].oam_seq := 0;
    gather[p].count := 0;
    undefine gather[p].blk;
    scatter[p].count := 0;
    undefine scatter[p].blk;
    in_flight[p] := 0;
    dropping[p] := false;
    stream_in_packet[p] := false;
    marker_due[p] := false;
    pointer[p] := 0;
    undefine queue[p].place;
    for i: place_t do queue[p].status[i] := FREE; endfor;
    used[p] := 0;
    held[p] := 0;
    released[p] := 0;
    pending[p] := false;
    from_start[p] := 0;
    terms[p] := 0;
    read_ptr[p] := 0;
    owed[p] := 0;
    out_in_packet[p] := false;
    out_dropping[p] := false;
    out_term_due[p] := false;
    tx_in_packet[p] := false;
    tx_dropping[p] := false;
    tx_term_due[p] := false;
    check[p].in_packet := false;
    check[p].error_sent := false;
    check[p].gap := false;
    check[p].oam_gap := false;
    check[p].seq := 0;
    check[p].oam_seq := 0;
  endfor;
end;
endruleset;

-- PROPERTIES

function pipeline_empty(): boolean;
begin
  for p: path_t do
    if gather[p].count > 0 | scatter[p].count > 0 | held[p] > 0 | in_flight[p] > 0 | marker_due[p] then return false; endif;
  endfor;
  return !drained.valid & !write.valid & !issued.valid & !returned.valid & !decided.valid;
end;

liveness "every block queued is eventually sent" !CHECK_LIVENESS | pipeline_empty();
