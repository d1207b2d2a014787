// Decoder against its earlier RTL

`timescale 1ns/1ps

module lre_decoder_equivalence_tb;

  import lre_reference_model::*;
  import lre_array_bench_pkg::*;

  localparam longint REPORT_CYCLES = 100000;
  localparam int STALL_CYCLES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] ack_delay_exponent = 5'd3;
  logic beat_valid = 1'b0;
  logic [63:0] beat_data = '0;
  logic [7:0] beat_keep = '0;
  logic beat_last = 1'b0;
  logic [8:0] beat_cid = '0;
  logic [1:0] beat_space = '0;
  logic descriptor_ready = 1'b1;

  logic beat_ready;
  logic descriptor_valid;
  lre_pkg::range_t descriptor;
  logic [2:0] descriptor_engine;
  logic reference_beat_ready;
  logic reference_descriptor_valid;
  lre_pkg::range_t reference_descriptor;
  logic [2:0] reference_descriptor_engine;

  random_source random;
  longint cycles = 200000;
  longint cycle = 0;
  longint frames = 0;
  longint beats = 0;
  longint descriptors = 0;
  longint good_frames = 0;
  longint bad_frames = 0;
  longint resets = 0;
  longint stalls = 0;
  int errors = 0;
  int ready_percent = 100;

  lre_ack_decoder dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ack_delay_exponent (ack_delay_exponent),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_last          (beat_last),
    .beat_cid           (beat_cid),
    .beat_space         (beat_space),
    .descriptor_valid   (descriptor_valid),
    .descriptor_ready   (descriptor_ready),
    .descriptor         (descriptor),
    .descriptor_engine  (descriptor_engine)
  );

  reference_ack_decoder reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ack_delay_exponent (ack_delay_exponent),
    .beat_valid         (beat_valid),
    .beat_ready         (reference_beat_ready),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_last          (beat_last),
    .beat_cid           (beat_cid),
    .beat_space         (beat_space),
    .descriptor_valid   (reference_descriptor_valid),
    .descriptor_ready   (descriptor_ready),
    .descriptor         (reference_descriptor),
    .descriptor_engine  (reference_descriptor_engine)
  );

  always #0.602 clk = ~clk;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  // Compare every output in every cycle, descriptor contents included while not valid
  always @(negedge clk) begin
    if (rst_n) begin
      if (beat_ready !== reference_beat_ready)
        fail($sformatf("beat_ready %b, before %b", beat_ready, reference_beat_ready));
      if (descriptor_valid !== reference_descriptor_valid)
        fail($sformatf("descriptor_valid %b, before %b", descriptor_valid, reference_descriptor_valid));
      if (descriptor !== reference_descriptor)
        fail($sformatf("descriptor %h, before %h (valid %b)", descriptor, reference_descriptor, descriptor_valid));
      if (descriptor_engine !== reference_descriptor_engine)
        fail($sformatf("descriptor_engine %0d, before %0d", descriptor_engine, reference_descriptor_engine));
    end
  end

  // Count the cycles and the descriptors taken, and vary the back-pressure
  always @(posedge clk) begin
    cycle++;
    if (rst_n && descriptor_valid && descriptor_ready) begin
      descriptors++;
      if (descriptor.last && descriptor.good)
        good_frames++;
      if (descriptor.last && !descriptor.good)
        bad_frames++;
    end
    if (cycle % 2000 == 0)
      ready_percent <= random.chance(30) ? 100 : random.between(10, 95);
    descriptor_ready <= random.chance(ready_percent);
    if (cycle % REPORT_CYCLES == 0)
      $display("run: cycle %0d, %0d frames, %0d descriptors, %0d good and %0d bad frames, %0d errors",
        cycle, frames, descriptors, good_frames, bad_frames, errors);
  end

  // A value that is small most of the time, sometimes near a length code's limit, sometimes wide
  function automatic logic [61:0] any_value(int small_limit);
    logic [61:0] value;
    case (random.below(10))
      0: value = random.next();
      1: value = (62'd1 << random.between(1, 61)) - 62'(random.below(3));
      2: value = 62'(random.below(70000));
      3: value = 62'(random.below(64));
      default: value = 62'(random.below(small_limit));
    endcase
    return value;
  endfunction

  // A frame of valid fields, with field lengths and ECN counts drawn at random
  function automatic void good_frame(ref byte unsigned bytes[$]);
    ack_fields fields = new();
    int ranges = random.chance(10) ? random.between(14, 40) : random.chance(20) ? random.between(0, 12) : random.between(0, 4);
    fields.frame_type = random.chance(30) ? 8'h03 : 8'h02;
    fields.largest = random.chance(30) ? 62'(random.below(40)) : any_value(1 << 20);
    fields.ack_delay = any_value(5000);
    fields.first_range = random.chance(70) ? 62'(random.below(int'(fields.largest % 40) + 1)) : any_value(64);
    for (int k = 0; k < ranges; k++) begin
      fields.gaps.push_back(random.chance(80) ? 62'(random.below(12)) : any_value(40));
      fields.lengths.push_back(random.chance(80) ? 62'(random.below(12)) : any_value(40));
    end
    fields.range_count = random.chance(90) ? 62'(ranges) : any_value(8);
    for (int i = 0; i < 3; i++)
      fields.ecn[i] = any_value(100);
    fields.largest_length = 0;
    for (int position = 0; position < 40; position++)
      fields.field_lengths.push_back(random.chance(75) ? 0 : 1 << random.below(4));
    fields.encode(bytes);
  endfunction

  // Damage a frame: its type, its length, or a byte
  function automatic void damage(ref byte unsigned bytes[$]);
    int position;
    case (random.below(5))
      0: bytes[0] = random.chance(50) ? 8'(random.below(256)) : 8'(random.between(0, 4));
      1: while (bytes.size() > 1 && random.chance(60))
           void'(bytes.pop_back());
      2: for (int k = random.between(1, 9); k > 0; k--)
           bytes.push_back(8'(random.below(256)));
      3: begin
        position = random.below(bytes.size());
        bytes[position] = 8'(random.below(256));
      end
      default: begin
        bytes.delete();
        bytes.push_back(random.chance(50) ? 8'h02 : 8'h03);
        for (int k = random.between(0, 30); k > 0; k--)
          bytes.push_back(8'(random.below(256)));
      end
    endcase
  endfunction

  // Spoil the keep pattern of one beat now and then
  function automatic void spoil_keep(ref beat_t frame_beats[$]);
    int index = random.below(frame_beats.size());
    int last = frame_beats.size() - 1;
    case (random.below(3))
      0: frame_beats[index].keep = 8'(random.below(256));
      1: frame_beats[last].keep = 8'd0;
      default: frame_beats[index].keep = frame_beats[index].keep >> random.between(1, 7);
    endcase

    // The decoder of 56f54a2 drops the frame end of a last beat that keeps bytes but not byte 0
    if (frame_beats[last].keep != 8'd0)
      frame_beats[last].keep[0] = 1'b1;
  endfunction

  // Offer one beat and hold it until it is taken. Neither copy may stall for long, and a stall
  // fails the run and ends in a reset.
  task automatic offer(beat_t beat, logic [8:0] cid, logic [1:0] space, output bit taken);
    int waited;
    beat_valid <= 1'b1;
    beat_data <= beat.data;
    beat_keep <= beat.keep;
    beat_last <= beat.last;
    beat_cid <= cid;
    beat_space <= space;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!beat_ready && waited < STALL_CYCLES);
    taken = beat_ready;
    beat_valid <= 1'b0;
    if (!taken) begin
      stalls++;
      fail($sformatf("beat not taken in %0d cycles, reset", waited));
      reset_both();
      return;
    end
    beats++;
    beat_data <= random.next();
    beat_keep <= 8'(random.below(256));
    beat_last <= random.chance(50);
  endtask

  // Send one frame, with idle cycles before some beats
  task automatic send_frame();
    bit taken;
    byte unsigned bytes[$];
    beat_t frame_beats[$];
    logic [8:0] cid = 9'(random.below(512));
    logic [1:0] space = random.chance(5) ? 2'd3 : 2'(random.below(3));
    good_frame(bytes);
    if (random.chance(25))
      damage(bytes);
    beats_of(bytes, frame_beats);
    if (random.chance(4))
      spoil_keep(frame_beats);
    foreach (frame_beats[j]) begin
      if (random.chance(20))
        repeat (random.between(1, 6)) @(posedge clk);
      if (random.chance(1)) begin
        reset_both();
        break;
      end
      offer(frame_beats[j], cid, space, taken);
      if (!taken)
        break;
    end
    frames++;
  endtask

  // Reset both copies together, for one to four cycles
  task automatic reset_both();
    rst_n <= 1'b0;
    beat_valid <= 1'b0;
    repeat (random.between(1, 4)) @(posedge clk);
    rst_n <= 1'b1;
    resets++;
  endtask

  initial begin
    longint seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random = new(seed);
    $display("run: seed %0d, %0d cycles", seed, cycles);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    while (cycle < cycles) begin
      if (random.chance(1))
        ack_delay_exponent <= 5'(random.below(32));
      send_frame();
    end
    repeat (200) @(posedge clk);

    $display("run: %0d frames, %0d beats, %0d descriptors, %0d good and %0d bad frames, %0d resets, %0d stalls",
      frames, beats, descriptors, good_frames, bad_frames, resets, stalls);
    if (errors == 0 && descriptors > 0 && good_frames > 0 && bad_frames > 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
