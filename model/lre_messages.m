-- Loss-recovery engine message model

const
  CONNECTIONS: 2;
  SPACES: 2;
  WINDOW: 4;
  SPACE_STRIDE: 2;
  NUMBERS: 5;
  SHORT_NUMBERS: 2;
  SECOND_NUMBERS: 1;
  STREAMS: 3;
  SENT_DEPTH: 2;
  EVENT_DEPTH: 1;

type
  connection_t: 0..CONNECTIONS-1;
  space_t: 0..SPACES-1;
  number_t: 0..NUMBERS-1;
  next_t: 0..NUMBERS;
  slot_t: 0..WINDOW-1;
  tag_t: 0..(NUMBERS-1)/WINDOW;
  lane_t: 0..WINDOW-1;
  stream_t: 0..STREAMS-1;
  shape_t: 0..15;
  lane_mask_t: array [lane_t] of boolean;

  command_kind_t: enum {SEND, OPEN, RETIRE};
  command_t: record
    kind: command_kind_t;
    connection: connection_t;
    space: space_t;
    number: number_t;
  end;

  record_t: record
    in_flight: boolean;
    space: space_t;
    tag: tag_t;
  end;

  largest_t: record
    valid: boolean;
    number: number_t;
  end;

  event_kind_t: enum {ACK_EVENT, TIMER_EVENT, ERROR_EVENT};
  event_t: record
    kind: event_kind_t;
    connection: connection_t;
    space: space_t;
    largest: number_t;
    acked: lane_mask_t;
    lost: lane_mask_t;
  end;

  frame_t: record
    connection: connection_t;
    space: space_t;
    largest: number_t;
    good: boolean;
    acked: lane_mask_t;
  end;

  ledger_t: enum {IDLE, IN_FLIGHT, RETIRED};

var
  -- Send scheduler
  sender_open: array [connection_t] of boolean;
  next_number: array [connection_t] of array [space_t] of next_t;
  ledger: array [connection_t] of array [space_t] of array [number_t] of ledger_t;

  -- Network and peer
  received: array [connection_t] of array [space_t] of array [number_t] of boolean;
  peer_largest: array [connection_t] of array [space_t] of -1..NUMBERS-1;

  -- Engine
  sent_port: array [0..SENT_DEPTH-1] of command_t;
  sent_count: 0..SENT_DEPTH;
  engine_open: array [connection_t] of boolean;
  ring: array [connection_t] of array [slot_t] of record_t;
  largest: array [connection_t] of array [space_t] of largest_t;
  loss_timer: array [connection_t] of array [space_t] of boolean;
  events: array [0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;

-- Slot arithmetic

function slot_of(space: space_t; number: number_t): slot_t;
begin
  return (number + SPACE_STRIDE * space) % WINDOW;
end;

function number_of(slot: slot_t; space: space_t; tag: tag_t): number_t;
begin
  return tag * WINDOW + (slot + WINDOW * SPACES - SPACE_STRIDE * space) % WINDOW;
end;

function present(connection: connection_t; space: space_t; number: number_t): boolean;
var
  slot: slot_t;
begin
  slot := slot_of(space, number);
  return ring[connection][slot].in_flight
    & ring[connection][slot].space = space
    & ring[connection][slot].tag = number / WINDOW;
end;

function window_lanes(number: number_t): 1..WINDOW;
begin
  if number + 1 < WINDOW then
    return number + 1;
  end;
  return WINDOW;
end;

-- Queues

procedure push_command(kind: command_kind_t; connection: connection_t; space: space_t; number: number_t);
begin
  sent_port[sent_count].kind := kind;
  sent_port[sent_count].connection := connection;
  sent_port[sent_count].space := space;
  sent_port[sent_count].number := number;
  sent_count := sent_count + 1;
end;

procedure pop_command();
begin
  for index: 0..SENT_DEPTH-2 do
    if index + 1 < sent_count then
      sent_port[index] := sent_port[index + 1];
    end;
  end;
  sent_count := sent_count - 1;
  undefine sent_port[sent_count];
end;

procedure push_event(kind: event_kind_t; connection: connection_t; space: space_t; number: number_t; acked: lane_mask_t; lost: lane_mask_t);
begin
  events[event_count].kind := kind;
  events[event_count].connection := connection;
  events[event_count].space := space;
  events[event_count].largest := number;
  events[event_count].acked := acked;
  events[event_count].lost := lost;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for index: 0..EVENT_DEPTH-1 do
    if index + 1 < event_count then
      events[index] := events[index + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];
end;

-- Peer window

-- Streams are the connection and space pairs that send: the first connection
-- in both spaces, the second in space 0 alone
function stream_connection(stream: stream_t): connection_t;
begin
  if stream < 2 then
    return 0;
  end;
  return 1;
end;

function stream_space(stream: stream_t): space_t;
begin
  if stream = 1 then
    return 1;
  end;
  return 0;
end;

-- Packets that each connection sends in each space
function sent_limit(connection: connection_t; space: space_t): next_t;
begin
  if connection = 0 & space = 1 then
    return NUMBERS;
  elsif connection = 0 then
    return SHORT_NUMBERS;
  elsif space = 0 then
    return SECOND_NUMBERS;
  end;
  return 0;
end;

-- Frame shapes: lanes 1 to 3 acknowledged or not, and how many of the gap
-- lanes 2 and 1 have passed their loss time, listed without repeats
function shape_acked(shape: shape_t; lane: lane_t): boolean;
var
  index: 0..7;
begin
  index := shape % 8;
  switch lane
  case 0:
    return true;
  case 1:
    return index <= 2;
  case 2:
    return index = 0 | index = 3 | index = 4;
  else
    return shape >= 8;
  end;
end;

function shape_late(shape: shape_t): 0..2;
begin
  switch shape % 8
  case 2, 6:
    return 1;
  case 4, 7:
    return 2;
  else
    return 0;
  end;
end;

function peer_has(connection: connection_t; space: space_t; number: -WINDOW..NUMBERS-1; lane: lane_t): boolean;
begin
  return number >= lane & received[connection][space][number - lane];
end;

-- Forget what lies below the peer's window, since no frame can name it again
procedure trim_received(connection: connection_t; space: space_t);
begin
  for number: number_t do
    if number + WINDOW <= peer_largest[connection][space] then
      received[connection][space][number] := false;
    end;
  end;
end;

-- Ownership checks

-- Check that no packet in flight lies below the window of a frame
procedure check_window(connection: connection_t; space: space_t; number: number_t);
var
  held: number_t;
begin
  for slot: slot_t do
    if ring[connection][slot].in_flight & ring[connection][slot].space = space then
      held := number_of(slot, space, ring[connection][slot].tag);
      assert held + WINDOW > number "packet in flight below the window of a frame";
    end;
  end;
end;

-- Clear the flight bits that a commit or walk ends
procedure clear_lanes(connection: connection_t; space: space_t; number: number_t; acked: lane_mask_t; lost: lane_mask_t);
var
  slot: slot_t;
begin
  for lane: lane_t do
    if acked[lane] | lost[lane] then
      assert !(acked[lane] & lost[lane]) "packet both acknowledged and lost";
      assert present(connection, space, number - lane) "commit ends a packet that is not in flight";
      slot := slot_of(space, number - lane);
      ring[connection][slot].in_flight := false;
      undefine ring[connection][slot].space;
      undefine ring[connection][slot].tag;
    end;
  end;
end;

startstate
begin
  for connection: connection_t do
    sender_open[connection] := false;
    engine_open[connection] := false;
    for space: space_t do
      next_number[connection][space] := 0;
      for number: number_t do
        ledger[connection][space][number] := IDLE;
        received[connection][space][number] := false;
      end;
      peer_largest[connection][space] := -1;
      undefine largest[connection][space];
      largest[connection][space].valid := false;
      loss_timer[connection][space] := false;
    end;
    for slot: slot_t do
      undefine ring[connection][slot];
      ring[connection][slot].in_flight := false;
    end;
  end;
  undefine sent_port;
  sent_count := 0;
  undefine events;
  event_count := 0;
end;

-- Apply a sent-port command, delivering or losing a sent packet at once;
-- the peer's choice of frames covers any later arrival
procedure apply_command(command: command_t; delivered: boolean);
var
  slot: slot_t;
begin
  slot := slot_of(command.space, command.number);
  switch command.kind
  case OPEN:
    engine_open[command.connection] := true;
    for index: slot_t do
      undefine ring[command.connection][index];
      ring[command.connection][index].in_flight := false;
    end;
    for space: space_t do
      undefine largest[command.connection][space];
      largest[command.connection][space].valid := false;
      loss_timer[command.connection][space] := false;
    end;

  case SEND:
    assert engine_open[command.connection] "SEND for a closed connection";

    -- Transmit the packet once its record is written
    ring[command.connection][slot].in_flight := true;
    ring[command.connection][slot].space := command.space;
    ring[command.connection][slot].tag := command.number / WINDOW;
    if delivered then
      received[command.connection][command.space][command.number] := true;
      peer_largest[command.connection][command.space] := command.number;
      trim_received(command.connection, command.space);
    end;

  case RETIRE:
    assert engine_open[command.connection] "RETIRE for a closed connection";
    if ring[command.connection][slot].in_flight then
      assert present(command.connection, command.space, command.number) "RETIRE ends a packet it does not name";
      ring[command.connection][slot].in_flight := false;
      undefine ring[command.connection][slot].space;
      undefine ring[command.connection][slot].tag;

      -- No event can report a packet that the RETIRE ended
      ledger[command.connection][command.space][command.number] := IDLE;
    else
      cover "RETIRE finds its packet already ended" true;
    end;
  end;
end;

function applicable(command: command_t): boolean;
begin
  return command.kind != SEND
    | !ring[command.connection][slot_of(command.space, command.number)].in_flight;
end;

-- Apply a command at once unless the port holds an earlier one
procedure offer(kind: command_kind_t; connection: connection_t; space: space_t; number: number_t; delivered: boolean);
var
  command: command_t;
begin
  command.kind := kind;
  command.connection := connection;
  command.space := space;
  command.number := number;
  if sent_count = 0 & applicable(command) then
    apply_command(command, delivered);
  else
    push_command(kind, connection, space, number);
  end;
end;

-- Send scheduler

function may_send(connection: connection_t; space: space_t): boolean;
begin
  return sender_open[connection]
    & next_number[connection][space] < sent_limit(connection, space)
    & sent_count < SENT_DEPTH
    -- Keep rule 2: nothing of the space 4 or more below is in flight
    & forall number: number_t do
        ledger[connection][space][number] = IN_FLIGHT -> number + WINDOW > next_number[connection][space]
      end
    -- Keep rule 3: never send into a slot the sender knows is in flight
    & forall other: space_t do
        forall number: number_t do
          ledger[connection][other][number] = IN_FLIGHT
          -> slot_of(other, number) != slot_of(space, next_number[connection][space])
        end
      end;
end;

-- Skip a number whose slot holds another space's packet
function may_skip(connection: connection_t; space: space_t): boolean;
begin
  return sender_open[connection]
    & next_number[connection][space] < sent_limit(connection, space)
    & exists other: space_t do
        exists number: number_t do
          other != space
          & ledger[connection][other][number] = IN_FLIGHT
          & slot_of(other, number) = slot_of(space, next_number[connection][space])
        end
      end;
end;

-- Retire the oldest packet once the space can send no further
function may_retire(connection: connection_t; space: space_t; number: number_t): boolean;
begin
  return ledger[connection][space][number] = IN_FLIGHT
    & sent_count < SENT_DEPTH
    & (forall older: number_t do
         older < number -> ledger[connection][space][older] != IN_FLIGHT
       end)
    & (next_number[connection][space] = sent_limit(connection, space)
       | number + WINDOW <= next_number[connection][space]);
end;

ruleset connection: connection_t do
  rule "sender opens"
    !sender_open[connection] & sent_count < SENT_DEPTH
  ==>
  begin
    offer(OPEN, connection, 0, 0, false);
    sender_open[connection] := true;
  end;
end;

ruleset stream: stream_t; delivered: boolean do
  alias connection: stream_connection(stream); space: stream_space(stream) do
  rule "sender sends"
    may_send(connection, space)
  ==>
  var
    number: number_t;
  begin
    number := next_number[connection][space];
    ledger[connection][space][number] := IN_FLIGHT;
    offer(SEND, connection, space, number, delivered);
    next_number[connection][space] := number + 1;
  end;
  end;
end;

ruleset stream: stream_t do
  alias connection: stream_connection(stream); space: stream_space(stream) do
  rule "sender skips"
    may_skip(connection, space)
  ==>
  begin
    cover "sender skips a number" true;
    next_number[connection][space] := next_number[connection][space] + 1;
  end;
  end;
end;

ruleset stream: stream_t; number: number_t do
  alias connection: stream_connection(stream); space: stream_space(stream) do
  rule "sender retires"
    may_retire(connection, space, number)
  ==>
  begin
    cover "sender retires to send past a lost window" number + WINDOW <= next_number[connection][space];
    ledger[connection][space][number] := RETIRED;
    offer(RETIRE, connection, space, number, false);
  end;
  end;
end;

rule "sender takes event"
  event_count > 0
==>
var
  event: event_t;
begin
  event := events[0];
  pop_event();
  for lane: lane_t do
    if event.acked[lane] | event.lost[lane] then
      assert event.kind != ERROR_EVENT "error event names a packet";
      assert event.largest >= lane "event names a negative packet number";
      alias entry: ledger[event.connection][event.space][event.largest - lane] do
        assert entry != IDLE "event names a packet the sender has no longer outstanding";
        cover "event reports a packet the sender retired" entry = RETIRED;
        entry := IDLE;
      end;
    end;
    if event.acked[lane] then
      assert event.kind = ACK_EVENT "timer event acknowledges a packet";
    end;
  end;
end;

-- Engine sent port

ruleset delivered: boolean do
  rule "engine applies held command"
    sent_count > 0
    & applicable(sent_port[0])
    & (delivered -> sent_port[0].kind = SEND)
  ==>
  var
    command: command_t;
  begin
    command := sent_port[0];
    pop_command();
    apply_command(command, delivered);
  end;
end;

-- Engine frames

-- Walk a frame's descriptors and commit it
procedure take_frame(frame: frame_t; late: 0..2);
var
  acked: lane_mask_t;
  lost: lane_mask_t;
  waiting: boolean;
  lanes: 1..WINDOW;
  lane: 0..WINDOW;
  high: number_t;
  range_length: 0..WINDOW;
  gap_length: 0..WINDOW;
  number: number_t;
  gap_lane: lane_t;
begin
  for position: lane_t do
    acked[position] := false;
    lost[position] := false;
  end;
  assert engine_open[frame.connection] "frame for a closed connection";

  -- Report a bad frame and commit nothing
  if !frame.good then
    push_event(ERROR_EVENT, frame.connection, frame.space, frame.largest, acked, lost);
  else
    check_window(frame.connection, frame.space, frame.largest);

    -- The engine's walk stops 2 below the stored largest, so no packet further down
    -- may be present
    alias stored: largest[frame.connection][frame.space] do
      for position: lane_t do
        if position < window_lanes(frame.largest) & stored.valid then
          if frame.largest - position + 2 < stored.number then
            assert !present(frame.connection, frame.space, frame.largest - position)
              "the walk floor passes over a packet in flight";
          end;
        end;
      end;
    end;

    -- Tile the window into descriptors and walk each
    lanes := window_lanes(frame.largest);
    lane := 0;
    waiting := false;
    while lane < lanes do
      high := frame.largest - lane;
      range_length := 0;
      while lane + range_length < lanes & frame.acked[lane + range_length] do
        range_length := range_length + 1;
      end;
      gap_length := 0;
      while lane + range_length + gap_length < lanes & !frame.acked[lane + range_length + gap_length] do
        gap_length := gap_length + 1;
      end;
      assert range_length > 0 "descriptor without a range";

      cover "slot holds another space's packet"
        exists step: lane_t do
          step < range_length + gap_length
          & ring[frame.connection][slot_of(frame.space, high - step)].in_flight
          & ring[frame.connection][slot_of(frame.space, high - step)].space != frame.space
        end;
      cover "slot holds a packet of another lap"
        exists step: lane_t do
          step < range_length + gap_length
          & ring[frame.connection][slot_of(frame.space, high - step)].in_flight
          & ring[frame.connection][slot_of(frame.space, high - step)].space = frame.space
          & ring[frame.connection][slot_of(frame.space, high - step)].tag != (high - step) / WINDOW
        end;

      -- Acknowledge present packets of the range
      for step: 0..WINDOW-1 do
        if step < range_length then
          number := high - step;
          if present(frame.connection, frame.space, number) then
            acked[lane + step] := true;
          end;
        end;
      end;

      -- Apply the packet and time thresholds to the gap
      for step: 0..WINDOW-1 do
        if step < gap_length then
          gap_lane := lane + range_length + step;
          number := high - range_length - step;
          if present(frame.connection, frame.space, number) then
            if gap_lane >= 3 | (gap_lane = 1 & late = 2) | (gap_lane = 2 & late >= 1) then
              lost[gap_lane] := true;
            else
              waiting := true;
            end;
          end;
        end;
      end;
      lane := lane + range_length + gap_length;
    end;
    assert lane = lanes "descriptors do not tile the window";

    -- Commit
    clear_lanes(frame.connection, frame.space, frame.largest, acked, lost);
    alias stored: largest[frame.connection][frame.space] do
      if !stored.valid | stored.number < frame.largest then
        stored.valid := true;
        stored.number := frame.largest;
        loss_timer[frame.connection][frame.space] := waiting;
      else
        cover "older frame keeps the newer loss time" loss_timer[frame.connection][frame.space];
        cover "older frame ends a packet" exists lane: lane_t do acked[lane] | lost[lane] end;
      end;
    end;
    push_event(ACK_EVENT, frame.connection, frame.space, frame.largest, acked, lost);
  end;
end;

-- Build a frame from any received packet in the peer's window as its largest,
-- so that reordered and repeated frames are covered, and take it at once
ruleset stream: stream_t; back: lane_t; shape: shape_t do
  alias connection: stream_connection(stream); space: stream_space(stream) do
  rule "engine takes frame"
    event_count < EVENT_DEPTH
    & forall lane: lane_t do
        shape_acked(shape, lane) -> peer_has(connection, space, peer_largest[connection][space] - back, lane)
      end
  ==>
  var
    frame: frame_t;
  begin
    frame.connection := connection;
    frame.space := space;
    frame.largest := peer_largest[connection][space] - back;
    frame.good := true;
    for lane: lane_t do
      frame.acked[lane] := shape_acked(shape, lane);
    end;
    take_frame(frame, shape_late(shape));
  end;
  end;
end;

-- Truncate or corrupt a frame, which then commits nothing
ruleset stream: stream_t; back: lane_t do
  alias connection: stream_connection(stream); space: stream_space(stream) do
  rule "engine takes bad frame"
    event_count < EVENT_DEPTH
    & peer_has(connection, space, peer_largest[connection][space] - back, 0)
  ==>
  var
    frame: frame_t;
  begin
    frame.connection := connection;
    frame.space := space;
    frame.largest := peer_largest[connection][space] - back;
    frame.good := false;
    undefine frame.acked;
    take_frame(frame, 0);
  end;
  end;
end;

-- Engine timer

ruleset stream: stream_t; late: 0..2 do
  alias connection: stream_connection(stream); space: stream_space(stream) do
  rule "engine timer walk"
    engine_open[connection]
    & loss_timer[connection][space]
    & event_count < EVENT_DEPTH
  ==>
  var
    acked: lane_mask_t;
    lost: lane_mask_t;
    waiting: boolean;
    top: number_t;
  begin
    assert largest[connection][space].valid "loss time without a largest acknowledged";
    top := largest[connection][space].number;
    waiting := false;
    for lane: lane_t do
      acked[lane] := false;
      lost[lane] := false;
      if lane > 0 & lane <= top then
        if present(connection, space, top - lane) then
          if lane >= 3 | (lane = 1 & late = 2) | (lane = 2 & late >= 1) then
            lost[lane] := true;
          else
            waiting := true;
          end;
        end;
      end;
    end;
    cover "timer walk declares a loss" exists lane: lane_t do lost[lane] end;
    clear_lanes(connection, space, top, acked, lost);
    loss_timer[connection][space] := waiting;
    push_event(TIMER_EVENT, connection, space, top, acked, lost);
  end;
  end;
end;

-- Properties

function finished(): boolean;
begin
  return sent_count = 0
    & event_count = 0
    & forall connection: connection_t do
        sender_open[connection]
        & forall space: space_t do
            next_number[connection][space] = sent_limit(connection, space)
            & forall number: number_t do
                ledger[connection][space][number] = IDLE
              end
          end
      end;
end;

-- Each of these actions lowers the count of work left, so one of them being
-- open in every state means the sender can always reach its end
function progress_possible(): boolean;
begin
  return event_count > 0
    | (sent_count > 0 & applicable(sent_port[0]))
    | exists connection: connection_t do
        (!sender_open[connection] & sent_count < SENT_DEPTH)
        | exists space: space_t do
            may_send(connection, space)
            | may_skip(connection, space)
            | exists number: number_t do
                may_retire(connection, space, number)
              end
          end
      end;
end;

-- Keep the loss time of every packet left in flight below the largest
invariant "loss time covers packets left in flight"
  forall connection: connection_t do
    forall space: space_t do
      largest[connection][space].valid
      -> forall slot: slot_t do
           (ring[connection][slot].in_flight & ring[connection][slot].space = space
            & number_of(slot, space, ring[connection][slot].tag) <= largest[connection][space].number)
           -> (number_of(slot, space, ring[connection][slot].tag) + 3 > largest[connection][space].number
               & number_of(slot, space, ring[connection][slot].tag) < largest[connection][space].number
               & loss_timer[connection][space])
         end
    end
  end;

-- Keep an action open that brings the sender nearer its end, or it is done
invariant "sender can always progress"
  finished() | progress_possible();
