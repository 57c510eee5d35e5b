-- Dispatch pipeline

const
  NODES: 6;
  PIXELS: 2;
  QUADS: 6;
  QUEUE: 3;

type
  node_t: 0..NODES-1;
  count_t: 0..NODES;
  pixel_t: 0..PIXELS-1;
  cover_t: 0..PIXELS;
  ordinal_t: 0..QUADS;
  issued_t: 0..QUADS;
  tag_t: 0..1;
  beats_t: 0..1;
  buffer_t: 0..1;
  queue_t: 0..QUEUE;
  role_t: enum { FREE, SORTING, CLOSED, DISPATCHING };
  reason_t: enum { BY_LAST, BY_TAG, BY_FULL };

  quad_t: record
    tag: tag_t;
    last: boolean;
    pixel: cover_t;
  end;

  node_word_t: record
    ordinal: ordinal_t;
    tag: tag_t;
    next: node_t;
  end;

  table_word_t: record
    head: node_t;
    tail: node_t;
    count: count_t;
  end;

  buffer_rec_t: record
    role: role_t;
    closing: boolean;
    reason: reason_t;
    tag: tag_t;
    wave_beats: beats_t;
    free: count_t;
    valid: array [pixel_t] of boolean;
    sealed: array [pixel_t] of boolean;
    table: array [pixel_t] of table_word_t;
    nodes: array [node_t] of node_word_t;
  end;

  -- Append A1: the node and table word that land at the end of the cycle
  write_t: record
    full: boolean;
    buffer: buffer_t;
    pixel: pixel_t;
    address: node_t;
    node: node_word_t;
    word: table_word_t;
  end;

  -- Dispatch D1 and D2; an empty token carries the beat of an empty pass
  lane_t: record
    full: boolean;
    empty: boolean;
    pixel: pixel_t;
    wave_last: boolean;
    read: table_word_t;
    head: node_t;
    count: count_t;
    node: node_word_t;
  end;

var
  port_full: boolean;
  port: quad_t;
  issued: issued_t;

  open: boolean;
  current: buffer_t;
  sort_next: buffer_t;
  a1: write_t;

  active: boolean;
  dispatch_next: buffer_t;
  buffers: array [buffer_t] of buffer_rec_t;
  in_wave: array [pixel_t] of boolean;
  wave_count: 0..2;
  d1: lane_t;
  d2: lane_t;
  queue: queue_t;

  sent_count: 0..2;
  sent_pixels: array [pixel_t] of boolean;
  short_wave: boolean;
  short_pixels: array [pixel_t] of boolean;

  appended: array [pixel_t] of ordinal_t;
  delivered: array [pixel_t] of ordinal_t;

-- Empty a buffer
procedure release(b: buffer_t);
begin
  buffers[b].role := FREE;
  undefine buffers[b].closing;
  undefine buffers[b].reason;
  undefine buffers[b].tag;
  undefine buffers[b].wave_beats;
  undefine buffers[b].free;
  undefine buffers[b].sealed;
  undefine buffers[b].table;
  undefine buffers[b].nodes;
  for p: pixel_t do
    buffers[b].valid[p] := false;
  endfor;
end;

-- Check one fragment against the arrival order of its pixel
procedure deliver(p: pixel_t; word: node_word_t; tag: tag_t);
begin
  assert !isundefined(word.ordinal) "dispatch read a node that holds no fragment";
  assert word.ordinal = delivered[p] "fragment out of order, lost or repeated";
  assert word.tag = tag "fragment sent with another bin";
  delivered[p] := delivered[p] + 1;
  if delivered[p] = appended[p] then
    delivered[p] := 0;
    appended[p] := 0;
  endif;
end;

-- Check a beat as it enters the output queue
procedure send(pixel_valid: boolean; p: pixel_t; wave_last: boolean; bin_last: boolean; b: buffer_t);
begin
  assert queue < QUEUE "output queue overflows";
  queue := queue + 1;
  assert sent_count <= buffers[b].wave_beats "wave longer than its beat limit";
  if pixel_valid then
    assert !(short_wave & !short_pixels[p]) "a short wave left a pixel outside it";
    assert !sent_pixels[p] "two fragments of one pixel in a wave";
    sent_pixels[p] := true;
  endif;
  assert bin_last -> wave_last "bin ends inside a wave";
  if wave_last & sent_count < buffers[b].wave_beats then
    short_wave := true;
    for q: pixel_t do
      short_pixels[q] := sent_pixels[q];
    endfor;
  elsif wave_last then
    short_wave := false;
  endif;
  if wave_last then
    sent_count := 0;
    for q: pixel_t do
      sent_pixels[q] := false;
    endfor;
  else
    sent_count := sent_count + 1;
  endif;
end;

-- Close the open pass
procedure close(reason: reason_t);
begin
  buffers[current].closing := true;
  buffers[current].reason := reason;
  open := false;
  undefine current;
end;

function eligible(p: pixel_t): boolean;
begin
  return buffers[dispatch_next].valid[p] & !in_wave[p]
       & !(d1.full & d1.pixel = p) & !(d2.full & d2.pixel = p);
end;

function opening(): boolean;
begin
  return port_full & buffers[sort_next].role = FREE
       & (!open | (open & port.tag != buffers[current].tag));
end;

function done(): boolean;
begin
  return issued = QUADS & !port_full & !a1.full & !open & !active & queue = 0
       & buffers[0].role = FREE & buffers[1].role = FREE;
end;

startstate
begin
  port_full := false;
  undefine port;
  issued := 0;
  open := false;
  undefine current;
  sort_next := 0;
  undefine a1;
  a1.full := false;
  active := false;
  dispatch_next := 0;
  for b: buffer_t do
    release(b);
  endfor;
  undefine in_wave;
  undefine wave_count;
  undefine d1;
  d1.full := false;
  undefine d2;
  d2.full := false;
  queue := 0;
  sent_count := 0;
  short_wave := false;
  for p: pixel_t do
    short_pixels[p] := false;
    sent_pixels[p] := false;
    appended[p] := 0;
    delivered[p] := 0;
  endfor;
end;

-- One clock cycle, with the next quad, the wave_ready level and the beat limit of a pass that opens
ruleset offer: boolean; tag: tag_t; last: boolean; pixel: cover_t; ready: boolean; beats: beats_t do
rule "cycle"
  (offer -> issued < QUADS & (issued = QUADS - 1 -> last) & (issued = 0 -> tag = 0))
  & (!offer -> tag = 0 & !last & pixel = 0)
  & (ready -> queue > 0)
  & (beats = 1 -> opening())
==>
var
  taken: boolean;
  stall: boolean;
  b: buffer_t;
  p: pixel_t;
  found: boolean;
  left: -2..NODES;
  starved: boolean;
  pass_end: boolean;
  append_buffer: buffer_t;
  append_uses: boolean;
  next_a1: write_t;
  next_d1: lane_t;
  next_d2: lane_t;
  word: table_word_t;
  latest: table_word_t;
  node: node_word_t;
  spare: node_t;
  seal: boolean;
  head: node_t;
begin
  taken := false;
  append_uses := false;
  undefine next_a1;
  next_a1.full := false;
  undefine next_d1;
  next_d1.full := false;
  undefine next_d2;
  next_d2.full := false;
  pass_end := false;

  -- Append A0: close on a tag change, open the next buffer
  if port_full & open then
    if port.tag != buffers[current].tag then
      close(BY_TAG);
    endif;
  endif;
  if port_full & !open then
    if buffers[sort_next].role = FREE then
      b := sort_next;
      buffers[b].role := SORTING;
      buffers[b].closing := false;
      buffers[b].tag := port.tag;
      buffers[b].wave_beats := beats;
      buffers[b].free := NODES;
      for q: pixel_t do
        assert !buffers[b].valid[q] "pass opens on a buffer with valid pixels";
        buffers[b].sealed[q] := false;
      endfor;
      open := true;
      current := b;
      sort_next := 1 - b;
    endif;
  endif;

  -- Append A0: allocate and build the writes; the tail forward is taken as correct
  if port_full & open then
    b := current;
    append_buffer := b;
    append_uses := true;
    stall := false;
    if port.pixel != PIXELS then
      p := port.pixel;
      if a1.full & a1.buffer = b & a1.pixel = p then
        latest := a1.word;
      else
        latest := buffers[b].table[p];
      endif;
      seal := false;
      undefine spare;
      undefine head;
      if buffers[b].valid[p] then
        if buffers[b].sealed[p] then
          stall := true;
        elsif buffers[b].free >= 1 then
          spare := NODES - buffers[b].free;
          buffers[b].free := buffers[b].free - 1;
        else
          seal := true;
        endif;
      else
        if buffers[b].free >= 2 then
          head := NODES - buffers[b].free;
          spare := NODES - buffers[b].free + 1;
          buffers[b].free := buffers[b].free - 2;
        elsif buffers[b].free = 1 then
          head := NODES - 1;
          seal := true;
          buffers[b].free := 0;
        else
          stall := true;
        endif;
      endif;
      if !stall then
        next_a1.full := true;
        next_a1.buffer := b;
        next_a1.pixel := p;
        if buffers[b].valid[p] then
          next_a1.address := latest.tail;
          word.head := latest.head;
          word.count := latest.count + 1;
        else
          next_a1.address := head;
          word.head := head;
          word.count := 1;
        endif;
        if seal then
          word.tail := next_a1.address;
        else
          word.tail := spare;
        endif;
        next_a1.word := word;
        node.ordinal := appended[p];
        node.tag := port.tag;
        if seal then
          undefine node.next;
        else
          node.next := spare;
        endif;
        next_a1.node := node;
        buffers[b].valid[p] := true;
        if seal then
          buffers[b].sealed[p] := true;
        endif;
        appended[p] := appended[p] + 1;
      endif;
    endif;

    if stall then
      assert buffers[b].free = 0 "pass closes full with nodes left";
      close(BY_FULL);
    else
      taken := true;
      if port.last then
        close(BY_LAST);
      endif;
    endif;
  endif;

  -- Append A1: the writes land
  if a1.full then
    b := a1.buffer;
    assert buffers[b].role = SORTING "append writes a buffer it does not own";
    assert isundefined(buffers[b].nodes[a1.address].ordinal) "node written twice";
    buffers[b].nodes[a1.address] := a1.node;
    buffers[b].table[a1.pixel] := a1.word;
  endif;

  -- Take the next closed buffer
  if !active & buffers[dispatch_next].role = CLOSED then
    b := dispatch_next;
    buffers[b].role := DISPATCHING;
    active := true;
    for q: pixel_t do
      in_wave[q] := false;
    endfor;
    wave_count := 0;
  endif;

  if active then
    b := dispatch_next;
    assert buffers[b].role = DISPATCHING "dispatch works on a buffer it does not own";
    assert !(append_uses & append_buffer = b) "a buffer serves both engines";
    assert !(a1.full & a1.buffer = b) "a buffer serves both engines";

    -- D0: pick the lowest eligible pixel and read its table word
    if queue + (d1.full ? 1 : 0) + (d2.full ? 1 : 0) < QUEUE then
      found := false;
      for q: pixel_t do
        if !found & eligible(q) then
          found := true;
          p := q;
        endif;
      endfor;
      if found then
        left := 0;
        for q: pixel_t do
          if buffers[b].valid[q] then
            left := left + buffers[b].table[q].count;
          endif;
        endfor;
        if d1.full & !d1.empty then
          left := left - 1;
        endif;
        if d2.full & !d2.empty then
          left := left - 1;
        endif;
        next_d1.full := true;
        next_d1.empty := false;
        next_d1.pixel := p;
        next_d1.read := buffers[b].table[p];
        if d2.full & !d2.empty & d2.pixel = p then
          undefine next_d1.read;
        endif;
        next_d1.wave_last := wave_count = buffers[b].wave_beats | left = 1;
        if next_d1.wave_last then
          for q: pixel_t do
            in_wave[q] := false;
          endfor;
          wave_count := 0;
        else
          in_wave[p] := true;
          wave_count := wave_count + 1;
        endif;
      endif;

      -- Send one beat without fragments for an empty pass
      if forall q: pixel_t do !buffers[b].valid[q] endforall & !d1.full & !d2.full then
        assert buffers[b].reason != BY_FULL "a full pass holds no fragment";
        next_d1.full := true;
        next_d1.empty := true;
        next_d1.wave_last := true;
      endif;
    endif;

    -- End a short wave when nothing outside it is left to pick
    starved := d2.full & !d2.empty & !d2.wave_last & !d1.full & !next_d1.full
             & !exists q: pixel_t do eligible(q) endexists;
    if starved then
      for q: pixel_t do
        in_wave[q] := false;
      endfor;
      wave_count := 0;
    endif;

    -- D1: take the table word and read the node at head
    if d1.full then
      next_d2 := d1;
      if !d1.empty then
        assert !isundefined(d1.read.count) "dispatch table read met a write";
        assert d1.read.count > 0 "valid pixel with an empty list";
        next_d2.head := d1.read.head;
        next_d2.count := d1.read.count;
        next_d2.node := buffers[b].nodes[d1.read.head];
        undefine next_d2.read;
      endif;
    endif;

    -- D2: pop the node and write head and count
    if d2.full then
      if d2.empty then
        send(false, 0, true, true, b);
        pass_end := true;
      else
        p := d2.pixel;
        deliver(p, d2.node, buffers[b].tag);
        undefine buffers[b].nodes[d2.head];
        buffers[b].table[p].count := d2.count - 1;
        if d2.count > 1 then
          buffers[b].table[p].head := d2.node.next;
        else
          undefine buffers[b].table[p].head;
          buffers[b].valid[p] := false;
        endif;
        if forall q: pixel_t do !buffers[b].valid[q] endforall then
          assert !d1.full "pass ends with a pixel in flight";
          pass_end := true;
        endif;
        send(true, p, d2.wave_last | starved, pass_end & buffers[b].reason != BY_FULL, b);
        if pass_end then
          assert d2.wave_last "pass ends inside a wave";
        endif;
      endif;
    endif;

    -- Free the buffer when its last table write lands
    if pass_end then
      short_wave := false;
      assert !next_d1.full & !d1.full "buffer freed with work in flight";
      assert sent_count = 0 "pass ends inside a wave";
      release(b);
      active := false;
      dispatch_next := 1 - b;
      undefine in_wave;
      undefine wave_count;
    endif;
  endif;

  -- Hand a closed buffer over once its writes have landed
  for c: buffer_t do
    if buffers[c].role = SORTING & buffers[c].closing then
      if !(next_a1.full & next_a1.buffer = c) then
        buffers[c].role := CLOSED;
      endif;
    endif;
  endfor;

  a1 := next_a1;
  d1 := next_d1;
  d2 := next_d2;

  -- Move the output queue
  if ready then
    queue := queue - 1;
  endif;

  -- Advance the FIFO
  if taken then
    port_full := false;
    undefine port;
  endif;
  if offer & !port_full then
    port_full := true;
    port.tag := tag;
    port.last := last;
    port.pixel := pixel;
    issued := issued + 1;
  endif;

  -- Start the stream again once everything is out
  if done() then
    issued := 0;
  endif;
end;
end;

invariant "nothing left behind"
  issued = 0 & !port_full & !a1.full & !open & !active
  & buffers[0].role = FREE & buffers[1].role = FREE
  -> forall p: pixel_t do appended[p] = 0 & delivered[p] = 0 endforall;
