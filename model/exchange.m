-- CONSTANTS

const
  BANKS: 2;
  ROWS: 2;
  TRACE_LENGTH: 5;
  GAP_MAX: 1;
  PENDING_MAX: 2;

  -- limits in clk_core cycles, kept small and distinct
  L_RCD: 2;
  L_RP: 2;
  L_RPAB: 3;
  L_RAS: 2;
  L_RC: 3;
  L_WRP: 3;
  L_RTP: 2;
  L_RRD: 2;
  L_PPD: 2;
  L_CAS: 2;
  L_WTR: 3;
  L_R2W: 3;
  L_RFCAB: 4;
  L_RFCPB: 3;
  L_PBR2PBR: 2;
  L_REFI: 12;
  COUNT_MAX: 4;

  -- bounds on waiting
  HEAD_BOUND: 24;
  REFRESH_BOUND: 12;

  -- proposed rules (false gives the rule as first written)
  PRE_WAITS_RFCPB: true;
  REFPB_WAITS_RRD: true;
  START_KEEPS_LIMITS: true;
  REFRESH_BEFORE_RESTART: true;
  REOPEN_HOLDS_REFRESH: true;

-- TYPES

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  gap_t: 0..GAP_MAX;
  seq_t: 0..TRACE_LENGTH;
  count_t: 0..COUNT_MAX;
  pending_t: 0..PENDING_MAX;
  timer_t: 0..L_REFI-1;
  head_wait_t: 0..HEAD_BOUND;
  refresh_wait_t: 0..REFRESH_BOUND;

  command_t: enum { DES, ACT, RD, WR, PRE, PREA };
  part_t: enum { ACT1, ACT2, RD1, WR1, CAS2, PRE1, PREA1, REFAB, REFPB };
  owed_t: enum { NONE, OWE_ACT2, OWE_CAS2 };
  dram_owed_t: enum { IDLE, WANT_ACT2, WANT_RD2, WANT_WR2 };

  record_t: record
    valid: boolean;
    command: command_t;
    bank: bank_t;
    row: row_t;
    gap: gap_t;
    seq: seq_t;
  end;

  table_entry_t: record
    open: boolean;
    mark: boolean;
    row: row_t;
  end;

  engine_bank_t: record
    act: count_t;                  -- T_RP, T_RPAB, T_RC, T_RFCPB
    rw: count_t;                   -- T_RCD
    pre: count_t;                  -- T_RAS, T_WRP, T_RTP
  end;

  engine_rank_t: record
    act: count_t;                  -- T_RRD
    pre: count_t;                  -- T_PPD
    rd: count_t;                   -- T_CAS, T_WTR
    wr: count_t;                   -- T_CAS, T_R2W
    any: count_t;                  -- T_RFCAB
    refpb: count_t;                -- T_PBR2PBR
  end;

  dram_bank_t: record
    active: boolean;
    row: row_t;
    act: count_t;
    rw: count_t;
    pre: count_t;
    busy: count_t;                 -- inside tRFCpb
  end;

  dram_rank_t: record
    act: count_t;
    pre: count_t;
    rd: count_t;
    wr: count_t;
    any: count_t;
    refpb: count_t;
  end;

  pair_t: record
    owed: owed_t;
    bank: bank_t;
    row: row_t;
    write: boolean;
    trace: boolean;                -- part of a trace record, not inserted
  end;

-- STATE

var
  -- environment and trace
  next_seq: seq_t;
  issued: seq_t;
  trace_open: array [bank_t] of boolean;
  trace_row: array [bank_t] of row_t;

  -- scheduler
  head: record_t;
  running: boolean;
  start_sequence: boolean;
  known: boolean;
  reopened: boolean;               -- re-open ACT issued for the head
  gap_count: gap_t;
  pair: pair_t;
  table: array [bank_t] of table_entry_t;
  bank_timer: array [bank_t] of engine_bank_t;
  rank_timer: engine_rank_t;

  -- refresh inserter
  per_bank_mode: boolean;
  refresh_timer: timer_t;
  pending: pending_t;
  refresh_target: bank_t;

  -- DRAM
  dram_bank: array [bank_t] of dram_bank_t;
  dram_rank: dram_rank_t;
  dram_owed: dram_owed_t;
  dram_owed_bank: bank_t;
  seen: part_t;                    -- part taken in this cycle, for traces
  seen_bank: bank_t;

  -- checks
  head_wait: head_wait_t;
  refresh_wait: refresh_wait_t;

-- HELPERS

function Max(a: count_t; b: count_t): count_t;
begin
  if a > b then return a; else return b; end;
end;

procedure Tick(var c: count_t);
begin
  if c > 0 then c := c - 1; end;
end;

function AnyOpen(): boolean;
begin
  return exists b: bank_t do table[b].open end;
end;

-- DRAM SIDE

-- The DRAM checks each part against its own bank states and limits, and
-- loads its limits at the last part of a command.
procedure Dram(part: part_t; b: bank_t; r: row_t);
begin
  seen := part;
  seen_bank := b;
  -- pairs
  if dram_owed = WANT_ACT2 then
    assert part = ACT2 & b = dram_owed_bank "ACT-1 not followed by its ACT-2";
  elsif dram_owed != IDLE then
    assert part = CAS2 & b = dram_owed_bank "READ-1 or WRITE-1 not followed by its CAS-2";
  else
    assert part != ACT2 & part != CAS2 "second part without a first part";
  end;

  switch part
  case ACT1:
    assert !dram_bank[b].active "ACT to an open bank";
    assert dram_bank[b].act = 0 & dram_bank[b].busy = 0 "ACT inside tRP, tRPab, tRC or tRFCpb";
    assert dram_rank.act = 0 "ACT inside tRRD";
    assert dram_rank.any = 0 "ACT inside tRFCab";
    dram_owed := WANT_ACT2;
    dram_owed_bank := b;
    dram_bank[b].active := true;
    dram_bank[b].row := r;

  case ACT2:
    dram_owed := IDLE;
    undefine dram_owed_bank;
    dram_bank[b].rw := Max(dram_bank[b].rw, L_RCD);
    dram_bank[b].pre := Max(dram_bank[b].pre, L_RAS);
    dram_bank[b].act := Max(dram_bank[b].act, L_RC);
    dram_rank.act := Max(dram_rank.act, L_RRD);

  case RD1, WR1:
    assert dram_bank[b].active "READ or WRITE to a closed bank";
    assert dram_bank[b].rw = 0 "READ or WRITE inside tRCD";
    assert dram_rank.any = 0 "READ or WRITE inside tRFCab";
    if part = RD1 then
      assert dram_rank.rd = 0 "READ inside tCCD or tWTR";
    else
      assert dram_rank.wr = 0 "WRITE inside tCCD or read to write";
    end;
    if part = RD1 then dram_owed := WANT_RD2; else dram_owed := WANT_WR2; end;
    dram_owed_bank := b;

  case CAS2:
    if dram_owed = WANT_WR2 then
      dram_bank[b].pre := Max(dram_bank[b].pre, L_WRP);
      dram_rank.wr := Max(dram_rank.wr, L_CAS);
      dram_rank.rd := Max(dram_rank.rd, Max(L_CAS, L_WTR));
    else
      dram_bank[b].pre := Max(dram_bank[b].pre, L_RTP);
      dram_rank.rd := Max(dram_rank.rd, L_CAS);
      dram_rank.wr := Max(dram_rank.wr, Max(L_CAS, L_R2W));
    end;
    dram_owed := IDLE;
    undefine dram_owed_bank;

  case PRE1:
    assert dram_bank[b].busy = 0 "PRECHARGE to a bank inside tRFCpb";
    assert dram_rank.any = 0 "PRECHARGE inside tRFCab";
    assert dram_rank.pre = 0 "PRECHARGE inside tPPD";
    if dram_bank[b].active then
      assert dram_bank[b].pre = 0 "PRECHARGE inside tRAS, tWR or tRTP";
      dram_bank[b].act := Max(dram_bank[b].act, L_RP);
    end;
    dram_bank[b].active := false;
    undefine dram_bank[b].row;
    dram_rank.pre := Max(dram_rank.pre, L_PPD);

  case PREA1:
    assert dram_rank.any = 0 "PRECHARGE all inside tRFCab";
    assert dram_rank.pre = 0 "PRECHARGE all inside tPPD";
    for i: bank_t do
      assert dram_bank[i].busy = 0 "PRECHARGE all while a bank is inside tRFCpb";
      if dram_bank[i].active then
        assert dram_bank[i].pre = 0 "PRECHARGE all inside tRAS, tWR or tRTP";
      end;
      dram_bank[i].active := false;
      undefine dram_bank[i].row;
      dram_bank[i].act := Max(dram_bank[i].act, L_RPAB);
    end;
    dram_rank.pre := Max(dram_rank.pre, L_PPD);

  case REFAB:
    assert dram_rank.any = 0 "REFRESH all inside tRFCab";
    for i: bank_t do
      assert !dram_bank[i].active "REFRESH all with an open bank";
      assert dram_bank[i].act = 0 & dram_bank[i].busy = 0 "REFRESH all inside tRP, tRPab, tRC or tRFCpb";
    end;
    dram_rank.any := Max(dram_rank.any, L_RFCAB);

  case REFPB:
    assert !dram_bank[b].active "REFRESH per bank to an open bank";
    assert dram_bank[b].act = 0 & dram_bank[b].busy = 0 "REFRESH per bank inside tRP, tRPab, tRC or tRFCpb";
    assert dram_rank.any = 0 "REFRESH per bank inside tRFCab";
    assert dram_rank.refpb = 0 "REFRESH per bank inside tpbR2pbR";
    assert dram_rank.act = 0 "REFRESH per bank inside tRRD";
    dram_bank[b].act := Max(dram_bank[b].act, L_RFCPB);
    dram_bank[b].busy := Max(dram_bank[b].busy, L_RFCPB);
    dram_rank.refpb := Max(dram_rank.refpb, L_PBR2PBR);
    dram_rank.act := Max(dram_rank.act, L_RRD);
  end;

  -- reads and writes of the trace land on the row that the trace opened
  if part = RD1 | part = WR1 then
    assert trace_open[b] & dram_bank[b].row = trace_row[b] "READ or WRITE on a row that the trace did not open";
  end;
end;

-- SCHEDULER GATES

function ActLegal(b: bank_t): boolean;
begin
  return bank_timer[b].act = 0 & rank_timer.act = 0 & rank_timer.any = 0;
end;

function CasLegal(b: bank_t; write: boolean): boolean;
begin
  if write then
    return bank_timer[b].rw = 0 & rank_timer.wr = 0 & rank_timer.any = 0;
  else
    return bank_timer[b].rw = 0 & rank_timer.rd = 0 & rank_timer.any = 0;
  end;
end;

function PreLegal(b: bank_t): boolean;
begin
  return bank_timer[b].pre = 0 & rank_timer.pre = 0 & rank_timer.any = 0
         & (!PRE_WAITS_RFCPB | bank_timer[b].act = 0 | table[b].open);
end;

function PreaLegal(): boolean;
begin
  return rank_timer.pre = 0 & rank_timer.any = 0
         & forall i: bank_t do
             bank_timer[i].pre = 0 & (!PRE_WAITS_RFCPB | bank_timer[i].act = 0 | table[i].open)
           end;
end;

function RefabLegal(): boolean;
begin
  return rank_timer.any = 0 & forall i: bank_t do bank_timer[i].act = 0 end;
end;

function RefpbLegal(b: bank_t): boolean;
begin
  return bank_timer[b].act = 0 & rank_timer.any = 0 & rank_timer.refpb = 0
         & (!REFPB_WAITS_RRD | rank_timer.act = 0);
end;

-- SCHEDULER ACTIONS

procedure IssueAct1(b: bank_t; r: row_t; trace: boolean);
begin
  Dram(ACT1, b, r);
  pair.owed := OWE_ACT2;
  pair.bank := b;
  pair.row := r;
  pair.trace := trace;
  pair.write := false;
  table[b].open := true;
  table[b].mark := false;
  table[b].row := r;
end;

procedure IssueCas1(b: bank_t; write: boolean);
begin
  if write then Dram(WR1, b, 0); else Dram(RD1, b, 0); end;
  pair.owed := OWE_CAS2;
  pair.bank := b;
  pair.write := write;
  pair.trace := true;
  undefine pair.row;
end;

-- A precharge from refresh or the start sequence marks every open row and keeps earlier marks.
procedure IssuePre(b: bank_t; inserted: boolean);
begin
  Dram(PRE1, b, 0);
  bank_timer[b].act := Max(bank_timer[b].act, L_RP);
  rank_timer.pre := Max(rank_timer.pre, L_PPD);
  if inserted then
    table[b].mark := table[b].mark | table[b].open;
  else
    table[b].mark := false;
  end;
  if !table[b].mark then
    undefine table[b].row;
  end;
  table[b].open := false;
end;

procedure IssuePrea(inserted: boolean);
begin
  Dram(PREA1, 0, 0);
  rank_timer.pre := Max(rank_timer.pre, L_PPD);
  for i: bank_t do
    bank_timer[i].act := Max(bank_timer[i].act, L_RPAB);
    if inserted then
      table[i].mark := table[i].mark | table[i].open;
    else
      table[i].mark := false;
    end;
    if !table[i].mark then
      undefine table[i].row;
    end;
    table[i].open := false;
  end;
end;

procedure SecondPart();
begin
  if pair.owed = OWE_ACT2 then
    Dram(ACT2, pair.bank, pair.row);
    bank_timer[pair.bank].rw := Max(bank_timer[pair.bank].rw, L_RCD);
    bank_timer[pair.bank].pre := Max(bank_timer[pair.bank].pre, L_RAS);
    bank_timer[pair.bank].act := Max(bank_timer[pair.bank].act, L_RC);
    rank_timer.act := Max(rank_timer.act, L_RRD);
  else
    Dram(CAS2, pair.bank, 0);
    if pair.write then
      bank_timer[pair.bank].pre := Max(bank_timer[pair.bank].pre, L_WRP);
      rank_timer.wr := Max(rank_timer.wr, L_CAS);
      rank_timer.rd := Max(rank_timer.rd, Max(L_CAS, L_WTR));
    else
      bank_timer[pair.bank].pre := Max(bank_timer[pair.bank].pre, L_RTP);
      rank_timer.rd := Max(rank_timer.rd, L_CAS);
      rank_timer.wr := Max(rank_timer.wr, Max(L_CAS, L_R2W));
    end;
  end;
  pair.owed := NONE;
  undefine pair.bank;
  undefine pair.row;
  undefine pair.write;
  undefine pair.trace;
end;

procedure LoadFullLimits();
begin
  for i: bank_t do
    bank_timer[i].act := Max(Max(L_RP, L_RPAB), Max(L_RC, L_RFCPB));
    bank_timer[i].rw := L_RCD;
    bank_timer[i].pre := Max(L_RAS, Max(L_WRP, L_RTP));
  end;
  rank_timer.act := L_RRD;
  rank_timer.pre := L_PPD;
  rank_timer.rd := Max(L_CAS, L_WTR);
  rank_timer.wr := Max(L_CAS, L_R2W);
  rank_timer.any := L_RFCAB;
  rank_timer.refpb := L_PBR2PBR;
end;

-- One refresh step: returns true when a REFRESH command completed the round.
function RefreshStep(): boolean;
var b: bank_t;
begin
  if per_bank_mode then
    b := refresh_target;
    if table[b].open then
      if PreLegal(b) then IssuePre(b, true); end;
    elsif RefpbLegal(b) then
      Dram(REFPB, b, 0);
      bank_timer[b].act := Max(bank_timer[b].act, L_RFCPB);
      rank_timer.refpb := Max(rank_timer.refpb, L_PBR2PBR);
      rank_timer.act := Max(rank_timer.act, L_RRD);
      refresh_target := (b + 1) % BANKS;
      return true;
    end;
  else
    if AnyOpen() then
      if PreaLegal() then IssuePrea(true); end;
    elsif RefabLegal() then
      Dram(REFAB, 0, 0);
      rank_timer.any := Max(rank_timer.any, L_RFCAB);
      return true;
    end;
  end;
  return false;
end;

-- The head record: returns true when the record finished in this cycle.
function HeadStep(): boolean;
var b: bank_t;
begin
  b := head.bank;
  if gap_count < head.gap then return false; end;

  switch head.command
  case DES:
    return true;

  case ACT:
    if ActLegal(b) then
      IssueAct1(b, head.row, true);
    end;
    return false;

  case RD, WR:
    if table[b].mark then
      if ActLegal(b) then
        IssueAct1(b, table[b].row, false);
        reopened := true;
      end;
    elsif CasLegal(b, head.command = WR) then
      IssueCas1(b, head.command = WR);
    end;
    return false;

  case PRE:
    if PreLegal(b) then
      IssuePre(b, false);
      return true;
    end;
    return false;

  case PREA:
    if PreaLegal() then
      IssuePrea(false);
      return true;
    end;
    return false;
  end;
  return false;
end;

procedure Retire();
begin
  assert head.seq = issued "trace record issued out of order";
  issued := issued + 1;
  reopened := false;
  head.valid := false;
  undefine head.command;
  undefine head.bank;
  undefine head.row;
  undefine head.gap;
  undefine head.seq;
end;

-- START STATES

ruleset last: part_t; b: bank_t; other_open: boolean; other_row: row_t; mode: boolean; phase: timer_t do
startstate "reset"
  -- DRAM state left by commands issued before the core reset
  undefine dram_bank;
  undefine dram_rank;
  for i: bank_t do
    dram_bank[i].active := false;
    dram_bank[i].act := 0;
    dram_bank[i].rw := 0;
    dram_bank[i].pre := 0;
    dram_bank[i].busy := 0;
  end;
  dram_rank.act := 0;
  dram_rank.pre := 0;
  dram_rank.rd := 0;
  dram_rank.wr := 0;
  dram_rank.any := 0;
  dram_rank.refpb := 0;
  dram_owed := IDLE;
  undefine dram_owed_bank;

  undefine trace_open;
  undefine trace_row;
  for i: bank_t do
    trace_open[i] := true;
    trace_row[i] := 0;
  end;

  if other_open then
    dram_bank[(b + 1) % BANKS].active := true;
    dram_bank[(b + 1) % BANKS].row := other_row;
  end;
  switch last
  case ACT1, ACT2:
    Dram(ACT1, b, 0);
    Dram(ACT2, b, 0);
  case RD1, CAS2:
    dram_bank[b].active := true;
    dram_bank[b].row := 0;
    Dram(RD1, b, 0);
    Dram(CAS2, b, 0);
  case WR1:
    dram_bank[b].active := true;
    dram_bank[b].row := 0;
    Dram(WR1, b, 0);
    Dram(CAS2, b, 0);
  case PRE1:
    dram_bank[b].active := true;
    Dram(PRE1, b, 0);
  case PREA1:
    Dram(PREA1, 0, 0);
  case REFAB:
    for i: bank_t do
      dram_bank[i].active := false;
      undefine dram_bank[i].row;
    end;
    Dram(REFAB, 0, 0);
  case REFPB:
    dram_bank[b].active := false;
    undefine dram_bank[b].row;
    Dram(REFPB, b, 0);
  end;
  for i: bank_t do
    if !dram_bank[i].active then undefine dram_bank[i].row; end;
  end;

  -- the trace starts with every bank closed
  for i: bank_t do
    trace_open[i] := false;
    undefine trace_row[i];
  end;
  next_seq := 0;
  issued := 0;

  -- scheduler after reset, with the start sequence of a newly ready channel
  undefine head;
  head.valid := false;
  running := false;
  start_sequence := true;
  known := false;
  reopened := false;
  gap_count := GAP_MAX;
  undefine pair;
  pair.owed := NONE;
  undefine table;
  for i: bank_t do
    table[i].open := false;
    table[i].mark := false;
  end;
  LoadFullLimits();

  per_bank_mode := mode;
  refresh_timer := phase;
  pending := 0;
  refresh_target := 0;

  head_wait := 0;
  refresh_wait := 0;
  undefine seen;
  undefine seen_bank;
end;
end;

-- RULES

-- The queue never runs dry before the trace ends, and the trace is legal on its own.
ruleset command: command_t; b: bank_t; r: row_t; g: gap_t do
rule "next record"
  !head.valid & next_seq < TRACE_LENGTH
  & (command = ACT | r = 0)
  & ((command != DES & command != PREA) | b = 0)
  & (command != ACT | !trace_open[b])
  & ((command != RD & command != WR) | trace_open[b])
==>
begin
  head.valid := true;
  head.command := command;
  head.bank := b;
  head.row := r;
  head.gap := g;
  head.seq := next_seq;
  next_seq := next_seq + 1;

  switch command
  case ACT:
    trace_open[b] := true;
    trace_row[b] := r;
  case PRE:
    trace_open[b] := false;
    undefine trace_row[b];
  case PREA:
    for i: bank_t do
      trace_open[i] := false;
      undefine trace_row[i];
    end;
  else
  end;
end;
end;

ruleset request: 0..2 do
rule "cycle"
  head.valid | next_seq = TRACE_LENGTH
==>
var
  finished: boolean;
  refreshed: boolean;
  busy: boolean;
begin
  finished := false;
  refreshed := false;
  undefine seen;
  undefine seen_bank;

  -- Stop and Start
  if request = 1 & running then
    running := false;
    reopened := false;
  elsif request = 2 & !running then
    running := true;
    start_sequence := true;
    if !START_KEEPS_LIMITS then
      LoadFullLimits();
    end;
  end;

  -- issue
  if pair.owed != NONE then
    finished := pair.trace;
    SecondPart();
  elsif start_sequence & (!known | pending = 0 | !REFRESH_BEFORE_RESTART) then
    if PreaLegal() then
      IssuePrea(true);
      start_sequence := false;
      known := true;
    end;
  elsif pending > 0 & !(REOPEN_HOLDS_REFRESH & reopened) then
    refreshed := RefreshStep();
  elsif running & head.valid then
    finished := HeadStep();
  end;

  -- check head progress before the head leaves
  busy := running & head.valid & !start_sequence;
  if finished then
    Retire();
  end;

  -- refresh timer
  if refreshed then
    pending := pending - 1;
  end;
  if refresh_timer = L_REFI - 1 then
    refresh_timer := 0;
    assert pending < PENDING_MAX "refresh rounds overrun";
    pending := pending + 1;
  else
    refresh_timer := refresh_timer + 1;
  end;

  -- gap counter
  if finished then
    gap_count := 0;
  elsif gap_count < GAP_MAX then
    gap_count := gap_count + 1;
  end;

  -- waiting bounds
  if busy & !finished then
    assert head_wait < HEAD_BOUND "head waits too long";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  end;
  if pending > 0 & !refreshed then
    assert refresh_wait < REFRESH_BOUND "refresh waits too long";
    refresh_wait := refresh_wait + 1;
  elsif pending = 0 then
    refresh_wait := 0;
  else
    refresh_wait := 0;
  end;

  -- time passes
  for i: bank_t do
    Tick(bank_timer[i].act);
    Tick(bank_timer[i].rw);
    Tick(bank_timer[i].pre);
    Tick(dram_bank[i].act);
    Tick(dram_bank[i].rw);
    Tick(dram_bank[i].pre);
    Tick(dram_bank[i].busy);
  end;
  Tick(rank_timer.act);
  Tick(rank_timer.pre);
  Tick(rank_timer.rd);
  Tick(rank_timer.wr);
  Tick(rank_timer.any);
  Tick(rank_timer.refpb);
  Tick(dram_rank.act);
  Tick(dram_rank.pre);
  Tick(dram_rank.rd);
  Tick(dram_rank.wr);
  Tick(dram_rank.any);
  Tick(dram_rank.refpb);
end;
end;

-- PROPERTIES

invariant "open-row table matches the DRAM"
  known -> forall i: bank_t do
    table[i].open = dram_bank[i].active
    & (table[i].open -> table[i].row = dram_bank[i].row)
  end;

invariant "a marked bank is closed"
  forall i: bank_t do
    table[i].mark -> !table[i].open
  end;

invariant "records issue in order"
  issued <= next_seq & next_seq <= issued + 1;

liveness "the queue drains"
  issued = TRACE_LENGTH;
