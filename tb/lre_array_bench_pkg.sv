// Testbench helpers for lre_array

package lre_array_bench_pkg;

  import lre_reference_model::*;

  // Repeatable random numbers, independent of the simulator's seed
  class random_source;
    logic [63:0] state;

    function new(longint seed = 1);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in 0 to limit - 1
    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Append a variable-length integer; length 0 picks the shortest
  function automatic void push_varint(ref byte unsigned bytes[$], input logic [61:0] value, input int length = 0);
    logic [63:0] word;
    if (length == 0) begin
      if (value < 64)
        length = 1;
      else if (value < 16384)
        length = 2;
      else if (value < 62'd1073741824)
        length = 4;
      else
        length = 8;
    end
    word = {2'b00, value};
    case (length)
      1: word[7:6] = 2'b00;
      2: word[15:14] = 2'b01;
      4: word[31:30] = 2'b10;
      default: word[63:62] = 2'b11;
    endcase
    for (int i = length - 1; i >= 0; i--)
      bytes.push_back(word[8*i +: 8]);
  endfunction

  // ACK frame fields as they stand on the wire
  class ack_fields;
    byte unsigned frame_type;
    logic [61:0] largest;
    logic [61:0] ack_delay;
    logic [61:0] range_count;
    logic [61:0] first_range;
    logic [61:0] gaps[$];
    logic [61:0] lengths[$];
    logic [61:0] ecn[3];
    int largest_length;
    int field_lengths[$];

    function new();
      frame_type = 8'h02;
      largest = 0;
      ack_delay = 0;
      range_count = 0;
      first_range = 0;
      ecn[0] = 1;
      ecn[1] = 0;
      ecn[2] = 2;
      largest_length = 0;
    endfunction

    // Fields from acknowledged ranges, highest first, each high and low inclusive
    function void from_ranges(logic [61:0] highs[$], logic [61:0] lows[$]);
      gaps.delete();
      lengths.delete();
      largest = highs[0];
      first_range = highs[0] - lows[0];
      for (int k = 1; k < highs.size(); k++) begin
        gaps.push_back(lows[k - 1] - highs[k] - 2);
        lengths.push_back(highs[k] - lows[k]);
      end
      range_count = gaps.size();
    endfunction

    // Length of the field at a position: the one asked for when it holds the value, else the shortest
    function int length_of(int position, logic [61:0] value);
      int shortest = (value < 64) ? 1 : (value < 16384) ? 2 : (value < 62'd1073741824) ? 4 : 8;
      if (position < field_lengths.size())
        if (field_lengths[position] > shortest)
          return field_lengths[position];
      return shortest;
    endfunction

    function void encode(ref byte unsigned bytes[$]);
      int position = 1;
      bytes.delete();
      bytes.push_back(frame_type);
      push_varint(bytes, largest, (largest_length > 0) ? largest_length : length_of(0, largest));
      push_varint(bytes, ack_delay, length_of(position++, ack_delay));
      push_varint(bytes, range_count, length_of(position++, range_count));
      push_varint(bytes, first_range, length_of(position++, first_range));
      foreach (gaps[k]) begin
        push_varint(bytes, gaps[k], length_of(position++, gaps[k]));
        if (k < lengths.size())
          push_varint(bytes, lengths[k], length_of(position++, lengths[k]));
      end
      if (frame_type == 8'h03)
        for (int i = 0; i < 3; i++)
          push_varint(bytes, ecn[i], length_of(position++, ecn[i]));
    endfunction
  endclass

  // Split bytes into beats
  function automatic void beats_of(input byte unsigned bytes[$], ref beat_t beats[$]);
    int count = (bytes.size() + 7) / 8;
    beats.delete();
    if (count == 0)
      count = 1;
    for (int j = 0; j < count; j++) begin
      beat_t beat;
      beat.data = 0;
      beat.keep = 0;
      for (int b = 0; b < 8; b++)
        if (8 * j + b < bytes.size()) begin
          beat.data[8*b +: 8] = bytes[8 * j + b];
          beat.keep[b] = 1;
        end
      beat.last = (j == count - 1);
      beats.push_back(beat);
    end
  endfunction

  // One frame for the ACK driver
  class frame_request;
    beat_t beats[$];
    logic [8:0] cid;
    int space;
    int idle_before;
    int ranges;
    longint first_cycle;
    longint last_cycle;
    bit started;
    bit finished;
    bit lost;
    frame_item item;
    string label;

    function new();
      cid = 0;
      space = 0;
      idle_before = 0;
      ranges = 0;
      first_cycle = -1;
      last_cycle = -1;
      started = 0;
      finished = 0;
      lost = 0;
      item = null;
      label = "";
    endfunction

    function bit answered();
      if (lost)
        return 1;
      if (!finished || item == null)
        return 0;
      if (item.has_event)
        return !item.pending;
      return 1;
    endfunction
  endclass

  // One sent-port command for a driver
  class sent_request;
    logic [95:0] bits;
    int idle_before;
    int waited;
    longint handshake_cycle;
    bit finished;
    bit lost;

    function new(logic [95:0] value = 0, int idle = 0);
      bits = value;
      idle_before = idle;
      waited = 0;
      handshake_cycle = -1;
      finished = 0;
      lost = 0;
    endfunction
  endclass

  // One AXI4-Lite access
  class axi_request;
    bit write;
    int address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    int ready_delay;
    bit check;
    bit finished;
    bit aborted;
    logic [1:0] response;
    logic [31:0] read_data;
    longint address_cycle;
    longint data_cycle;
    longint response_valid_cycle;
    longint response_cycle;

    function new();
      write = 0;
      address = 0;
      data = 0;
      strobe = 4'hF;
      address_delay = 0;
      data_delay = 0;
      ready_delay = 0;
      check = 1;
      finished = 0;
      aborted = 0;
      response = 0;
      read_data = 0;
      address_cycle = -1;
      data_cycle = -1;
      response_valid_cycle = -1;
      response_cycle = -1;
    endfunction
  endclass

  // Sent-port command words
  function automatic logic [95:0] command_word(int kind, int connection, int space,
                                               logic [31:0] packet_number, int size, bit ack_eliciting);
    logic [95:0] bits;
    bits = 0;
    bits[1:0] = kind;
    bits[7:2] = connection;
    bits[9:8] = space;
    bits[41:10] = packet_number;
    bits[55:42] = size;
    bits[56] = ack_eliciting;
    return bits;
  endfunction

  // Traffic state of one connection
  class connection_traffic;
    int engine;
    int connection;
    int state;
    logic [61:0] next_number[SPACES];
    bit opened;
    int space;
    logic [61:0] block_low;
    logic [61:0] block_high;
    bit sent[$];
    longint answer_cycle;
    frame_request frames[$];
    int visits;

    function new(int engine_value, int connection_value);
      engine = engine_value;
      connection = connection_value;
      state = 0;
      for (int s = 0; s < SPACES; s++)
        next_number[s] = 0;
      opened = 0;
      space = 2;
      block_low = 0;
      block_high = 0;
      answer_cycle = 0;
      visits = 0;
    endfunction
  endclass

  // Traffic states
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_SENDING = 1;
  localparam int TRAFFIC_FRAMES = 2;

endpackage
