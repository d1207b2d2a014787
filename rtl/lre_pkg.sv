// Loss-recovery engine package

package lre_pkg;

  // Records walked per cycle
  localparam int WALK_WIDTH = 8;

  // Array shape
  localparam int ENGINES = 8;
  localparam int CONNECTIONS = 64;
  localparam int SPACES = 3;
  localparam int WINDOW = 32;

  // Port widths
  localparam int RANGE_BITS = 77;
  localparam int SENT_BITS = 96;
  localparam int ENGINE_EVENT_BITS = 125;
  localparam int EVENT_BITS = 128;
  localparam int ENGINE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 37;

  // Sent-port command kinds
  localparam logic [1:0] SENT_SEND = 2'd0;
  localparam logic [1:0] SENT_OPEN = 2'd1;
  localparam logic [1:0] SENT_RETIRE = 2'd2;

  // Event kinds
  localparam logic [1:0] EVENT_ACK = 2'd0;
  localparam logic [1:0] EVENT_TIMER = 2'd1;
  localparam logic [1:0] EVENT_ERROR = 2'd2;

  // Range descriptor
  typedef struct packed {
    logic [23:0] ack_delay;
    logic good;
    logic last;
    logic first;
    logic [4:0] gap_length;
    logic [4:0] range_length_m1;
    logic [31:0] high;
    logic [1:0] space;
    logic [5:0] connection;
  } range_t;

  // Sent-port command
  typedef struct packed {
    logic [38:0] reserved;
    logic ack_eliciting;
    logic [13:0] size;
    logic [31:0] packet_number;
    logic [1:0] space;
    logic [5:0] connection;
    logic [1:0] kind;
  } sent_t;

  // Ring record, one 64-bit bank word
  typedef struct packed {
    logic [14:0] tag_number;
    logic [1:0] tag_space;
    logic ack_eliciting;
    logic [13:0] size;
    logic [31:0] send_time;
  } record_t;

  // Engine event, without the engine number
  typedef struct packed {
    logic [18:0] window;
    logic [31:0] lost_mask;
    logic [31:0] acked_mask;
    logic [31:0] largest;
    logic [5:0] connection;
    logic [1:0] space;
    logic [1:0] kind;
  } engine_event_t;

endpackage
