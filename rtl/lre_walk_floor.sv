// Walk floor from recently stored largest acknowledged

module lre_walk_floor (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Per-space writes of the commit
  input  logic        write,
  input  logic [5:0]  write_connection,
  input  logic [1:0]  write_space,
  input  logic [21:0] write_largest,

  // Connection opens
  input  logic        clear,
  input  logic [5:0]  clear_connection,

  // Frame about to start
  input  logic [5:0]  connection,
  input  logic [1:0]  space,
  input  logic [21:0] largest,
  output logic [4:0]  floor
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0][5:0]   entry_connection;
  logic [ENTRIES-1:0][1:0]   entry_space;
  logic [ENTRIES-1:0][21:0]  entry_largest;
  logic [ENTRIES-1:0]        write_match;
  logic [ENTRIES-1:0]        read_match;
  logic [ENTRIES-1:0]        load;
  logic [2:0]                victim;
  logic                      hit;
  logic [21:0]               stored;
  logic [21:0]               distance;
  logic                      below;

  // Entry of the written space, or the oldest entry
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      write_match[k] = valid[k] && (entry_connection[k] == write_connection) && (entry_space[k] == write_space);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      load[k] = write && ((write_match != '0) ? write_match[k] : (victim == 3'(k)));
    end
  end

  // Validity and replacement order; an open drops its connection's entries
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      victim <= 3'd0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (load[k]) begin
          valid[k] <= 1'b1;
        end else if (clear && (entry_connection[k] == clear_connection)) begin
          valid[k] <= 1'b0;
        end
      end
      if (write && (write_match == '0)) begin
        victim <= victim + 3'd1;
      end
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    lre_gated_reg #(.WIDTH(6 + 2 + 22)) u_entry (
      .clk     (clk),
      .enable  (load[k]),
      .scan_en (scan_en),
      .d       ({write_connection, write_space, write_largest}),
      .q       ({entry_connection[k], entry_space[k], entry_largest[k]})
    );
  end

  // Stored largest of the head's connection and space
  always_comb begin
    stored = 22'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      read_match[k] = valid[k] && (entry_connection[k] == connection) && (entry_space[k] == space);
      stored = stored | (read_match[k] ? entry_largest[k] : 22'd0);
    end
  end

  // Position of 2 below the stored largest, counted down from the frame's largest.
  // An entry may trail commits still in the pipeline, so it never lies above the
  // stored largest, and 22 bits hold the distance across four frames of 2^19.
  assign hit = (read_match != '0);
  assign distance = largest - stored;
  assign below = distance[21];

  always_comb begin
    if (!hit || (!below && (distance > 22'd29))) begin
      floor = 5'd31;
    end else if (below) begin
      floor = (distance == 22'h3F_FFFF) ? 5'd1 : 5'd0;
    end else begin
      floor = distance[4:0] + 5'd2;
    end
  end

endmodule
