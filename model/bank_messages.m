-- Scatter bank operations as messages

const
  -- older operations that can still be unwritten at a read
  WINDOW: 2;
  TABLE_DEPTH: 2;
  FORWARD: true;

  -- word format
  ENTRIES: 2;
  WEIGHT_MAX: 1;

  -- output buffer
  DEPTH: 3;
  TAGS: 8;
  CREDITS: DEPTH;

  FLIGHT: WINDOW + 1;

type
  WordId: 0 .. 1;
  EntryIndex: scalarset(ENTRIES);
  Bit: scalarset(2);
  Weight: 0 .. WEIGHT_MAX;
  Tag: 0 .. TAGS - 1;

  -- A hole has weight 0 and no bit.
  Entry: record
    bit: Bit;
    weight: Weight;
  end;

  Word: array [EntryIndex] of Entry;

  Kind: enum { Pixel, Drain };

  -- The issue message gains its read data when port 1 returns it.
  Request: record
    kind: Kind;
    word: WordId;
    entry: EntryIndex;
    value: Entry;
    tag: Tag;
    expect: Word;
    data: Word;
    stale: boolean;
    garbage: boolean;
  end;

  WriteRequest: record
    word: WordId;
    data: Word;
  end;

  TableEntry: record
    valid: boolean;
    word: WordId;
    data: Word;
  end;

  WritePort: enum { WriteIdle, Writing };

-- Word 0 carries data and word 1 stands for every other address.
var
  memory: Word;
  reference: Word;

  -- controller
  unretired: 0 .. FLIGHT;
  credits: 0 .. CREDITS;
  issue_tag: Tag;

  -- messages in flight
  issued: array [0 .. FLIGHT - 1] of Request;
  issued_count: 0 .. FLIGHT;
  returned: array [0 .. FLIGHT - 1] of Request;
  returned_count: 0 .. FLIGHT;
  writes: array [0 .. FLIGHT - 1] of WriteRequest;
  writes_count: 0 .. FLIGHT;
  drained: array [0 .. CREDITS - 1] of Tag;
  drained_count: 0 .. CREDITS;
  retires: 0 .. FLIGHT;
  credit_returns: 0 .. CREDITS;

  -- merge unit
  table: array [0 .. TABLE_DEPTH - 1] of TableEntry;

  -- write port
  write_state: WritePort;
  write_current: WriteRequest;

  -- output buffer and consumer
  fifo: array [0 .. DEPTH - 1] of Tag;
  fifo_count: 0 .. DEPTH;
  out_valid: boolean;
  out_tag: Tag;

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

function drains_in_flight(): 0 .. 2 * FLIGHT;
var n: 0 .. 2 * FLIGHT;
begin
  n := 0;
  for i := 0 to FLIGHT - 1 do
    if i < issued_count then
      if issued[i].kind = Drain then
        n := n + 1;
      end;
    end;
    if i < returned_count then
      if returned[i].kind = Drain then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Tags count from the word the consumer takes next, so that a state does
-- not carry the number of words already taken.
procedure retag();
begin
  issue_tag := issue_tag - 1;
  for i := 0 to FLIGHT - 1 do
    if i < issued_count then
      if issued[i].kind = Drain then
        issued[i].tag := issued[i].tag - 1;
      end;
    end;
    if i < returned_count then
      if returned[i].kind = Drain then
        returned[i].tag := returned[i].tag - 1;
      end;
    end;
  end;
  for i := 0 to CREDITS - 1 do
    if i < drained_count then
      drained[i] := drained[i] - 1;
    end;
  end;
  for i := 0 to DEPTH - 1 do
    if i < fifo_count then
      fifo[i] := fifo[i] - 1;
    end;
  end;
end;

-- controller

procedure issue(r: Request);
begin
  if issued_count = FLIGHT then
    error "issue channel overflow";
  end;
  issued[issued_count] := r;
  issued_count := issued_count + 1;
  unretired := unretired + 1;
end;

ruleset entry: EntryIndex; bit: Bit; weight: 1 .. WEIGHT_MAX do
  rule "issue pixel on word 0"
    unretired < FLIGHT
  ==>
  var r: Request;
  begin
    undefine r;
    r.kind := Pixel;
    r.word := 0;
    r.entry := entry;
    r.value.bit := bit;
    r.value.weight := weight;
    if weight > reference[entry].weight then
      reference[entry] := r.value;
    end;
    issue(r);
  end;
end;

rule "issue pixel on word 1"
  unretired < FLIGHT
==>
var r: Request;
begin
  undefine r;
  r.kind := Pixel;
  r.word := 1;
  issue(r);
end;

ruleset word: WordId do
  rule "issue drain"
    unretired < FLIGHT & credits > 0
  ==>
  var r: Request;
  begin
    undefine r;
    r.kind := Drain;
    r.word := word;
    r.tag := issue_tag;
    if word = 0 then
      r.expect := reference;
      clear_word(reference);
    end;
    issue(r);
    credits := credits - 1;
    issue_tag := issue_tag + 1;
  end;
end;

rule "controller takes a retire"
  retires > 0 & unretired > 0
==>
begin
  retires := retires - 1;
  unretired := unretired - 1;
end;

rule "controller takes a credit return"
  credit_returns > 0 & credits < CREDITS
==>
begin
  credit_returns := credit_returns - 1;
  credits := credits + 1;
end;

-- port 1 read-return

rule "port 1 reads"
  issued_count > 0
==>
var r: Request;
begin
  r := issued[0];
  for i := 0 to FLIGHT - 2 do
    if i + 1 < issued_count then
      issued[i] := issued[i + 1];
    else
      undefine issued[i];
    end;
  end;
  undefine issued[FLIGHT - 1];
  issued_count := issued_count - 1;

  -- flag a read that misses an older write
  r.stale := false;
  for i := 0 to FLIGHT - 1 do
    if i < returned_count then
      if returned[i].word = r.word then
        r.stale := true;
      end;
    end;
    if i < writes_count then
      if writes[i].word = r.word then
        r.stale := true;
      end;
    end;
  end;
  r.garbage := false;
  if write_state = Writing then
    r.garbage := write_current.word = r.word;
  end;
  if r.word = 0 & !r.garbage then
    r.data := memory;
  end;

  if returned_count = FLIGHT then
    error "read-return channel overflow";
  end;
  returned[returned_count] := r;
  returned_count := returned_count + 1;
end;

-- merge unit

rule "merge"
  returned_count > 0
==>
var
  r: Request;
  found: boolean;
  source: Word;
  w: WriteRequest;
  previous: array [0 .. TABLE_DEPTH - 1] of TableEntry;
begin
  r := returned[0];
  for i := 0 to FLIGHT - 2 do
    if i + 1 < returned_count then
      returned[i] := returned[i + 1];
    else
      undefine returned[i];
    end;
  end;
  undefine returned[FLIGHT - 1];
  returned_count := returned_count - 1;

  -- select the youngest table entry for the word
  found := false;
  if FORWARD then
    for i := 0 to TABLE_DEPTH - 1 do
      if !found & table[i].valid then
        if table[i].word = r.word then
          found := true;
          if r.word = 0 then
            source := table[i].data;
          end;
        end;
      end;
    end;
  end;
  if !found then
    if r.garbage then
      error "read data of a same-cycle write used";
    end;
    if r.stale then
      error "stale read data used";
    end;
    if r.word = 0 then
      source := r.data;
    end;
  end;

  undefine w;
  w.word := r.word;
  if r.kind = Pixel then
    if r.word = 0 then
      w.data := source;
      if r.value.weight > source[r.entry].weight then
        w.data[r.entry] := r.value;
      end;
    end;
  else
    if r.word = 0 then
      check_drained(source, r.expect);
      clear_word(w.data);
    end;
    if drained_count = CREDITS then
      error "drain-data channel overflow";
    end;
    drained[drained_count] := r.tag;
    drained_count := drained_count + 1;
  end;

  -- push the merged word into the table
  previous := table;
  for i := 0 to TABLE_DEPTH - 1 do
    if i > 0 then
      table[i] := previous[i - 1];
    end;
  end;
  table[0].valid := true;
  table[0].word := w.word;
  table[0].data := w.data;

  if writes_count = FLIGHT then
    error "write channel overflow";
  end;
  writes[writes_count] := w;
  writes_count := writes_count + 1;
end;

-- port 0 write and retire

rule "port 0 starts a write"
  write_state = WriteIdle & writes_count > 0
==>
begin
  write_current := writes[0];
  for i := 0 to FLIGHT - 2 do
    if i + 1 < writes_count then
      writes[i] := writes[i + 1];
    else
      undefine writes[i];
    end;
  end;
  undefine writes[FLIGHT - 1];
  writes_count := writes_count - 1;
  write_state := Writing;
end;

rule "port 0 finishes the write"
  write_state = Writing
==>
begin
  if write_current.word = 0 then
    memory := write_current.data;
  end;
  undefine write_current;
  write_state := WriteIdle;
  if retires = FLIGHT then
    error "retire channel overflow";
  end;
  retires := retires + 1;
end;

-- output buffer and consumer

rule "output buffer takes drain-data"
  drained_count > 0 & fifo_count < DEPTH
==>
begin
  fifo[fifo_count] := drained[0];
  fifo_count := fifo_count + 1;
  for i := 0 to CREDITS - 2 do
    if i + 1 < drained_count then
      drained[i] := drained[i + 1];
    else
      undefine drained[i];
    end;
  end;
  undefine drained[CREDITS - 1];
  drained_count := drained_count - 1;
end;

rule "output register loads"
  !out_valid & fifo_count > 0
==>
begin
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
  if credit_returns = CREDITS then
    error "credit channel overflow";
  end;
  credit_returns := credit_returns + 1;
end;

rule "consumer takes a word"
  out_valid
==>
begin
  if out_tag != 0 then
    error "output word lost or repeated";
  end;
  out_valid := false;
  undefine out_tag;
  retag();
end;

-- Every message at the head of a channel must suit its receiver's state.
rule "unexpected message"
  (retires > 0 & unretired = 0)
  | (credit_returns > 0 & credits = CREDITS)
  | (drained_count > 0 & fifo_count = DEPTH)
==>
begin
  if retires > 0 & unretired = 0 then
    error "retire with no operation in flight";
  elsif credit_returns > 0 & credits = CREDITS then
    error "credit return with every credit already held";
  else
    error "drain-data for a full output buffer";
  end;
end;

startstate "reset"
begin
  clear_word(memory);
  clear_word(reference);
  unretired := 0;
  credits := CREDITS;
  issue_tag := 0;
  undefine issued;
  issued_count := 0;
  undefine returned;
  returned_count := 0;
  undefine writes;
  writes_count := 0;
  undefine drained;
  drained_count := 0;
  retires := 0;
  credit_returns := 0;
  for i := 0 to TABLE_DEPTH - 1 do
    undefine table[i];
    table[i].valid := false;
  end;
  write_state := WriteIdle;
  undefine write_current;
  undefine fifo;
  fifo_count := 0;
  out_valid := false;
  undefine out_tag;
end;

invariant "quiet memory matches the reference"
  unretired > 0 | same_word(memory, reference);

invariant "credits account for every drain"
  credits + credit_returns + drains_in_flight() + drained_count + fifo_count
  = CREDITS;

liveness "controller can always issue again"
  unretired < FLIGHT & credits > 0;
