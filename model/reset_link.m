-- CONSTANTS

const
  SLICES: 2;                       -- snapshot slices, 13 in the RTL
  BOUND: 16;                       -- rounds of both clocks after the resets by which the link is idle
  UNITS: 1;                        -- 2 adds the link with the stuck far reset beside it
  COMPARE: false;                  -- with 2 units, both must flush in the same cycles

  -- environment
  CORE_NOT_SLOWER: true;           -- a clk_core edge between any two pclk edges
  ANY_POWER_UP: true;              -- link registers start from any contents

  -- link as written (false gives the surviving mutant or a weaker link)
  FAR_RESET_RELEASES: true;        -- false: core reset as seen on pclk stuck asserted
  STEP_ON_RESET: true;
  CLEAR_AFTER_ECHO: true;

-- TYPES

type
  code_t: 0..3;                    -- two-bit Gray code, bit 1 is code / 2
  slice_t: 0..SLICES-1;
  data_t: 0..SLICES;               -- slice number plus one, 0 after a clear
  settle_t: 0..3;
  round_t: 0..BOUND;
  edges_t: 0..2;
  side_index_t: 0..1;              -- 0 clk_core (a), 1 pclk (b)
  unit_index_t: 0..UNITS-1;        -- 0 as configured above, 1 with the far reset stuck

  start_t: enum { NO_START, START_WRITTEN, START_DROPPABLE };

  reset_sync_t: record
    stage: boolean;
    held: boolean;
  end;

  side_t: record
    phase: code_t;
    echo: code_t;
    flush: boolean;
    clearing: boolean;             -- clear in the RTL, a keyword here
    cleared: boolean;
    far_phase_stage: code_t;
    far_phase: code_t;
    far_echo_stage: code_t;
    far_echo: code_t;
  end;

  unit_t: record
    side: array [side_index_t] of side_t;

    -- pclk end of the Start toggle and the status snapshot (dre_regs)
    request: boolean;
    ack_stage: boolean;
    ack_view: boolean;
    snapshot_stage: boolean;
    snapshot_view: boolean;
    snapshot_ack: boolean;
    p_slice: slice_t;
    settle: settle_t;

    -- clk_core end (dre_regs_core)
    view_stage: boolean;
    view: boolean;
    ack: boolean;
    snapshot_request: boolean;
    snapshot_ack_stage: boolean;
    snapshot_ack_view: boolean;
    core_slice: slice_t;
    snapshot_data: data_t;

    start: start_t;                -- Start written and not yet taken
  end;

-- STATE

var
  core_rst_n: boolean;
  presetn: boolean;
  core_low_edges: edges_t;         -- own clock edges since the reset fell
  p_low_edges: edges_t;
  core_ticked: boolean;            -- a clk_core edge since the last pclk edge

  rst_core: reset_sync_t;          -- u_rst_core
  rst_p_at_core: reset_sync_t;     -- u_rst_p_at_core
  rst_p: reset_sync_t;             -- u_rst_p
  rst_core_at_p: reset_sync_t;     -- u_rst_core_at_p

  unit: array [unit_index_t] of unit_t;

  -- checks
  armed_core: boolean;             -- the core reset has acted on clk_core
  armed_p: boolean;
  round_core: boolean;
  round_p: boolean;
  quiet: round_t;                  -- rounds of both clocks since the last reset activity
  pruned: boolean;                 -- the first unit failed, so the second proves nothing more

-- HELPERS

function Odd(c: code_t): boolean;
begin
  return c = 1 | c = 2;
end;

-- {c[1], !c[1]}: the next odd step, or the same one
function ResetStep(c: code_t): code_t;
var high: 0..1;
begin
  if !STEP_ON_RESET then
    return 1;
  end;
  high := c / 2;
  return high * 2 + (1 - high);
end;

-- {c[0], !c[1]}
function Withdraw(c: code_t): code_t;
var high: 0..1;
var low: 0..1;
begin
  high := c / 2;
  low := c % 2;
  return low * 2 + (1 - high);
end;

function FarResetReleases(u: unit_index_t): boolean;
begin
  return u = 0 & FAR_RESET_RELEASES;
end;

function ResetActive(): boolean;
begin
  return !core_rst_n | !presetn
         | !rst_core.stage | !rst_core.held | !rst_p_at_core.stage | !rst_p_at_core.held
         | !rst_p.stage | !rst_p.held | !rst_core_at_p.stage | !rst_core_at_p.held;
end;

-- no request, echo or clear anywhere in the link, and every synchronizer settled
function LinkIdle(u: unit_index_t): boolean;
begin
  return forall s: side_index_t do
    !unit[u].side[s].flush & !unit[u].side[s].clearing & !Odd(unit[u].side[s].phase)
    & unit[u].side[s].echo = unit[u].side[1-s].phase
    & unit[u].side[s].far_phase_stage = unit[u].side[1-s].phase
    & unit[u].side[s].far_phase = unit[u].side[1-s].phase
    & unit[u].side[s].far_echo_stage = unit[u].side[1-s].echo
    & unit[u].side[s].far_echo = unit[u].side[1-s].echo
  end;
end;

-- In the product the first unit only selects the paths on which it is correct.
procedure Fail(u: unit_index_t);
begin
  if UNITS = 2 & u = 0 then
    pruned := true;
  end;
end;

-- START AND SNAPSHOT CHECKS

procedure TakeStart(u: unit_index_t);
begin
  if armed_core & unit[u].start = NO_START then
    Fail(u);
    assert pruned "Start taken that was never written, or taken twice";
  end;
  unit[u].start := NO_START;
end;

procedure WriteStart(u: unit_index_t);
begin
  if unit[u].start = START_WRITTEN then
    Fail(u);
    assert pruned "Start accepted while the last one is in flight";
  end;
  if LinkIdle(u) & !ResetActive() then
    unit[u].start := START_WRITTEN;
  else
    unit[u].start := START_DROPPABLE;
  end;
end;

-- A clear at either end may drop a Start only if a reset came after it was accepted, or it
-- was accepted while the link was still busy.
procedure ClearEnd(u: unit_index_t);
begin
  if unit[u].start = START_WRITTEN then
    Fail(u);
    assert pruned "Start lost without a reset";
  end;
end;

procedure Capture(u: unit_index_t);
begin
  if armed_p & unit[u].snapshot_data != unit[u].p_slice + 1 then
    Fail(u);
    assert pruned "snapshot slice out of step";
  end;
end;

procedure CheckIdle();
begin
  if COMPARE & UNITS = 2 then
    assert forall s: side_index_t do unit[0].side[s].flush = unit[UNITS-1].side[s].flush end
           & unit[0].settle = unit[UNITS-1].settle "units flush in different cycles";
  end;
  for u: unit_index_t do
    if quiet = BOUND & !(LinkIdle(u) & unit[u].settle = 0) then
      Fail(u);
      assert pruned "link not idle after the resets";
    end;
  end;
end;

-- ROUNDS AND RESET ACTIVITY

procedure Round();
begin
  if round_core & round_p then
    round_core := false;
    round_p := false;
    if quiet < BOUND then quiet := quiet + 1; end;
  end;
end;

-- A Start that may be dropped and has not been taken is gone once its toggle has settled.
procedure Settle();
begin
  for u: unit_index_t do
    alias n: unit[u] do
      if ResetActive() then
        quiet := 0;
        if n.start = START_WRITTEN then n.start := START_DROPPABLE; end;
      elsif n.start = START_DROPPABLE & LinkIdle(u)
            & n.request = n.view_stage & n.view_stage = n.view & n.view = n.ack then
        n.start := NO_START;
      end;
    end;
  end;
end;

-- LINK SIDE
-- One edge of a side of dre_reset_link, from its registers before the edge and the far
-- registers that its synchronizer samples.

procedure StepSide(var next: side_t; now: side_t; rst_n: boolean; far_rst_n: boolean;
                   far_phase: code_t; far_echo: code_t);
var own_request: boolean;
var far_request: boolean;
var own_echoed: boolean;
var flush_next: boolean;
var clear_next: boolean;
begin
  own_request := Odd(now.phase);
  far_request := Odd(now.far_phase);
  own_echoed := now.far_echo = now.phase;
  flush_next := !rst_n | own_request | !own_echoed | far_request | now.echo != now.far_phase;
  clear_next := flush_next & (now.clearing | far_request
                              | (own_request & (own_echoed | !CLEAR_AFTER_ECHO)));

  if !rst_n & !far_rst_n then
    next.phase := 1;
    next.echo := 0;
    next.flush := true;
    next.clearing := false;
    next.cleared := false;
  else
    next.flush := flush_next;
    next.clearing := clear_next;
    next.cleared := now.clearing;
    if !rst_n then
      next.phase := ResetStep(now.phase);
    elsif own_request & own_echoed & now.cleared then
      next.phase := Withdraw(now.phase);
    end;
    if now.clearing | !far_request then
      next.echo := now.far_phase;
    end;
  end;

  next.far_phase_stage := far_phase;
  next.far_phase := now.far_phase_stage;
  next.far_echo_stage := far_echo;
  next.far_echo := now.far_echo_stage;
end;

-- CLK_CORE EDGE

procedure CoreEdge();
var next: side_t;
var rst_n: boolean;
var taking: boolean;
var send: boolean;
begin
  rst_n := rst_core.held;
  for u: unit_index_t do
    alias n: unit[u] do
      next := n.side[0];
      StepSide(next, n.side[0], rst_n, rst_p_at_core.held, n.side[1].phase, n.side[1].echo);

      -- Start toggle and snapshot
      taking := rst_n & !n.side[0].flush;
      if taking & n.view != n.ack then
        TakeStart(u);
      end;
      send := taking & n.snapshot_request = n.snapshot_ack_view;

      -- end registers
      if n.side[0].clearing then
        ClearEnd(u);
        n.ack := false;
        n.snapshot_request := false;
        n.core_slice := SLICES - 1;
        n.snapshot_data := 0;
      else
        if taking then
          n.ack := n.view;
        end;
        if send then
          n.snapshot_request := !n.snapshot_request;
          n.snapshot_data := (n.core_slice + 1) % SLICES + 1;
          n.core_slice := (n.core_slice + 1) % SLICES;
        end;
      end;
      n.view := n.view_stage;
      n.view_stage := n.request;
      n.snapshot_ack_view := n.snapshot_ack_stage;
      n.snapshot_ack_stage := n.snapshot_ack;
      n.side[0] := next;
    end;
  end;

  if !rst_n then armed_core := true; end;
  rst_core.held := rst_core.stage;
  rst_core.stage := core_rst_n;
  rst_p_at_core.held := rst_p_at_core.stage;
  rst_p_at_core.stage := presetn;
  if !core_rst_n & core_low_edges < 2 then core_low_edges := core_low_edges + 1; end;
  core_ticked := true;
end;

-- PCLK EDGE

procedure PEdge(write: boolean);
var next: side_t;
var rst_n: boolean;
var core_reset: boolean;
var commit: boolean;
var capture: boolean;
begin
  rst_n := rst_p.held;
  for u: unit_index_t do
    alias n: unit[u] do
      next := n.side[1];
      StepSide(next, n.side[1], rst_n, rst_core_at_p.held & FarResetReleases(u),
               n.side[0].phase, n.side[0].echo);

      -- APB side of the Start toggle, and the snapshot capture
      core_reset := n.side[1].flush | n.settle != 0;
      commit := write & !core_reset & n.request = n.ack_view;
      capture := rst_n & !core_reset & n.snapshot_view != n.snapshot_ack;
      if capture then
        Capture(u);
      end;

      -- end registers
      if !rst_n | n.side[1].flush then
        n.settle := 3;
      elsif n.settle != 0 then
        n.settle := n.settle - 1;
      end;
      if n.side[1].clearing then
        ClearEnd(u);
        n.request := false;
        n.snapshot_ack := false;
        n.p_slice := 0;
      else
        if commit then
          WriteStart(u);
          n.request := !n.request;
        end;
        if capture then
          n.snapshot_ack := !n.snapshot_ack;
          n.p_slice := (n.p_slice + 1) % SLICES;
        end;
      end;
      n.ack_view := n.ack_stage;
      n.ack_stage := n.ack;
      n.snapshot_view := n.snapshot_stage;
      n.snapshot_stage := n.snapshot_request;
      n.side[1] := next;
    end;
  end;

  if !rst_n then armed_p := true; end;
  rst_p.held := rst_p.stage;
  rst_p.stage := presetn;
  rst_core_at_p.held := rst_core_at_p.stage;
  rst_core_at_p.stage := core_rst_n;
  if !presetn & p_low_edges < 2 then p_low_edges := p_low_edges + 1; end;
  core_ticked := false;
end;

-- RULES

rule "clk_core edge"
  !pruned
==>
begin
  CoreEdge();
  round_core := true;
  Round();
  Settle();
  CheckIdle();
end;

-- Software writes Start only once the APB reset has acted.
ruleset write: boolean do
rule "pclk edge"
  !pruned & (core_ticked | !CORE_NOT_SLOWER) & (!write | (presetn & armed_p))
==>
begin
  PEdge(write);
  round_p := true;
  Round();
  Settle();
  CheckIdle();
end;
end;

rule "core_rst_n falls"
  !pruned & core_rst_n
==>
begin
  core_rst_n := false;
  core_low_edges := 0;
  Settle();
end;

rule "core_rst_n rises"
  !pruned & !core_rst_n & core_low_edges = 2
==>
begin
  core_rst_n := true;
end;

rule "presetn falls"
  !pruned & presetn
==>
begin
  presetn := false;
  p_low_edges := 0;
  Settle();
end;

rule "presetn rises"
  !pruned & !presetn & p_low_edges = 2
==>
begin
  presetn := true;
end;

-- POWER-UP
-- Both resets are low and have not yet reached the synchronizer outputs. The link registers
-- start from any contents, the same in both units, and the end registers from their clear
-- values, which only a clear sets later.

ruleset phase_a: code_t; phase_b: code_t; echo_a: code_t; echo_b: code_t;
        clearing_a: boolean; clearing_b: boolean; cleared_a: boolean; cleared_b: boolean do
startstate "power-up"
begin
  core_rst_n := false;
  presetn := false;
  core_low_edges := 0;
  p_low_edges := 0;
  core_ticked := true;

  rst_core.stage := true;
  rst_core.held := true;
  rst_p_at_core := rst_core;
  rst_p := rst_core;
  rst_core_at_p := rst_core;

  for u: unit_index_t do
    alias n: unit[u] do
      n.side[0].phase := phase_a;
      n.side[0].echo := echo_a;
      n.side[0].clearing := clearing_a;
      n.side[0].cleared := cleared_a;
      n.side[1].phase := phase_b;
      n.side[1].echo := echo_b;
      n.side[1].clearing := clearing_b;
      n.side[1].cleared := cleared_b;
      for s: side_index_t do
        if !ANY_POWER_UP then
          n.side[s].phase := 1;
          n.side[s].echo := 0;
          n.side[s].clearing := false;
          n.side[s].cleared := false;
        end;
      end;
      for s: side_index_t do
        n.side[s].flush := true;
        n.side[s].far_phase_stage := n.side[1-s].phase;
        n.side[s].far_phase := n.side[1-s].phase;
        n.side[s].far_echo_stage := n.side[1-s].echo;
        n.side[s].far_echo := n.side[1-s].echo;
      end;

      n.request := false;
      n.ack_stage := false;
      n.ack_view := false;
      n.snapshot_stage := false;
      n.snapshot_view := false;
      n.snapshot_ack := false;
      n.p_slice := 0;
      n.settle := 3;
      n.view_stage := false;
      n.view := false;
      n.ack := false;
      n.snapshot_request := false;
      n.snapshot_ack_stage := false;
      n.snapshot_ack_view := false;
      n.core_slice := SLICES - 1;
      n.snapshot_data := 0;
      n.start := NO_START;
    end;
  end;

  armed_core := false;
  armed_p := false;
  round_core := false;
  round_p := false;
  quiet := 0;
  pruned := false;
end;
end;
