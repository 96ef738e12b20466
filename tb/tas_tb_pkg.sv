// Testbench types and container functions

package tas_tb_pkg;
  import tas_pkg::*;

  // Slots that the link ports can hold or have in flight outside every
  // tunnel. It must equal the specification's figure, because the largest
  // legal configuration (reserves plus pools) is the buffer less these slots.
  localparam int PREFETCH_SLOTS = 8;
  localparam int SLOT_BOUND = NUM_SLOTS - PREFETCH_SLOTS;

  // Figures of the slot map monitor. Only the monitor's own build binds it,
  // because the sign-off bench may not reach inside the design.
  bit          slot_monitor_bound;
  int unsigned slot_monitor_sends;
  int unsigned slot_monitor_releases;
  int unsigned slot_monitor_one_group;

  typedef logic [15:0][31:0] container_t;
  typedef logic [51:0][7:0] payload_t;

  // One egress beat, predicted or seen. For the control bus the data sits in
  // bits 15:0 and every bit is compared. A close item stands for the end of an
  // aborted video packet: either the previous beat carries tlast and tuser, or a
  // beat with tkeep 0, tlast and tuser follows. An optional beat belongs to a
  // container that the block may deliver or drop, because its tunnel's enable
  // was cleared while it arrived.
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        user;
    logic        boundary;
    logic        close;
    logic        optional;
  } beat_t;

  // One upstream fragment waiting at a far end
  typedef struct packed {
    logic [5:0]  tunnel;
    logic        first;
    logic        last;
    logic [5:0]  length;
    logic        corrupt;
    payload_t    payload;
  } fragment_t;

  // Header fields
  function automatic logic [31:0] header_word(logic [1:0] kind, logic [5:0] tunnel, logic first,
                                              logic last, logic [5:0] length, logic [3:0] epoch,
                                              logic [9:0] seq_count);
    return {kind, tunnel, first, last, length, epoch, 2'b00, seq_count};
  endfunction

  function automatic logic [1:0] hdr_class(logic [31:0] header);
    return header[31:30];
  endfunction

  function automatic logic [5:0] hdr_tunnel(logic [31:0] header);
    return header[29:24];
  endfunction

  function automatic logic hdr_first(logic [31:0] header);
    return header[23];
  endfunction

  function automatic logic hdr_last(logic [31:0] header);
    return header[22];
  endfunction

  function automatic logic [5:0] hdr_length(logic [31:0] header);
    return header[21:16];
  endfunction

  function automatic logic [3:0] hdr_epoch(logic [31:0] header);
    return header[15:12];
  endfunction

  function automatic logic [9:0] hdr_sequence(logic [31:0] header);
    return header[9:0];
  endfunction

  // Credit records
  function automatic logic [31:0] record_word(logic [5:0] tunnel, logic [3:0] epoch, logic [9:0] sent,
                                              logic [9:0] released);
    return {1'b1, tunnel, epoch, 1'b0, sent, released};
  endfunction

  // CRC of words 0 to 14, as carried in word 15
  function automatic logic [31:0] container_crc(container_t c);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < 15; w++) begin
      crc = crc32_word(crc, c[w]);
    end
    return ~crc;
  endfunction

  function automatic logic crc_good(container_t c);
    return container_crc(c) == c[15];
  endfunction

  function automatic logic [7:0] payload_byte(container_t c, int index);
    return c[2 + index / 4][8 * (index % 4) +: 8];
  endfunction

  // Build a container; bytes at and beyond the length are sent as 0
  function automatic container_t build_container(logic [31:0] header, payload_t payload);
    container_t c;
    int length;
    c = '0;
    c[0] = header;
    length = int'(header[21:16]);
    for (int j = 0; j < PAYLOAD_BYTES; j++) begin
      if (j < length) begin
        c[2 + j / 4][8 * (j % 4) +: 8] = payload[j];
      end
    end
    c[15] = container_crc(c);
    return c;
  endfunction

  function automatic payload_t random_payload();
    payload_t p;
    for (int w = 0; w < PAYLOAD_BYTES / 4; w++) begin
      p[4 * w +: 4] = $urandom;
    end
    return p;
  endfunction

  function automatic logic [9:0] diff10(logic [9:0] a, logic [9:0] b);
    return a - b;
  endfunction

  // Adapter of a context word 0
  function automatic int ctx_adapter(logic [31:0] word0);
    if (word0[1:0] == CLASS_VIDEO) begin
      return word0[4] ? int'(ADP_VID1) : int'(ADP_VID0);
    end
    if (word0[1:0] == CLASS_ETH) begin
      return int'(ADP_ETH);
    end
    return int'(ADP_CBUS);
  endfunction

  function automatic logic [31:0] context_word(logic [1:0] kind, int link, int video_port, logic [3:0] epoch,
                                               int reserve, int ds_limit);
    logic [31:0] word;
    word = '0;
    word[1:0] = kind;
    word[3:2] = 2'(link);
    word[4] = 1'(video_port);
    word[8:5] = epoch;
    word[17:9] = 9'(reserve);
    word[26:18] = 9'(ds_limit);
    return word;
  endfunction

endpackage
