-- Loss-recovery engine pipeline model

const
  CONNECTIONS: 1;
  WINDOW: 4;
  WALK_WIDTH: 2;
  NUMBERS: 3;
  SECOND_NUMBERS: 0;
  BUFFER_DEPTH: 2;
  SENT_DEPTH: 1;
  VERSIONS: 4;
  REOPENS: 1;
  FRAMES_IN_FLIGHT: 2;
  SECOND_FRAMES: 2;

type
  connection_t: 0..CONNECTIONS-1;
  number_t: 0..NUMBERS-1;
  next_t: 0..NUMBERS;
  slot_t: 0..WINDOW-1;
  bank_t: 0..WALK_WIDTH-1;
  tag_t: 0..(NUMBERS-1)/WINDOW;
  lane_t: 0..WINDOW-1;
  walk_t: 0..WALK_WIDTH-1;
  version_t: 0..VERSIONS-1;
  lanes_t: array [lane_t] of boolean;

  descriptor_t: record
    connection: connection_t;
    high: number_t;
    range_length: 1..WINDOW;
    gap_length: 0..WINDOW-1;
    first: boolean;
    last: boolean;
    good: boolean;
  end;

  entry_t: record
    valid: boolean;
    largest: number_t;
    loss_timer: boolean;
  end;

  step_t: record
    valid: boolean;
    connection: connection_t;
    largest: number_t;
    timer: boolean;
    good: boolean;
    first: boolean;
    last: boolean;
    lane: lane_t;
    count: 0..WALK_WIDTH;
    in_range: array [walk_t] of boolean;
    match: array [walk_t] of boolean;
    flight: array [walk_t] of boolean;
    present: array [walk_t] of boolean;
    read_version: version_t;
    read_entry: entry_t;
    ticket: version_t;
  end;

  frame_t: record
    valid: boolean;
    connection: connection_t;
    largest: number_t;
    timer: boolean;
    good: boolean;
    acked: lanes_t;
    lost: lanes_t;
    candidates: lanes_t;
    read_version: version_t;
    read_entry: entry_t;
    ticket: version_t;
    version: version_t;
    entry: entry_t;
  end;

  command_kind_t: enum {SEND, OPEN, RETIRE};
  command_t: record
    kind: command_kind_t;
    connection: connection_t;
    number: number_t;
    slot: slot_t;
  end;

  record_t: record
    tag: tag_t;
  end;

var
  -- Send scheduler and hub
  sender_open: array [connection_t] of boolean;
  opens: array [connection_t] of 0..REOPENS+1;
  next_number: array [connection_t] of next_t;
  hub: descriptor_t;
  hub_valid: boolean;

  -- Ports and range buffer
  range_port: descriptor_t;
  range_port_valid: boolean;
  buffer: array [0..BUFFER_DEPTH-1] of descriptor_t;
  buffer_count: 0..BUFFER_DEPTH;
  sent_port: array [0..SENT_DEPTH-1] of command_t;
  sent_count: 0..SENT_DEPTH;

  -- The head command waited in the last cycle, it passed its check and stands in
  -- the apply stage, the head SEND lost the read port in the last cycle (its turn),
  -- and it lost the port in the cycle before that as well
  command_waiting: boolean;
  command_checked: boolean;
  command_turn: boolean;
  turn_kept: boolean;

  -- The read port served a first step in the last cycle, and a RETIRE or OPEN left
  -- the apply stage beside it, so a SEND right behind that command lost the port
  row_served: boolean;
  row_lost: boolean;

  -- The pending first step waited in the last cycle for nothing but a command of
  -- another connection
  first_waited: boolean;

  -- Walk control (S1)
  walk_offset: 0..WINDOW;
  frame_active: boolean;
  frame_connection: connection_t;
  frame_largest: number_t;
  frame_dropped: boolean;
  frame_ticket: version_t;
  frame_row: array [slot_t] of boolean;
  frame_floor: 0..WINDOW-1;
  timer_walk: boolean;
  timer_read_version: version_t;
  timer_read_entry: entry_t;

  -- Frame registers of S3: the context and per-space entry of the frame whose
  -- first step passed S3 last
  regs_valid: boolean;
  regs_connection: connection_t;
  regs_version: version_t;
  regs_entry: entry_t;

  -- Stages S2 to S7
  stage2: step_t;
  stage3: step_t;
  stage4: step_t;
  pending: frame_t;
  stage5: frame_t;
  stage6: frame_t;
  stage7: frame_t;

  -- Tables
  open: array [connection_t] of boolean;
  flight: array [connection_t] of array [slot_t] of boolean;
  ring: array [connection_t] of array [slot_t] of record_t;
  context_version: array [connection_t] of version_t;
  space_entry: array [connection_t] of entry_t;

  -- Updates each connection has started, in first read order
  started: array [connection_t] of version_t;

-- Arithmetic

-- Packets each connection sends; the second connection sends none and only
-- interleaves its frames, which name packet 0, with the first one's
function sent_limit(connection: connection_t): next_t;
begin
  if connection = 0 then
    return NUMBERS;
  end;
  return SECOND_NUMBERS;
end;

function slot_of(number: number_t): slot_t;
begin
  return number % WINDOW;
end;

function bank_of(number: number_t): bank_t;
begin
  return number % WALK_WIDTH;
end;

function next_version(version: version_t): version_t;
begin
  return (version + 1) % VERSIONS;
end;

function window_lanes(number: number_t): 1..WINDOW;
begin
  if number + 1 < WINDOW then
    return number + 1;
  end;
  return WINDOW;
end;

-- Lanes that an older frame already owns

function frame_owns(frame: frame_t; connection: connection_t; number: number_t): boolean;
begin
  return frame.valid
    & frame.connection = connection
    & number <= frame.largest
    & frame.largest - number < WINDOW
    & (frame.acked[frame.largest - number] | frame.lost[frame.largest - number]);
end;

-- Whether the frame whose last step is in S4 leaves packets to the time threshold
function s4_candidates(step: step_t; frame: frame_t; connection: connection_t): boolean;
begin
  if !step.valid | step.connection != connection then
    return false;
  end;
  if !step.first & frame.valid then
    for lane: lane_t do
      if frame.candidates[lane] then
        return true;
      end;
    end;
  end;
  for index: walk_t do
    if index < step.count & step.present[index] & !step.in_range[index] & step.lane + index < 3 then
      return true;
    end;
  end;
  return false;
end;

-- Whether a frame's first step waits for an older frame of its connection
function waits_for_older(connection: connection_t; s2: step_t; s3: step_t; s4: step_t; frame: frame_t): boolean;
begin
  return (s2.valid & s2.connection = connection)
    | (s3.valid & s3.connection = connection)
    | s4_candidates(s4, frame, connection);
end;

-- Whether the first step of the timer walk or of the head descriptor's frame is due,
-- for a connection other than the given one; the flight-map read port then serves
-- that step unless the turn holds it
function step_pending(connection: connection_t): boolean;
begin
  return (timer_walk & walk_offset = 0 & frame_connection != connection)
    | (!timer_walk & buffer_count > 0 & !frame_dropped & buffer[0].first & walk_offset = 0
       & open[buffer[0].connection] & buffer[0].connection != connection);
end;

-- Whether that first step reads a bank
function first_reads_bank(bank: bank_t): boolean;
var
  largest: number_t;
  step_lane: 0..1;
  total: 0..2*WINDOW;
begin
  if timer_walk then
    largest := frame_largest;
    total := largest;
    if total > WINDOW - 1 then
      total := WINDOW - 1;
    end;
    step_lane := 1;
  else
    largest := buffer[0].high;
    total := buffer[0].range_length + buffer[0].gap_length;
    step_lane := 0;
  end;
  for index: walk_t do
    if index < total & bank_of(largest - step_lane - index) = bank then
      return true;
    end;
  end;
  return false;
end;

-- Whether applying the command holds that first step: a SEND into one of its banks,
-- or an OPEN, which takes the memory port of a frame's first read
function command_holds_step(command: command_t): boolean;
begin
  switch command.kind
  case SEND:
    return open[command.connection] & first_reads_bank(bank_of(command.number));
  case OPEN:
    return !timer_walk;
  else
    return false;
  end;
end;

-- Whether a commit clears the slot of a number
function commit_clears(frame: frame_t; connection: connection_t; number: number_t): boolean;
begin
  return frame.valid & (frame.good | frame.timer) & frame_owns(frame, connection, number);
end;

-- Queues

procedure pop_buffer();
begin
  for index: 0..BUFFER_DEPTH-1 do
    if index + 1 < buffer_count then
      buffer[index] := buffer[index + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure pop_command();
begin
  for index: 0..SENT_DEPTH-1 do
    if index + 1 < sent_count then
      sent_port[index] := sent_port[index + 1];
    end;
  end;
  sent_count := sent_count - 1;
  undefine sent_port[sent_count];
end;

procedure push_command(kind: command_kind_t; connection: connection_t; number: number_t; slot: slot_t);
begin
  sent_port[sent_count].kind := kind;
  sent_port[sent_count].connection := connection;
  sent_port[sent_count].number := number;
  sent_port[sent_count].slot := slot;
  row_lost := false;
  if kind != SEND then
    undefine sent_port[sent_count].number;
  end;
  if kind = OPEN then
    undefine sent_port[sent_count].slot;
  end;
  sent_count := sent_count + 1;
end;

procedure clear_step(var step: step_t);
begin
  undefine step;
  step.valid := false;
end;

procedure clear_frame(var frame: frame_t);
begin
  undefine frame;
  frame.valid := false;
end;

-- Work between a first read and a commit

function in_progress(connection: connection_t): boolean;
begin
  return (frame_active & !frame_dropped & frame_connection = connection)
    | (stage2.valid & stage2.connection = connection)
    | (stage3.valid & stage3.connection = connection)
    | (stage4.valid & stage4.connection = connection)
    | (pending.valid & pending.connection = connection)
    | (stage5.valid & stage5.connection = connection)
    | (stage6.valid & stage6.connection = connection)
    | (stage7.valid & stage7.connection = connection);
end;

-- One clock cycle

procedure clock(late: 0..2; timer_connection: 0..CONNECTIONS; ahead: boolean);
var
  old2: step_t;
  old3: step_t;
  old4: step_t;
  old_pending: frame_t;
  old5: frame_t;
  old6: frame_t;
  old7: frame_t;
  commit: boolean;
  port_busy: boolean;
  bank_busy: array [bank_t] of boolean;
  command: command_t;
  apply: boolean;
  number: -WINDOW..NUMBERS-1;
  lane: 0..2*WINDOW;
  input_version: version_t;
  input_entry: entry_t;
  used_version: version_t;
  waiting: boolean;
  head: descriptor_t;
  total: 0..2*WINDOW;
  step_lane: 0..2*WINDOW;
  count: 0..2*WINDOW;
  largest: number_t;
  first: boolean;
  last: boolean;
  good: boolean;
  done: boolean;
  proceed: boolean;
  moved: boolean;
  busy: array [connection_t] of boolean;
  unsettled: array [connection_t] of boolean;
  idle: boolean;
  distance: -NUMBERS..NUMBERS;
  floor_position: 0..WINDOW-1;
  present: boolean;
  holding: boolean;
  holding_connection: connection_t;
  head_held: boolean;
  first_pending: boolean;
  first_clear: boolean;
  holds_step: boolean;
  ready: boolean;
  held: boolean;
  turn_hold: boolean;
  staged: boolean;
  checked: boolean;
  command_yield: boolean;
  lost: boolean;
  waited: boolean;
  row_read: boolean;
  row_connection: connection_t;
begin
  idle := !timer_walk & !frame_active & buffer_count = 0;

  -- A command that waited at the head holds new frames and timer reads of its connection
  present := sent_count > 0;
  holding := command_waiting & present;
  if present then
    holding_connection := sent_port[0].connection;
  else
    holding_connection := 0;
  end;
  head_held := holding & !timer_walk & buffer_count > 0 & !frame_dropped & buffer[0].first
    & walk_offset = 0 & buffer[0].connection = holding_connection;
  for connection: connection_t do
    busy[connection] := in_progress(connection);
    unsettled[connection] := (stage2.valid & stage2.connection = connection)
      | (stage3.valid & stage3.connection = connection)
      | (stage4.valid & stage4.connection = connection)
      | (pending.valid & pending.connection = connection)
      | (stage5.valid & stage5.connection = connection)
      | (stage6.valid & stage6.connection = connection);
  end;
  old2 := stage2;
  old3 := stage3;
  old4 := stage4;
  old_pending := pending;
  old5 := stage5;
  old6 := stage6;
  old7 := stage7;
  commit := old7.valid & (old7.good | old7.timer);
  moved := false;
  for bank: bank_t do
    bank_busy[bank] := false;
  end;

  -- S7 commit
  if commit then
    for index: lane_t do
      if old7.acked[index] | old7.lost[index] then
        assert !(old7.acked[index] & old7.lost[index]) "packet both acknowledged and lost";
        number := old7.largest - index;
        assert flight[old7.connection][slot_of(number)] "commit ends a packet that is not in flight";
        assert ring[old7.connection][slot_of(number)].tag = number / WINDOW "commit ends another packet than the frame named";
        flight[old7.connection][slot_of(number)] := false;
        undefine ring[old7.connection][slot_of(number)];
      end;
    end;
    context_version[old7.connection] := old7.version;
    space_entry[old7.connection] := old7.entry;
  end;

  -- The memory port holds the write of a frame in S6 and the initialization of an OPEN
  port_busy := old6.valid & (old6.good | old6.timer);

  -- Frame registers take a commit of their connection
  if regs_valid & commit & old7.connection = regs_connection then
    cover "frame registers take a commit of their connection" true;
    regs_version := old7.version;
    regs_entry := old7.entry;
  end;

  -- Walk control's row takes a commit of its frame's connection
  if frame_active & !frame_dropped & commit & old7.connection = frame_connection then
    for slot: slot_t do
      if !flight[frame_connection][slot] then
        frame_row[slot] := false;
      end;
    end;
  end;

  -- S6 time threshold, window and loss time
  stage7 := old6;
  if old6.valid & (old6.good | old6.timer) then
    input_version := old6.read_version;
    input_entry := old6.read_entry;
    assert input_version = old6.ticket "S6 uses a stale context";
    waiting := false;
    for index: lane_t do
      if old6.candidates[index] then
        if (index = 2 & late >= 1) | (index = 1 & late = 2) then
          stage7.lost[index] := true;
        else
          waiting := true;
        end;
      end;
    end;
    stage7.version := next_version(input_version);
    stage7.entry := input_entry;
    if old6.timer then
      stage7.entry.loss_timer := waiting;
    elsif !input_entry.valid | input_entry.largest < old6.largest then
      stage7.entry.valid := true;
      stage7.entry.largest := old6.largest;
      stage7.entry.loss_timer := waiting;
    end;
  end;

  -- S5 RTT estimator
  stage6 := old5;
  if old5.valid & (old5.good | old5.timer) then
    input_version := old5.read_version;
    assert input_version = old5.ticket "S5 uses a stale context";
    stage6.version := next_version(input_version);
  end;

  -- S4 byte sum and pending masks; the last step takes the frame registers to S5
  clear_frame(stage5);
  if old4.valid then
    if old4.first then
      assert !pending.valid "two frames in S4";
      pending.valid := true;
      pending.connection := old4.connection;
      pending.largest := old4.largest;
      pending.timer := old4.timer;
      pending.ticket := old4.ticket;
      for index: lane_t do
        pending.acked[index] := false;
        pending.lost[index] := false;
        pending.candidates[index] := false;
      end;
    end;
    for index: walk_t do
      if index < old4.count & old4.present[index] then
        lane := old4.lane + index;
        if old4.in_range[index] then
          pending.acked[lane] := true;
        elsif lane >= 3 then
          pending.lost[lane] := true;
        else
          pending.candidates[lane] := true;
        end;
      end;
    end;
    if old4.last then
      assert regs_valid & regs_connection = old4.connection "S5 finds the frame registers of another frame";
      pending.good := old4.good;
      pending.read_version := regs_version;
      pending.read_entry := regs_entry;
      stage5 := pending;
      clear_frame(pending);
      regs_valid := false;
      undefine regs_connection;
      undefine regs_version;
      undefine regs_entry;
    end;
  end;

  -- S3 compare row; an older frame of the connection in S6 or S7 gives the flight
  -- bits it clears and its recovery state
  stage4 := old3;
  if old3.valid then
    assert !(old6.valid & (old6.good | old6.timer) & old6.connection = old3.connection
             & exists index: lane_t do old6.candidates[index] end)
      "compare meets an older frame before its time threshold";
    if commit & old7.connection = old3.connection then
      used_version := old7.version;
    elsif old6.valid & (old6.good | old6.timer) & old6.connection = old3.connection then
      cover "compare takes the masks of an older frame in S6" true;
      used_version := next_version(old6.read_version);
    elsif old3.first then
      used_version := context_version[old3.connection];
    else
      used_version := regs_version;
    end;
    assert used_version = old3.ticket "S3 uses a stale recovery state";
    for index: walk_t do
      if index < old3.count then
        number := old3.largest - old3.lane - index;
        stage4.present[index] := old3.match[index]
          & old3.flight[index]
          & !commit_clears(old6, old3.connection, number)
          & !(commit & commit_clears(old7, old3.connection, number));
      end;
    end;

    -- The first step loads the frame registers, or the commit of its cycle
    if old3.first then
      regs_valid := true;
      regs_connection := old3.connection;
      if commit & old7.connection = old3.connection then
        cover "frame registers load a commit in place of the memory read" true;
        regs_version := old7.version;
        regs_entry := old7.entry;
      else
        regs_version := old3.read_version;
        regs_entry := old3.read_entry;
      end;
    end;
  end;

  -- S2 memories read; lane setup takes the commit of this cycle
  stage3 := old2;
  if old2.valid & commit & old7.connection = old2.connection then
    for index: walk_t do
      if index < old2.count then
        number := old2.largest - old2.lane - index;
        if frame_owns(old7, old2.connection, number) then
          cover "lane setup takes a commit of its connection" true;
          stage3.flight[index] := false;
        end;
      end;
    end;
  end;
  clear_step(stage2);

  -- Sent port. A command waits at its check for frames of its connection, and a SEND
  -- also for the flight-map read port while a first step of another connection is due
  -- and the turn does not hold it. A command is checked and applied in one cycle,
  -- except that a SEND into a bank of that step or an OPEN beside it can stand in the
  -- apply stage (staged), where it holds the step unless the step waited the last cycle
  -- for nothing but commands. The slot of a held SEND is read without the port.
  turn_hold := command_turn & !first_waited;
  apply := false;
  ready := false;
  held := false;
  staged := false;
  checked := false;
  command_yield := false;
  lost := false;
  first_pending := false;
  first_clear := false;
  holds_step := false;
  if present then
    command := sent_port[0];
    first_pending := step_pending(command.connection);
    holds_step := first_pending & command_holds_step(command);
    if first_pending then
      if timer_walk then
        first_clear := true;
      else
        first_clear := !port_busy & !waits_for_older(buffer[0].connection, old2, old3, old4, old_pending);
      end;
    end;
    ready := !busy[command.connection];
    cover "sent-port command waits for a frame of its connection" busy[command.connection];
    if command.kind = SEND & !command_checked then
      held := ready & open[command.connection] & flight[command.connection][slot_of(command.number)];
    end;
    staged := command_checked | (ahead & ready & !held);
    if staged then

      -- Apply stage: an OPEN waits for the memory port of a commit
      if command.kind = OPEN & port_busy then
        cover "OPEN in the apply stage waits for a commit beside a first step" first_pending;
      elsif holds_step & first_clear & first_waited then
        command_yield := true;
      else
        apply := true;
      end;
    elsif ready & !held then

      -- Check stage
      switch command.kind
      case SEND:
        if first_pending & !turn_hold then
          lost := true;
        elsif holds_step then
          cover "SEND takes its turn into the apply stage beside a first step" true;
          checked := true;
        else
          apply := true;
        end;
      case OPEN:
        if port_busy | (holds_step & first_clear) then
          cover "OPEN in the check stage lets a first step of another connection go" !port_busy;
          checked := true;
        else
          apply := true;
        end;
      case RETIRE:
        apply := true;
      end;
    end;
    assert !(lost & command.kind != SEND) "a RETIRE or an OPEN waits for the flight-map read port";
    assert !(command.kind = RETIRE & ready & !apply) "a RETIRE waits while nothing of its connection holds it";
    assert !(lost & turn_kept) "a SEND loses the flight-map read port three cycles in a row";
    cover "sent-port command loses the flight-map read port to a first step" lost;
    cover "SEND loses the flight-map read port to a first step that something else holds" lost & !first_clear;
    cover "SEND keeps its turn past a first step that waited for commands" lost & command_turn;
    cover "sent-port command waits a cycle for a first step that waited for commands" command_yield;
    cover "SEND that took its turn waits a cycle in the apply stage" command_yield & command_checked & command.kind = SEND;
  end;
  command_waiting := present & !apply & !held;
  command_checked := present & !apply & (staged | checked);
  turn_kept := lost & command_turn;
  command_turn := lost;
  if apply then
    pop_command();
    moved := true;
    switch command.kind
    case SEND:
      if open[command.connection] then
        flight[command.connection][slot_of(command.number)] := true;
        ring[command.connection][slot_of(command.number)].tag := command.number / WINDOW;
        bank_busy[bank_of(command.number)] := true;
      end;
    case OPEN:
      open[command.connection] := true;
      for slot: slot_t do
        flight[command.connection][slot] := false;
        undefine ring[command.connection][slot];
      end;
      started[command.connection] := next_version(started[command.connection]);
      context_version[command.connection] := started[command.connection];
      space_entry[command.connection].valid := false;
      space_entry[command.connection].loss_timer := false;
      undefine space_entry[command.connection].largest;
      port_busy := true;
    case RETIRE:
      if open[command.connection] then
        flight[command.connection][command.slot] := false;
        undefine ring[command.connection][command.slot];
      end;
    end;
  end;

  -- S1 walk control
  proceed := false;
  row_read := false;
  row_connection := 0;
  if head_held then
    cover "walk control holds a frame behind a command of its connection" true;
  elsif !timer_walk & buffer_count > 0 & (frame_dropped | (buffer[0].first & !open[buffer[0].connection])) then

    -- Drop a descriptor of a closed connection
    frame_dropped := !buffer[0].last;
    pop_buffer();
    moved := true;
  elsif timer_walk | buffer_count > 0 then
    if timer_walk then
      largest := frame_largest;
      total := largest;
      if total > WINDOW - 1 then
        total := WINDOW - 1;
      end;
      step_lane := 1 + walk_offset;
      first := walk_offset = 0;
      good := true;
    else
      head := buffer[0];
      assert head.first | frame_active "descriptor outside a frame";
      if head.first then
        largest := head.high;
      else
        largest := frame_largest;
      end;
      total := head.range_length + head.gap_length;
      step_lane := largest - head.high + walk_offset;
      first := head.first & walk_offset = 0;
      good := head.good;
    end;
    count := total - walk_offset;
    if count > WALK_WIDTH then
      count := WALK_WIDTH;
    end;

    -- The floor: 2 below the stored largest, or the bottom of the window
    if first & !timer_walk then
      floor_position := WINDOW - 1;
      if space_entry[head.connection].valid then
        distance := largest - space_entry[head.connection].largest;
        if distance < 0 then
          floor_position := 0;
        elsif distance + 2 < WINDOW then
          floor_position := distance + 2;
        end;
      end;
    else
      floor_position := frame_floor;
    end;
    done := walk_offset + count = total | step_lane + count - 1 >= floor_position;
    last := done & (timer_walk | head.last);

    -- Wait for a bank that a SEND writes, and for the memory port
    proceed := true;
    for index: walk_t do
      if index < count & bank_busy[bank_of(largest - step_lane - index)] then
        cover "walk step waits for the bank a SEND writes" true;
        proceed := false;
      end;
    end;
    if first & !timer_walk & port_busy then
      cover "first read waits for a memory write" true;
      proceed := false;
    end;
    if first & turn_hold then
      cover "first step gives the flight-map read port to a command" true;
      proceed := false;
    end;

    -- The read port serves every first step that the turn does not hold
    if first & !turn_hold then
      row_read := true;
      if timer_walk then
        row_connection := frame_connection;
      else
        row_connection := head.connection;
      end;
    end;

    -- Wait while an older frame of the connection is in S2 or S3, or in S4 with
    -- packets left to the time threshold
    if first & !timer_walk & waits_for_older(head.connection, old2, old3, old4, old_pending) then
      cover "frame waits for an older frame of its connection" true;
      proceed := false;
    end;

    if proceed then
      moved := true;
      assert !(first & !timer_walk & holding & head.connection = holding_connection)
        "a frame starts while a command of its connection waits";
      assert !first | row_read "a first step goes while the flight-map read port serves a SEND";
      assert !(first_pending & apply & !staged & command.kind = SEND)
        "a first step reads the flight-map row beside a SEND of another connection";
      cover "first step goes beside a RETIRE of another connection" first_pending & apply & command.kind = RETIRE;
      cover "first step goes beside an older frame of its connection in S4"
        first & !timer_walk & old4.valid & old4.connection = head.connection;
      cover "first step goes beside an older frame of its connection in S5"
        first & !timer_walk & old5.valid & old5.connection = head.connection;
      stage2.valid := true;
      frame_floor := floor_position;
      if timer_walk then
        stage2.connection := frame_connection;
      else
        stage2.connection := head.connection;
      end;
      stage2.largest := largest;
      stage2.timer := timer_walk;
      stage2.first := first;
      stage2.last := last;
      stage2.lane := step_lane;
      stage2.count := count;

      -- Read the flight row on a frame's first step; later steps take walk control's copy
      if first then
        for slot: slot_t do
          frame_row[slot] := flight[stage2.connection][slot];
        end;
      end;
      for index: walk_t do
        if index < count then
          number := largest - step_lane - index;
          stage2.in_range[index] := !timer_walk & walk_offset + index < head.range_length;
          stage2.match[index] := !isundefined(ring[stage2.connection][slot_of(number)].tag)
            & ring[stage2.connection][slot_of(number)].tag = number / WINDOW;
          stage2.flight[index] := frame_row[slot_of(number)];
        end;
      end;
      if last then
        stage2.good := good;
      end;

      -- Read the context and per-space memories on a frame's first step
      if first then
        if timer_walk then
          stage2.read_version := timer_read_version;
          stage2.read_entry := timer_read_entry;
        else
          frame_active := true;
          frame_connection := head.connection;
          frame_largest := largest;
          frame_ticket := started[head.connection];
          cover "first read goes beside a commit of its connection"
            commit & old7.connection = head.connection;
          stage2.read_version := context_version[head.connection];
          stage2.read_entry := space_entry[head.connection];
        end;
      end;
      stage2.ticket := frame_ticket;
      if last & good & !timer_walk then
        started[stage2.connection] := next_version(started[stage2.connection]);
      end;

      -- Step on, and release the descriptor after its last step
      walk_offset := walk_offset + count;
      if done then
        walk_offset := 0;
        if timer_walk then
          timer_walk := false;
          undefine timer_read_version;
          undefine timer_read_entry;
        else
          pop_buffer();
        end;
        if last then
          frame_active := false;
          undefine frame_connection;
          undefine frame_largest;
          undefine frame_ticket;
          undefine frame_row;
          undefine frame_floor;
        end;
      end;
    end;
  end;

  -- A SEND and a first step of another connection never share the read port, and a
  -- first step waits at most one cycle for commands of other connections
  row_lost := false;
  if present then
    assert !lost | (row_read & row_connection != command.connection)
      "a SEND waits for the flight-map read port while no first step of another connection reads it";
    assert !((apply | checked) & !staged & command.kind = SEND & row_read & row_connection != command.connection)
      "a SEND reads its flight-map row beside a first step of another connection";
    row_lost := row_read & apply & command.kind != SEND & (staged | command.kind = RETIRE);
  end;
  row_served := row_read & sent_count = 0;
  waited := first_clear & !proceed;
  assert !(waited & first_waited) "a first step waits two cycles in a row for commands of other connections";
  first_waited := waited;

  -- Timer read, last in priority, while the range buffer is empty
  if timer_connection < CONNECTIONS & idle & !unsettled[timer_connection]
     & !(old7.valid & old7.connection = timer_connection) & !port_busy
     & !(holding & holding_connection = timer_connection) then
    if open[timer_connection] & space_entry[timer_connection].loss_timer then
      moved := true;
      assert !(holding & holding_connection = timer_connection)
        "a timer walk starts while a command of its connection waits";
      cover "timer starts a walk" true;
      timer_walk := true;
      walk_offset := 0;
      frame_active := true;
      frame_dropped := false;
      frame_connection := timer_connection;
      frame_largest := space_entry[timer_connection].largest;
      frame_ticket := started[timer_connection];
      frame_floor := 2;
      for slot: slot_t do
        frame_row[slot] := flight[timer_connection][slot];
      end;
      started[timer_connection] := next_version(started[timer_connection]);
      timer_read_version := context_version[timer_connection];
      timer_read_entry := space_entry[timer_connection];
    end;
  end;

  -- Check that some work moved, unless nothing waits or a frame waits for the hub
  assert moved
    | old2.valid | old3.valid | old4.valid | old5.valid | old6.valid | old7.valid
    | (frame_active & !timer_walk & buffer_count = 0)
    | !(buffer_count > 0 | sent_count > 0 | timer_walk) "everything waits";

  -- Count versions from zero again once a connection is idle
  for connection: connection_t do
    if open[connection] & !in_progress(connection) & !timer_walk then
      assert context_version[connection] = started[connection] "memory misses an update";
      context_version[connection] := 0;
      started[connection] := 0;
    end;
  end;

  -- Range port into the buffer
  if range_port_valid then
    buffer[buffer_count] := range_port;
    buffer_count := buffer_count + 1;
    range_port_valid := false;
    undefine range_port;
  end;
end;

startstate
begin
  for connection: connection_t do
    sender_open[connection] := false;
    opens[connection] := 0;
    next_number[connection] := 0;
    open[connection] := false;
    started[connection] := 0;
    undefine context_version[connection];
    undefine space_entry[connection];
    for slot: slot_t do
      undefine flight[connection][slot];
      undefine ring[connection][slot];
    end;
  end;
  undefine hub;
  hub_valid := false;
  undefine range_port;
  range_port_valid := false;
  undefine buffer;
  buffer_count := 0;
  undefine sent_port;
  sent_count := 0;
  command_waiting := false;
  command_turn := false;
  command_checked := false;
  turn_kept := false;
  row_served := false;
  row_lost := false;
  first_waited := false;
  walk_offset := 0;
  frame_active := false;
  undefine frame_connection;
  undefine frame_largest;
  frame_dropped := false;
  undefine frame_ticket;
  undefine frame_row;
  undefine frame_floor;
  timer_walk := false;
  undefine timer_read_version;
  undefine timer_read_entry;
  regs_valid := false;
  undefine regs_connection;
  undefine regs_version;
  undefine regs_entry;
  clear_step(stage2);
  clear_step(stage3);
  clear_step(stage4);
  clear_frame(pending);
  clear_frame(stage5);
  clear_frame(stage6);
  clear_frame(stage7);
end;

-- Send scheduler

ruleset connection: connection_t do
  rule "sender opens"
    (opens[connection] = 0 | (connection = 0 & opens[connection] <= REOPENS)) & sent_count < SENT_DEPTH
  ==>
  begin
    push_command(OPEN, connection, 0, 0);
    sender_open[connection] := true;
    opens[connection] := opens[connection] + 1;
  end;
end;

-- Send only into a free slot, as the sender rules demand. A SEND that arrives right
-- behind a RETIRE or OPEN that left the apply stage beside a first step stood in the
-- check stage in that cycle, so it may arrive having lost the read port (behind).
ruleset connection: connection_t; behind: boolean do
  rule "sender sends"
    (behind -> row_lost & step_pending(connection) & !in_progress(connection))
    & sender_open[connection]
    & next_number[connection] < sent_limit(connection)
    & sent_count < SENT_DEPTH
    & open[connection]
    & !flight[connection][slot_of(next_number[connection])]
    & forall index: 0..SENT_DEPTH-1 do
        index < sent_count -> sent_port[index].kind != SEND | sent_port[index].connection != connection
      end
  ==>
  begin
    push_command(SEND, connection, next_number[connection], slot_of(next_number[connection]));
    next_number[connection] := next_number[connection] + 1;
    if behind then
      cover "SEND right behind another command loses the flight-map read port" true;
      command_waiting := true;
      command_turn := true;
    end;
  end;
end;

-- Retire the oldest packet in flight, as a probe timeout would
ruleset connection: connection_t; number: number_t do
  rule "sender retires"
    sent_count < SENT_DEPTH
    & open[connection]
    & number < next_number[connection]
    & flight[connection][slot_of(number)]
    & ring[connection][slot_of(number)].tag = number / WINDOW
    & forall older: number_t do
        older < number & older + WINDOW > number -> !flight[connection][slot_of(older)]
      end
  ==>
  begin
    push_command(RETIRE, connection, 0, slot_of(number));
  end;
end;

-- Hub: a frame's descriptors tile the window below its largest

-- Count a connection's frames and walks inside the engine, to bound the hub
function frames_inside(connection: connection_t): 0..16;
var
  count: 0..16;
begin
  count := 0;
  if range_port_valid & range_port.connection = connection then
    count := count + 1;
  end;
  for index: 0..BUFFER_DEPTH-1 do
    if index < buffer_count & buffer[index].first & buffer[index].connection = connection
       & (index > 0 | walk_offset = 0) then
      count := count + 1;
    end;
  end;
  if frame_active & frame_connection = connection then
    count := count + 1;
  end;
  if stage2.valid & stage2.first & stage2.connection = connection then
    count := count + 1;
  end;
  if stage3.valid & stage3.first & stage3.connection = connection then
    count := count + 1;
  end;
  if stage4.valid & stage4.first & stage4.connection = connection then
    count := count + 1;
  end;
  if stage5.valid & stage5.connection = connection then
    count := count + 1;
  end;
  if stage6.valid & stage6.connection = connection then
    count := count + 1;
  end;
  if stage7.valid & stage7.connection = connection then
    count := count + 1;
  end;
  return count;
end;

function frame_limit(connection: connection_t): 0..16;
begin
  if connection = 0 then
    return FRAMES_IN_FLIGHT;
  end;
  return SECOND_FRAMES;
end;

ruleset connection: connection_t; largest: number_t; second: boolean; third: boolean; fourth: boolean; good: boolean do
  rule "hub starts frame"
    !hub_valid
    & !range_port_valid
    & buffer_count < BUFFER_DEPTH
    & (largest < next_number[connection] | (connection = 1 & largest = 0 & open[connection]))
    & frames_inside(connection) < frame_limit(connection)
    & (second -> largest >= 1)
    & (third -> largest >= 2)
    & (fourth -> largest >= 3)
    & (!good -> !second & !third & !fourth)
  ==>
  var
    acked: lanes_t;
    lanes: 1..WINDOW;
    lane: 0..WINDOW;
    count: 0..2;
    range_length: 0..WINDOW;
    gap_length: 0..WINDOW;
    descriptor: descriptor_t;
  begin
    acked[0] := true;
    acked[1] := second;
    acked[2] := third;
    acked[3] := fourth;
    lanes := window_lanes(largest);
    lane := 0;
    count := 0;
    while lane < lanes do
      range_length := 0;
      while lane + range_length < lanes & acked[lane + range_length] do
        range_length := range_length + 1;
      end;
      gap_length := 0;
      while lane + range_length + gap_length < lanes & !acked[lane + range_length + gap_length] do
        gap_length := gap_length + 1;
      end;
      descriptor.connection := connection;
      descriptor.high := largest - lane;
      descriptor.range_length := range_length;
      descriptor.gap_length := gap_length;
      descriptor.first := lane = 0;
      lane := lane + range_length + gap_length;
      descriptor.last := lane = lanes;
      descriptor.good := good | !descriptor.last;
      if count = 0 then
        range_port := descriptor;
        range_port_valid := true;
      else
        hub := descriptor;
        hub_valid := true;
      end;
      count := count + 1;
    end;
  end;
end;

rule "hub sends descriptor"
  hub_valid & !range_port_valid & buffer_count < BUFFER_DEPTH
==>
begin
  range_port := hub;
  range_port_valid := true;
  hub_valid := false;
  undefine hub;
end;

-- Clock

-- A command new at the head that would hold a first step chooses whether it passed its
-- check in the last cycle, which a SEND cannot have done while the read port served a
-- first step
ruleset late: 0..2; timer_connection: 0..CONNECTIONS; ahead: boolean do
  rule "clock"
    (late = 0 | exists index: lane_t do stage6.valid & stage6.candidates[index] end)
    & (!ahead | (sent_count > 0 & !command_waiting & !command_checked
                 & step_pending(sent_port[0].connection) & command_holds_step(sent_port[0])
                 & (sent_port[0].kind = OPEN | !row_served)))
  ==>
  begin
    clock(late, timer_connection, ahead);
  end;
end;
