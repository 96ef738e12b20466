// Far-end link model

module tas_far_end
  import tas_pkg::*;
  import tas_tb_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [1:0]  link,

  output logic [31:0] rx_data,
  output logic        rx_valid,
  output logic        rx_sof,

  input  logic [7:0]  tx_data,
  input  logic        tx_valid,
  input  logic        tx_sof
);

  // PHY latency each way and the far end's own CRC check, in core cycles
  localparam int PHY_LATENCY = 8;
  localparam int CHECK_LATENCY = 4;
  // Settling time after a membership change before records are checked
  localparam int MEMBER_SETTLE = 256;

  typedef struct packed {
    longint     due;
    container_t c;
  } arrival_t;

  typedef struct packed {
    logic [5:0]  tunnel;
    logic [15:0] bytes;
    logic [63:0] corrupt;
  } request_t;

  // Tunnel and record loops take their bound from a variable, so that the
  // simulator build keeps them as loops instead of unrolling them into the caller
  int tunnel_count = NUM_TUNNELS;
  int record_count = RECORDS_PER_CONTAINER;

  // Tunnels of this link, as software set them up
  bit          configured [NUM_TUNNELS];
  logic [1:0]  kind [NUM_TUNNELS];
  int          reserve [NUM_TUNNELS];
  int          ds_limit [NUM_TUNNELS];
  longint      member_since [NUM_TUNNELS];
  longint      member_until [NUM_TUNNELS];
  int          pool;

  // Behaviour set by the test
  int          credit_period;
  int          phy_delay;
  int          error_rate;
  int          corrupt_data [NUM_TUNNELS];
  int          corrupt_rx_credit_at;
  bit          hold [NUM_TUNNELS];
  bit          hold_all;
  bit          raw_mode;
  int          raw_error_rate;
  int          refresh_limit;
  bit          measure;
  bit          vary_lengths;
  bit          strict_sent;
  int          gap_low;
  int          gap_high;
  int          pause_at_word;

  // Credit state per tunnel
  bit          known [NUM_TUNNELS];
  int          known_count;
  logic [3:0]  epoch [NUM_TUNNELS];
  logic [9:0]  up_sent [NUM_TUNNELS];
  logic [9:0]  up_released [NUM_TUNNELS];
  logic [9:0]  ds_expected [NUM_TUNNELS];
  logic [9:0]  ds_released [NUM_TUNNELS];
  logic [9:0]  ds_reported [NUM_TUNNELS];
  logic [9:0]  block_ds_sent [NUM_TUNNELS];
  longint      last_record [NUM_TUNNELS];
  longint      record_left [NUM_TUNNELS];
  logic [3:0]  record_left_epoch [NUM_TUNNELS];
  int unsigned ds_received [NUM_TUNNELS];
  // Epochs of each tunnel of which a valid record has come from the block on
  // this link since the tunnel was last enabled in that epoch
  logic [15:0] record_epochs [NUM_TUNNELS];

  fragment_t   fragments [NUM_TUNNELS][$];
  request_t    requests [$];
  int          requested [NUM_TUNNELS];
  container_t  inject_queue [$];
  int          inject_words [$];
  int          inject_gap [$];
  arrival_t    arrivals [$];

  // Transmit state; a container cut short ends after tx_limit words
  container_t  tx_container;
  int          tx_index;
  int          tx_limit;
  logic [33:0] pipe [16];
  int          round_robin;
  int          credit_rotation;
  longint      next_credit;
  int          gap_now;
  longint      next_data;

  // Receive state
  logic [7:0]  rx_bytes [64];
  int          rx_count;
  bit          rx_cut;
  int          rx_credit_count;
  longint      last_block_credit;
  longint      last_block_data;
  longint      last_applied_credit;

  // Statistics
  longint      starts [$];
  int          rx_kinds [$];
  longint      rx_kind_time [$];
  int unsigned data_sent;
  int unsigned data_sent_tunnel [NUM_TUNNELS];
  int unsigned credit_sent;
  int unsigned corrupted_sent;
  int unsigned block_credits_seen;
  int unsigned block_data_seen;
  int unsigned stale_downstream;
  int unsigned late_downstream;
  int unsigned recovered_downstream;
  int unsigned adoptions;

  string name;

  initial begin
    for (int t = 0; t < tunnel_count; t++) begin
      configured[t] = 0;
      kind[t] = CLASS_VIDEO;
      reserve[t] = 0;
      ds_limit[t] = 0;
      member_since[t] = -1;
      member_until[t] = -1;
      corrupt_data[t] = 0;
      hold[t] = 0;
      requested[t] = 0;
      record_epochs[t] = '0;
      forget(t);
    end
    known_count = 0;
    pool = 0;
    credit_period = 256;
    phy_delay = PHY_LATENCY;
    error_rate = 0;
    corrupt_rx_credit_at = 0;
    hold_all = 0;
    raw_mode = 0;
    raw_error_rate = 10;
    refresh_limit = 0;
    measure = 0;
    vary_lengths = 0;
    strict_sent = 0;
    gap_low = 0;
    gap_high = 0;
    gap_now = 0;
    pause_at_word = -1;
    next_data = 0;
    tx_index = CONTAINER_WORDS;
    tx_limit = CONTAINER_WORDS;
    for (int i = 0; i < 16; i++) begin
      pipe[i] = '0;
    end
    round_robin = 0;
    credit_rotation = 0;
    next_credit = 0;
    rx_count = 0;
    rx_cut = 0;
    rx_credit_count = 0;
    last_block_credit = -1;
    last_block_data = -1;
    last_applied_credit = -1;
    data_sent = 0;
    credit_sent = 0;
    corrupted_sent = 0;
    block_credits_seen = 0;
    block_data_seen = 0;
    stale_downstream = 0;
    late_downstream = 0;
    recovered_downstream = 0;
    adoptions = 0;
    rx_data = '0;
    rx_valid = 0;
    rx_sof = 0;
    name = "";
  end

  function automatic string label();
    return $sformatf("far end %0d", link);
  endfunction

  // Set-up by the test
  function automatic void configure(int t, logic [1:0] tunnel_kind, int tunnel_reserve, int tunnel_ds_limit);
    configured[t] = 1;
    kind[t] = tunnel_kind;
    reserve[t] = tunnel_reserve;
    ds_limit[t] = tunnel_ds_limit;
  endfunction

  function automatic void set_member(int t, bit on);
    if (on) begin
      member_since[t] = tas_tb.cycle;
      member_until[t] = -1;
    end else if (member_since[t] >= 0) begin
      member_since[t] = -1;
      member_until[t] = tas_tb.cycle;
    end
    last_block_credit = -1;
  endfunction

  // Measure the refresh interval from a change of CONTROL.refresh
  function automatic void set_refresh_limit(int limit);
    if (limit != refresh_limit && last_block_credit >= 0) begin
      last_block_credit = tas_tb.cycle;
    end
    refresh_limit = limit;
  endfunction

  // Drop what the far end knows of a tunnel's credit
  function automatic void forget(int t);
    if (known[t]) known_count--;
    known[t] = 0;
    epoch[t] = '0;
    up_sent[t] = '0;
    up_released[t] = '0;
    ds_expected[t] = '0;
    ds_released[t] = '0;
    ds_reported[t] = '0;
    block_ds_sent[t] = '0;
    last_record[t] = -1;
    record_left[t] = -1;
    record_left_epoch[t] = '0;
    data_sent_tunnel[t] = 0;
    ds_received[t] = 0;
  endfunction

  // Packets are cut into fragments inside this model's own process, which
  // keeps the callers' code small
  function automatic void queue_packet(int t, int bytes);
    request_t r;
    r.tunnel = 6'(t);
    r.bytes = 16'(bytes);
    r.corrupt = '0;
    requests.push_back(r);
    requested[t] += bytes == 0 ? 1 : (bytes + PAYLOAD_BYTES - 1) / PAYLOAD_BYTES;
  endfunction

  // Send one fragment of the packet last queued on a tunnel with a bad CRC
  function automatic void corrupt_fragment(int t, int index);
    for (int i = requests.size() - 1; i >= 0; i--) begin
      if (int'(requests[i].tunnel) == t) begin
        requests[i].corrupt[index] = 1'b1;
        return;
      end
    end
  endfunction

  // Cut a packet into fragments of 52 bytes and a shorter last one
  function automatic void expand(request_t r);
    int left;
    int t;
    int index;
    bit first;
    t = int'(r.tunnel);
    left = int'(r.bytes);
    first = 1;
    index = 0;
    requested[t] -= left == 0 ? 1 : (left + PAYLOAD_BYTES - 1) / PAYLOAD_BYTES;
    do begin
      fragment_t f;
      int length;
      length = left > PAYLOAD_BYTES ? PAYLOAD_BYTES : left;
      if (vary_lengths && kind[t] == CLASS_VIDEO && left > PAYLOAD_BYTES) begin
        length = $urandom_range(PAYLOAD_BYTES, 0);
      end
      f.tunnel = 6'(t);
      f.first = first;
      f.length = 6'(length);
      left -= length;
      f.last = left == 0;
      f.corrupt = index < 64 ? r.corrupt[index] : 1'b0;
      f.payload = random_payload();
      fragments[t].push_back(f);
      first = 0;
      index++;
    end while (left > 0);
  endfunction

  // Keep only the packets already started
  function automatic void finish_packets();
    requests.delete();
    for (int t = 0; t < tunnel_count; t++) begin
      requested[t] = 0;
      for (int i = 0; i < fragments[t].size(); i++) begin
        if (fragments[t][i].first) begin
          while (fragments[t].size() > i) begin
            void'(fragments[t].pop_back());
          end
          break;
        end
      end
    end
  endfunction

  function automatic void drop_queued(int t);
    request_t kept [$];
    fragments[t].delete();
    foreach (requests[i]) begin
      if (int'(requests[i].tunnel) != t) kept.push_back(requests[i]);
    end
    requests = kept;
    requested[t] = 0;
  endfunction

  function automatic int queued(int t);
    return fragments[t].size() + requested[t];
  endfunction

  function automatic int queued_all();
    int count;
    count = 0;
    for (int t = 0; t < tunnel_count; t++) begin
      count += fragments[t].size() + requested[t];
    end
    return count;
  endfunction

  function automatic void inject(container_t c);
    inject_part(c, CONTAINER_WORDS, 0);
  endfunction

  // Send only the first words of a container, after a number of idle cycles.
  // The next container's sof then cuts it short at the block's pins.
  function automatic void inject_part(container_t c, int words, int gap);
    inject_queue.push_back(c);
    inject_words.push_back(words);
    inject_gap.push_back(gap);
  endfunction

  // The tunnel has been enabled in an epoch: no record of that epoch has come yet
  function automatic void epoch_enabled(int t, logic [3:0] tunnel_epoch);
    record_epochs[t][tunnel_epoch] = 1'b0;
  endfunction

  function automatic int outstanding(int t);
    return int'(up_sent[t] - up_released[t]);
  endfunction

  // Pool slots that video tunnels hold beyond their reserves
  function automatic int pool_used();
    int used;
    used = 0;
    for (int u = 0; u < tunnel_count; u++) begin
      if (configured[u] && known[u] && kind[u] == CLASS_VIDEO && outstanding(u) > reserve[u]) begin
        used += outstanding(u) - reserve[u];
      end
    end
    return used;
  endfunction

  // Credit rules of the far end
  function automatic bit has_credit(int t, int used);
    if (outstanding(t) < reserve[t]) begin
      return 1;
    end
    if (kind[t] != CLASS_VIDEO) begin
      return 0;
    end
    return used < pool;
  endfunction

  // Every tunnel back at its full credit, and downstream counts in step
  function automatic bit settled();
    for (int t = 0; t < tunnel_count; t++) begin
      if (configured[t] && known[t]) begin
        if (up_sent[t] != up_released[t]) return 0;
      end
    end
    return tx_index >= tx_limit && inject_queue.size() == 0;
  endfunction

  // The block's records must report every downstream container it sent
  // True once a credit container that the block sent after its last data
  // container has passed the far end's check
  function automatic bit records_current();
    return last_applied_credit > last_block_data || !any_known();
  endfunction

  function automatic void check_downstream_counts();
    if (!records_current()) begin
      tas_tb.fail($sformatf("%s: no credit container from the block since its last data container at cycle %0d",
                            label(), last_block_data));
      return;
    end
    for (int t = 0; t < tunnel_count; t++) begin
      if (configured[t] && known[t] && ds_expected[t] != block_ds_sent[t]) begin
        tas_tb.fail($sformatf("%s: tunnel %0d downstream: block's last record (cycle %0d) says %0d sent, %0d arrived",
                              label(), t, last_record[t], block_ds_sent[t], ds_expected[t]));
      end
    end
  endfunction

  function automatic void summary();
    $display("%s: %0d data and %0d credit containers sent, %0d corrupted; from the block %0d credit and %0d data containers, %0d stale, %0d late, %0d recovered by records, %0d epochs adopted",
             label(), data_sent, credit_sent, corrupted_sent, block_credits_seen, block_data_seen, stale_downstream,
             late_downstream, recovered_downstream, adoptions);
  endfunction

  function automatic void report_unsettled();
    for (int t = 0; t < tunnel_count; t++) begin
      if (configured[t] && known[t]) begin
        if (up_sent[t] != up_released[t]) begin
          tas_tb.fail($sformatf("%s: tunnel %0d credit not back: sent %0d, released by the block %0d, reserve %0d",
                                label(), t, up_sent[t], up_released[t], reserve[t]));
        end
      end
    end
  endfunction

  // Build the far end's own credit container
  function automatic container_t credit_container();
    payload_t payload;
    int count;
    int start;
    payload = '0;
    count = 0;
    start = credit_rotation;
    for (int i = 1; i <= NUM_TUNNELS && count < RECORDS_PER_CONTAINER; i++) begin
      int t;
      t = (start + i) % NUM_TUNNELS;
      if (configured[t] && known[t]) begin
        logic [31:0] record;
        record = record_word(6'(t), epoch[t], up_sent[t], ds_released[t]);
        payload[4 * count + 0] = record[7:0];
        payload[4 * count + 1] = record[15:8];
        payload[4 * count + 2] = record[23:16];
        payload[4 * count + 3] = record[31:24];
        ds_reported[t] = ds_released[t];
        credit_rotation = t;
        count++;
      end
    end
    return build_container(header_word(CLASS_CREDIT, 6'd0, 1'b0, 1'b0, 6'd52, 4'd0, 10'd0), payload);
  endfunction

  // Only configured tunnels adopt a record, so a count of the known ones
  // answers this without a scan every idle cycle
  function automatic bit any_known();
    return known_count > 0;
  endfunction

  // Unconfigured traffic: any tunnel, class, epoch and sequence
  function automatic container_t raw_container();
    payload_t payload;
    container_t c;
    logic [1:0] raw_kind;
    raw_kind = 2'($urandom);
    payload = random_payload();
    if (raw_kind == CLASS_CREDIT) begin
      c = build_container(header_word(CLASS_CREDIT, 6'd0, 1'b0, 1'b0, 6'd52, 4'd0, 10'd0), payload);
    end else begin
      c = build_container(header_word(raw_kind, 6'($urandom), 1'($urandom), 1'($urandom),
                                      6'($urandom_range(PAYLOAD_BYTES, 0)), 4'($urandom), 10'($urandom)),
                          payload);
    end
    if (raw_error_rate > 0 && $urandom_range(raw_error_rate - 1, 0) == 0) begin
      c[1][0] = ~c[1][0];
    end
    return c;
  endfunction

  // Pick the next container at a boundary
  function automatic void choose();
    int used;
    tx_index = CONTAINER_WORDS;
    tx_limit = CONTAINER_WORDS;
    if (inject_queue.size() > 0) begin
      if (inject_gap[0] > 0) begin
        inject_gap[0]--;
        return;
      end
      tx_container = inject_queue.pop_front();
      tx_limit = inject_words.pop_front();
      void'(inject_gap.pop_front());
      tx_index = 0;
      return;
    end
    if (raw_mode) begin
      if (core_rst_n) begin
        tx_container = raw_container();
        tx_index = 0;
      end
      return;
    end
    if (credit_period > 0 && tas_tb.cycle >= next_credit && any_known()) begin
      tx_container = credit_container();
      tx_index = 0;
      credit_sent++;
      next_credit = tas_tb.cycle + credit_period;
      return;
    end
    if (hold_all || known_count == 0 || queued_all() == 0 || tas_tb.cycle < next_data) begin
      return;
    end
    // Sum the pool once a pass, not once a waiting tunnel, because a link
    // held without credit comes here every cycle
    used = pool_used();
    for (int i = 1; i <= tunnel_count; i++) begin
      int t;
      t = (round_robin + i) % NUM_TUNNELS;
      if (configured[t] && known[t] && !hold[t] && fragments[t].size() > 0 && has_credit(t, used)) begin
        fragment_t f;
        bit corrupt;
        f = fragments[t].pop_front();
        tx_container = build_container(header_word(kind[t], 6'(t), f.first, f.last, f.length, epoch[t], up_sent[t]),
                                       f.payload);
        corrupt = f.corrupt;
        if (corrupt_data[t] > 0) begin
          corrupt = 1;
          corrupt_data[t]--;
        end else if (error_rate > 0 && $urandom_range(error_rate - 1, 0) == 0) begin
          corrupt = 1;
        end
        if (corrupt) begin
          tx_container[1][0] = ~tx_container[1][0];
          corrupted_sent++;
        end
        up_sent[t]++;
        data_sent++;
        data_sent_tunnel[t]++;
        tx_index = 0;
        round_robin = t;
        // Space data container starts over a swept range of cycles
        if (gap_high > 0) begin
          next_data = tas_tb.cycle + gap_now;
          gap_now = gap_now >= gap_high || gap_now < gap_low ? gap_low : gap_now + 1;
        end
        return;
      end
    end
  endfunction

  // Adopt a new epoch from the block's record
  function automatic void adopt(int t, logic [31:0] record);
    if (!known[t]) known_count++;
    known[t] = 1;
    epoch[t] = record[24:21];
    up_sent[t] = record[9:0];
    up_released[t] = record[9:0];
    ds_expected[t] = record[19:10];
    ds_released[t] = record[19:10];
    ds_reported[t] = record[19:10];
    block_ds_sent[t] = record[19:10];
    ds_received[t] = 0;
    adoptions++;
    // Restart at a packet boundary
    while (fragments[t].size() > 0 && !fragments[t][0].first) begin
      void'(fragments[t].pop_front());
    end
  endfunction

  // Take a container from the block once the PHY and the CRC check have passed
  function automatic void apply(container_t c);
    if (hdr_class(c[0]) == CLASS_CREDIT) begin
      for (int r = 0; r < record_count; r++) begin
        logic [31:0] record;
        int t;
        logic [9:0] ahead;
        logic [9:0] gap;
        record = c[2 + r];
        if (!record[31]) continue;
        t = int'(record[30:25]);
        if (!configured[t]) continue;
        last_record[t] = tas_tb.cycle;
        if (!known[t] || epoch[t] != record[24:21]) begin
          adopt(t, record);
          continue;
        end
        ahead = record[9:0] - up_sent[t];
        if (ahead != 0 && ahead < 10'd512) begin
          tas_tb.fail($sformatf("%s: tunnel %0d released %0d is beyond the %0d containers sent (surplus credit)",
                                label(), t, record[9:0], up_sent[t]));
        end
        if (record[9:0] - up_released[t] >= 10'd512) begin
          tas_tb.fail($sformatf("%s: tunnel %0d released count went back from %0d to %0d", label(), t,
                                up_released[t], record[9:0]));
        end else begin
          up_released[t] = record[9:0];
        end
        if (record[19:10] - block_ds_sent[t] >= 10'd512) begin
          tas_tb.fail($sformatf("%s: tunnel %0d downstream sent count in the block's record went back from %0d to %0d",
                                label(), t, block_ds_sent[t], record[19:10]));
        end
        block_ds_sent[t] = record[19:10];
        gap = record[19:10] - ds_expected[t];
        if (gap != 0 && gap < 10'd512) begin
          ds_released[t] += gap;
          ds_expected[t] = record[19:10];
          recovered_downstream += int'(gap);
        end
      end
    end else begin
      int t;
      logic [9:0] distance;
      t = int'(hdr_tunnel(c[0]));
      distance = hdr_sequence(c[0]) - ds_expected[t];
      if (distance < 10'd512) begin
        ds_released[t] += distance + 10'd1;
        ds_expected[t] = hdr_sequence(c[0]) + 10'd1;
      end else begin
        late_downstream++;
      end
    end
  endfunction

  // Data containers of a tunnel and epoch that have left the block but are
  // still in the PHY or the far end's check
  function automatic int on_wire(int t, logic [3:0] tunnel_epoch);
    int count;
    count = 0;
    foreach (arrivals[i]) begin
      if (hdr_class(arrivals[i].c[0]) != CLASS_CREDIT && int'(hdr_tunnel(arrivals[i].c[0])) == t &&
          hdr_epoch(arrivals[i].c[0]) == tunnel_epoch) begin
        count++;
      end
    end
    return count;
  endfunction

  // Checks on one credit container from the block
  bit trace_downstream = $test$plusargs("trace_downstream");

  function automatic void check_block_credit(container_t c);
    int members;
    int present [NUM_TUNNELS];
    int previous;
    int descents;
    longint now;
    now = tas_tb.cycle;
    // First and last are not defined for a credit container
    if ({c[0][31:24], c[0][21:12], c[0][9:0]} != {CLASS_CREDIT, 6'd0, 6'd52, 4'd0, 10'd0}) begin
      tas_tb.fail($sformatf("%s: credit container header %h", label(), c[0]));
    end
    if (refresh_limit > 0 && last_block_credit >= 0 && now - last_block_credit > refresh_limit) begin
      tas_tb.fail($sformatf("%s: %0d cycles between credit containers, more than %0d", label(),
                            now - last_block_credit, refresh_limit));
    end
    last_block_credit = now;
    for (int t = 0; t < tunnel_count; t++) begin
      present[t] = 0;
    end
    previous = -1;
    descents = 0;
    for (int r = 0; r < record_count; r++) begin
      logic [31:0] record;
      int t;
      record = c[2 + r];
      if (!record[31]) begin
        if (record != 32'd0) begin
          tas_tb.fail($sformatf("%s: unused record %0d is %h, not 0", label(), r, record));
        end
        continue;
      end
      t = int'(record[30:25]);
      present[t]++;
      record_epochs[t][record[24:21]] = 1'b1;
      // The cycle in which the record's first byte left the block
      record_left[t] = now - 63 + 4 * (2 + r);
      record_left_epoch[t] = record[24:21];
      if (trace_downstream && kind[t] != CLASS_VIDEO) begin
        $display("[cycle %0d] pcs%0d_tx credit record: tunnel %0d epoch %0d sent %0d released %0d", now, link, t,
                 record[24:21], record[19:10], record[9:0]);
      end
      if (previous >= 0 && t <= previous) begin
        descents++;
      end
      previous = t;
      if (!configured[t]) begin
        tas_tb.fail($sformatf("%s: record for tunnel %0d, which belongs to another link", label(), t));
      end else if (member_since[t] < 0 && member_until[t] >= 0 && now - member_until[t] > MEMBER_SETTLE) begin
        tas_tb.fail($sformatf("%s: record for tunnel %0d, disabled %0d cycles ago", label(), t,
                              now - member_until[t]));
      end
      if (record[20] != 1'b0) begin
        tas_tb.fail($sformatf("%s: record %h has its reserved bit set", label(), record));
      end
      // Check that a record counts exactly the containers of its epoch that left the block before it
      if (strict_sent && configured[t] && known[t] && epoch[t] == record[24:21]) begin
        logic [9:0] ahead;
        ahead = record[19:10] - ds_expected[t] - 10'(on_wire(t, epoch[t]));
        if (ahead != 0) begin
          tas_tb.fail($sformatf("%s: tunnel %0d record counts %0d downstream containers sent, but %0d have arrived and %0d are on the wire",
                                label(), t, record[19:10], ds_expected[t], on_wire(t, epoch[t])));
        end
      end
    end
    if (descents > 1) begin
      tas_tb.fail($sformatf("%s: records are not in tunnel order", label()));
    end
    members = 0;
    for (int t = 0; t < tunnel_count; t++) begin
      if (member_since[t] >= 0) members++;
      if (present[t] > 1) begin
        tas_tb.fail($sformatf("%s: tunnel %0d appears %0d times in one credit container", label(), t, present[t]));
      end
    end
    if (members <= RECORDS_PER_CONTAINER) begin
      for (int t = 0; t < tunnel_count; t++) begin
        if (member_since[t] >= 0 && now - member_since[t] > MEMBER_SETTLE && present[t] == 0) begin
          tas_tb.fail($sformatf("%s: enabled tunnel %0d missing from a credit container", label(), t));
        end
      end
    end
  endfunction

  // Checks on one downstream data container from the block
  function automatic void receive_data(container_t c);
    int t;
    logic [9:0] in_flight;
    t = int'(hdr_tunnel(c[0]));
    if (!configured[t]) begin
      tas_tb.fail($sformatf("%s: data container for tunnel %0d of another link, header %h", label(), t, c[0]));
      return;
    end
    if (hdr_class(c[0]) != kind[t]) begin
      tas_tb.fail($sformatf("%s: tunnel %0d container of class %0d", label(), t, hdr_class(c[0])));
    end
    // The far end adopts an epoch only from a record, so a data container of an
    // epoch must follow a record of that epoch on the link
    if (!record_epochs[t][hdr_epoch(c[0])]) begin
      tas_tb.fail($sformatf("%s: pcs%0d_tx sent a data container of tunnel %0d in epoch %0d (sequence %0d) before any record of the tunnel in that epoch",
                            label(), link, t, hdr_epoch(c[0]), hdr_sequence(c[0])));
    end
    if (!known[t] || hdr_epoch(c[0]) != epoch[t]) begin
      stale_downstream++;
      tas_tb.scoreboard.downstream_removed(int'(link), c);
      return;
    end
    in_flight = hdr_sequence(c[0]) + 10'd1 - ds_reported[t];
    if (in_flight > 10'(ds_limit[t]) && in_flight < 10'd512) begin
      tas_tb.fail($sformatf("%s: tunnel %0d sequence %0d is beyond the downstream limit %0d (released %0d)",
                            label(), t, hdr_sequence(c[0]), ds_limit[t], ds_reported[t]));
    end
    ds_received[t]++;
    tas_tb.scoreboard.observe_downstream(int'(link), c);
  endfunction

  function automatic void receive_container();
    container_t c;
    bit is_credit;
    for (int w = 0; w < CONTAINER_WORDS; w++) begin
      c[w] = {rx_bytes[4 * w + 3], rx_bytes[4 * w + 2], rx_bytes[4 * w + 1], rx_bytes[4 * w]};
    end
    is_credit = hdr_class(c[0]) == CLASS_CREDIT;
    rx_kinds.push_back(is_credit ? 1 : 0);
    rx_kind_time.push_back(tas_tb.cycle);
    if (!crc_good(c)) begin
      tas_tb.fail($sformatf("%s: container from the block with a bad CRC, header %h", label(), c[0]));
      return;
    end
    if (is_credit) begin
      block_credits_seen++;
      rx_credit_count++;
      check_block_credit(c);
      if (rx_credit_count == corrupt_rx_credit_at) begin
        return;
      end
    end else begin
      block_data_seen++;
      last_block_data = tas_tb.cycle;
      receive_data(c);
    end
    arrivals.push_back('{due: tas_tb.cycle + PHY_LATENCY + CHECK_LATENCY, c: c});
  endfunction

  // One core cycle
  always @(posedge clk) begin
    logic [33:0] word;
    logic [33:0] out;

    // Cut queued packets
    while (requests.size() > 0) begin
      expand(requests.pop_front());
    end

    // Finish containers whose check is done
    while (arrivals.size() > 0 && arrivals[0].due <= tas_tb.cycle) begin
      arrival_t arrival;
      arrival = arrivals.pop_front();
      if (hdr_class(arrival.c[0]) == CLASS_CREDIT) begin
        last_applied_credit = arrival.due - PHY_LATENCY - CHECK_LATENCY;
      end
      apply(arrival.c);
    end

    // Bytes from the block
    if (!core_rst_n) begin
      if (tx_valid && tas_tb.reset_seen) begin
        tas_tb.fail($sformatf("%s: pcs%0d_tx_valid high during core reset", label(), link));
      end
      if (rx_count != 0) begin
        rx_cut = 1;
      end
      rx_count = 0;
    end else if (tx_valid) begin
      if (tx_sof) begin
        if (rx_count != 0) begin
          tas_tb.fail($sformatf("%s: container cut short after %0d bytes", label(), rx_count));
        end
        rx_count = 0;
        rx_cut = 0;
      end
      if (rx_count == 0 && !tx_sof) begin
        if (!rx_cut) begin
          tas_tb.fail($sformatf("%s: byte outside a container", label()));
        end
      end else begin
        rx_bytes[rx_count] = tx_data;
        rx_count++;
        if (rx_count == 64) begin
          receive_container();
          rx_count = 0;
        end
      end
    end else if (rx_count != 0) begin
      tas_tb.fail($sformatf("%s: pcs%0d_tx_valid fell after %0d bytes of a container", label(), link, rx_count));
      rx_count = 0;
    end

    // Words to the block; unconfigured traffic restarts with the block
    if (raw_mode && !core_rst_n) begin
      tx_index = CONTAINER_WORDS;
      tx_limit = CONTAINER_WORDS;
    end
    if (tx_index >= tx_limit) begin
      choose();
    end
    word = '0;
    if (tx_index < tx_limit && tx_index != pause_at_word) begin
      word = {1'b1, tx_index == 0, tx_container[tx_index]};
      tx_index++;
    end
    for (int i = 15; i > 0; i--) begin
      pipe[i] = pipe[i - 1];
    end
    pipe[0] = word;
    out = pipe[phy_delay];
    if (out[33] && out[32] && measure) begin
      starts.push_back(tas_tb.cycle + 1);
    end
    rx_valid <= out[33];
    rx_sof <= out[32];
    rx_data <= out[31:0];
  end

endmodule
