-- Append pipeline

const
  NODES: 6;
  PIXELS: 2;
  QUADS: 8;

type
  node_t: 0..NODES-1;
  count_t: 0..NODES;
  pixel_t: 0..PIXELS-1;
  cover_t: 0..PIXELS;
  ordinal_t: 0..QUADS;
  issued_t: 0..QUADS;
  tag_t: 0..1;
  buffer_t: 0..1;
  role_t: enum { FREE, SORTING, CLOSED };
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
    free: count_t;
    valid: array [pixel_t] of boolean;
    sealed: array [pixel_t] of boolean;
    table: array [pixel_t] of table_word_t;
    nodes: array [node_t] of node_word_t;
  end;

  -- A quad between A0 and A1; fields of an empty stage are undefined
  stage_t: record
    full: boolean;
    buffer: buffer_t;
    covered: boolean;
    pixel: pixel_t;
    first: boolean;
    seal: boolean;
    head: node_t;
    spare: node_t;
    ordinal: ordinal_t;
    tag: tag_t;
    read: table_word_t;
  end;

  -- The table write of the quad now in A2, kept for the forward
  written_t: record
    full: boolean;
    pixel: pixel_t;
    tail: node_t;
    count: count_t;
  end;

var
  port_full: boolean;
  port: quad_t;
  issued: issued_t;

  open: boolean;
  current: buffer_t;
  sort_next: buffer_t;
  dispatch_next: buffer_t;
  buffers: array [buffer_t] of buffer_rec_t;

  a1: stage_t;
  a2: written_t;

  appended: array [pixel_t] of ordinal_t;
  delivered: array [pixel_t] of ordinal_t;

-- Empty a buffer
procedure release(b: buffer_t);
begin
  buffers[b].role := FREE;
  undefine buffers[b].closing;
  undefine buffers[b].reason;
  undefine buffers[b].tag;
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

-- Close the open pass
procedure close(reason: reason_t);
begin
  buffers[current].closing := true;
  buffers[current].reason := reason;
  open := false;
  undefine current;
end;

function done(): boolean;
begin
  return issued = QUADS & !port_full & !a1.full & !a2.full & !open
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
  dispatch_next := 0;
  for b: buffer_t do
    release(b);
  endfor;
  undefine a1;
  a1.full := false;
  undefine a2;
  a2.full := false;
  for p: pixel_t do
    appended[p] := 0;
    delivered[p] := 0;
  endfor;
end;

-- One clock cycle, with the next quad that the FIFO offers
ruleset offer: boolean; tag: tag_t; last: boolean; pixel: cover_t do
rule "cycle"
  (offer -> issued < QUADS & (issued = QUADS - 1 -> last) & (issued = 0 -> tag = 0))
  & (!offer -> tag = 0 & !last & pixel = 0)
==>
var
  taken: boolean;
  stall: boolean;
  b: buffer_t;
  p: pixel_t;
  next_a1: stage_t;
  next_a2: written_t;
  base: table_word_t;
  word: table_word_t;
  address: node_t;
  node: node_word_t;
begin
  taken := false;
  undefine next_a1;
  next_a1.full := false;
  undefine next_a2;
  next_a2.full := false;

  -- A0: close the pass on a tag change
  if port_full & open then
    if port.tag != buffers[current].tag then
      close(BY_TAG);
    endif;
  endif;

  -- A0: open a pass in the next buffer
  if port_full & !open then
    if buffers[sort_next].role = FREE then
      b := sort_next;
      buffers[b].role := SORTING;
      buffers[b].closing := false;
      buffers[b].tag := port.tag;
      buffers[b].free := NODES;
      for q: pixel_t do
        assert !buffers[b].valid[q] "pass opens on a buffer with valid pixels";
        buffers[b].sealed[q] := false;
      endfor;
      open := true;
      current := b;
      sort_next := 1 - b;
    else
      assert buffers[1 - sort_next].role != FREE "a free buffer is passed over";
    endif;
  endif;

  -- A0: look up the maps and allocate
  if port_full & open then
    b := current;
    stall := false;
    next_a1.full := true;
    next_a1.buffer := b;
    next_a1.tag := port.tag;
    next_a1.covered := port.pixel != PIXELS;
    if port.pixel != PIXELS then
      p := port.pixel;
      next_a1.pixel := p;
      next_a1.ordinal := appended[p];
      if buffers[b].valid[p] then
        if buffers[b].sealed[p] then
          stall := true;
        else
          next_a1.first := false;
          if buffers[b].free >= 1 then
            next_a1.seal := false;
            next_a1.spare := NODES - buffers[b].free;
            buffers[b].free := buffers[b].free - 1;
          else
            next_a1.seal := true;
          endif;
        endif;
      else
        next_a1.first := true;
        if buffers[b].free >= 2 then
          next_a1.seal := false;
          next_a1.head := NODES - buffers[b].free;
          next_a1.spare := NODES - buffers[b].free + 1;
          buffers[b].free := buffers[b].free - 2;
        elsif buffers[b].free = 1 then
          next_a1.seal := true;
          next_a1.head := NODES - 1;
          buffers[b].free := 0;
        else
          stall := true;
        endif;
      endif;
    endif;

    -- Close full and keep the quad for the next pass
    if stall then
      assert buffers[b].free = 0 "pass closes full with nodes left";
      undefine next_a1;
      next_a1.full := false;
      close(BY_FULL);
    else
      taken := true;
      if next_a1.covered then
        buffers[b].valid[p] := true;
        if next_a1.seal then
          buffers[b].sealed[p] := true;
        endif;
        appended[p] := appended[p] + 1;

        -- Read the table word; a write to it on the same edge makes the data undefined
        if !next_a1.first then
          next_a1.read := buffers[b].table[p];
          if a1.full & a1.covered & a1.buffer = b & a1.pixel = p then
            undefine next_a1.read;
          endif;
        endif;
      endif;
      if port.last then
        close(BY_LAST);
      endif;
    endif;
  endif;

  -- A1: write the node and the table word
  if a1.full & a1.covered then
    b := a1.buffer;
    p := a1.pixel;
    assert buffers[b].role = SORTING "append writes a buffer it does not own";
    undefine word;
    if a1.first then
      address := a1.head;
      word.head := a1.head;
      word.count := 1;
    else
      if a2.full & a2.pixel = p then
        base.tail := a2.tail;
        base.count := a2.count;
      else
        assert !isundefined(a1.read.count) "table read met a write without a forward";
        base := a1.read;
      endif;
      address := base.tail;
      word.head := buffers[b].table[p].head;
      word.count := base.count + 1;
    endif;
    if a1.seal then
      word.tail := address;
    else
      word.tail := a1.spare;
    endif;
    assert isundefined(buffers[b].nodes[address].ordinal) "node written twice";
    node.ordinal := a1.ordinal;
    node.tag := a1.tag;
    if a1.seal then
      undefine node.next;
    else
      node.next := a1.spare;
    endif;
    buffers[b].nodes[address] := node;
    buffers[b].table[p] := word;
    next_a2.full := true;
    next_a2.pixel := p;
    next_a2.tail := word.tail;
    next_a2.count := word.count;
  endif;

  -- Hand a closed buffer over once no write of its own is left in A1
  for c: buffer_t do
    if buffers[c].role = SORTING & buffers[c].closing then
      if !(next_a1.full & next_a1.buffer = c) then
        buffers[c].role := CLOSED;
      endif;
    endif;
  endfor;

  a1 := next_a1;
  a2 := next_a2;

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

-- Dispatch of a closed buffer, as one step
rule "dispatch"
  buffers[dispatch_next].role = CLOSED
==>
var
  b: buffer_t;
  head: node_t;
  count: count_t;
begin
  b := dispatch_next;
  for p: pixel_t do
    if buffers[b].valid[p] then
      head := buffers[b].table[p].head;
      count := buffers[b].table[p].count;
      assert count > 0 "valid pixel with an empty list";
      while count > 0 do
        deliver(p, buffers[b].nodes[head], buffers[b].tag);
        count := count - 1;
        if count > 0 then
          head := buffers[b].nodes[head].next;
        endif;
      end;
    endif;
  endfor;
  release(b);
  dispatch_next := 1 - b;
end;

invariant "nothing left behind"
  issued = 0 & !port_full & !a1.full & !open
  & buffers[0].role = FREE & buffers[1].role = FREE
  -> forall p: pixel_t do appended[p] = 0 & delivered[p] = 0 endforall;

liveness "stream drains"
  issued = 0 & !port_full & !a1.full & !a2.full & !open
  & buffers[0].role = FREE & buffers[1].role = FREE;
