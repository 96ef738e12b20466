// Tunnel adapter switch reference model

module tas_ref_model
  import tas_pkg::*;
  import tas_tb_pkg::*;
(
  input logic             core_clk,
  input logic             core_rst_n,

  input logic [3:0][31:0] rx_data,
  input logic [3:0]       rx_valid,
  input logic [3:0]       rx_sof,

  input logic [31:0]      eth_in_tdata,
  input logic [3:0]       eth_in_tkeep,
  input logic             eth_in_tlast,
  input logic [5:0]       eth_in_tdest,
  input logic             eth_in_tvalid,
  input logic             eth_in_tready,

  input logic [15:0]      cbus_in_data,
  input logic [5:0]       cbus_in_tunnel,
  input logic             cbus_in_last,
  input logic             cbus_in_valid,
  input logic             cbus_in_ready
);

  // Containers whose first word is sampled this many cycles or fewer after the
  // core reset pin rises may still meet the block's synchronized reset.
  localparam int RESET_WINDOW = 4;

  // Tunnel, link and record loops take their bound from a variable, so that
  // the simulator build keeps them as loops instead of unrolling them into the
  // caller. Unrolled, the link and record loops copy process_container and
  // take_record many times over and slow the build.
  int tunnel_count = NUM_TUNNELS;
  int link_count = NUM_LINKS;
  int record_count = RECORDS_PER_CONTAINER;

  // Contexts and tunnel state
  logic [31:0] ctx_word [NUM_TUNNELS];
  bit          loaded [NUM_TUNNELS];
  bit          enabled [NUM_TUNNELS];
  logic [63:0] enabled_bits;
  logic [9:0]  released [NUM_TUNNELS];
  logic [9:0]  expected [NUM_TUNNELS];
  logic [9:0]  ds_sent [NUM_TUNNELS];
  int unsigned accepted [NUM_TUNNELS];
  int unsigned dropped [NUM_TUNNELS];
  int unsigned aborted [NUM_TUNNELS];
  bit          open_packet [NUM_TUNNELS];
  bit          clearing [NUM_TUNNELS];
  bit          counts_unknown [NUM_TUNNELS];
  bit          maybe_dropped [NUM_TUNNELS];
  int          open_fragments [NUM_TUNNELS];
  beat_t       held_beats [NUM_TUNNELS][$];

  // Registers and counters
  logic [31:0] control;
  logic [31:0] pool;
  int unsigned crc_errors [NUM_LINKS];
  int unsigned drops [NUM_LINKS];
  int unsigned aborts [NUM_LINKS];
  int unsigned credits [NUM_LINKS];
  int unsigned ds_drops;

  // Counts that the block may or may not have made, next to a reset
  int unsigned crc_slack [NUM_LINKS];
  int unsigned drop_slack [NUM_LINKS];
  int unsigned credit_slack [NUM_LINKS];

  // Totals that no reset or clear touches
  int unsigned containers_seen [NUM_LINKS];
  int unsigned credits_total [NUM_LINKS];
  int unsigned committed_total;

  // Framing state per link
  int          frame_count [NUM_LINKS];
  container_t  frame [NUM_LINKS];
  bit          frame_uncertain [NUM_LINKS];
  int          open_count [NUM_LINKS];
  int          since_reset;

  // Downstream assembly
  bit          eth_active;
  bit          eth_discard;
  bit          eth_first;
  int          eth_tunnel;
  logic [7:0]  eth_bytes [$];
  bit          cbus_active;
  bit          cbus_discard;
  bit          cbus_first;
  int          cbus_tunnel;
  logic [7:0]  cbus_bytes [$];

  initial begin
    for (int t = 0; t < tunnel_count; t++) begin
      ctx_word[t] = '0;
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      containers_seen[l] = 0;
      credits_total[l] = 0;
    end
    committed_total = 0;
    reset_state();
  end

  // Context fields
  function automatic int ctx_link(int t);
    return int'(ctx_word[t][3:2]);
  endfunction

  function automatic logic [1:0] ctx_class(int t);
    return ctx_word[t][1:0];
  endfunction

  function automatic logic [3:0] ctx_epoch(int t);
    return ctx_word[t][8:5];
  endfunction

  function automatic int ctx_reserve(int t);
    return int'(ctx_word[t][17:9]);
  endfunction

  // Clear what a core reset clears; contexts stay
  function automatic void reset_state();
    for (int t = 0; t < tunnel_count; t++) begin
      loaded[t] = 0;
      enabled[t] = 0;
      released[t] = '0;
      expected[t] = '0;
      ds_sent[t] = '0;
      accepted[t] = 0;
      dropped[t] = 0;
      aborted[t] = 0;
      open_packet[t] = 0;
      open_fragments[t] = 0;
      clearing[t] = 0;
      counts_unknown[t] = 0;
      maybe_dropped[t] = 0;
      held_beats[t].delete();
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      crc_errors[l] = 0;
      drops[l] = 0;
      aborts[l] = 0;
      credits[l] = 0;
      crc_slack[l] = 0;
      drop_slack[l] = 0;
      credit_slack[l] = 0;
      frame_count[l] = 0;
      frame_uncertain[l] = 0;
      open_count[l] = 0;
    end
    ds_drops = 0;
    enabled_bits = '0;
    control = {REFRESH_RESET, IDLE_TIMEOUT_RESET};
    pool = '0;
    since_reset = 0;
    eth_active = 0;
    eth_bytes.delete();
    cbus_active = 0;
    cbus_bytes.delete();
  endfunction

  // Software view: called once the block has acknowledged an access without error
  function automatic void context_written(int t, logic [31:0] word0);
    ctx_word[t] = word0;
    loaded[t] = 1;
    released[t] = '0;
    expected[t] = '0;
    ds_sent[t] = '0;
    accepted[t] = 0;
    dropped[t] = 0;
    aborted[t] = 0;
    counts_unknown[t] = 0;
  endfunction

  // An enable write that clears bits has started at the pins. The block takes
  // the clear at some cycle before reg_ack rises, and the interface leaves its
  // order against a container header free, so a fragment that continues an
  // open video packet of such a tunnel is delivered or dropped at the block's
  // choice until the write is acknowledged. The scoreboard settles which.
  function automatic void enable_clear_started(int half, logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      int t;
      t = 32 * half + i;
      clearing[t] = enabled[t] && !value[i];
    end
  endfunction

  // The block dropped containers that the model took as optional. Such a drop
  // may or may not reach the tunnel's counts, which the next context write
  // clears anyway. A dropped last fragment leaves the packet to the clear's
  // abort.
  function automatic void optional_dropped(int t, int containers, bit closed);
    drops[ctx_link(t)] += containers;
    if (!closed) begin
      aborts[ctx_link(t)]++;
    end
  endfunction

  function automatic void enable_written(int half, logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      int t;
      t = 32 * half + i;
      clearing[t] = 0;
      if (value[i]) begin
        if (loaded[t]) begin
          enabled[t] = 1;
        end
      end else if (enabled[t]) begin
        enabled[t] = 0;
        loaded[t] = 0;
        // Clearing an enable aborts the tunnel's open packet
        if (open_packet[t]) begin
          abort_packet(t);
        end
      end
      enabled_bits[t] = enabled[t];
    end
  endfunction

  function automatic logic [31:0] enable_word(int half);
    return enabled_bits[32 * half +: 32];
  endfunction

  function automatic void control_written(logic [31:0] value);
    control = value;
  endfunction

  function automatic void pool_written(logic [31:0] value);
    pool = value;
  endfunction

  // A write to a RW1C counter
  function automatic void counter_cleared(logic [11:0] address);
    if (address == 12'h060) begin
      ds_drops = 0;
    end else if (address >= 12'h020 && address < 12'h060) begin
      int l;
      l = int'((address - 12'h020) >> 4);
      case (address[3:2])
        2'd0: begin crc_errors[l] = 0; crc_slack[l] = 0; end
        2'd1: begin drops[l] = 0; drop_slack[l] = 0; end
        2'd2: aborts[l] = 0;
        default: begin credits[l] = 0; credit_slack[l] = 0; end
      endcase
    end
  endfunction

  function automatic logic [31:0] status_flags();
    int sum;
    bit reserve_error;
    sum = 0;
    reserve_error = 0;
    for (int t = 0; t < tunnel_count; t++) begin
      if (enabled[t]) begin
        sum += ctx_reserve(t);
        if (ctx_class(t) == CLASS_ETH && ctx_reserve(t) < ETH_MIN_LIMIT) begin
          reserve_error = 1;
        end
        if (ctx_class(t) == CLASS_CBUS && ctx_reserve(t) < CBUS_MIN_LIMIT) begin
          reserve_error = 1;
        end
      end
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      sum += int'(pool[8 * l +: 8]);
    end
    return {30'd0, reserve_error, sum > SLOT_BOUND};
  endfunction

  // Test hint: the open packet of a tunnel has surely met its idle timeout
  function automatic void idle_expired(int t);
    if (open_packet[t]) begin
      abort_packet(t);
    end
  endfunction

  // Expected beats of one committed container
  function automatic void container_beats(int t, container_t c, bit optional, output beat_t beats [$]);
    int adapter;
    int width;
    int length;
    int count;
    logic last;
    adapter = ctx_adapter(ctx_word[t]);
    width = (adapter <= int'(ADP_VID1)) ? 8 : ((adapter == int'(ADP_ETH)) ? 4 : 2);
    length = int'(hdr_length(c[0]));
    last = hdr_last(c[0]);
    count = (length + width - 1) / width;
    if (count == 0 && last) begin
      count = 1;
    end
    beats.delete();
    for (int b = 0; b < count; b++) begin
      beat_t e;
      e = '0;
      for (int k = 0; k < width; k++) begin
        if (b * width + k < length) begin
          e.data[8 * k +: 8] = payload_byte(c, b * width + k);
          e.keep[k] = 1'b1;
        end
      end
      e.last = last && (b == count - 1);
      e.boundary = (b == count - 1);
      e.optional = optional;
      beats.push_back(e);
    end
  endfunction

  function automatic void abort_packet(int t);
    int l;
    l = ctx_link(t);
    aborts[l]++;
    aborted[t]++;
    if (ctx_class(t) == CLASS_VIDEO) begin
      beat_t e;
      e = '0;
      e.close = 1'b1;
      e.boundary = 1'b1;
      tas_tb.scoreboard.expect_beat(ctx_adapter(ctx_word[t]), t, e);
    end else begin
      held_beats[t].delete();
    end
    open_packet[t] = 0;
    open_fragments[t] = 0;
    open_count[l]--;
  endfunction

  function automatic void drop_credited(int l, int t);
    drops[l]++;
    dropped[t]++;
    released[t]++;
  endfunction

  function automatic void commit(int t, container_t c, bit optional = 0);
    beat_t beats [$];
    int adapter;
    bit fills_reserve;
    // A store-and-forward fragment that fills the reserve is freed with its packet and is not counted as accepted
    fills_reserve = ctx_class(t) != CLASS_VIDEO && !hdr_last(c[0]) && open_fragments[t] + 1 >= ctx_reserve(t);
    if (!fills_reserve) begin
      accepted[t]++;
      committed_total++;
    end
    // Every committed container is released once it leaves or its packet is freed
    released[t]++;
    open_fragments[t]++;
    adapter = ctx_adapter(ctx_word[t]);
    container_beats(t, c, optional, beats);
    if (ctx_class(t) == CLASS_VIDEO) begin
      foreach (beats[i]) begin
        tas_tb.scoreboard.expect_beat(adapter, t, beats[i]);
      end
      if (hdr_last(c[0])) begin
        open_packet[t] = 0;
        open_count[ctx_link(t)]--;
      end
    end else begin
      foreach (beats[i]) begin
        held_beats[t].push_back(beats[i]);
      end
      if (hdr_last(c[0])) begin
        while (held_beats[t].size() > 0) begin
          tas_tb.scoreboard.expect_beat(adapter, t, held_beats[t].pop_front());
        end
        open_packet[t] = 0;
        open_count[ctx_link(t)]--;
      end else if (open_fragments[t] >= ctx_reserve(t)) begin
        abort_packet(t);
      end
    end
  endfunction

  function automatic void take_record(int l, logic [31:0] record);
    int t;
    logic [9:0] gap;
    t = int'(record[30:25]);
    if (!enabled[t] || ctx_link(t) != l || record[24:21] != ctx_epoch(t)) begin
      return;
    end
    gap = record[19:10] - expected[t];
    if (gap != 0) begin
      released[t] += gap;
      expected[t] = record[19:10];
      if (open_packet[t]) begin
        abort_packet(t);
      end
    end
  endfunction

  function automatic void process_container(int l, container_t c, bit framing_error, bit uncertain);
    logic [31:0] header;
    int t;
    logic [9:0] gap;
    header = c[0];
    containers_seen[l]++;
    if (framing_error || !crc_good(c) || hdr_length(header) > 6'd52) begin
      if (uncertain) crc_slack[l]++;
      else crc_errors[l]++;
      return;
    end
    if (hdr_class(header) == CLASS_CREDIT) begin
      credits_total[l]++;
      if (uncertain) begin
        credit_slack[l]++;
        return;
      end
      credits[l]++;
      for (int r = 0; r < record_count; r++) begin
        if (c[2 + r][31]) begin
          take_record(l, c[2 + r]);
        end
      end
      return;
    end
    t = int'(hdr_tunnel(header));

    // A video packet of one container that meets its tunnel's enable clear
    // around its lookup is delivered or dropped, and the test settles which
    if (maybe_dropped[t] && ctx_class(t) == CLASS_VIDEO && hdr_class(header) == CLASS_VIDEO && hdr_first(header) &&
        hdr_last(header) && ctx_link(t) == l && hdr_epoch(header) == ctx_epoch(t)) begin
      counts_unknown[t] = 1;
      expected[t] = hdr_sequence(header) + 10'd1;
      open_packet[t] = 1;
      open_fragments[t] = 0;
      open_count[l]++;
      commit(t, c, 1);
      return;
    end

    if (!enabled[t] || ctx_link(t) != l || hdr_epoch(header) != ctx_epoch(t)) begin
      if (uncertain) drop_slack[l]++;
      else drops[l]++;
      return;
    end

    // Sequence check
    gap = hdr_sequence(header) - expected[t];
    expected[t] = hdr_sequence(header) + 10'd1;
    if (gap != 0) begin
      released[t] += gap;
      if (open_packet[t]) begin
        abort_packet(t);
      end
    end

    // A first fragment aborts the open packet whatever its own outcome
    if (hdr_first(header) && open_packet[t]) begin
      abort_packet(t);
    end

    // A dropped fragment that is not first ends its open packet, as a sequence gap would
    if (hdr_class(header) != ctx_class(t)) begin
      if (!hdr_first(header) && open_packet[t]) begin
        abort_packet(t);
      end
      drop_credited(l, t);
      return;
    end
    if (hdr_first(header)) begin
      if (!hdr_last(header) && open_count[l] >= OPEN_ENTRIES) begin
        // A packet of one container takes no entry
        drop_credited(l, t);
        return;
      end
      open_packet[t] = 1;
      open_fragments[t] = 0;
      open_count[l]++;
    end else if (!open_packet[t]) begin
      drop_credited(l, t);
      return;
    end else if (clearing[t] && ctx_class(t) == CLASS_VIDEO) begin
      counts_unknown[t] = 1;
      commit(t, c, 1);
      return;
    end
    commit(t, c);
  endfunction

  // Downstream packets
  function automatic void emit_downstream(int t, bit first, bit last, ref logic [7:0] bytes [$]);
    payload_t payload;
    container_t c;
    payload = '0;
    foreach (bytes[j]) begin
      payload[j] = bytes[j];
    end
    c = build_container(header_word(ctx_class(t), 6'(t), first, last, 6'(bytes.size()), ctx_epoch(t),
                                    ds_sent[t]), payload);
    ds_sent[t]++;
    tas_tb.scoreboard.expect_downstream(ctx_link(t), c);
    bytes.delete();
  endfunction

  function automatic void eth_beat();
    if (!eth_active) begin
      eth_active = 1;
      eth_first = 1;
      eth_tunnel = int'(eth_in_tdest);
      eth_discard = !enabled[eth_tunnel] || ctx_class(eth_tunnel) != CLASS_ETH;
      if (eth_discard) begin
        ds_drops++;
      end
    end
    if (!eth_discard) begin
      for (int k = 0; k < 4; k++) begin
        if (eth_in_tkeep[k]) begin
          eth_bytes.push_back(eth_in_tdata[8 * k +: 8]);
        end
      end
      if (eth_in_tlast || eth_bytes.size() >= PAYLOAD_BYTES) begin
        emit_downstream(eth_tunnel, eth_first, eth_in_tlast, eth_bytes);
        eth_first = 0;
      end
    end
    if (eth_in_tlast) begin
      eth_active = 0;
    end
  endfunction

  function automatic void cbus_beat();
    if (!cbus_active) begin
      cbus_active = 1;
      cbus_first = 1;
      cbus_tunnel = int'(cbus_in_tunnel);
      cbus_discard = !enabled[cbus_tunnel] || ctx_class(cbus_tunnel) != CLASS_CBUS;
      if (cbus_discard) begin
        ds_drops++;
      end
    end
    if (!cbus_discard) begin
      cbus_bytes.push_back(cbus_in_data[7:0]);
      cbus_bytes.push_back(cbus_in_data[15:8]);
      if (cbus_in_last || cbus_bytes.size() >= PAYLOAD_BYTES) begin
        emit_downstream(cbus_tunnel, cbus_first, cbus_in_last, cbus_bytes);
        cbus_first = 0;
      end
    end
    if (cbus_in_last) begin
      cbus_active = 0;
    end
  endfunction

  // Follow the pins
  always @(negedge core_rst_n) begin
    reset_state();
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      since_reset = 0;
    end else begin
      if (since_reset < 1000) begin
        since_reset++;
      end
      for (int l = 0; l < link_count; l++) begin
        if (rx_valid[l]) begin
          if (rx_sof[l]) begin
            if (frame_count[l] != 0) begin
              process_container(l, frame[l], 1'b1, frame_uncertain[l]);
            end
            frame[l] = '0;
            frame[l][0] = rx_data[l];
            frame_count[l] = 1;
            frame_uncertain[l] = since_reset <= RESET_WINDOW;
          end else if (frame_count[l] != 0) begin
            frame[l][frame_count[l]] = rx_data[l];
            frame_count[l]++;
          end
          if (frame_count[l] == CONTAINER_WORDS) begin
            process_container(l, frame[l], 1'b0, frame_uncertain[l]);
            frame_count[l] = 0;
          end
        end
      end
      if (eth_in_tvalid && eth_in_tready) begin
        eth_beat();
      end
      if (cbus_in_valid && cbus_in_ready) begin
        cbus_beat();
      end
    end
  end

endmodule
