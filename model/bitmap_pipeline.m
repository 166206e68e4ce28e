-- Bitmap read-modify-write pipeline of one stream, edge by edge

const
  ROWS: 2;             -- bitmap rows of the stream
  BITS: 3;             -- bits of a row
  WINDOW: 6;           -- ROWS * BITS
  NUMBERS: 24;         -- running numbers count modulo this
  BEHIND_SPAN: 12;     -- the last BEHIND_SPAN numbers below a base count as behind it
  STALL_AFTER_SWEEP: 2; -- slot after a SWEEP: 0 as agreed, 1 MARK and SCAN wait, 2 every op waits
  AHEAD_IS_LOSS: 0;    -- 1: a MARK found ahead on a stale base is taken as a lost packet

type
  row_t: 0..ROWS - 1;
  bit_t: 0..BITS - 1;
  offset_t: 0..BITS;                -- BITS: none found
  number_t: 0..NUMBERS - 1;
  data_t: array [bit_t] of boolean;
  kind_t: enum { MARK, SWEEP, SCAN };
  verdict_t: enum { NEW, DUPLICATE, BEHIND, AHEAD };

  op_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    bit: bit_t;                     -- MARK: bit of the number
    from: number_t;                 -- SWEEP: base at issue
    target: number_t;               -- SWEEP: base must reach at least this
    offset: bit_t;                  -- SCAN: first offset
    adjacent: boolean;              -- an op was issued two cycles earlier
    -- sequential reference results, for the checks
    verdict: verdict_t;
    data: data_t;
    base: number_t;
    found: offset_t;
  end;

  write_back_t: record
    write: boolean;
    row: row_t;
    data: data_t;
  end;

var
  sram: array [row_t] of data_t;
  op: op_t;                 -- op register, loaded at issue
  merge_op: op_t;           -- op of the data register
  read_out: data_t;         -- A_DOUT of the read captured at the odd edge
  data: data_t;             -- row data register
  write_back: write_back_t;
  base: number_t;
  last_sweep: boolean;      -- op register holds a SWEEP

  -- sequential reference
  reference: array [row_t] of data_t;
  reference_base: number_t;

-- Running numbers

function distance(value: number_t; origin: number_t): -NUMBERS..NUMBERS;
var d: 0..NUMBERS - 1;
begin
  d := (value + NUMBERS - origin) % NUMBERS;
  if d >= NUMBERS - BEHIND_SPAN then
    return d - NUMBERS;
  end;
  return d;
end;

function row_of(value: number_t): row_t;
begin
  return (value / BITS) % ROWS;
end;

-- SWEEP on one row: clear up to the target, then past received bits

procedure sweep_row(var row: data_t; var new_base: number_t; from: number_t; target: number_t);
var n: number_t;
    row_end: number_t;
    going: boolean;
begin
  row_end := (from - from % BITS + BITS) % NUMBERS;
  n := from;
  going := true;
  while going do
    if n = row_end then
      going := false;
    elsif distance(n, target) < 0 then
      row[n % BITS] := false;
      n := (n + 1) % NUMBERS;
    elsif row[n % BITS] then
      row[n % BITS] := false;
      n := (n + 1) % NUMBERS;
    else
      going := false;
    end;
  end;
  new_base := n;
end;

function first_zero(row: data_t; offset: bit_t): offset_t;
begin
  for b: bit_t do
    if b >= offset & !row[b] then
      return b;
    end;
  end;
  return BITS;
end;

-- One op in the sequential reference, in issue order

procedure reference_op(var o: op_t; number: number_t);
var d: -NUMBERS..NUMBERS;
    row: data_t;
    new_base: number_t;
begin
  switch o.kind
  case MARK:
    d := distance(number, reference_base);
    if d < 0 then
      o.verdict := BEHIND;
    elsif d >= WINDOW then
      o.verdict := AHEAD;
    elsif reference[row_of(number)][number % BITS] then
      o.verdict := DUPLICATE;
    else
      o.verdict := NEW;
      reference[row_of(number)][number % BITS] := true;
    end;
    o.data := reference[row_of(number)];
  case SWEEP:
    row := reference[row_of(reference_base)];
    sweep_row(row, new_base, reference_base, o.target);
    reference[row_of(reference_base)] := row;
    o.data := row;
    reference_base := new_base;
    o.base := new_base;
  case SCAN:
    o.found := first_zero(reference[o.row], o.offset);
  end;
end;

-- Merge stage and edge 3: new row, results, base

procedure merge();
var row: data_t;
    new_base: number_t;
    verdict: verdict_t;
begin
  if !merge_op.valid then
    undefine write_back;
    return;
  end;

  -- bypass from the previous op
  if merge_op.adjacent & write_back.write & write_back.row = merge_op.row then
    row := write_back.data;
  else
    row := data;
  end;

  switch merge_op.kind
  case MARK:
    if row[merge_op.bit] then
      verdict := DUPLICATE;
    else
      verdict := NEW;
      row[merge_op.bit] := true;
    end;
    assert !(verdict = NEW & merge_op.verdict != NEW) "duplicate counted as new";
    assert verdict = merge_op.verdict "MARK verdict differs from the reference";
    write_back.write := true;
  case SWEEP:
    sweep_row(row, new_base, merge_op.from, merge_op.target);
    assert new_base = merge_op.base "base differs from the reference";
    base := new_base;
    write_back.write := true;
  case SCAN:
    assert first_zero(row, merge_op.offset) = merge_op.found "SCAN result differs from the reference";
    write_back.write := false;
  end;

  if write_back.write then
    assert row = merge_op.data "row differs from the reference";
    write_back.row := merge_op.row;
    write_back.data := row;
  else
    undefine write_back.row;
    undefine write_back.data;
  end;
  undefine merge_op;
  merge_op.valid := false;
end;

-- Odd edge: read of the op register's row, merge of the older op

procedure odd_edge();
begin
  if op.valid then
    read_out := sram[op.row];
  else
    undefine read_out;
  end;
  merge();
end;

-- Even edge: write, data register, issue

procedure even_edge(var next: op_t);
begin
  if !isundefined(write_back.write) then
    if write_back.write then
      sram[write_back.row] := write_back.data;
    end;
  end;
  if op.valid then
    data := read_out;
    merge_op := op;
  else
    undefine data;
    undefine merge_op;
    merge_op.valid := false;
  end;
  undefine read_out;
  if next.valid then
    next.adjacent := op.valid;
  end;
  last_sweep := next.valid & next.kind = SWEEP;
  op := next;
end;

procedure idle_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

startstate
begin
  for r: row_t do
    for b: bit_t do
      sram[r][b] := false;
      reference[r][b] := false;
    end;
  end;
  idle_op(op);
  idle_op(merge_op);
  undefine read_out;
  undefine data;
  undefine write_back;
  base := 0;
  reference_base := 0;
  last_sweep := false;
end;

-- No issue in this slot

rule "cycle"
  true
==>
var o: op_t;
begin
  odd_edge();
  idle_op(o);
  even_edge(o);
end;

-- MARK, after the window checks on the base register

ruleset k: -1..WINDOW do
  rule "issue MARK"
    STALL_AFTER_SWEEP = 0 | !last_sweep
  ==>
  var o: op_t;
      number: number_t;
  begin
    odd_edge();
    number := (base + NUMBERS + k) % NUMBERS;
    idle_op(o);
    o.kind := MARK;
    if AHEAD_IS_LOSS = 1 & k >= WINDOW then
      o.verdict := AHEAD;
    else
      reference_op(o, number);
    end;
    if k < 0 then
      assert o.verdict = BEHIND "behind at issue, not behind in the reference";
      idle_op(o);
    elsif k >= WINDOW then
      assert o.verdict = AHEAD "ahead at issue, not ahead in the reference";
      idle_op(o);
    else
      o.valid := true;
      o.row := row_of(number);
      o.bit := number % BITS;
      undefine o.base;
      undefine o.found;
    end;
    even_edge(o);
  end;
end;

-- SWEEP of the base's row towards a target within the window

ruleset k: 0..WINDOW do
  rule "issue SWEEP"
    STALL_AFTER_SWEEP < 2 | !last_sweep
  ==>
  var o: op_t;
  begin
    odd_edge();
    idle_op(o);
    o.valid := true;
    o.kind := SWEEP;
    o.row := row_of(base);
    o.from := base;
    o.target := (base + k) % NUMBERS;
    reference_op(o, base);
    undefine o.verdict;
    undefine o.found;
    even_edge(o);
  end;
end;

-- SCAN of any row from any offset

ruleset r: row_t; b: bit_t do
  rule "issue SCAN"
    STALL_AFTER_SWEEP = 0 | !last_sweep
  ==>
  var o: op_t;
  begin
    odd_edge();
    idle_op(o);
    o.valid := true;
    o.kind := SCAN;
    o.row := r;
    o.offset := b;
    reference_op(o, base);
    undefine o.verdict;
    undefine o.data;
    undefine o.base;
    even_edge(o);
  end;
end;

-- Checks when the pipeline is empty

invariant "bits and base equal the reference when idle"
  (!op.valid & !merge_op.valid & isundefined(write_back.write))
  -> (sram = reference & base = reference_base);
