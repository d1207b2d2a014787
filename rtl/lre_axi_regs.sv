// AXI4-Lite configuration and status registers

module lre_axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        core_ready,
  input  logic        time_ready,
  input  logic [31:0] now,
  input  logic [31:0] counter_value,
  output logic [5:0]  counter_read_index,
  output logic        clear_request,
  output logic [5:0]  clear_index,
  output logic [23:0] cfg_init_cwnd,
  output logic [23:0] cfg_min_cwnd,
  output logic [13:0] cfg_max_datagram,
  output logic [27:0] cfg_init_rtt,
  output logic [23:0] cfg_max_ack_delay,
  output logic [23:0] cfg_granularity,
  output logic [4:0]  ack_delay_exponent
);

  // Responses
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_TIME = 10'h002;
  localparam logic [9:0] WORD_INIT_CWND = 10'h004;
  localparam logic [9:0] WORD_MIN_CWND = 10'h005;
  localparam logic [9:0] WORD_MAX_DATAGRAM = 10'h006;
  localparam logic [9:0] WORD_INIT_RTT = 10'h007;
  localparam logic [9:0] WORD_MAX_ACK_DELAY = 10'h008;
  localparam logic [9:0] WORD_GRANULARITY = 10'h009;
  localparam logic [9:0] WORD_ACK_DELAY_EXP = 10'h00A;
  localparam logic [9:0] WORD_FRAMES = 10'h010;
  localparam logic [9:0] WORD_BAD_FRAMES = 10'h011;

  localparam logic [31:0] BLOCK_ID = 32'h4C52_4501;

  // Held requests
  logic write_address_held;
  logic [9:0] write_word;
  logic write_data_held;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic read_address_held;
  logic [9:0] read_word;

  // Handshakes
  logic write_address_take;
  logic write_data_take;
  logic read_address_take;
  logic write_go;
  logic read_go;
  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;
  logic write_response_next;
  logic read_response_next;

  // Decoded access
  logic [31:0] byte_mask;
  logic [31:0] merged;
  logic write_counter;
  logic write_legal;
  logic [5:0] write_counter_index;
  logic address_counter;
  logic [5:0] address_counter_index;
  logic read_counter;
  logic [31:0] read_value;
  logic read_legal;

  assign write_address_take = s_axi_awvalid && s_axi_awready;
  assign write_data_take = s_axi_wvalid && s_axi_wready;
  assign read_address_take = s_axi_arvalid && s_axi_arready;
  assign write_go = write_address_held && write_data_held;
  assign read_go = read_address_held;

  assign write_address_held_next = write_address_take || (write_address_held && !write_go);
  assign write_data_held_next = write_data_take || (write_data_held && !write_go);
  assign read_address_held_next = read_address_take || (read_address_held && !read_go);
  assign write_response_next = write_go || (s_axi_bvalid && !s_axi_bready);
  assign read_response_next = read_go || (s_axi_rvalid && !s_axi_rready);

  // Handshake registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      s_axi_awready <= !write_address_held_next && !write_response_next;
      s_axi_wready <= !write_data_held_next && !write_response_next;
      s_axi_arready <= !read_address_held_next && !read_response_next;
      s_axi_bvalid <= write_response_next;
      s_axi_rvalid <= read_response_next;
      clear_request <= write_go && write_counter && (write_strobe != 4'd0);
    end
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (write_address_take) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (write_data_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (read_address_take) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

  // Decode the write
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_mask[8*i +: 8] = {8{write_strobe[i]}};
    end
    write_counter = 1'b0;
    write_counter_index = 6'd0;
    if (write_word == WORD_FRAMES) begin
      write_counter = 1'b1;
      write_counter_index = 6'd0;
    end else if (write_word == WORD_BAD_FRAMES) begin
      write_counter = 1'b1;
      write_counter_index = 6'd1;
    end else if (write_word[9:5] == 5'b00010) begin
      write_counter = 1'b1;
      write_counter_index = 6'd2 + {1'b0, write_word[4:0]};
    end
    write_legal = write_counter || (write_word >= WORD_INIT_CWND && write_word <= WORD_ACK_DELAY_EXP);
  end

  // Merge the strobed bytes into the old value
  always_comb begin
    case (write_word)
      WORD_INIT_CWND: merged = {8'd0, cfg_init_cwnd};
      WORD_MIN_CWND: merged = {8'd0, cfg_min_cwnd};
      WORD_MAX_DATAGRAM: merged = {18'd0, cfg_max_datagram};
      WORD_INIT_RTT: merged = {4'd0, cfg_init_rtt};
      WORD_MAX_ACK_DELAY: merged = {8'd0, cfg_max_ack_delay};
      WORD_GRANULARITY: merged = {8'd0, cfg_granularity};
      default: merged = {27'd0, ack_delay_exponent};
    endcase
    merged = (merged & ~byte_mask) | (write_data & byte_mask);
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_init_cwnd <= 24'd12000;
      cfg_min_cwnd <= 24'd2400;
      cfg_max_datagram <= 14'd1200;
      cfg_init_rtt <= 28'd52031250;
      cfg_max_ack_delay <= 24'd3906250;
      cfg_granularity <= 24'd156250;
      ack_delay_exponent <= 5'd3;
    end else if (write_go) begin
      case (write_word)
        WORD_INIT_CWND: cfg_init_cwnd <= merged[23:0];
        WORD_MIN_CWND: cfg_min_cwnd <= merged[23:0];
        WORD_MAX_DATAGRAM: cfg_max_datagram <= merged[13:0];
        WORD_INIT_RTT: cfg_init_rtt <= merged[27:0];
        WORD_MAX_ACK_DELAY: cfg_max_ack_delay <= merged[23:0];
        WORD_GRANULARITY: cfg_granularity <= merged[23:0];
        WORD_ACK_DELAY_EXP: ack_delay_exponent <= (merged[4:0] > 5'd20) ? 5'd20 : merged[4:0];
        default: begin
        end
      endcase
    end
  end

  // Write response and counter clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (write_go) begin
      s_axi_bresp <= write_legal ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      clear_index <= write_counter_index;
    end
  end

  // Decode a counter read from the address on the port
  always_comb begin
    address_counter = 1'b0;
    address_counter_index = 6'd0;
    if (s_axi_araddr == WORD_FRAMES) begin
      address_counter = 1'b1;
      address_counter_index = 6'd0;
    end else if (s_axi_araddr == WORD_BAD_FRAMES) begin
      address_counter = 1'b1;
      address_counter_index = 6'd1;
    end else if (s_axi_araddr[11:7] == 5'b00010) begin
      address_counter = 1'b1;
      address_counter_index = 6'd2 + {1'b0, s_axi_araddr[6:2]};
    end
  end

  // Register the counter index at the address handshake. The core domain then has one core
  // period to select the counter into its register and one to bring it here by read_go.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_counter <= 1'b0;
      counter_read_index <= 6'd0;
    end else if (read_address_take) begin
      read_counter <= address_counter;
      counter_read_index <= address_counter_index;
    end
  end

  // Decode the read
  always_comb begin
    read_legal = 1'b1;
    case (read_word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_STATUS: read_value = {30'd0, time_ready, core_ready};
      WORD_TIME: read_value = now;
      WORD_INIT_CWND: read_value = {8'd0, cfg_init_cwnd};
      WORD_MIN_CWND: read_value = {8'd0, cfg_min_cwnd};
      WORD_MAX_DATAGRAM: read_value = {18'd0, cfg_max_datagram};
      WORD_INIT_RTT: read_value = {4'd0, cfg_init_rtt};
      WORD_MAX_ACK_DELAY: read_value = {8'd0, cfg_max_ack_delay};
      WORD_GRANULARITY: read_value = {8'd0, cfg_granularity};
      WORD_ACK_DELAY_EXP: read_value = {27'd0, ack_delay_exponent};
      default: begin
        read_value = read_counter ? counter_value : 32'd0;
        read_legal = read_counter;
      end
    endcase
  end

  // Read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rresp <= RESPONSE_OKAY;
    end else if (read_go) begin
      s_axi_rresp <= read_legal ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
