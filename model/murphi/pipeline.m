-- SIZES

const
  PORTS: 3;
  LINES: 2;
  DEPTH: 2;       -- GRANT_WINDOW_DEPTH
  TEMPLATES: 12;
  NO_ENGINE: PORTS;

type
  Port: 0..PORTS-1;
  Line: 0..LINES-1;
  Position: 0..DEPTH-1;
  Code: 0..15;
  Count: 0..3;
  Cause: 0..255;
  Classes: 0..15;   -- bit c set for violation class c
  Marks: 0..7;      -- exclusive 4, shared 2, release 1
  Template: 0..TEMPLATES-1;
  Choice: 0..13;
  Mode: enum {COHERENT, ANY};

  Transition: record
    valid: boolean;
    state_before: Code;
    state_after: Code;
    incoming: Code;
    outgoing: Code;
    line: Line;
    sharers: Count;
    acks: Count;
    expected: Classes;  -- reference result
    marks: Marks;       -- protocol's marks, reference only
  end;

  Checked: record
    valid: boolean;
    violation: Classes;  -- classes 0 to 2
    exclusive: boolean;
    shared: boolean;
    release: boolean;
    freeze: boolean;
    cause: Cause;
    line: Line;
    expected: Classes;
  end;

  Flagged: record
    valid: boolean;
    classes: Classes;
    freeze: boolean;
    cause: Cause;
  end;

  Records: array[Port] of Transition;

  Entry: record
    valid: boolean;
    line: Line;
    engine: Port;
  end;

  -- reference trigger result of one cycle, carried beside its records
  CycleResult: record
    fire: boolean;
    cause: Cause;
    latency: 0..7;
    all_enabled: boolean;
  end;

-- STATE

var
  mode: Mode;
  class_mask: Classes;
  enable: array[Port] of boolean;
  toggles: 0..2;  -- checking is disabled once and enabled once in a run
  phase: 0..PORTS;  -- lowest port that can still be offered a transition
  staged: 0..3 * PORTS;  -- records in the capture, rule read and check stages
  current: 0..PORTS;     -- records offered in this cycle

  offered: Records;
  capture: Records;
  capture_cycle: CycleResult;
  read: Records;
  read_cycle: CycleResult;
  check: array[Port] of Checked;
  check_cycle: CycleResult;
  flagged: array[Port] of Flagged;
  flagged_cycle: CycleResult;
  window: array[Position] of Entry;
  freeze: boolean;  -- freeze_cause is checked at the edge that sets it and is not kept

  directory: array[Line] of Code;  -- protocol state of each line, coherent traffic only
  owner: array[Line] of 0..PORTS;  -- reference window: engine of the newest exclusive grant
  age: array[Line] of Position;    -- reference window: grants inserted since it

-- HELPERS

function Bit(value: 0..65535; position: 0..15): boolean;
begin
  return ((value >> position) % 2) = 1;
end;

function Masked(classes: Classes; mask: Classes): Classes;
var result: Classes;
begin
  result := 0;
  for class := 3 to 0 by -1 do
    result := result * 2;
    if Bit(classes, class) & Bit(mask, class) then
      result := result + 1;
    endif;
  endfor;
  return result;
end;

function Lowest(classes: Classes): 0..3;
begin
  for class := 0 to 3 do
    if Bit(classes, class) then
      return class;
    endif;
  endfor;
  error "no class set";
  return 0;
end;

-- The default table exempts no entry. The model's table sets ACK_EXEMPT
-- (bit 8) on (S, GetM), as a table for a directory that counts the requester
-- among the sharers of an upgrade does.
function EntryAction(index: 0..255): 0..65535;
begin
  if index = STATE_S * 16 + IN_GETM then
    return RuleAction(index) + 256;
  endif;
  return RuleAction(index);
end;

-- TRAFFIC

-- Columns: state before, incoming, state after, outgoing, sharer count, ack count.
function TemplateField(template: Template; field: 0..5): Code;
var row: array[0..5] of Code;
begin
  switch template
  case 0:  row[0] := STATE_I;  row[1] := IN_GETS; row[2] := STATE_S;  row[3] := OUT_DATA;    row[4] := 0; row[5] := 0;
  case 1:  row[0] := STATE_I;  row[1] := IN_GETM; row[2] := STATE_M;  row[3] := OUT_DATA;    row[4] := 0; row[5] := 0;
  case 2:  row[0] := STATE_M;  row[1] := IN_GETS; row[2] := STATE_SD; row[3] := OUT_FWDGETS; row[4] := 0; row[5] := 0;
  case 3:  row[0] := STATE_M;  row[1] := IN_GETM; row[2] := STATE_M;  row[3] := OUT_FWDGETM; row[4] := 0; row[5] := 0;
  case 4:  row[0] := STATE_M;  row[1] := IN_PUTM; row[2] := STATE_I;  row[3] := OUT_PUTACK;  row[4] := 0; row[5] := 0;
  case 5:  row[0] := STATE_M;  row[1] := IN_PUTM; row[2] := STATE_M;  row[3] := OUT_PUTACK;  row[4] := 0; row[5] := 0;
  case 6:  row[0] := STATE_SD; row[1] := IN_DATA; row[2] := STATE_S;  row[3] := OUT_NONE;    row[4] := 1; row[5] := 0;
  case 7:  row[0] := STATE_I;  row[1] := IN_GETM; row[2] := STATE_S;  row[3] := OUT_DATA;    row[4] := 0; row[5] := 0;
  case 8:  row[0] := STATE_I;  row[1] := IN_GETM; row[2] := STATE_M;  row[3] := OUT_DATA;    row[4] := 0; row[5] := 1;
  case 9:  row[0] := STATE_SD; row[1] := IN_GETM; row[2] := STATE_M;  row[3] := OUT_DATA;    row[4] := 0; row[5] := 0;
  case 10: row[0] := STATE_S;  row[1] := IN_GETM; row[2] := STATE_M;  row[3] := OUT_DATA;    row[4] := 1; row[5] := 0;
  case 11: row[0] := STATE_S;  row[1] := IN_GETM; row[2] := STATE_S;  row[3] := OUT_DATA;    row[4] := 1; row[5] := 0;
  endswitch;
  return row[field];
end;

-- Classes 0 to 2 that each template breaks, as the protocol intends them.
-- The upgrades (10 and 11) are not held to the ack count check, since their
-- entry is exempt.
function TemplateClasses(template: Template): Classes;
begin
  switch template
  case 7, 11: return 1;
  case 8: return 4;
  case 9: return 3;
  else return 0;
  endswitch;
end;

function TemplateMarks(template: Template): Marks;
begin
  switch template
  case 0: return 2;
  case 1, 7, 8, 10, 11: return 4;
  case 2: return 3;
  case 3: return 5;
  case 4, 5: return 1;
  else return 0;
  endswitch;
end;

-- Coherent traffic tracks I and S as one state, since the window sees no
-- difference between them.
function Settled(state: Code): Code;
begin
  if state = STATE_S then
    return STATE_I;
  endif;
  return state;
end;

-- Coherent traffic offers every legal template on either line, once a line
-- in a cycle. Arbitrary traffic offers shared grant, exclusive grant,
-- transfer and release on either line, and on line 0 three breaking
-- templates and two upgrades that carry one ack fewer than their sharers.
function ChoiceTemplate(choice: Choice): Template;
begin
  if mode = COHERENT then
    return choice / 2;
  endif;
  switch choice
  case 0, 1: return 0;
  case 2, 3: return 1;
  case 4, 5: return 3;
  case 6, 7: return 4;
  case 8: return 7;
  case 9: return 8;
  case 10: return 9;
  case 11: return 10;
  else return 11;
  endswitch;
end;

function ChoiceLine(choice: Choice): Line;
begin
  if mode = ANY & choice >= 8 then
    return 0;
  endif;
  return choice % 2;
end;

function Offered(port: Port; choice: Choice): boolean;
var
  template: Template;
  line: Line;
begin
  if mode = ANY then
    return choice <= 12;
  endif;
  template := ChoiceTemplate(choice);
  line := ChoiceLine(choice);
  if TemplateField(template, 0) != directory[line] then
    return false;
  endif;
  for other := 0 to PORTS - 1 do
    if other < port & offered[other].valid & offered[other].line = line then
      return false;
    endif;
  endfor;
  return true;
end;

-- At most two records are in the capture, rule read and check stages
-- together, or three in one cycle while the other stages are empty.
function Budget(): boolean;
begin
  return staged + current < 2 | staged = 0 & current < 3;
end;

-- REFERENCE

-- The reference keeps, for each line, the engine of its newest exclusive grant
-- and the number of grants inserted since. A grant conflicts with it while
-- fewer than DEPTH grants have followed.
procedure Reference(var records: Records; var cycle: CycleResult);
var
  released: array[Line] of boolean;
  winner: array[Line] of 0..PORTS;
  inserted: 0..LINES;
  newer: 0..LINES;
  later_age: 0..LINES + DEPTH;
  conflict: boolean;
  classes: Classes;
  index: 0..255;
begin
  for line: Line do
    released[line] := false;
    winner[line] := NO_ENGINE;
  endfor;

  if !cycle.all_enabled then
    for line: Line do
      owner[line] := NO_ENGINE;
      undefine age[line];
    endfor;
  else
    -- releases
    for port: Port do
      if records[port].valid & Bit(records[port].marks, 0) then
        released[records[port].line] := true;
      endif;
    endfor;
    for line: Line do
      if released[line] then
        owner[line] := NO_ENGINE;
        undefine age[line];
      endif;
    endfor;

    -- grants
    for port: Port do
      if records[port].valid & (Bit(records[port].marks, 2) | Bit(records[port].marks, 1)) then
        alias line: records[port].line do
        conflict := owner[line] != NO_ENGINE & owner[line] != port;
        for other: Port do
          if other != port & records[other].valid & Bit(records[other].marks, 2) & records[other].line = line then
            conflict := true;
          endif;
        endfor;
        endalias;
        if conflict then
          records[port].expected := records[port].expected + 8;
          cover "exempt grant in a conflict" records[port].state_before = STATE_S & records[port].incoming = IN_GETM;
        endif;
      endif;
      if records[port].valid & Bit(records[port].marks, 2) then
        winner[records[port].line] := port;
      endif;
    endfor;

    -- ageing and insertion
    inserted := 0;
    for line: Line do
      if winner[line] != NO_ENGINE then
        inserted := inserted + 1;
      endif;
    endfor;
    for line: Line do
      if owner[line] != NO_ENGINE then
        later_age := age[line] + inserted;
        if later_age >= DEPTH then
          owner[line] := NO_ENGINE;
          undefine age[line];
        else
          age[line] := later_age;
        endif;
      endif;
    endfor;
    for line: Line do
      if winner[line] != NO_ENGINE then
        newer := 0;
        for other: Line do
          if winner[other] != NO_ENGINE & winner[other] > winner[line] then
            newer := newer + 1;
          endif;
        endfor;
        if newer < DEPTH then
          owner[line] := winner[line];
          age[line] := newer;
        else
          owner[line] := NO_ENGINE;
          undefine age[line];
        endif;
      endif;
    endfor;
  endif;

  -- trigger, lowest port first, then lowest class
  cycle.fire := false;
  undefine cycle.cause;
  for port: Port do
    if records[port].valid & !cycle.fire then
      index := records[port].state_before * 16 + records[port].incoming;
      classes := Masked(records[port].expected, class_mask);
      if classes != 0 & Bit(RuleAction(index), 12) then
        cycle.fire := true;
        if Lowest(classes) = 3 then
          cycle.cause := 192 + port;
        elsif Bit(records[port].marks, 2) & records[port].sharers != records[port].acks
              & !Bit(records[port].expected, 0) & !Bit(records[port].expected, 1) then
          cycle.cause := 196 + port;
        else
          cycle.cause := RuleAction(index) % 256;
        endif;
      endif;
    endif;
  endfor;
end;

-- PIPELINE STAGES

procedure TriggerStage(software_clear: boolean);
var
  qualify: boolean;
  cause: Cause;
  classes: Classes;
  fire: boolean;
begin
  qualify := false;
  undefine cause;
  for port: Port do
    if flagged[port].valid & !qualify then
      classes := Masked(flagged[port].classes, class_mask);
      if classes != 0 & flagged[port].freeze then
        qualify := true;
        if Lowest(classes) = 3 then
          cause := 192 + port;
        else
          cause := flagged[port].cause;
        endif;
      endif;
    endif;
  endfor;

  -- A trigger in the cycle of a clear wins.
  fire := qualify & (!freeze | software_clear);
  assert fire = (flagged_cycle.fire & (!freeze | software_clear)) "trigger differs from the reference";
  assert flagged_cycle.latency = 4 "records reach the trigger stage at the wrong edge";
  cover "trigger ignored while frozen" qualify & freeze & !software_clear;
  cover "trigger in the cycle of a clear" fire & freeze & software_clear;
  if fire then
    assert cause = flagged_cycle.cause "cause differs from the reference";
    cover "trigger on a grant conflict" cause >= 192 & cause < 196;
    cover "trigger on the ack count check" cause >= 196;
    cover "trigger on a rule entry" cause < 192;
    freeze := true;
  elsif software_clear then
    freeze := false;
  endif;
end;

procedure WindowStage();
var
  conflict: array[Port] of boolean;
  superseded: boolean;
  qualified: boolean;
  line: Line;
begin
  for port: Port do
    conflict[port] := false;
  endfor;

  if !check_cycle.all_enabled then
    for position: Position do
      cover "entry cleared while a port is disabled" window[position].valid;
      window[position].valid := false;
      undefine window[position].line;
      undefine window[position].engine;
    endfor;
  else
    -- step 1, releases
    for port: Port do
      if check[port].valid & check[port].release then
        for position: Position do
          if window[position].valid & window[position].line = check[port].line then
            cover "release of another engine's entry" window[position].engine != port;
            cover "transfer past another engine's entry" check[port].exclusive & window[position].engine != port;
            window[position].valid := false;
            undefine window[position].line;
            undefine window[position].engine;
          endif;
        endfor;
      endif;
    endfor;

    -- step 2, compare
    for port: Port do
      if check[port].valid & (check[port].exclusive | check[port].shared) then
        for position: Position do
          if window[position].valid & window[position].line = check[port].line
             & window[position].engine != port then
            conflict[port] := true;
            cover "conflict with the oldest entry" position = DEPTH - 1;
            cover "shared grant against an exclusive owner" !check[port].exclusive;
          endif;
        endfor;
        for other: Port do
          if other != port & check[other].valid & check[other].exclusive
             & check[other].line = check[port].line then
            conflict[port] := true;
            cover "two grants of one line in one cycle" true;
          endif;
        endfor;
      endif;
    endfor;

    -- step 3, insert in ascending port order
    for port: Port do
      if check[port].valid & check[port].exclusive then
        superseded := false;
        for other: Port do
          if other > port & check[other].valid & check[other].exclusive
             & check[other].line = check[port].line then
            superseded := true;
          endif;
        endfor;
        cover "superseded grant not inserted" superseded;
        if !superseded then
          line := check[port].line;
          cover "valid entry falls out of the window" window[DEPTH - 1].valid;
          for position := DEPTH - 1 to 1 by -1 do
            window[position] := window[position - 1];
          endfor;
          window[0].valid := true;
          window[0].line := line;
          window[0].engine := port;
          for position := 1 to DEPTH - 1 do
            if window[position].valid & window[position].line = line then
              window[position].valid := false;
              undefine window[position].line;
              undefine window[position].engine;
            endif;
          endfor;
        endif;
      endif;
    endfor;
  endif;

  -- violation vector
  for port: Port do
    undefine flagged[port];
    flagged[port].valid := false;
    if check[port].valid then
      flagged[port].classes := check[port].violation;
      if conflict[port] then
        flagged[port].classes := flagged[port].classes + 8;
      endif;
      assert flagged[port].classes = check[port].expected "violation vector differs from the reference";
      if mode = COHERENT then
        assert flagged[port].classes = 0 "coherent traffic flagged";
      endif;
      if check[port].exclusive & check[port].release then
        superseded := false;
        for other: Port do
          if other != port & check[other].valid & check[other].exclusive
             & check[other].line = check[port].line then
            superseded := true;
          endif;
        endfor;
        if !superseded then
          assert !conflict[port] "lone ownership transfer flagged";
        endif;
      endif;
      if flagged[port].classes != 0 then
        flagged[port].valid := true;
        flagged[port].freeze := check[port].freeze;
        if check[port].violation != 0 then
          flagged[port].cause := check[port].cause;
        endif;
      else
        undefine flagged[port].classes;
      endif;
    endif;
  endfor;

  -- Only the first record that can fire the trigger is read again, since the
  -- counters are not modeled.
  qualified := false;
  for port: Port do
    if flagged[port].valid then
      if qualified | Masked(flagged[port].classes, class_mask) = 0 | !flagged[port].freeze then
        undefine flagged[port];
        flagged[port].valid := false;
      else
        qualified := true;
        flagged[port].classes := Masked(flagged[port].classes, class_mask);
        if Lowest(flagged[port].classes) = 3 then
          undefine flagged[port].cause;
        endif;
      endif;
    endif;
  endfor;
  if !check_cycle.all_enabled then
    assert forall position: Position do !window[position].valid endforall "window kept entries while a port was disabled";
  endif;
end;

procedure CheckStage();
var
  index: 0..255;
  action: 0..65535;
  mismatch: boolean;
begin
  for port: Port do
    undefine check[port];
    check[port].valid := false;
    if read[port].valid then
      alias transition: read[port] do
      index := transition.state_before * 16 + transition.incoming;
      action := EntryAction(index);
      check[port].valid := true;
      check[port].violation := 0;
      if !Bit(RuleNextStates(index), transition.state_after) then
        check[port].violation := check[port].violation + 1;
      endif;
      if !Bit(RuleMessages(index), transition.outgoing) then
        check[port].violation := check[port].violation + 2;
      endif;
      mismatch := Bit(action, 15) & !Bit(action, 8) & transition.sharers != transition.acks;
      if transition.sharers > RuleMaxSharers(index) | transition.acks > RuleMaxAcks(index) | mismatch then
        check[port].violation := check[port].violation + 4;
      endif;
      check[port].exclusive := Bit(action, 15);
      check[port].shared := Bit(action, 14);
      check[port].release := Bit(action, 13);
      check[port].freeze := Bit(action, 12);
      check[port].expected := transition.expected;
      cover "exempt record with unequal counts passes" Bit(action, 8) & transition.sharers != transition.acks
                                                       & check[port].violation = 0;
      cover "exempt record flagged by another class" Bit(action, 8) & transition.sharers != transition.acks
                                                     & check[port].violation != 0;
      if mismatch & check[port].violation = 4 then
        check[port].cause := 196 + port;
      elsif check[port].violation != 0 then
        check[port].cause := action % 256;
      endif;
      if check[port].exclusive | check[port].shared | check[port].release then
        check[port].line := transition.line;
      endif;
      endalias;
    endif;
  endfor;
end;

procedure CaptureStage();
var all_enabled: boolean;
begin
  all_enabled := forall port: Port do enable[port] endforall;
  cover "three records in one cycle" forall port: Port do offered[port].valid endforall;
  cover "record on a disabled port" exists port: Port do offered[port].valid & !enable[port] endexists;
  for port: Port do
    capture[port] := offered[port];
    if capture[port].valid & !enable[port] then
      undefine capture[port];
      capture[port].valid := false;
    endif;
  endfor;
  undefine capture_cycle;
  capture_cycle.all_enabled := all_enabled;
  capture_cycle.latency := 1;
  Reference(capture, capture_cycle);
  for port: Port do
    if capture[port].valid & capture[port].marks = 0 then
      undefine capture[port].line;
    endif;
    undefine capture[port].marks;
  endfor;
end;

procedure Advance(var cycle: CycleResult);
begin
  cycle.latency := cycle.latency + 1;
end;

-- START

ruleset start_mode: Mode; mask: 0..1 do
  startstate "reset"
  begin
    mode := start_mode;
    if mode = COHERENT then
      class_mask := 15;
    else
      -- all classes, or conflicts only
      if mask = 0 then
        class_mask := 15;
      else
        class_mask := 8;
      endif;
    endif;
    phase := 0;
    staged := 0;
    current := 0;
    toggles := 0;
    for port: Port do
      enable[port] := true;
      undefine offered[port];
      offered[port].valid := false;
      undefine capture[port];
      capture[port].valid := false;
      undefine read[port];
      read[port].valid := false;
      undefine check[port];
      check[port].valid := false;
      undefine flagged[port];
      flagged[port].valid := false;
    endfor;
    for position: Position do
      window[position].valid := false;
      undefine window[position].line;
      undefine window[position].engine;
    endfor;
    for line: Line do
      if mode = COHERENT then
        directory[line] := STATE_I;
      else
        undefine directory[line];
      endif;
      owner[line] := NO_ENGINE;
      undefine age[line];
    endfor;
    undefine capture_cycle;
    capture_cycle.fire := false;
    capture_cycle.latency := 1;
    capture_cycle.all_enabled := true;
    read_cycle := capture_cycle;
    read_cycle.latency := 2;
    check_cycle := capture_cycle;
    check_cycle.latency := 3;
    flagged_cycle := capture_cycle;
    flagged_cycle.latency := 4;
    freeze := false;
  end;
endruleset;

-- TRANSITIONS ON THE PORTS

-- Ports are offered transitions in ascending order within a cycle, and the
-- ports that are skipped stay idle.
ruleset port: Port; choice: Choice do
  rule "transition"
    port >= phase & Budget() & Offered(port, choice)
  ==>
  var
    template: Template;
    line: Line;
  begin
    template := ChoiceTemplate(choice);
    line := ChoiceLine(choice);
    alias transition: offered[port] do
    transition.valid := true;
    transition.state_before := TemplateField(template, 0);
    transition.incoming := TemplateField(template, 1);
    transition.state_after := TemplateField(template, 2);
    transition.outgoing := TemplateField(template, 3);
    transition.sharers := TemplateField(template, 4);
    transition.acks := TemplateField(template, 5);
    transition.line := line;
    transition.expected := TemplateClasses(template);
    transition.marks := TemplateMarks(template);
    endalias;
    if mode = COHERENT then
      directory[line] := Settled(TemplateField(template, 2));
    endif;
    phase := port + 1;
    current := current + 1;
  end;
endruleset;

-- CLOCK EDGE

-- Only the highest port has its checking disabled and enabled again, once a
-- run and in coherent traffic only.
ruleset toggle: boolean; software_clear: boolean do
  rule "clock edge"
    (!software_clear | freeze) & (!toggle | mode = COHERENT & toggles < 2)
  ==>
  begin
    TriggerStage(software_clear);
    undefine flagged_cycle;
    flagged_cycle := check_cycle;
    Advance(flagged_cycle);
    WindowStage();

    check_cycle := read_cycle;
    Advance(check_cycle);
    CheckStage();

    read_cycle := capture_cycle;
    Advance(read_cycle);
    read := capture;

    CaptureStage();

    if toggle then
      enable[PORTS - 1] := !enable[PORTS - 1];
      toggles := toggles + 1;
    endif;
    staged := 0;
    for port: Port do
      undefine offered[port];
      offered[port].valid := false;
      if capture[port].valid then staged := staged + 1; endif;
      if read[port].valid then staged := staged + 1; endif;
      if check[port].valid then staged := staged + 1; endif;
    endfor;
    phase := 0;
    current := 0;
  end;
endruleset;

-- PROPERTIES

invariant "window holds at most one valid entry a line"
  forall first: Position do
    forall second: Position do
      first = second | !window[first].valid | !window[second].valid
      | window[first].line != window[second].line
    endforall
  endforall;
