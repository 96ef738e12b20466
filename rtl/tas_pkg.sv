// Tunnel adapter switch package

package tas_pkg;

  // Sizing
  localparam int OPEN_ENTRIES = 4;
  localparam int NUM_LINKS = 4;
  localparam int NUM_TUNNELS = 64;
  localparam int NUM_SLOTS = 256;
  localparam int NUM_ADAPTERS = 4;

  // Slots that each link port holds ahead of its next container
  localparam int PREFETCH_DEPTH = 2;
  localparam int PREFETCH_SLOTS = NUM_LINKS * PREFETCH_DEPTH;

  // Entries of each command and release queue at the slot manager
  localparam int CROSS_DEPTH = 2;

  // Counter and field widths
  localparam int CNT_W = 10;
  localparam int TUNNEL_W = 6;
  localparam int SLOT_W = 8;
  localparam int LIMIT_W = 9;
  localparam int LEN_W = 6;
  localparam int EPOCH_W = 4;

  // Container layout
  localparam int CONTAINER_WORDS = 16;
  localparam int PAYLOAD_BYTES = 52;
  localparam int SLOT_WORDS = 7;
  localparam int RECORDS_PER_CONTAINER = 13;

  // Credit records queued in each reverse framer ahead of need
  localparam int RECORD_QUEUE_DEPTH = 4;

  // Traffic classes
  localparam logic [1:0] CLASS_VIDEO = 2'd0;
  localparam logic [1:0] CLASS_ETH = 2'd1;
  localparam logic [1:0] CLASS_CBUS = 2'd2;
  localparam logic [1:0] CLASS_CREDIT = 2'd3;

  // Egress adapters
  localparam logic [1:0] ADP_VID0 = 2'd0;
  localparam logic [1:0] ADP_VID1 = 2'd1;
  localparam logic [1:0] ADP_ETH = 2'd2;
  localparam logic [1:0] ADP_CBUS = 2'd3;

  // Slot manager commands
  localparam logic [1:0] CMD_LINK = 2'd0;
  localparam logic [1:0] CMD_APPEND = 2'd1;
  localparam logic [1:0] CMD_ABORT_VIDEO = 2'd2;
  localparam logic [1:0] CMD_ABORT_CHAIN = 2'd3;

  // Command from a link port to the slot manager. A video command of a container's decision is urgent,
  // since it carries the latency bound.
  typedef struct packed {
    logic [1:0]          op;
    logic                urgent;
    logic [TUNNEL_W-1:0] tunnel;
    logic [SLOT_W-1:0]   slot;
    logic [LEN_W-1:0]    length;
    logic                first;
    logic                last;
    logic [1:0]          adapter;
    logic                prev_valid;
    logic [SLOT_W-1:0]   prev_slot;
    logic [SLOT_W-1:0]   head_slot;
  } command_t;

  // Release from a link port to the slot manager
  typedef struct packed {
    logic                slot_valid;
    logic [SLOT_W-1:0]   slot;
    logic [TUNNEL_W-1:0] tunnel;
    logic                credit;
  } release_t;

  // Smallest store-and-forward limits, in slots
  localparam int ETH_MAX_BYTES = 1518;
  localparam int CBUS_MAX_BYTES = 256;
  localparam int ETH_MIN_LIMIT = 30;
  localparam int CBUS_MIN_LIMIT = 5;

  // Register reset values
  localparam logic [15:0] IDLE_TIMEOUT_RESET = 16'd4096;
  localparam logic [15:0] REFRESH_RESET = 16'd1024;
  localparam logic [31:0] ID_VALUE = 32'h5441_5331;

  // Decode a tunnel number into a one-hot vector through two groups of eight
  function automatic logic [NUM_TUNNELS-1:0] decode_tunnel(input logic valid, input logic [TUNNEL_W-1:0] tunnel);
    logic [7:0]             high;
    logic [7:0]             low;
    logic [NUM_TUNNELS-1:0] select;
    high = '0;
    low = '0;
    high[tunnel[5:3]] = valid;
    low[tunnel[2:0]] = 1'b1;
    for (int t = 0; t < NUM_TUNNELS; t++) begin
      select[t] = high[t/8] && low[t%8];
    end
    return select;
  endfunction

  // Update a reflected CRC-32 (polynomial 0x04C11DB7) with one 32-bit word, bit 0 first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 32; i++) begin
      if (next[0] ^ data[i]) begin
        next = (next >> 1) ^ 32'hEDB8_8320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // Update a reflected CRC-32 with one byte, bit 0 first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) begin
        next = (next >> 1) ^ 32'hEDB8_8320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

endpackage
