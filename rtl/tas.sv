// Tunnel adapter switch

module tas
  import tas_pkg::*;
(
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Link 0
  input  logic [31:0] pcs0_rx_data,
  input  logic        pcs0_rx_valid,
  input  logic        pcs0_rx_sof,
  output logic [7:0]  pcs0_tx_data,
  output logic        pcs0_tx_valid,
  output logic        pcs0_tx_sof,

  // Link 1
  input  logic [31:0] pcs1_rx_data,
  input  logic        pcs1_rx_valid,
  input  logic        pcs1_rx_sof,
  output logic [7:0]  pcs1_tx_data,
  output logic        pcs1_tx_valid,
  output logic        pcs1_tx_sof,

  // Link 2
  input  logic [31:0] pcs2_rx_data,
  input  logic        pcs2_rx_valid,
  input  logic        pcs2_rx_sof,
  output logic [7:0]  pcs2_tx_data,
  output logic        pcs2_tx_valid,
  output logic        pcs2_tx_sof,

  // Link 3
  input  logic [31:0] pcs3_rx_data,
  input  logic        pcs3_rx_valid,
  input  logic        pcs3_rx_sof,
  output logic [7:0]  pcs3_tx_data,
  output logic        pcs3_tx_valid,
  output logic        pcs3_tx_sof,

  // Video port 0
  output logic [63:0] vid0_tdata,
  output logic [7:0]  vid0_tkeep,
  output logic        vid0_tlast,
  output logic        vid0_tuser,
  output logic [5:0]  vid0_tdest,
  output logic        vid0_tvalid,
  input  logic        vid0_tready,

  // Video port 1
  output logic [63:0] vid1_tdata,
  output logic [7:0]  vid1_tkeep,
  output logic        vid1_tlast,
  output logic        vid1_tuser,
  output logic [5:0]  vid1_tdest,
  output logic        vid1_tvalid,
  input  logic        vid1_tready,

  // Ethernet MAC, block to MAC
  output logic [31:0] eth_out_tdata,
  output logic [3:0]  eth_out_tkeep,
  output logic        eth_out_tlast,
  output logic [5:0]  eth_out_tdest,
  output logic        eth_out_tvalid,
  input  logic        eth_out_tready,

  // Ethernet MAC, MAC to block
  input  logic [31:0] eth_in_tdata,
  input  logic [3:0]  eth_in_tkeep,
  input  logic        eth_in_tlast,
  input  logic [5:0]  eth_in_tdest,
  input  logic        eth_in_tvalid,
  output logic        eth_in_tready,

  // Control-bus bridge, block to bridge
  output logic [15:0] cbus_out_data,
  output logic [5:0]  cbus_out_tunnel,
  output logic        cbus_out_last,
  output logic        cbus_out_valid,
  input  logic        cbus_out_ready,

  // Control-bus bridge, bridge to block
  input  logic [15:0] cbus_in_data,
  input  logic [5:0]  cbus_in_tunnel,
  input  logic        cbus_in_last,
  input  logic        cbus_in_valid,
  output logic        cbus_in_ready,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // Scan
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clock trees and resets
  logic clk;
  logic reg_clk_tree;
  logic rst_n;
  logic reg_rst_sync_n;

  tas_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk)
  );

  // Take the register tree's scan clock from the core tree, which carries scan_clk in
  // shift mode, so that scan_clk enters once and its mux stays at the core clock pin.
  tas_clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (clk),
    .sel     (scan_mode),
    .clk_out (reg_clk_tree)
  );

  tas_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  tas_reset_sync u_reg_reset_sync (
    .clk       (reg_clk_tree),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  // Scan outputs stay low until scan insertion
  assign scan_out = 8'd0;

  // Link pins as arrays
  logic [31:0] pcs_rx_data [NUM_LINKS];
  logic        pcs_rx_valid [NUM_LINKS];
  logic        pcs_rx_sof [NUM_LINKS];
  logic [7:0]  pcs_tx_data [NUM_LINKS];
  logic        pcs_tx_valid [NUM_LINKS];
  logic        pcs_tx_sof [NUM_LINKS];

  assign pcs_rx_data[0] = pcs0_rx_data;
  assign pcs_rx_data[1] = pcs1_rx_data;
  assign pcs_rx_data[2] = pcs2_rx_data;
  assign pcs_rx_data[3] = pcs3_rx_data;
  assign pcs_rx_valid[0] = pcs0_rx_valid;
  assign pcs_rx_valid[1] = pcs1_rx_valid;
  assign pcs_rx_valid[2] = pcs2_rx_valid;
  assign pcs_rx_valid[3] = pcs3_rx_valid;
  assign pcs_rx_sof[0] = pcs0_rx_sof;
  assign pcs_rx_sof[1] = pcs1_rx_sof;
  assign pcs_rx_sof[2] = pcs2_rx_sof;
  assign pcs_rx_sof[3] = pcs3_rx_sof;
  assign pcs0_tx_data = pcs_tx_data[0];
  assign pcs1_tx_data = pcs_tx_data[1];
  assign pcs2_tx_data = pcs_tx_data[2];
  assign pcs3_tx_data = pcs_tx_data[3];
  assign pcs0_tx_valid = pcs_tx_valid[0];
  assign pcs1_tx_valid = pcs_tx_valid[1];
  assign pcs2_tx_valid = pcs_tx_valid[2];
  assign pcs3_tx_valid = pcs_tx_valid[3];
  assign pcs0_tx_sof = pcs_tx_sof[0];
  assign pcs1_tx_sof = pcs_tx_sof[1];
  assign pcs2_tx_sof = pcs_tx_sof[2];
  assign pcs3_tx_sof = pcs_tx_sof[3];

  // Configuration and status
  logic [15:0] cfg_idle_timeout;
  logic [15:0] cfg_refresh;
  logic [31:0] cfg_pool;
  logic        cfg_sum_error;
  logic        cfg_limit_error;
  logic [LIMIT_W-1:0] free_count;

  // Context lookup, requesters 0..3 link ports, 4 downstream ingress
  logic [4:0]            lk_req;
  logic [5*TUNNEL_W-1:0] lk_tunnel;
  logic [4:0]            lk_rsp_valid;
  logic [31:0]           lk_rsp_word;
  logic                  lk_rsp_enabled;
  logic                  lk_rsp_occ_ok;
  logic                  lk_rsp_ds_ok;
  logic [CNT_W-1:0]      lk_rsp_ds_seq;

  // Link port to context engine
  logic [NUM_LINKS-1:0]          occ_inc;
  logic [NUM_LINKS*TUNNEL_W-1:0] occ_tunnel;
  logic [NUM_LINKS-1:0]          fin_valid;
  logic [NUM_LINKS*TUNNEL_W-1:0] fin_tunnel;
  logic [NUM_LINKS*CNT_W-1:0]    fin_seq;
  logic [NUM_LINKS-1:0]          rec_valid;
  logic [NUM_LINKS*32-1:0]       rec_data;
  logic [NUM_LINKS-1:0]          rec_abort;
  logic [NUM_TUNNELS-1:0]        holds_credit;
  logic [NUM_LINKS-1:0]          st_valid;
  logic [NUM_LINKS*TUNNEL_W-1:0] st_tunnel;
  logic [NUM_LINKS*2-1:0]        st_kind;
  logic [NUM_LINKS-1:0]          st_credit;

  // Link port to slot manager and buffer
  logic [NUM_LINKS-1:0]          pf_valid;
  logic [SLOT_W-1:0]             pf_slot;
  logic [NUM_LINKS-1:0]          pf_take;
  logic [NUM_LINKS-1:0]          wr_req;
  logic [NUM_LINKS*2-1:0]        wr_bank;
  logic [NUM_LINKS*9-1:0]        wr_addr;
  logic [NUM_LINKS*64-1:0]       wr_data;
  logic [NUM_LINKS-1:0]          wr_gnt;
  logic [NUM_LINKS-1:0]          cmd_valid;
  logic [NUM_LINKS-1:0]          cmd_return;
  logic [NUM_LINKS*2-1:0]        cmd_op;
  logic [NUM_LINKS-1:0]          cmd_urgent;
  logic [NUM_LINKS*TUNNEL_W-1:0] cmd_tunnel;
  logic [NUM_LINKS*SLOT_W-1:0]   cmd_slot;
  logic [NUM_LINKS*LEN_W-1:0]    cmd_len;
  logic [NUM_LINKS-1:0]          cmd_first;
  logic [NUM_LINKS-1:0]          cmd_last;
  logic [NUM_LINKS*2-1:0]        cmd_adapter;
  logic [NUM_LINKS-1:0]          cmd_prev_valid;
  logic [NUM_LINKS*SLOT_W-1:0]   cmd_prev_slot;
  logic [NUM_LINKS*SLOT_W-1:0]   cmd_head_slot;
  logic [NUM_LINKS-1:0]          rel_valid;
  logic [NUM_LINKS-1:0]          rel_return;
  logic [NUM_LINKS-1:0]          rel_slot_valid;
  logic [NUM_LINKS*SLOT_W-1:0]   rel_slot;
  logic [NUM_LINKS*TUNNEL_W-1:0] rel_tunnel;
  logic [NUM_LINKS-1:0]          rel_credit;
  logic [NUM_LINKS-1:0]          ev_crc_error;
  logic [NUM_LINKS-1:0]          ev_drop;
  logic [NUM_LINKS-1:0]          ev_abort;
  logic [NUM_LINKS-1:0]          ev_credit;

  // Register block to link ports and downstream ingress
  logic                          dis_valid;
  logic                          dis_half;
  logic [31:0]                   dis_mask;

  // Slot manager to context engine
  logic                rl_valid;
  logic [TUNNEL_W-1:0] rl_tunnel;
  logic                rl_occ;
  logic                rl_credit;
  logic                vp_valid;
  logic                vp_open;
  logic [TUNNEL_W-1:0] vp_tunnel;

  // Queues, pops and descriptors
  logic [NUM_TUNNELS-1:0]   q_ready;
  logic [NUM_TUNNELS-1:0]   q_valid;
  logic [NUM_TUNNELS*2-1:0] q_adapter;
  logic                     q_start_valid;
  logic [TUNNEL_W-1:0]      q_start_tunnel;
  logic [1:0]               q_start_adapter;
  logic                     pop_valid;
  logic                     pop_ready;
  logic [TUNNEL_W-1:0]      pop_tunnel;
  logic [1:0]               pop_adapter;
  logic                     taken_token;
  logic                     pr_valid;
  logic [1:0]               pr_adapter;
  logic [TUNNEL_W-1:0]      pr_tunnel;
  logic [SLOT_W-1:0]        pr_slot;
  logic [LEN_W-1:0]         pr_len;
  logic                     pr_first;
  logic                     pr_last;
  logic                     pr_abort;
  logic                     pr_token;
  logic                     pr_close;
  logic [NUM_ADAPTERS-1:0]  adp_want;
  logic [NUM_ADAPTERS-1:0]  adp_pr_valid;

  // Adapters to buffer and slot manager
  logic [NUM_ADAPTERS-1:0]          rd_req;
  logic [NUM_ADAPTERS*2-1:0]        rd_bank;
  logic [NUM_ADAPTERS*9-1:0]        rd_addr;
  logic [NUM_ADAPTERS-1:0]          rd_gnt;
  logic [NUM_ADAPTERS-1:0]          rd_valid;
  logic [NUM_ADAPTERS*64-1:0]       rd_data;
  logic [NUM_ADAPTERS-1:0]          arel_valid;
  logic [NUM_ADAPTERS-1:0]          arel_ready;
  logic [NUM_ADAPTERS*SLOT_W-1:0]   arel_slot;
  logic [NUM_ADAPTERS*TUNNEL_W-1:0] arel_tunnel;

  // Downstream path
  logic                   ds_take_valid;
  logic [TUNNEL_W-1:0]    ds_take_tunnel;
  logic [NUM_LINKS-1:0]   fb_credit;
  logic [NUM_LINKS-1:0]   fw_valid;
  logic [NUM_LINKS*4-1:0] fw_index;
  logic [NUM_LINKS*32-1:0] fw_data;
  logic [NUM_LINKS-1:0]   fw_done;
  logic [NUM_LINKS*32-1:0] fw_header;
  logic                   ev_ds_drop;
  logic [NUM_LINKS-1:0]   rs_valid;
  logic [31:0]            rs_record;
  logic [NUM_LINKS-1:0]   rs_free;
  logic [NUM_LINKS-1:0]   rs_sent;
  logic [NUM_LINKS*TUNNEL_W-1:0] rs_sent_tunnel;

  // Register access to the context engine
  logic        cx_req;
  logic        cx_write;
  logic [11:0] cx_addr;
  logic [31:0] cx_wdata;
  logic        cx_ack;
  logic        cx_err;
  logic [31:0] cx_rdata;

  // Link lanes
  for (genvar l = 0; l < NUM_LINKS; l++) begin : gen_link
    tas_link_rx #(
      .LINK (l)
    ) u_link_rx (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .rx_data          (pcs_rx_data[l]),
      .rx_valid         (pcs_rx_valid[l]),
      .rx_sof           (pcs_rx_sof[l]),
      .cfg_idle_timeout (cfg_idle_timeout),
      .lk_req           (lk_req[l]),
      .lk_tunnel        (lk_tunnel[l*TUNNEL_W +: TUNNEL_W]),
      .lk_rsp_valid     (lk_rsp_valid[l]),
      .lk_rsp_word      (lk_rsp_word),
      .lk_rsp_enabled   (lk_rsp_enabled),
      .lk_rsp_occ_ok    (lk_rsp_occ_ok),
      .occ_inc          (occ_inc[l]),
      .occ_tunnel       (occ_tunnel[l*TUNNEL_W +: TUNNEL_W]),
      .fin_valid        (fin_valid[l]),
      .fin_tunnel       (fin_tunnel[l*TUNNEL_W +: TUNNEL_W]),
      .fin_seq          (fin_seq[l*CNT_W +: CNT_W]),
      .rec_valid        (rec_valid[l]),
      .rec_data         (rec_data[l*32 +: 32]),
      .rec_abort        (rec_abort[l]),
      .holds_credit     (holds_credit),
      .st_valid         (st_valid[l]),
      .st_tunnel        (st_tunnel[l*TUNNEL_W +: TUNNEL_W]),
      .st_kind          (st_kind[l*2 +: 2]),
      .st_credit        (st_credit[l]),
      .pf_valid         (pf_valid[l]),
      .pf_slot          (pf_slot),
      .pf_take          (pf_take[l]),
      .wr_req           (wr_req[l]),
      .wr_bank          (wr_bank[l*2 +: 2]),
      .wr_addr          (wr_addr[l*9 +: 9]),
      .wr_data          (wr_data[l*64 +: 64]),
      .wr_gnt           (wr_gnt[l]),
      .cmd_valid        (cmd_valid[l]),
      .cmd_return       (cmd_return[l]),
      .cmd_op           (cmd_op[l*2 +: 2]),
      .cmd_urgent       (cmd_urgent[l]),
      .cmd_tunnel       (cmd_tunnel[l*TUNNEL_W +: TUNNEL_W]),
      .cmd_slot         (cmd_slot[l*SLOT_W +: SLOT_W]),
      .cmd_len          (cmd_len[l*LEN_W +: LEN_W]),
      .cmd_first        (cmd_first[l]),
      .cmd_last         (cmd_last[l]),
      .cmd_adapter      (cmd_adapter[l*2 +: 2]),
      .cmd_prev_valid   (cmd_prev_valid[l]),
      .cmd_prev_slot    (cmd_prev_slot[l*SLOT_W +: SLOT_W]),
      .cmd_head_slot    (cmd_head_slot[l*SLOT_W +: SLOT_W]),
      .rel_valid        (rel_valid[l]),
      .rel_return       (rel_return[l]),
      .rel_slot_valid   (rel_slot_valid[l]),
      .rel_slot         (rel_slot[l*SLOT_W +: SLOT_W]),
      .rel_tunnel       (rel_tunnel[l*TUNNEL_W +: TUNNEL_W]),
      .rel_credit       (rel_credit[l]),
      .dis_valid        (dis_valid),
      .dis_half         (dis_half),
      .dis_mask         (dis_mask),
      .ev_crc_error     (ev_crc_error[l]),
      .ev_drop          (ev_drop[l]),
      .ev_abort         (ev_abort[l]),
      .ev_credit        (ev_credit[l])
    );

    tas_rev_framer #(
      .LINK (l)
    ) u_framer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .fb_credit      (fb_credit[l]),
      .fw_valid       (fw_valid[l]),
      .fw_index       (fw_index[l*4 +: 4]),
      .fw_data        (fw_data[l*32 +: 32]),
      .fw_done        (fw_done[l]),
      .fw_header      (fw_header[l*32 +: 32]),
      .rs_valid       (rs_valid[l]),
      .rs_record      (rs_record),
      .rs_free        (rs_free[l]),
      .rs_sent        (rs_sent[l]),
      .rs_sent_tunnel (rs_sent_tunnel[l*TUNNEL_W +: TUNNEL_W]),
      .tx_data        (pcs_tx_data[l]),
      .tx_valid       (pcs_tx_valid[l]),
      .tx_sof         (pcs_tx_sof[l])
    );
  end

  // Context and credit engine
  tas_ctx_engine u_ctx (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lk_req          (lk_req),
    .lk_tunnel       (lk_tunnel),
    .lk_rsp_valid    (lk_rsp_valid),
    .lk_rsp_word     (lk_rsp_word),
    .lk_rsp_enabled  (lk_rsp_enabled),
    .lk_rsp_occ_ok   (lk_rsp_occ_ok),
    .lk_rsp_ds_ok    (lk_rsp_ds_ok),
    .lk_rsp_ds_seq   (lk_rsp_ds_seq),
    .occ_inc         (occ_inc),
    .occ_tunnel      (occ_tunnel),
    .fin_valid       (fin_valid),
    .fin_tunnel      (fin_tunnel),
    .fin_seq         (fin_seq),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_abort       (rec_abort),
    .holds_credit    (holds_credit),
    .st_valid        (st_valid),
    .st_tunnel       (st_tunnel),
    .st_kind         (st_kind),
    .st_credit       (st_credit),
    .rl_valid        (rl_valid),
    .rl_tunnel       (rl_tunnel),
    .rl_occ          (rl_occ),
    .rl_credit       (rl_credit),
    .vp_valid        (vp_valid),
    .vp_open         (vp_open),
    .vp_tunnel       (vp_tunnel),
    .ds_take_valid   (ds_take_valid),
    .ds_take_tunnel  (ds_take_tunnel),
    .rs_valid        (rs_valid),
    .rs_record       (rs_record),
    .rs_free         (rs_free),
    .rs_sent         (rs_sent),
    .rs_sent_tunnel  (rs_sent_tunnel),
    .fb_credit       (fb_credit),
    .cfg_refresh     (cfg_refresh),
    .cfg_pool        (cfg_pool),
    .cx_req          (cx_req),
    .cx_write        (cx_write),
    .cx_addr         (cx_addr),
    .cx_wdata        (cx_wdata),
    .cx_ack          (cx_ack),
    .cx_err          (cx_err),
    .cx_rdata        (cx_rdata),
    .cfg_sum_error   (cfg_sum_error),
    .cfg_limit_error (cfg_limit_error)
  );

  // Reassembly buffer
  tas_buffer u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .wr_req    (wr_req),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_gnt    (wr_gnt),
    .rd_req    (rd_req),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_gnt    (rd_gnt),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data)
  );

  // Slot manager
  tas_slot_mgr u_slot (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .pf_valid        (pf_valid),
    .pf_slot         (pf_slot),
    .pf_take         (pf_take),
    .cmd_valid       (cmd_valid),
    .cmd_return      (cmd_return),
    .cmd_op          (cmd_op),
    .cmd_urgent      (cmd_urgent),
    .cmd_tunnel      (cmd_tunnel),
    .cmd_slot        (cmd_slot),
    .cmd_len         (cmd_len),
    .cmd_first       (cmd_first),
    .cmd_last        (cmd_last),
    .cmd_adapter     (cmd_adapter),
    .cmd_prev_valid  (cmd_prev_valid),
    .cmd_prev_slot   (cmd_prev_slot),
    .cmd_head_slot   (cmd_head_slot),
    .rel_valid       (rel_valid),
    .rel_return      (rel_return),
    .rel_slot_valid  (rel_slot_valid),
    .rel_slot        (rel_slot),
    .rel_tunnel      (rel_tunnel),
    .rel_credit      (rel_credit),
    .arel_valid      (arel_valid),
    .arel_ready      (arel_ready),
    .arel_slot       (arel_slot),
    .arel_tunnel     (arel_tunnel),
    .rl_valid        (rl_valid),
    .rl_tunnel       (rl_tunnel),
    .rl_occ          (rl_occ),
    .rl_credit       (rl_credit),
    .q_ready         (q_ready),
    .q_valid         (q_valid),
    .q_adapter       (q_adapter),
    .q_start_valid   (q_start_valid),
    .q_start_tunnel  (q_start_tunnel),
    .q_start_adapter (q_start_adapter),
    .vp_valid        (vp_valid),
    .vp_open         (vp_open),
    .vp_tunnel       (vp_tunnel),
    .pop_valid       (pop_valid),
    .pop_ready       (pop_ready),
    .pop_tunnel      (pop_tunnel),
    .pop_adapter     (pop_adapter),
    .taken_token     (taken_token),
    .pr_valid        (pr_valid),
    .pr_adapter      (pr_adapter),
    .pr_tunnel       (pr_tunnel),
    .pr_slot         (pr_slot),
    .pr_len          (pr_len),
    .pr_first        (pr_first),
    .pr_last         (pr_last),
    .pr_abort        (pr_abort),
    .pr_token        (pr_token),
    .pr_close        (pr_close),
    .free_count      (free_count)
  );

  // Egress scheduler
  tas_egress_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .q_ready         (q_ready),
    .q_valid         (q_valid),
    .q_adapter       (q_adapter),
    .q_start_valid   (q_start_valid),
    .q_start_tunnel  (q_start_tunnel),
    .q_start_adapter (q_start_adapter),
    .adp_want        (adp_want),
    .pop_valid       (pop_valid),
    .pop_ready       (pop_ready),
    .pop_tunnel      (pop_tunnel),
    .pop_adapter     (pop_adapter),
    .taken_token     (taken_token),
    .pr_valid        (pr_valid),
    .pr_adapter      (pr_adapter),
    .pr_tunnel       (pr_tunnel),
    .pr_last         (pr_last),
    .pr_token        (pr_token)
  );

  // Descriptor for each adapter
  for (genvar a = 0; a < NUM_ADAPTERS; a++) begin : gen_descriptor
    assign adp_pr_valid[a] = pr_valid && (pr_adapter == a[1:0]);
  end

  // Video adapters
  tas_egress_vid u_vid0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .want        (adp_want[ADP_VID0]),
    .pr_valid    (adp_pr_valid[ADP_VID0]),
    .pr_tunnel   (pr_tunnel),
    .pr_slot     (pr_slot),
    .pr_len      (pr_len),
    .pr_first    (pr_first),
    .pr_last     (pr_last),
    .pr_abort    (pr_abort),
    .pr_token    (pr_token),
    .pr_close    (pr_close),
    .rd_req      (rd_req[ADP_VID0]),
    .rd_bank     (rd_bank[ADP_VID0*2 +: 2]),
    .rd_addr     (rd_addr[ADP_VID0*9 +: 9]),
    .rd_gnt      (rd_gnt[ADP_VID0]),
    .rd_valid    (rd_valid[ADP_VID0]),
    .rd_data     (rd_data[ADP_VID0*64 +: 64]),
    .arel_valid  (arel_valid[ADP_VID0]),
    .arel_ready  (arel_ready[ADP_VID0]),
    .arel_slot   (arel_slot[ADP_VID0*SLOT_W +: SLOT_W]),
    .arel_tunnel (arel_tunnel[ADP_VID0*TUNNEL_W +: TUNNEL_W]),
    .tdata       (vid0_tdata),
    .tkeep       (vid0_tkeep),
    .tlast       (vid0_tlast),
    .tuser       (vid0_tuser),
    .tdest       (vid0_tdest),
    .tvalid      (vid0_tvalid),
    .tready      (vid0_tready)
  );

  tas_egress_vid u_vid1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .want        (adp_want[ADP_VID1]),
    .pr_valid    (adp_pr_valid[ADP_VID1]),
    .pr_tunnel   (pr_tunnel),
    .pr_slot     (pr_slot),
    .pr_len      (pr_len),
    .pr_first    (pr_first),
    .pr_last     (pr_last),
    .pr_abort    (pr_abort),
    .pr_token    (pr_token),
    .pr_close    (pr_close),
    .rd_req      (rd_req[ADP_VID1]),
    .rd_bank     (rd_bank[ADP_VID1*2 +: 2]),
    .rd_addr     (rd_addr[ADP_VID1*9 +: 9]),
    .rd_gnt      (rd_gnt[ADP_VID1]),
    .rd_valid    (rd_valid[ADP_VID1]),
    .rd_data     (rd_data[ADP_VID1*64 +: 64]),
    .arel_valid  (arel_valid[ADP_VID1]),
    .arel_ready  (arel_ready[ADP_VID1]),
    .arel_slot   (arel_slot[ADP_VID1*SLOT_W +: SLOT_W]),
    .arel_tunnel (arel_tunnel[ADP_VID1*TUNNEL_W +: TUNNEL_W]),
    .tdata       (vid1_tdata),
    .tkeep       (vid1_tkeep),
    .tlast       (vid1_tlast),
    .tuser       (vid1_tuser),
    .tdest       (vid1_tdest),
    .tvalid      (vid1_tvalid),
    .tready      (vid1_tready)
  );

  // Ethernet adapter
  tas_egress_eth u_eth (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .want        (adp_want[ADP_ETH]),
    .pr_valid    (adp_pr_valid[ADP_ETH]),
    .pr_tunnel   (pr_tunnel),
    .pr_slot     (pr_slot),
    .pr_len      (pr_len),
    .pr_first    (pr_first),
    .pr_last     (pr_last),
    .pr_abort    (pr_abort),
    .pr_token    (pr_token),
    .rd_req      (rd_req[ADP_ETH]),
    .rd_bank     (rd_bank[ADP_ETH*2 +: 2]),
    .rd_addr     (rd_addr[ADP_ETH*9 +: 9]),
    .rd_gnt      (rd_gnt[ADP_ETH]),
    .rd_valid    (rd_valid[ADP_ETH]),
    .rd_data     (rd_data[ADP_ETH*64 +: 64]),
    .arel_valid  (arel_valid[ADP_ETH]),
    .arel_ready  (arel_ready[ADP_ETH]),
    .arel_slot   (arel_slot[ADP_ETH*SLOT_W +: SLOT_W]),
    .arel_tunnel (arel_tunnel[ADP_ETH*TUNNEL_W +: TUNNEL_W]),
    .tdata       (eth_out_tdata),
    .tkeep       (eth_out_tkeep),
    .tlast       (eth_out_tlast),
    .tdest       (eth_out_tdest),
    .tvalid      (eth_out_tvalid),
    .tready      (eth_out_tready)
  );

  // Control-bus adapter
  tas_egress_cbus u_cbus (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .want        (adp_want[ADP_CBUS]),
    .pr_valid    (adp_pr_valid[ADP_CBUS]),
    .pr_tunnel   (pr_tunnel),
    .pr_slot     (pr_slot),
    .pr_len      (pr_len),
    .pr_first    (pr_first),
    .pr_last     (pr_last),
    .pr_abort    (pr_abort),
    .pr_token    (pr_token),
    .rd_req      (rd_req[ADP_CBUS]),
    .rd_bank     (rd_bank[ADP_CBUS*2 +: 2]),
    .rd_addr     (rd_addr[ADP_CBUS*9 +: 9]),
    .rd_gnt      (rd_gnt[ADP_CBUS]),
    .rd_valid    (rd_valid[ADP_CBUS]),
    .rd_data     (rd_data[ADP_CBUS*64 +: 64]),
    .arel_valid  (arel_valid[ADP_CBUS]),
    .arel_ready  (arel_ready[ADP_CBUS]),
    .arel_slot   (arel_slot[ADP_CBUS*SLOT_W +: SLOT_W]),
    .arel_tunnel (arel_tunnel[ADP_CBUS*TUNNEL_W +: TUNNEL_W]),
    .data        (cbus_out_data),
    .tunnel      (cbus_out_tunnel),
    .last        (cbus_out_last),
    .valid       (cbus_out_valid),
    .ready       (cbus_out_ready)
  );

  // Downstream ingress
  tas_ds_ingress u_ds (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .eth_in_tdata   (eth_in_tdata),
    .eth_in_tkeep   (eth_in_tkeep),
    .eth_in_tlast   (eth_in_tlast),
    .eth_in_tdest   (eth_in_tdest),
    .eth_in_tvalid  (eth_in_tvalid),
    .eth_in_tready  (eth_in_tready),
    .cbus_in_data   (cbus_in_data),
    .cbus_in_tunnel (cbus_in_tunnel),
    .cbus_in_last   (cbus_in_last),
    .cbus_in_valid  (cbus_in_valid),
    .cbus_in_ready  (cbus_in_ready),
    .lk_req         (lk_req[4]),
    .lk_tunnel      (lk_tunnel[4*TUNNEL_W +: TUNNEL_W]),
    .lk_rsp_valid   (lk_rsp_valid[4]),
    .lk_rsp_word    (lk_rsp_word),
    .lk_rsp_enabled (lk_rsp_enabled),
    .lk_rsp_ds_ok   (lk_rsp_ds_ok),
    .lk_rsp_ds_seq  (lk_rsp_ds_seq),
    .ds_take_valid  (ds_take_valid),
    .ds_take_tunnel (ds_take_tunnel),
    .dis_valid      (dis_valid),
    .dis_half       (dis_half),
    .dis_mask       (dis_mask),
    .fb_credit      (fb_credit),
    .fw_valid       (fw_valid),
    .fw_index       (fw_index),
    .fw_data        (fw_data),
    .fw_done        (fw_done),
    .fw_header      (fw_header),
    .ev_ds_drop     (ev_ds_drop)
  );

  // Register block
  tas_regs u_regs (
    .reg_clk          (reg_clk_tree),
    .reg_rst_n        (reg_rst_sync_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .core_clk         (clk),
    .core_rst_n       (rst_n),
    .scan_en          (scan_en),
    .cx_req           (cx_req),
    .cx_write         (cx_write),
    .cx_addr          (cx_addr),
    .cx_wdata         (cx_wdata),
    .cx_ack           (cx_ack),
    .cx_err           (cx_err),
    .cx_rdata         (cx_rdata),
    .cfg_idle_timeout (cfg_idle_timeout),
    .cfg_refresh      (cfg_refresh),
    .cfg_pool         (cfg_pool),
    .cfg_sum_error    (cfg_sum_error),
    .cfg_limit_error  (cfg_limit_error),
    .free_count       (free_count),
    .ev_crc_error     (ev_crc_error),
    .ev_drop          (ev_drop),
    .ev_abort         (ev_abort),
    .ev_credit        (ev_credit),
    .ev_ds_drop       (ev_ds_drop),
    .dis_valid        (dis_valid),
    .dis_half         (dis_half),
    .dis_mask         (dis_mask)
  );

endmodule
