-- CONSTANTS

const
  BANKS: 2;
  ROWS: 2;
  TRACE_LENGTH: 3;
  SHAPES: 13;
  GAP_MAX: 1;
  QUEUE_DEPTH: 2;
  PREFETCH_DEPTH: 2;
  BURSTS_MAX: 2;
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
  L_REFI: 10;                      -- fewest cycles from one refresh to the next due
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
  ADVANCE_AT_LAST_PART: true;
  RELOAD_AT_LAST_PART: true;

-- TYPES

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  gap_t: 0..GAP_MAX;
  seq_t: 0..TRACE_LENGTH;
  slot_t: 0..QUEUE_DEPTH-1;
  stored_t: 0..QUEUE_DEPTH;
  prefetch_count_t: 0..PREFETCH_DEPTH;
  burst_count_t: 0..BURSTS_MAX;
  count_t: 0..COUNT_MAX;
  pending_t: 0..PENDING_MAX;
  timer_t: 0..L_REFI;
  head_wait_t: 0..HEAD_BOUND;
  refresh_wait_t: 0..REFRESH_BOUND;

  command_t: enum { DES, ACT, RD, WR, PRE, PREA };
  part_t: enum { ACT1, ACT2, RD1, WR1, CAS2, PRE1, PREA1, REFAB, REFPB };
  owed_t: enum { NONE, OWE_ACT2, OWE_CAS2 };
  dram_owed_t: enum { IDLE, WANT_ACT2, WANT_RD2, WANT_WR2 };

  -- row of an RD or WR is the row that the trace holds open, for checking only
  record_t: record
    valid: boolean;
    command: command_t;
    bank: bank_t;
    row: row_t;
    gap: gap_t;
    seq: seq_t;                    -- pattern index
  end;

  part_record_t: record
    valid: boolean;
    part: part_t;
    bank: bank_t;
    row: row_t;
    seq: seq_t;
  end;

  table_entry_t: record
    open: boolean;
    mark: boolean;
    row: row_t;
  end;

  -- remaining cycles, ready flag when zero
  bank_counters_t: record
    rcd: count_t;
    rp: count_t;                   -- T_RP, T_RPAB, T_RFCPB
    ras: count_t;
    rc: count_t;
    wr: count_t;
    rtp: count_t;
  end;

  rank_counters_t: record
    rrd: count_t;
    wtr: count_t;
    rfc: count_t;
    ppd: count_t;
    pbr: count_t;
    cas: count_t;                  -- channel
    r2w: count_t;                  -- channel
  end;

  pair_t: record
    owed: owed_t;
    bank: bank_t;
    write: boolean;
    trace: boolean;
    seq: seq_t;                    -- record of the first part, kept for checking only
  end;

  dram_bank_t: record
    active: boolean;
    row: row_t;
    act: count_t;
    rw: count_t;
    pre: count_t;
    busy: count_t;
  end;

  dram_rank_t: record
    act: count_t;
    pre: count_t;
    rd: count_t;
    wr: count_t;
    any: count_t;
    refpb: count_t;
  end;

-- STATE

var
  -- unpacker and the trace as it stands
  next_seq: seq_t;
  trace_open: array [bank_t] of boolean;
  trace_row: array [bank_t] of row_t;

  -- command queue
  macro: array [slot_t] of record_t;
  write_pointer: slot_t;
  read_pointer: slot_t;
  stored: stored_t;
  read_stage: record_t;
  prefetch: array [0..PREFETCH_DEPTH-1] of record_t;
  prefetch_count: prefetch_count_t;
  head: record_t;

  -- scheduler
  running: boolean;
  requests: 0..2;                  -- Stop and Start requests still to come
  start_sequence: boolean;
  known: boolean;
  reopened: boolean;
  gap_count: gap_t;
  pair: pair_t;
  retired: seq_t;
  bank_timer: array [bank_t] of bank_counters_t;
  rank_timer: rank_counters_t;

  -- refresh
  per_bank_mode: boolean;
  refresh_timer: timer_t;          -- cycles since the last refresh fell due, saturating
  pending: pending_t;
  refresh_target: bank_t;
  table: array [bank_t] of table_entry_t;

  -- CA stage and DFI register
  encode: part_record_t;
  port: part_record_t;

  -- pattern indices handed to the data path
  bursts: array [0..BURSTS_MAX-1] of seq_t;
  burst_count: burst_count_t;

  -- DRAM
  dram_bank: array [bank_t] of dram_bank_t;
  dram_rank: dram_rank_t;
  dram_owed: dram_owed_t;
  dram_owed_bank: bank_t;
  dram_owed_seq: seq_t;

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

procedure Empty(var r: record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure EmptyPart(var p: part_record_t);
begin
  undefine p;
  p.valid := false;
end;

function AnyOpen(): boolean;
begin
  return exists b: bank_t do table[b].open end;
end;

-- DRAM SIDE

-- The DRAM checks each part on the port against its own bank states and
-- limits, and loads its limits at the last part of a command.
procedure Dram(p: part_record_t);
var b: bank_t;
begin
  b := p.bank;

  -- pairs
  if dram_owed = WANT_ACT2 then
    assert p.part = ACT2 & b = dram_owed_bank "ACT-1 not followed by its ACT-2";
  elsif dram_owed != IDLE then
    assert p.part = CAS2 & b = dram_owed_bank "READ-1 or WRITE-1 not followed by its CAS-2";
  else
    assert p.part != ACT2 & p.part != CAS2 "second part without a first part";
  end;

  switch p.part
  case ACT1:
    assert !dram_bank[b].active "ACT to an open bank";
    assert dram_bank[b].act = 0 & dram_bank[b].busy = 0 "ACT inside tRP, tRPab, tRC or tRFCpb";
    assert dram_rank.act = 0 "ACT inside tRRD";
    assert dram_rank.any = 0 "ACT inside tRFCab";
    dram_owed := WANT_ACT2;
    dram_owed_bank := b;
    dram_bank[b].active := true;
    dram_bank[b].row := p.row;

  case ACT2:
    assert p.row = dram_bank[b].row "ACT-2 carries another row than ACT-1";
    dram_owed := IDLE;
    undefine dram_owed_bank;
    dram_bank[b].rw := Max(dram_bank[b].rw, L_RCD);
    dram_bank[b].pre := Max(dram_bank[b].pre, L_RAS);
    dram_bank[b].act := Max(dram_bank[b].act, L_RC);
    dram_rank.act := Max(dram_rank.act, L_RRD);

  case RD1, WR1:
    assert dram_bank[b].active "READ or WRITE to a closed bank";
    assert dram_bank[b].row = p.row "READ or WRITE on a row that the trace did not open";
    assert dram_bank[b].rw = 0 "READ or WRITE inside tRCD";
    assert dram_rank.any = 0 "READ or WRITE inside tRFCab";
    if p.part = RD1 then
      assert dram_rank.rd = 0 "READ inside tCCD or tWTR";
      dram_owed := WANT_RD2;
    else
      assert dram_rank.wr = 0 "WRITE inside tCCD or read to write";
      dram_owed := WANT_WR2;
    end;
    dram_owed_bank := b;
    dram_owed_seq := p.seq;

  case CAS2:
    -- data alignment
    assert burst_count > 0 "CAS-2 without a burst in the data path";
    assert bursts[0] = dram_owed_seq "burst data does not follow its command";
    for i: 0..BURSTS_MAX-2 do
      if i + 1 < burst_count then
        bursts[i] := bursts[i+1];
      else
        undefine bursts[i];
      end;
    end;
    undefine bursts[BURSTS_MAX-1];
    burst_count := burst_count - 1;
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
    undefine dram_owed_seq;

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
end;

-- READY FLAGS

function ActReady(b: bank_t): boolean;
begin
  return bank_timer[b].rp = 0 & bank_timer[b].rc = 0 & rank_timer.rrd = 0 & rank_timer.rfc = 0;
end;

function CasReady(b: bank_t; write: boolean): boolean;
begin
  if write then
    return bank_timer[b].rcd = 0 & rank_timer.cas = 0 & rank_timer.r2w = 0 & rank_timer.rfc = 0;
  else
    return bank_timer[b].rcd = 0 & rank_timer.cas = 0 & rank_timer.wtr = 0 & rank_timer.rfc = 0;
  end;
end;

function BankPreReady(b: bank_t): boolean;
begin
  return bank_timer[b].ras = 0 & bank_timer[b].wr = 0 & bank_timer[b].rtp = 0
         & (!PRE_WAITS_RFCPB | table[b].open | bank_timer[b].rp = 0);
end;

function PreReady(b: bank_t): boolean;
begin
  return BankPreReady(b) & rank_timer.ppd = 0 & rank_timer.rfc = 0;
end;

function PreaReady(): boolean;
begin
  return rank_timer.ppd = 0 & rank_timer.rfc = 0 & forall i: bank_t do BankPreReady(i) end;
end;

function RefabReady(): boolean;
begin
  return rank_timer.rfc = 0 & forall i: bank_t do bank_timer[i].rp = 0 & bank_timer[i].rc = 0 end;
end;

function RefpbReady(b: bank_t): boolean;
begin
  return bank_timer[b].rp = 0 & bank_timer[b].rc = 0 & rank_timer.rfc = 0 & rank_timer.pbr = 0
         & (!REFPB_WAITS_RRD | rank_timer.rrd = 0);
end;

-- RELOADS

procedure LoadFullLimits();
begin
  for i: bank_t do
    bank_timer[i].rcd := L_RCD;
    bank_timer[i].rp := Max(Max(L_RP, L_RPAB), L_RFCPB);
    bank_timer[i].ras := L_RAS;
    bank_timer[i].rc := L_RC;
    bank_timer[i].wr := L_WRP;
    bank_timer[i].rtp := L_RTP;
  end;
  rank_timer.rrd := L_RRD;
  rank_timer.wtr := L_WTR;
  rank_timer.rfc := L_RFCAB;
  rank_timer.ppd := L_PPD;
  rank_timer.pbr := L_PBR2PBR;
  rank_timer.cas := L_CAS;
  rank_timer.r2w := L_R2W;
end;

procedure ReloadAct(b: bank_t);
begin
  bank_timer[b].rcd := L_RCD;
  bank_timer[b].ras := L_RAS;
  bank_timer[b].rc := L_RC;
  rank_timer.rrd := L_RRD;
end;

procedure ReloadCas(b: bank_t; write: boolean);
begin
  rank_timer.cas := L_CAS;
  if write then
    bank_timer[b].wr := L_WRP;
    rank_timer.wtr := L_WTR;
  else
    bank_timer[b].rtp := L_RTP;
    rank_timer.r2w := L_R2W;
  end;
end;

-- CYCLE

-- Record shapes that the unpacker can write, none for choice 0
function Shape(choice: 0..SHAPES; var command: command_t; var b: bank_t; var r: row_t; var g: gap_t): boolean;
begin
  b := 0;
  r := 0;
  g := 0;
  switch choice
  case 1: command := DES;
  case 2: command := DES; g := 1;
  case 3: command := ACT;
  case 4: command := ACT; r := 1;
  case 5: command := ACT; b := 1;
  case 6: command := ACT; b := 1; r := 1;
  case 7: command := RD;
  case 8: command := RD; b := 1;
  case 9: command := WR;
  case 10: command := WR; b := 1;
  case 11: command := PRE;
  case 12: command := PRE; b := 1;
  case 13: command := PREA;
  else
    return false;
  end;

  -- the trace is legal on its own
  if command = ACT then
    return !trace_open[b];
  elsif command = RD | command = WR then
    if !trace_open[b] then return false; end;
    r := trace_row[b];
  end;
  return true;
end;

ruleset request: 0..2; due: boolean; choice: 0..SHAPES do
rule "cycle"
  (request = 0 | (request = 1 & running & requests = 2) | (request = 2 & !running & requests = 1))
  & (!due | (refresh_timer = L_REFI & pending < PENDING_MAX))
  & (choice = 0 | (stored < QUEUE_DEPTH & next_seq < TRACE_LENGTH))
==>
var
  unpack: boolean;
  command: command_t;
  b: bank_t;
  r: row_t;
  g: gap_t;
  issue: part_record_t;            -- part leaving the issue loop
  advance: boolean;                -- head leaves at this edge
  finished: boolean;               -- a record finished, for the gap
  refreshed: boolean;
  cas_valid: boolean;
  cas_pattern: seq_t;
  take: boolean;
  read: boolean;
  waiting: boolean;
  hb: bank_t;
begin
  unpack := Shape(choice, command, b, r, g);
  if choice != 0 & !unpack then
    -- an illegal shape gives no new state
    return;
  end;

  EmptyPart(issue);
  advance := false;
  finished := false;
  refreshed := false;
  cas_valid := false;
  undefine cas_pattern;

  -- DFI port seen by the DRAM
  if port.valid then
    Dram(port);
  end;

  -- Start and Stop pulses
  if request = 1 then
    running := false;
    requests := 1;
    reopened := false;
  elsif request = 2 then
    running := true;
    requests := 0;
    start_sequence := true;
    if !START_KEEPS_LIMITS then
      LoadFullLimits();
    end;
  end;

  -- ISSUE LOOP

  if pair.owed != NONE then
    -- second part: bank from the pair register, other fields from the head register
    issue.valid := true;
    issue.bank := pair.bank;
    if pair.trace then issue.seq := pair.seq; end;
    if pair.owed = OWE_ACT2 then
      issue.part := ACT2;
      if !pair.trace then
        issue.row := table[pair.bank].row;
      elsif head.valid & !isundefined(head.row) then
        issue.row := head.row;
      else
        issue.row := 0;
      end;
      if RELOAD_AT_LAST_PART then ReloadAct(pair.bank); end;
    else
      issue.part := CAS2;
      cas_valid := true;
      if head.valid then cas_pattern := head.seq; else cas_pattern := TRACE_LENGTH; end;
      if RELOAD_AT_LAST_PART then ReloadCas(pair.bank, pair.write); end;
    end;
    finished := pair.trace;
    advance := pair.trace & ADVANCE_AT_LAST_PART;
    undefine pair;
    pair.owed := NONE;

  elsif start_sequence & (!known | pending = 0 | !REFRESH_BEFORE_RESTART) then
    if PreaReady() then
      issue.valid := true;
      issue.part := PREA1;
      issue.bank := 0;
      rank_timer.ppd := L_PPD;
      for i: bank_t do
        bank_timer[i].rp := L_RPAB;
        table[i].mark := table[i].mark | table[i].open;
        if !table[i].mark then undefine table[i].row; end;
        table[i].open := false;
      end;
      start_sequence := false;
      known := true;
    end;

  elsif pending > 0 & !(REOPEN_HOLDS_REFRESH & reopened) then
    if per_bank_mode then
      hb := refresh_target;
      if table[hb].open then
        if PreReady(hb) then
          issue.valid := true;
          issue.part := PRE1;
          issue.bank := hb;
          rank_timer.ppd := L_PPD;
          bank_timer[hb].rp := L_RP;
          table[hb].open := false;
          table[hb].mark := true;
        end;
      elsif RefpbReady(hb) then
        issue.valid := true;
        issue.part := REFPB;
        issue.bank := hb;
        bank_timer[hb].rp := L_RFCPB;
        rank_timer.pbr := L_PBR2PBR;
        rank_timer.rrd := L_RRD;
        refresh_target := (hb + 1) % BANKS;
        refreshed := true;
      end;
    else
      if AnyOpen() then
        if PreaReady() then
          issue.valid := true;
          issue.part := PREA1;
          issue.bank := 0;
          rank_timer.ppd := L_PPD;
          for i: bank_t do
            bank_timer[i].rp := L_RPAB;
            table[i].mark := table[i].mark | table[i].open;
            if !table[i].mark then undefine table[i].row; end;
            table[i].open := false;
          end;
        end;
      elsif RefabReady() then
        issue.valid := true;
        issue.part := REFAB;
        issue.bank := 0;
        rank_timer.rfc := L_RFCAB;
        refreshed := true;
      end;
    end;

  elsif running & !start_sequence & head.valid & gap_count >= head.gap then
    hb := head.bank;
    switch head.command
    case DES:
      advance := true;
      finished := true;

    case ACT:
      if ActReady(hb) then
        issue.valid := true;
        issue.part := ACT1;
        issue.bank := hb;
        issue.row := head.row;
        issue.seq := head.seq;
        table[hb].open := true;
        table[hb].mark := false;
        table[hb].row := head.row;
        pair.owed := OWE_ACT2;
        pair.bank := hb;
        pair.trace := true;
        pair.seq := head.seq;
        if !RELOAD_AT_LAST_PART then ReloadAct(hb); end;
        advance := !ADVANCE_AT_LAST_PART;
      end;

    case RD, WR:
      if table[hb].mark then
        if ActReady(hb) then
          issue.valid := true;
          issue.part := ACT1;
          issue.bank := hb;
          issue.row := table[hb].row;
          table[hb].open := true;
          table[hb].mark := false;
          pair.owed := OWE_ACT2;
          pair.bank := hb;
          pair.trace := false;
          if !RELOAD_AT_LAST_PART then ReloadAct(hb); end;
          reopened := true;
        end;
      elsif CasReady(hb, head.command = WR) then
        issue.valid := true;
        if head.command = WR then issue.part := WR1; else issue.part := RD1; end;
        issue.bank := hb;
        issue.row := head.row;
        issue.seq := head.seq;
        pair.owed := OWE_CAS2;
        pair.bank := hb;
        pair.write := head.command = WR;
        pair.trace := true;
        pair.seq := head.seq;
        if !RELOAD_AT_LAST_PART then ReloadCas(hb, head.command = WR); end;
        advance := !ADVANCE_AT_LAST_PART;
      end;

    case PRE:
      if PreReady(hb) then
        issue.valid := true;
        issue.part := PRE1;
        issue.bank := hb;
        rank_timer.ppd := L_PPD;
        bank_timer[hb].rp := L_RP;
        table[hb].open := false;
        table[hb].mark := false;
        undefine table[hb].row;
        advance := true;
        finished := true;
      end;

    case PREA:
      if PreaReady() then
        issue.valid := true;
        issue.part := PREA1;
        issue.bank := 0;
        rank_timer.ppd := L_PPD;
        for i: bank_t do
          bank_timer[i].rp := L_RPAB;
          table[i].open := false;
          table[i].mark := false;
          undefine table[i].row;
        end;
        advance := true;
        finished := true;
      end;
    end;
  end;

  -- queue progress, counted before the head leaves
  waiting := running & !advance
             & (head.valid | prefetch_count > 0 | read_stage.valid | stored > 0);

  if advance then
    assert head.seq = retired "trace record issued out of order";
    retired := retired + 1;
    reopened := false;
  end;

  -- data path takes the pattern index of each burst
  if cas_valid then
    assert burst_count < BURSTS_MAX "too many bursts in flight";
    bursts[burst_count] := cas_pattern;
    burst_count := burst_count + 1;
  end;

  -- QUEUE

  -- The read enable counts the head move of this cycle, so that two prefetch
  -- entries keep one record a cycle flowing.
  take := (advance | !head.valid) & prefetch_count > 0;
  read := stored > 0
          & prefetch_count - (take ? 1 : 0) + (read_stage.valid ? 1 : 0) < PREFETCH_DEPTH;
  assert !(read & unpack & read_pointer = write_pointer) "queue macro read and written at one address";

  if advance then
    Empty(head);
  end;
  if take then
    head := prefetch[0];
    for i: 0..PREFETCH_DEPTH-2 do
      prefetch[i] := prefetch[i+1];
    end;
    Empty(prefetch[PREFETCH_DEPTH-1]);
    prefetch_count := prefetch_count - 1;
  end;
  if read_stage.valid then
    prefetch[prefetch_count] := read_stage;
    prefetch_count := prefetch_count + 1;
  end;
  if read then
    read_stage := macro[read_pointer];
    Empty(macro[read_pointer]);
    read_pointer := (read_pointer + 1) % QUEUE_DEPTH;
    stored := stored - 1;
  else
    Empty(read_stage);
  end;

  -- unpacker
  if unpack then
    macro[write_pointer].valid := true;
    macro[write_pointer].command := command;
    macro[write_pointer].bank := b;
    macro[write_pointer].row := r;
    macro[write_pointer].gap := g;
    macro[write_pointer].seq := next_seq;
    if command = DES | command = PRE | command = PREA then
      undefine macro[write_pointer].row;
    end;
    write_pointer := (write_pointer + 1) % QUEUE_DEPTH;
    stored := stored + 1;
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

  -- CA encoder and DFI register
  port := encode;
  encode := issue;

  -- REFRESH TIMER

  if refreshed then
    pending := pending - 1;
  end;
  if due then
    refresh_timer := 0;
    pending := pending + 1;
  elsif refresh_timer < L_REFI then
    refresh_timer := refresh_timer + 1;
  end;

  -- gap counter
  if finished then
    gap_count := 0;
  elsif gap_count < GAP_MAX then
    gap_count := gap_count + 1;
  end;

  -- waiting bounds
  if waiting then
    assert head_wait < HEAD_BOUND "queued records wait too long";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  end;
  if pending > 0 & !refreshed then
    assert refresh_wait < REFRESH_BOUND "refresh waits too long";
    refresh_wait := refresh_wait + 1;
  else
    refresh_wait := 0;
  end;

  -- counters
  for i: bank_t do
    Tick(bank_timer[i].rcd);
    Tick(bank_timer[i].rp);
    Tick(bank_timer[i].ras);
    Tick(bank_timer[i].rc);
    Tick(bank_timer[i].wr);
    Tick(bank_timer[i].rtp);
    Tick(dram_bank[i].act);
    Tick(dram_bank[i].rw);
    Tick(dram_bank[i].pre);
    Tick(dram_bank[i].busy);
  end;
  Tick(rank_timer.rrd);
  Tick(rank_timer.wtr);
  Tick(rank_timer.rfc);
  Tick(rank_timer.ppd);
  Tick(rank_timer.pbr);
  Tick(rank_timer.cas);
  Tick(rank_timer.r2w);
  Tick(dram_rank.act);
  Tick(dram_rank.pre);
  Tick(dram_rank.rd);
  Tick(dram_rank.wr);
  Tick(dram_rank.any);
  Tick(dram_rank.refpb);
end;
end;

-- START STATES

-- The DRAM starts idle, inside tRFCab or with one bank inside tRFCpb. The
-- exchange model covers the other states left by a reset.
ruleset last: 0..2; b: bank_t; mode: boolean do
startstate "reset"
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
  undefine dram_owed_seq;
  undefine bursts;
  burst_count := 0;

  if last = 1 then
    dram_rank.any := L_RFCAB;
  elsif last = 2 then
    dram_bank[b].act := L_RFCPB;
    dram_bank[b].busy := L_RFCPB;
    dram_rank.refpb := L_PBR2PBR;
    dram_rank.act := L_RRD;
  end;

  -- the trace starts with every bank closed
  undefine trace_row;
  for i: bank_t do
    trace_open[i] := false;
  end;
  next_seq := 0;

  undefine macro;
  for i: slot_t do
    macro[i].valid := false;
  end;
  write_pointer := 0;
  read_pointer := 0;
  stored := 0;
  Empty(read_stage);
  undefine prefetch;
  for i: 0..PREFETCH_DEPTH-1 do
    prefetch[i].valid := false;
  end;
  prefetch_count := 0;
  Empty(head);

  -- scheduler after reset, with the start sequence of a newly ready channel
  running := true;
  requests := 2;
  start_sequence := true;
  known := false;
  reopened := false;
  gap_count := GAP_MAX;
  undefine pair;
  pair.owed := NONE;
  retired := 0;
  LoadFullLimits();

  per_bank_mode := mode;
  refresh_timer := L_REFI;
  pending := 0;
  refresh_target := 0;
  undefine table;
  for i: bank_t do
    table[i].open := false;
    table[i].mark := false;
  end;

  EmptyPart(encode);
  EmptyPart(port);

  head_wait := 0;
  refresh_wait := 0;
end;
end;

-- PROPERTIES

invariant "open-row table matches the DRAM once the CA stage has drained"
  (known & !encode.valid & !port.valid) -> forall i: bank_t do
    table[i].open = dram_bank[i].active
    & (table[i].open -> table[i].row = dram_bank[i].row)
  end;

invariant "a marked bank is closed"
  forall i: bank_t do
    table[i].mark -> !table[i].open
  end;

invariant "records leave the queue in order"
  retired <= next_seq;

