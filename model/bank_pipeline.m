-- Scatter bank pipeline, cycle model

const
  -- pipeline configuration
  WRITE_STAGE: 3;
  TABLE_DEPTH: 3;
  FORWARD: true;
  YOUNGEST_FIRST: true;

  -- line ring, scaled from six slots
  REACH: 1;
  SLOTS: 2 * REACH + 2;
  HOLD_LAG: REACH + 1;
  WORDS: 2;
  PIXELS: 3;
  GAP: WORDS;

  -- word format
  ENTRIES: 2;
  WEIGHT_MAX: 2;

  -- output buffer and consumer
  DEPTH: 4;
  TAGS: 8;
  SINK_ALWAYS_READY: false;
  CREDIT_OUTPUT_REGISTER: false;

  STAGES: TABLE_DEPTH + 2;

type
  Slot: 0 .. SLOTS - 1;
  Address: 0 .. SLOTS * WORDS - 1;
  WordIndex: 0 .. WORDS - 1;
  EntryIndex: scalarset(ENTRIES);
  Bit: scalarset(2);
  Weight: 0 .. WEIGHT_MAX;
  Offset: -REACH .. REACH;
  Stage: 0 .. STAGES - 1;
  Tag: 0 .. TAGS - 1;
  Lag: 0 .. REACH + 3;

  -- A hole has weight 0 and no bit.
  Entry: record
    bit: Bit;
    weight: Weight;
  end;

  Word: array [EntryIndex] of Entry;

  Kind: enum { Pixel, Drain };

  -- Stage 0 is the registered read address, 1 the capture register, 2 the
  -- merged-word register and 3 onwards the history registers. Only an
  -- operation on the tracked word keeps its entry, value and data, to keep
  -- the state space small.
  Operation: record
    valid: boolean;
    kind: Kind;
    on_tracked: boolean;
    entry: EntryIndex;
    value: Entry;
    stale: boolean;
    garbage: boolean;
    data: Word;
    expect: Word;
    tag: Tag;
  end;

  Phase: enum { Line, Gap };

var
  tracked: Address;
  memory: Word;
  reference: Word;
  pipe: array [Stage] of Operation;

  phase: Phase;
  source_slot: Slot;
  pixels_left: 0 .. PIXELS;
  gap_left: 0 .. GAP;
  -- lag is the source line minus the oldest line with drains to issue
  lag: Lag;
  drain_word: WordIndex;
  issue_tag: Tag;

  fifo: array [0 .. DEPTH - 1] of Tag;
  fifo_count: 0 .. DEPTH;
  out_valid: boolean;
  out_tag: Tag;
  take_tag: Tag;

procedure clear_word(var w: Word);
begin
  for e: EntryIndex do
    undefine w[e].bit;
    w[e].weight := 0;
  end;
end;

function same_word(a: Word; b: Word): boolean;
begin
  for e: EntryIndex do
    if a[e].weight != b[e].weight then
      return false;
    end;
    if a[e].weight > 0 then
      if a[e].bit != b[e].bit then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure empty_stage(var op: Operation);
begin
  undefine op;
  op.valid := false;
end;

function drain_eligible(): boolean;
begin
  return lag >= REACH + 1 | (lag = REACH & phase = Gap);
end;

function drains_in_flight(): 0 .. 2;
var n: 0 .. 2;
begin
  n := 0;
  for i := 0 to 1 do
    if pipe[i].valid then
      if pipe[i].kind = Drain then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function credit_ok(): boolean;
begin
  if CREDIT_OUTPUT_REGISTER then
    if out_valid then
      return fifo_count + drains_in_flight() + 2 <= DEPTH + 1;
    end;
    return fifo_count + drains_in_flight() + 1 <= DEPTH + 1;
  end;
  return fifo_count + drains_in_flight() + 1 <= DEPTH;
end;

function source_can_issue(): boolean;
begin
  return phase = Line & lag <= HOLD_LAG;
end;

function target(offset: -SLOTS .. SLOTS; word: WordIndex): Address;
begin
  return ((source_slot + offset + 2 * SLOTS) % SLOTS) * WORDS + word;
end;

-- compare a drained word with the reference
procedure check_drained(got: Word; want: Word);
begin
  for e: EntryIndex do
    if got[e].weight != want[e].weight then
      error "data: drained entry does not hold the highest weight";
    elsif got[e].weight > 0 then
      if got[e].bit != want[e].bit then
        error "order: equal weights did not keep the earlier entry";
      end;
    end;
  end;
end;

procedure clock(ready: boolean; pixel: boolean; offset: Offset; word: WordIndex;
                request: Operation);
var
  old: array [Stage] of Operation;
  incoming: Operation;
  merged: Operation;
  drain: boolean;
  to_write: -STAGES .. STAGES;
  found: boolean;
  source: Word;
  push: boolean;
  push_tag: Tag;
begin
  old := pipe;

  -- choose the operation for this edge
  if SINK_ALWAYS_READY then
    assert pixel | !drain_eligible() | credit_ok()
      "drain held for credit with the sink always ready";
  end;
  drain := !pixel & drain_eligible() & credit_ok();
  empty_stage(incoming);

  if pixel then
    assert -offset < lag | (-offset = lag & drain_word = 0)
      "pixel written to a line whose drain has begun";
    assert lag + offset < SLOTS
      "slot reused before every drain of its previous line was issued";
    incoming.valid := true;
    incoming.kind := Pixel;
    incoming.on_tracked := target(offset, word) = tracked;
    if incoming.on_tracked then
      incoming.entry := request.entry;
      incoming.value := request.value;
      if request.value.weight > reference[request.entry].weight then
        reference[request.entry] := request.value;
      end;
    end;
  elsif drain then
    incoming.valid := true;
    incoming.kind := Drain;
    incoming.on_tracked := target(-lag, drain_word) = tracked;
    incoming.tag := issue_tag;
    if incoming.on_tracked then
      incoming.expect := reference;
      clear_word(reference);
    end;
  end;

  -- register the port 1 read
  if incoming.valid then
    if incoming.on_tracked then
      incoming.stale := false;
      incoming.garbage := false;
      for i: Stage do
        if old[i].valid then
          if old[i].on_tracked then
            to_write := WRITE_STAGE - 1 - i;
            if to_write > 0 then
              incoming.stale := true;
            elsif to_write = 0 then
              incoming.garbage := true;
            end;
          end;
        end;
      end;
      if !incoming.garbage then
        incoming.data := memory;
      end;
    end;
  end;

  -- register the port 0 write
  if old[WRITE_STAGE - 1].valid then
    if old[WRITE_STAGE - 1].on_tracked then
      memory := old[WRITE_STAGE - 1].data;
    end;
  end;

  -- merge with the forwarding select
  empty_stage(merged);
  push := false;
  if old[1].valid then
    merged.valid := true;
    merged.on_tracked := old[1].on_tracked;

    if old[1].on_tracked then
      found := false;
      if FORWARD then
        if YOUNGEST_FIRST then
          for j := 2 to TABLE_DEPTH + 1 do
            if !found & old[j].valid then
              if old[j].on_tracked then
                found := true;
                source := old[j].data;
              end;
            end;
          end;
        else
          for j := TABLE_DEPTH + 1 to 2 by -1 do
            if !found & old[j].valid then
              if old[j].on_tracked then
                found := true;
                source := old[j].data;
              end;
            end;
          end;
        end;
      end;
      if !found then
        if old[1].garbage then
          error "read data of a same-edge write used";
        end;
        if old[1].stale then
          error "stale read data used";
        end;
        source := old[1].data;
      end;

      if old[1].kind = Pixel then
        merged.data := source;
        if old[1].value.weight > source[old[1].entry].weight then
          merged.data[old[1].entry] := old[1].value;
        end;
      else
        check_drained(source, old[1].expect);
        clear_word(merged.data);
      end;
    end;

    if old[1].kind = Drain then
      push := true;
      push_tag := old[1].tag;
    end;
  end;

  -- shift the pipeline
  for i := STAGES - 1 to 3 by -1 do
    pipe[i] := old[i - 1];
  end;
  pipe[2] := merged;
  pipe[1] := old[0];
  pipe[0] := incoming;

  -- move the sink and output register
  if out_valid & ready then
    assert out_tag = take_tag "output word lost or repeated";
    take_tag := (take_tag + 1) % TAGS;
  end;

  -- Count a push into a full buffer as an overflow even when a word leaves
  -- at the same edge, because the credit rule must not rely on that.
  if push then
    assert fifo_count < DEPTH "drained word pushed into a full output buffer";
  end;
  if ready | !out_valid then
    if fifo_count > 0 then
      out_valid := true;
      out_tag := fifo[0];
      for i := 0 to DEPTH - 2 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        else
          undefine fifo[i];
        end;
      end;
      undefine fifo[DEPTH - 1];
      fifo_count := fifo_count - 1;
    else
      out_valid := false;
      undefine out_tag;
    end;
  end;
  if push then
    fifo[fifo_count] := push_tag;
    fifo_count := fifo_count + 1;
  end;

  -- advance the input stage
  if pixel then
    pixels_left := pixels_left - 1;
    if pixels_left = 0 then
      phase := Gap;
      gap_left := GAP;
    end;
  elsif phase = Gap then
    gap_left := gap_left - 1;
    if gap_left = 0 then
      undefine gap_left;
      phase := Line;
      pixels_left := PIXELS;
      source_slot := (source_slot + 1) % SLOTS;
      lag := lag + 1;
    end;
  end;

  -- advance the drain control
  if drain then
    issue_tag := (issue_tag + 1) % TAGS;
    if drain_word = WORDS - 1 then
      drain_word := 0;
      lag := lag - 1;
    else
      drain_word := drain_word + 1;
    end;
  end;
end;

-- Slot 0 stands for every slot because the source visits them all.
ruleset tracked_word: WordIndex do
  startstate "reset"
    tracked := tracked_word;
    clear_word(memory);
    clear_word(reference);
    for i: Stage do
      empty_stage(pipe[i]);
    end;
    phase := Line;
    source_slot := 0;
    pixels_left := PIXELS;
    undefine gap_left;
    lag := REACH;
    drain_word := 0;
    issue_tag := 0;
    undefine fifo;
    fifo_count := 0;
    out_valid := false;
    undefine out_tag;
    take_tag := 0;
  end;
end;

ruleset ready: boolean do
  rule "idle"
    ready | !SINK_ALWAYS_READY
  ==>
  var request: Operation;
  begin
    empty_stage(request);
    clock(ready, false, 0, 0, request);
  end;

  -- Every other address carries no data, so these share their successors.
  ruleset offset: Offset; word: WordIndex do
    rule "pixel elsewhere"
      (ready | !SINK_ALWAYS_READY)
      & source_can_issue() & target(offset, word) != tracked
    ==>
    var request: Operation;
    begin
      empty_stage(request);
      clock(ready, true, offset, word, request);
    end;
  end;

  ruleset offset: Offset; entry: EntryIndex; bit: Bit; weight: 1 .. WEIGHT_MAX do
    rule "pixel on tracked word"
      (ready | !SINK_ALWAYS_READY)
      & source_can_issue() & target(offset, tracked % WORDS) = tracked
    ==>
    var request: Operation;
    begin
      empty_stage(request);
      request.entry := entry;
      request.value.bit := bit;
      request.value.weight := weight;
      clock(ready, true, offset, tracked % WORDS, request);
    end;
  end;
end;

invariant "quiet SRAM word matches the reference"
  (exists i: Stage do pipe[i].valid endexists) | same_word(memory, reference);

invariant "output buffer within its depth"
  fifo_count + drains_in_flight() <= DEPTH;

liveness "source can always issue again"
  source_can_issue();
