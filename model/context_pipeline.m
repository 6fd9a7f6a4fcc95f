-- Lock engine context pipeline

const
  CONTEXTS: 4;
  COUNT: 4;

type
  phase_t: 0..3;
  lane_t: 0..1;
  context_t: 0..CONTEXTS - 1;
  value_t: 0..COUNT - 1;
  step_t: 0..1;

  candidate_register: record
    valid: boolean;
    context: context_t;
  end;

  working_registers: record
    valid: boolean;
    context: context_t;
    step: step_t;
    value: value_t;
    killed: boolean;
  end;

  write_register: record
    valid: boolean;
    context: context_t;
    value: value_t;
    killed: boolean;
  end;

var
  read_slot: phase_t;
  phase: phase_t;
  candidate: candidate_register;
  work: working_registers;
  write: write_register;
  sweep: context_t;
  memory: array [context_t] of value_t;
  context_valid: array [context_t] of boolean;
  expected: array [context_t] of value_t;

-- Contexts 2l and 2l+1 belong to lane l

function lane_of(c: context_t): lane_t;
begin
  return c / 2;
end;

function observed(c: context_t): value_t;
begin
  if context_valid[c] then
    return memory[c];
  end;
  return 0;
end;

function cleared(loss: 0..2; c: context_t): boolean;
begin
  return loss > 0 & lane_of(c) = loss - 1;
end;

function in_flight(c: context_t): boolean;
begin
  return (work.valid & work.context = c) | (write.valid & write.context = c);
end;

-- Reset: contexts in hunt, pipeline empty, one start state per engine slot

ruleset slot: phase_t do
  startstate "reset"
  begin
    read_slot := slot;
    phase := 0;
    candidate.valid := false;
    undefine candidate.context;
    work.valid := false;
    undefine work.context;
    undefine work.step;
    undefine work.value;
    undefine work.killed;
    write.valid := false;
    undefine write.context;
    undefine write.value;
    undefine write.killed;
    sweep := 0;
    for c: context_t do
      undefine memory[c];
      context_valid[c] := false;
      expected[c] := 0;
    end;
  end;
end;

-- One ck_lane edge. arrival is 1 + the context of a candidate that the
-- dispatch loads at a ck_quarter edge, loss is 1 + a lane whose contexts are
-- cleared in this cycle, 0 for none in both. step is the sweep's bad-marker
-- decision.

ruleset arrival: 0..CONTEXTS do
ruleset loss: 0..2 do
ruleset step: step_t do
  rule "ck_lane"
    (phase = 3 | arrival = 0) &
    (phase = read_slot & !candidate.valid | step = 0)
  ==>
  var
    next_work: working_registers;
    next_write: write_register;
    read_context: context_t;
    read_value: value_t;
    reading: boolean;
  begin
    reading := phase = read_slot;
    next_work := work;
    next_write := write;

    -- Read slot: read the macro, forward the engine's own write, copy the candidate
    if reading then
      if candidate.valid then
        read_context := candidate.context;
      else
        read_context := sweep;
      end;

      -- Force hunt on the macro data only, because a forwarded write sets the context valid
      if write.valid & !write.killed & write.context = read_context then
        read_value := write.value;
      elsif context_valid[read_context] then
        read_value := memory[read_context];
      else
        read_value := 0;
      end;

      assert read_value = expected[read_context] "read returns a context value that misses or repeats an update";

      next_work.valid := true;
      next_work.context := read_context;
      next_work.value := read_value;
      next_work.killed := cleared(loss, read_context);
      if candidate.valid then
        next_work.step := 1;
      else
        next_work.step := step;
        sweep := (sweep + 1) % CONTEXTS;
      end;
      expected[read_context] := (expected[read_context] + next_work.step) % COUNT;
    end;

    -- Write slot: write back the result of the previous read unless it was killed
    if reading & write.valid then
      if !write.killed then
        memory[write.context] := write.value;
        context_valid[write.context] := true;
      end;
      next_write.valid := false;
      undefine next_write.context;
      undefine next_write.value;
      undefine next_write.killed;
    end;

    -- Update cycles: kill the update when its lane is cleared
    if !reading & work.valid & cleared(loss, work.context) then
      next_work.killed := true;
    end;

    -- Third update cycle: register the result for the write slot
    if phase = (read_slot + 3) % 4 & work.valid then
      next_write.valid := true;
      next_write.context := work.context;
      next_write.value := (work.value + work.step) % COUNT;
      next_write.killed := next_work.killed;
      next_work.valid := false;
      undefine next_work.context;
      undefine next_work.step;
      undefine next_work.value;
      undefine next_work.killed;
    end;

    -- Clear a lane: its contexts read as hunt from now on
    if loss > 0 then
      for c: context_t do
        if lane_of(c) = loss - 1 then
          context_valid[c] := false;
          undefine memory[c];
          expected[c] := 0;
        end;
      end;
    end;

    -- ck_quarter edge: load the next candidate
    if phase = 3 then
      if arrival > 0 then
        candidate.valid := true;
        candidate.context := arrival - 1;
      else
        candidate.valid := false;
        undefine candidate.context;
      end;
    end;

    work := next_work;
    write := next_write;
    phase := (phase + 1) % 4;
  end;
end;
end;
end;

-- Properties

invariant "context holds every update applied exactly once"
  forall c: context_t do
    in_flight(c) | observed(c) = expected[c]
  end;

invariant "one update in flight"
  !(work.valid & write.valid);

invariant "write back in the read slot of the next ck_quarter cycle"
  (work.valid -> phase != read_slot) & (write.valid -> phase = read_slot);
