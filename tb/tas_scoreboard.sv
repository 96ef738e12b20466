// Tunnel adapter switch scoreboard

module tas_scoreboard
  import tas_pkg::*;
  import tas_tb_pkg::*;
();

  // Tunnel loops take their bound from a variable, so that Verilator keeps
  // them as loops instead of unrolling all 64 iterations into the caller
  int tunnel_count = NUM_TUNNELS;

  // Expected egress beats per adapter and tunnel, in order, and their
  // total, which the drains poll every cycle
  beat_t      egress_queue [NUM_ADAPTERS * NUM_TUNNELS][$];
  int         beats_pending;
  // Expected downstream containers per tunnel, with their link
  container_t downstream_queue [NUM_TUNNELS][$];
  int         downstream_link [NUM_TUNNELS][$];

  // Tunnel of the container or packet in progress on each adapter, -1 if none
  int          current_tunnel [NUM_ADAPTERS];
  int unsigned beats_seen [NUM_ADAPTERS];
  int unsigned aborted_closes [NUM_ADAPTERS];
  int unsigned downstream_seen;
  int unsigned downstream_stale;

  string adapter_name [NUM_ADAPTERS] = '{"vid0", "vid1", "eth_out", "cbus_out"};

  initial begin
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      current_tunnel[a] = -1;
      beats_seen[a] = 0;
      aborted_closes[a] = 0;
    end
    downstream_seen = 0;
    downstream_stale = 0;
    beats_pending = 0;
  end

  function automatic void expect_beat(int adapter, int t, beat_t b);
    egress_queue[adapter * NUM_TUNNELS + t].push_back(b);
    beats_pending++;
  endfunction

  function automatic void expect_downstream(int link, container_t c);
    int t;
    t = int'(hdr_tunnel(c[0]));
    if (trace_downstream) begin
      $display("[cycle %0d] model expects on pcs%0d_tx header %h", tas_tb.cycle, link, c[0]);
    end
    downstream_queue[t].push_back(c);
    downstream_link[t].push_back(link);
  endfunction

  // Forget every expectation; the block was reset
  function automatic void flush();
    for (int i = 0; i < NUM_ADAPTERS * NUM_TUNNELS; i++) begin
      egress_queue[i].delete();
    end
    beats_pending = 0;
    for (int t = 0; t < tunnel_count; t++) begin
      downstream_queue[t].delete();
      downstream_link[t].delete();
    end
    for (int a = 0; a < NUM_ADAPTERS; a++) begin
      current_tunnel[a] = -1;
    end
  endfunction

  function automatic int pending_beats();
    return beats_pending;
  endfunction

  // Forget the oldest expected container of a tunnel, which the block discarded
  function automatic void downstream_discarded(int t);
    if (downstream_queue[t].size() == 0) begin
      tas_tb.fail($sformatf("no downstream container of tunnel %0d is expected", t));
      return;
    end
    void'(downstream_queue[t].pop_front());
    void'(downstream_link[t].pop_front());
  endfunction

  function automatic int pending_downstream();
    int count;
    count = 0;
    for (int t = 0; t < tunnel_count; t++) begin
      count += downstream_queue[t].size();
    end
    return count;
  endfunction

  function automatic string beat_text(beat_t b);
    return $sformatf("data %h keep %b last %0d user %0d", b.data, b.keep, b.last, b.user);
  endfunction

  // Remove the optional beats at the head of a tunnel's queue and count their containers
  function automatic int pop_optional(int index);
    int containers;
    containers = 0;
    while (egress_queue[index].size() > 0 && egress_queue[index][0].optional) begin
      if (egress_queue[index][0].boundary) containers++;
      void'(egress_queue[index].pop_front());
      beats_pending--;
    end
    return containers;
  endfunction

  // Remove the optional containers at the head of a tunnel's queue, and the
  // close that follows them, once the block has closed the packet before them
  function automatic void skip_optional(int adapter, int t);
    int index;
    int containers;
    bit closed;
    index = adapter * NUM_TUNNELS + t;
    containers = pop_optional(index);
    closed = 0;
    if (egress_queue[index].size() > 0 && egress_queue[index][0].close) begin
      void'(egress_queue[index].pop_front());
      beats_pending--;
      closed = 1;
    end
    aborted_closes[adapter]++;
    tas_tb.note($sformatf("%s: tunnel %0d closed ahead of %0d containers that arrived during its enable clear",
                          adapter_name[adapter], t, containers));
    tas_tb.model.optional_dropped(t, containers, closed);
  endfunction

  // Remove the optional containers of a tunnel that never came, because the
  // block dropped them without closing a packet
  function automatic void forget_optional(int adapter, int t);
    tas_tb.model.optional_dropped(t, pop_optional(adapter * NUM_TUNNELS + t), 1);
  endfunction

  // Compare one beat taken at an egress port
  function automatic void observe_beat(int adapter, int t, beat_t seen);
    int index;
    beat_t want;
    bit data_ok;
    index = adapter * NUM_TUNNELS + t;
    beats_seen[adapter]++;

    if (current_tunnel[adapter] >= 0 && current_tunnel[adapter] != t) begin
      tas_tb.fail($sformatf("%s: tunnel %0d interleaved inside a %s of tunnel %0d", adapter_name[adapter], t,
                            adapter <= int'(ADP_VID1) ? "container" : "packet", current_tunnel[adapter]));
    end
    if (egress_queue[index].size() == 0) begin
      tas_tb.fail($sformatf("%s: unexpected beat of tunnel %0d (%s)", adapter_name[adapter], t, beat_text(seen)));
      current_tunnel[adapter] = (seen.last || adapter <= int'(ADP_VID1)) ? -1 : t;
      return;
    end
    want = egress_queue[index][0];

    // Close of an aborted video packet ahead of its optional containers
    if (want.optional && current_tunnel[adapter] < 0 && seen.keep == 8'h00 && seen.last && seen.user) begin
      skip_optional(adapter, t);
      current_tunnel[adapter] = -1;
      return;
    end

    // Close item of an aborted video packet
    if (want.close) begin
      void'(egress_queue[index].pop_front());
      beats_pending--;
      aborted_closes[adapter]++;
      current_tunnel[adapter] = -1;
      if (!(seen.keep == 8'h00 && seen.last && seen.user)) begin
        tas_tb.fail($sformatf("%s: tunnel %0d expected an abort beat (tkeep 0, tlast, tuser), saw %s",
                              adapter_name[adapter], t, beat_text(seen)));
      end
      return;
    end

    if (adapter == int'(ADP_CBUS)) begin
      data_ok = seen.data[15:0] == want.data[15:0];
    end else begin
      data_ok = seen.keep == want.keep;
      for (int k = 0; k < 8; k++) begin
        if (want.keep[k] && seen.data[8 * k +: 8] != want.data[8 * k +: 8]) begin
          data_ok = 0;
        end
      end
    end
    if (!data_ok) begin
      tas_tb.fail($sformatf("%s: tunnel %0d data differs: saw %s, expected %s", adapter_name[adapter], t,
                            beat_text(seen), beat_text(want)));
    end
    void'(egress_queue[index].pop_front());
    beats_pending--;

    if (adapter <= int'(ADP_VID1)) begin
      // A container's final beat may close an aborted packet
      if (want.boundary && !want.last && seen.last && seen.user && egress_queue[index].size() > 0 &&
          egress_queue[index][0].close) begin
        void'(egress_queue[index].pop_front());
        beats_pending--;
        aborted_closes[adapter]++;
      end else if (want.boundary && !want.last && seen.last && seen.user && egress_queue[index].size() > 0 &&
                   egress_queue[index][0].optional) begin
        skip_optional(adapter, t);
      end else if (want.optional && want.last && seen.last && seen.user) begin
        // The block took the clear's abort on the last fragment itself
        aborted_closes[adapter]++;
        tas_tb.model.optional_dropped(t, 0, 0);
      end else if (seen.last != want.last || seen.user != 1'b0) begin
        tas_tb.fail($sformatf("%s: tunnel %0d tlast/tuser differ: saw %s, expected %s", adapter_name[adapter],
                              t, beat_text(seen), beat_text(want)));
      end
      current_tunnel[adapter] = want.boundary ? -1 : t;
    end else begin
      if (seen.last != want.last) begin
        tas_tb.fail($sformatf("%s: tunnel %0d last differs: saw %s, expected %s", adapter_name[adapter], t,
                              beat_text(seen), beat_text(want)));
      end
      current_tunnel[adapter] = seen.last ? -1 : t;
    end
  endfunction

  // Compare one downstream data container received by a far end
  bit trace_downstream = $test$plusargs("trace_downstream");

  function automatic void observe_downstream(int link, container_t c);
    int t;
    t = int'(hdr_tunnel(c[0]));
    downstream_seen++;
    if (trace_downstream) begin
      $display("[cycle %0d] pcs%0d_tx data header %h, expected %h (%0d queued)", tas_tb.cycle, link, c[0],
               downstream_queue[t].size() > 0 ? downstream_queue[t][0][0] : 32'd0, downstream_queue[t].size());
    end
    if (downstream_queue[t].size() == 0) begin
      tas_tb.fail($sformatf("pcs%0d_tx: unexpected downstream container of tunnel %0d, header %h", link, t, c[0]));
      return;
    end
    if (downstream_link[t][0] != link) begin
      tas_tb.fail($sformatf("pcs%0d_tx: tunnel %0d container on the wrong link (expected %0d)", link, t,
                            downstream_link[t][0]));
    end
    if (downstream_queue[t][0] != c) begin
      tas_tb.fail($sformatf("pcs%0d_tx: tunnel %0d container differs: header %h expected %h, word 2 %h expected %h",
                            link, t, c[0], downstream_queue[t][0][0], c[2], downstream_queue[t][0][2]));
    end
    void'(downstream_queue[t].pop_front());
    void'(downstream_link[t].pop_front());
  endfunction

  // A container that a far end discarded or lost on purpose
  function automatic void downstream_removed(int link, container_t c);
    int t;
    t = int'(hdr_tunnel(c[0]));
    downstream_stale++;
    if (downstream_queue[t].size() > 0 && downstream_queue[t][0] == c) begin
      void'(downstream_queue[t].pop_front());
      void'(downstream_link[t].pop_front());
    end
  endfunction

  // Report what never arrived
  function automatic void final_check();
    int shown;
    shown = 0;
    for (int i = 0; i < NUM_ADAPTERS * NUM_TUNNELS; i++) begin
      if (egress_queue[i].size() > 0 && shown < 8) begin
        tas_tb.fail($sformatf("%s: %0d beats of tunnel %0d never came, first %s", adapter_name[i / NUM_TUNNELS],
                              egress_queue[i].size(), i % NUM_TUNNELS, beat_text(egress_queue[i][0])));
        shown++;
      end
    end
    for (int t = 0; t < tunnel_count; t++) begin
      if (downstream_queue[t].size() > 0 && shown < 8) begin
        tas_tb.fail($sformatf("pcs%0d_tx: %0d downstream containers of tunnel %0d never came, first header %h",
                              downstream_link[t][0], downstream_queue[t].size(), t, downstream_queue[t][0][0]));
        shown++;
      end
    end
  endfunction

endmodule
