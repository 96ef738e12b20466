// Slot manager

module tas_slot_mgr
  import tas_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,

  // Prefetched slots for the link ports
  output logic [NUM_LINKS-1:0]              pf_valid,
  output logic [SLOT_W-1:0]                 pf_slot,
  input  logic [NUM_LINKS-1:0]              pf_take,

  // Commands from the link ports
  input  logic [NUM_LINKS-1:0]              cmd_valid,
  output logic [NUM_LINKS-1:0]              cmd_return,
  input  logic [NUM_LINKS*2-1:0]            cmd_op,
  input  logic [NUM_LINKS-1:0]              cmd_urgent,
  input  logic [NUM_LINKS*TUNNEL_W-1:0]     cmd_tunnel,
  input  logic [NUM_LINKS*SLOT_W-1:0]       cmd_slot,
  input  logic [NUM_LINKS*LEN_W-1:0]        cmd_len,
  input  logic [NUM_LINKS-1:0]              cmd_first,
  input  logic [NUM_LINKS-1:0]              cmd_last,
  input  logic [NUM_LINKS*2-1:0]            cmd_adapter,
  input  logic [NUM_LINKS-1:0]              cmd_prev_valid,
  input  logic [NUM_LINKS*SLOT_W-1:0]       cmd_prev_slot,
  input  logic [NUM_LINKS*SLOT_W-1:0]       cmd_head_slot,

  // Releases from the link ports
  input  logic [NUM_LINKS-1:0]              rel_valid,
  output logic [NUM_LINKS-1:0]              rel_return,
  input  logic [NUM_LINKS-1:0]              rel_slot_valid,
  input  logic [NUM_LINKS*SLOT_W-1:0]       rel_slot,
  input  logic [NUM_LINKS*TUNNEL_W-1:0]     rel_tunnel,
  input  logic [NUM_LINKS-1:0]              rel_credit,

  // Releases from the egress adapters
  input  logic [NUM_ADAPTERS-1:0]           arel_valid,
  output logic [NUM_ADAPTERS-1:0]           arel_ready,
  input  logic [NUM_ADAPTERS*SLOT_W-1:0]    arel_slot,
  input  logic [NUM_ADAPTERS*TUNNEL_W-1:0]  arel_tunnel,

  // Slot releases and credit returns to the context engine
  output logic                              rl_valid,
  output logic [TUNNEL_W-1:0]               rl_tunnel,
  output logic                              rl_occ,
  output logic                              rl_credit,

  // Queue state for the scheduler
  output logic [NUM_TUNNELS-1:0]            q_ready,
  output logic [NUM_TUNNELS-1:0]            q_valid,
  output logic [NUM_TUNNELS*2-1:0]          q_adapter,
  output logic                              q_start_valid,
  output logic [TUNNEL_W-1:0]               q_start_tunnel,
  output logic [1:0]                        q_start_adapter,

  // Video packets opened and closed, for the context write's idle rule
  output logic                              vp_valid,
  output logic                              vp_open,
  output logic [TUNNEL_W-1:0]               vp_tunnel,

  // Pop request
  input  logic                              pop_valid,
  output logic                              pop_ready,
  input  logic [TUNNEL_W-1:0]               pop_tunnel,
  input  logic [1:0]                        pop_adapter,
  output logic                              taken_token,

  // Pop response
  output logic                              pr_valid,
  output logic [1:0]                        pr_adapter,
  output logic [TUNNEL_W-1:0]               pr_tunnel,
  output logic [SLOT_W-1:0]                 pr_slot,
  output logic [LEN_W-1:0]                  pr_len,
  output logic                              pr_first,
  output logic                              pr_last,
  output logic                              pr_abort,
  output logic                              pr_token,
  output logic                              pr_close,

  // Status
  output logic [LIMIT_W-1:0]                free_count
);

  localparam int RELEASE_SOURCES = NUM_LINKS + NUM_ADAPTERS + 1;
  localparam int WALKER_SOURCE = NUM_LINKS + NUM_ADAPTERS;
  localparam logic [3:0] MASK_NEXT = 4'b0001;
  localparam logic [3:0] MASK_META = 4'b0110;

  typedef enum logic [1:0] {
    WALK_READ,
    WALK_WAIT,
    WALK_DATA,
    WALK_FREE
  } walk_state_t;

  // Free map search
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = NUM_SLOTS / GROUP_SIZE;
  localparam int MEMBER_W = $clog2(GROUP_SIZE);
  localparam int GROUP_W = SLOT_W - MEMBER_W;

  // Return the value given with the lowest set bit of 16, carried up a balanced tree
  function automatic logic [SLOT_W:0] lowest_set(input logic [GROUP_SIZE-1:0] bits,
                                                 input logic [GROUP_SIZE*SLOT_W-1:0] values);
    logic [GROUP_SIZE-1:0] found;
    logic [SLOT_W-1:0] value [GROUP_SIZE];
    for (int n = 0; n < GROUP_SIZE; n++) begin
      found[n] = bits[n];
      value[n] = values[SLOT_W * n +: SLOT_W];
    end
    for (int level = 0; level < MEMBER_W; level++) begin
      for (int n = 0; n < (GROUP_SIZE >> (level + 1)); n++) begin
        value[n] = found[2 * n] ? value[2 * n] : value[2 * n + 1];
        found[n] = found[2 * n] | found[2 * n + 1];
      end
    end
    return {found[0], value[0]};
  endfunction

  // Number the 16 members of a group
  function automatic logic [GROUP_SIZE*SLOT_W-1:0] member_numbers();
    logic [GROUP_SIZE*SLOT_W-1:0] numbers;
    for (int n = 0; n < GROUP_SIZE; n++) begin
      numbers[SLOT_W * n +: SLOT_W] = SLOT_W'(n);
    end
    return numbers;
  endfunction

  localparam logic [GROUP_SIZE*SLOT_W-1:0] MEMBER_NUMBERS = member_numbers();

  // Grant the first request after the last grant, wrapping around, both as one-hot vectors of up to
  // 16 requesters
  function automatic logic [15:0] rotate_grant(input logic [15:0] request, input logic [15:0] last);
    logic [15:0] grant;
    logic        passed;
    for (int source = 0; source < 16; source++) begin
      grant[source] = 1'b0;
      passed = 1'b1;
      for (int distance = 1; distance <= 16; distance++) begin
        grant[source] = grant[source] | (last[(source + 16 - distance) % 16] & passed);
        passed = passed & !request[(source + 16 - distance) % 16];
      end
      grant[source] = grant[source] & request[source];
    end
    return grant;
  endfunction

  // Decode a slot number through two groups of sixteen, so that every select is one AND of two predecoded lines
  function automatic logic [NUM_SLOTS-1:0] decode_slot(input logic valid, input logic [SLOT_W-1:0] slot);
    logic [15:0]          high;
    logic [15:0]          low;
    logic [NUM_SLOTS-1:0] select;
    high = '0;
    low = '0;
    high[slot[7:4]] = valid;
    low[slot[3:0]] = 1'b1;
    for (int n = 0; n < NUM_SLOTS; n++) begin
      select[n] = high[n/16] && low[n%16];
    end
    return select;
  endfunction

  // Free map and prefetch
  localparam int PREFETCH_W = $clog2(PREFETCH_DEPTH + 1);

  logic [NUM_SLOTS-1:0]    free_map;
  logic [NUM_SLOTS-1:0]    alloc_clear;
  logic [SLOT_W:0]         group_search [GROUPS];
  logic [GROUPS-1:0]       group_free;
  logic [MEMBER_W-1:0]     group_lowest [GROUPS];
  logic [NUM_SLOTS-1:0]    candidate_select;
  logic [NUM_SLOTS-1:0]    free_searched;
  logic [GROUPS-1:0]       candidate_group;
  logic                    candidate_kept;
  logic                    search_found;
  logic [SLOT_W-1:0]       search_slot;
  logic [GROUPS*SLOT_W-1:0] group_slots;
  logic                    candidate_valid;
  logic [SLOT_W-1:0]       candidate_slot;
  logic [PREFETCH_W-1:0]   prefetch_credit [NUM_LINKS];
  logic [NUM_LINKS-1:0]    prefetch_want;
  logic [NUM_LINKS-1:0]    prefetch_send;
  logic [NUM_LINKS-1:0]    pf_valid_q;
  logic [SLOT_W-1:0]       pf_slot_q;
  logic [NUM_LINKS-1:0]    pf_take_in_q;
  logic [NUM_LINKS-1:0]    alloc_last;
  logic [NUM_LINKS-1:0]    alloc_grant;
  logic                    alloc_take;
  logic [2:0]              take_count;

  // Commands and releases as received
  logic [NUM_LINKS-1:0]    command_valid;
  command_t                command_in [NUM_LINKS];
  logic [NUM_LINKS-1:0]    command_grant;
  command_t                command_selected;
  logic [1:0]              command_ops [NUM_LINKS];
  logic [TUNNEL_W-1:0]     command_tunnels [NUM_LINKS];
  logic [1:0]              command_adapters [NUM_LINKS];
  logic [NUM_LINKS-1:0]    command_firsts;
  logic [NUM_LINKS-1:0]    command_lasts;
  logic [NUM_LINKS-1:0]    command_urgents;
  logic [NUM_LINKS-1:0]    link_release_valid;
  logic [NUM_LINKS-1:0]    link_release_frees;
  logic [NUM_LINKS-1:0]    link_release_credit;
  logic [SLOT_W-1:0]       link_release_slot [NUM_LINKS];
  logic [TUNNEL_W-1:0]     link_release_tunnel [NUM_LINKS];
  logic [NUM_LINKS-1:0]    link_release_grant;

  // Commands decoded against their queues before the choice
  logic [NUM_LINKS-1:0]    link_append;
  logic [NUM_LINKS-1:0]    link_meta;
  logic [NUM_LINKS-1:0]    link_abort_video;
  logic [NUM_LINKS-1:0]    link_abort_chain;
  logic [NUM_LINKS-1:0]    link_queue_valid;
  logic [NUM_LINKS-1:0]    link_queue_token;
  logic [NUM_LINKS-1:0]    link_own_queue;
  logic [NUM_LINKS-1:0]    link_drains;
  logic [NUM_LINKS-1:0]    link_join;
  logic [NUM_LINKS-1:0]    link_start;
  logic [NUM_LINKS-1:0]    link_flag;
  logic [NUM_LINKS-1:0]    link_token [2];
  logic [NUM_LINKS-1:0]    link_hits_pop;
  logic [NUM_LINKS-1:0]    link_joins_token;
  logic [NUM_LINKS-1:0]    link_enqueue;
  logic [NUM_LINKS-1:0]    link_starts_pop;
  logic [NUM_LINKS-1:0]    link_video_edge;
  logic [NUM_LINKS-1:0]    link_video_open;
  logic [NUM_LINKS-1:0]    link_urgent;
  logic [NUM_LINKS-1:0]    link_deferred;
  logic [NUM_TUNNELS-1:0]  link_select [NUM_LINKS];

  // Queue tables
  logic [SLOT_W-1:0]       queue_head [NUM_TUNNELS];
  logic [SLOT_W-1:0]       queue_tail [NUM_TUNNELS];
  logic [1:0]              queue_link [NUM_TUNNELS];
  logic [NUM_TUNNELS-1:0]  queue_valid;
  logic [NUM_TUNNELS-1:0]  queue_token;
  logic [NUM_TUNNELS-1:0]  video_token [2];
  logic [NUM_TUNNELS-1:0]  tunnel_append;
  logic [NUM_TUNNELS-1:0]  tunnel_enqueue;
  logic [NUM_TUNNELS-1:0]  tunnel_drains;
  logic [NUM_TUNNELS-1:0]  token_set [2];
  logic [NUM_TUNNELS-1:0]  token_clear [2];
  logic [NUM_TUNNELS-1:0]  pop_select;
  logic [NUM_TUNNELS-1:0]  head_load;
  logic [NUM_TUNNELS-1:0]  head_from_response;
  logic [NUM_SLOTS-1:0]    abort_flag;
  logic                    flag_set_valid;
  logic [SLOT_W-1:0]       flag_set_slot;
  logic [NUM_SLOTS-1:0]    abort_set;
  logic [NUM_SLOTS-1:0]    abort_clear;

  // Command selection
  logic [NUM_LINKS-1:0]    command_last;
  logic [NUM_LINKS-1:0]    command_eligible;
  logic                    command_take;
  logic [1:0]              command_link;
  logic [TUNNEL_W-1:0]     command_tunnel;
  logic [SLOT_W-1:0]       command_slot;
  logic [SLOT_W-1:0]       command_head;
  logic [SLOT_W-1:0]       command_prev;
  logic                    command_prev_valid;
  logic [1:0]              command_adapter;
  logic [SLOT_W-1:0]       command_meta;
  logic [SLOT_W-1:0]       command_tail;
  logic                    write_meta;
  logic                    write_prev;
  logic                    append_join;
  logic                    append_joins_token;
  logic                    abort_video_take;
  logic                    abort_chain_take;

  // Link writes that follow the metadata write
  logic                    join_valid;
  logic [SLOT_W-1:0]       join_addr;
  logic [SLOT_W-1:0]       join_byte;
  logic                    link_valid;
  logic [SLOT_W-1:0]       link_addr;
  logic [SLOT_W-1:0]       link_byte;
  logic [TUNNEL_W-1:0]     pending_tunnel;
  logic                    write_busy;
  logic [SLOT_W-1:0]       pending_addr;

  // Slot-link SRAM ports
  logic                    write_enable;
  logic [3:0]              write_mask;
  logic [SLOT_W-1:0]       write_addr;
  logic [SLOT_W-1:0]       write_byte;
  logic                    read_enable;
  logic [SLOT_W-1:0]       read_addr;
  logic [31:0]             read_data;

  // Pop pipeline
  logic                    pop_take;
  logic                    pop_token;
  logic                    pop_read;
  logic                    stage1_valid;
  logic                    stage1_token;
  logic [TUNNEL_W-1:0]     stage1_tunnel;
  logic [1:0]              stage1_adapter;
  logic [SLOT_W-1:0]       stage1_slot;
  logic                    stage1_at_tail;
  logic [NUM_TUNNELS-1:0]  answer_select;
  logic                    answer_read;
  logic                    stage2_valid;
  logic                    stage2_token;
  logic                    stage2_at_tail;
  logic                    stage2_flagged;
  logic [TUNNEL_W-1:0]     stage2_tunnel;
  logic [1:0]              stage2_adapter;
  logic [SLOT_W-1:0]       stage2_slot;
  logic                    answer_joined;
  logic [LEN_W-1:0]        joined_length;
  logic                    joined_first;
  logic                    joined_last;
  logic                    bypass_from_command;
  logic                    bypass_from_join;
  logic                    bypass_valid;
  logic [SLOT_W-1:0]       bypass_slot;
  logic                    response_read;
  logic                    response_drain;
  logic [SLOT_W-1:0]       response_next;

  // Chain walker and its list of aborted chains
  logic                    walk_active;
  walk_state_t             walk_state;
  logic [SLOT_W-1:0]       walk_slot;
  logic [SLOT_W-1:0]       walk_last;
  logic [SLOT_W-1:0]       walk_next;
  logic                    walk_next_known;
  logic [TUNNEL_W-1:0]     walk_tunnel;
  logic                    walk_wants_read;
  logic                    walk_read;
  logic                    walk_release;
  logic                    walk_at_end;
  logic                    walk_step;
  logic [SLOT_W-1:0]       walk_step_next;
  logic                    walk_free_valid;
  logic [SLOT_W-1:0]       walk_free_slot;
  logic [TUNNEL_W-1:0]     walk_free_tunnel;
  logic                    chain_joins;

  // Release selection
  logic [RELEASE_SOURCES-1:0] release_last;
  logic [RELEASE_SOURCES-1:0] release_request;
  logic [RELEASE_SOURCES-1:0] release_grant;
  logic                    release_found;
  logic                    release_frees;
  logic [SLOT_W-1:0]       release_slot;
  logic [TUNNEL_W-1:0]     release_tunnel;
  logic                    release_credit;
  logic                    release_free_valid;
  logic [SLOT_W-1:0]       release_free_slot;
  logic [NUM_SLOTS-1:0]    release_set;

  // Receive the commands and releases of each link port
  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_link
    command_t arriving_command;
    command_t received_command;
    release_t arriving_release;
    release_t received_release;

    assign arriving_command.op = cmd_op[2 * link +: 2];
    assign arriving_command.urgent = cmd_urgent[link];
    assign arriving_command.tunnel = cmd_tunnel[TUNNEL_W * link +: TUNNEL_W];
    assign arriving_command.slot = cmd_slot[SLOT_W * link +: SLOT_W];
    assign arriving_command.length = cmd_len[LEN_W * link +: LEN_W];
    assign arriving_command.first = cmd_first[link];
    assign arriving_command.last = cmd_last[link];
    assign arriving_command.adapter = cmd_adapter[2 * link +: 2];
    assign arriving_command.prev_valid = cmd_prev_valid[link];
    assign arriving_command.prev_slot = cmd_prev_slot[SLOT_W * link +: SLOT_W];
    assign arriving_command.head_slot = cmd_head_slot[SLOT_W * link +: SLOT_W];

    tas_cross_queue #(
      .WIDTH ($bits(command_t)),
      .DEPTH (CROSS_DEPTH)
    ) u_cmd_in (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cmd_valid[link]),
      .in_data   (arriving_command),
      .in_return (cmd_return[link]),
      .out_valid (command_valid[link]),
      .out_data  (received_command),
      .out_take  (command_grant[link])
    );

    assign command_in[link] = received_command;
    assign command_ops[link] = received_command.op;
    assign command_tunnels[link] = received_command.tunnel;
    assign command_adapters[link] = received_command.adapter;
    assign command_firsts[link] = received_command.first;
    assign command_lasts[link] = received_command.last;
    assign command_urgents[link] = received_command.urgent;

    assign arriving_release.slot_valid = rel_slot_valid[link];
    assign arriving_release.slot = rel_slot[SLOT_W * link +: SLOT_W];
    assign arriving_release.tunnel = rel_tunnel[TUNNEL_W * link +: TUNNEL_W];
    assign arriving_release.credit = rel_credit[link];

    tas_cross_queue #(
      .WIDTH ($bits(release_t)),
      .DEPTH (CROSS_DEPTH)
    ) u_rel_in (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (rel_valid[link]),
      .in_data   (arriving_release),
      .in_return (rel_return[link]),
      .out_valid (link_release_valid[link]),
      .out_data  (received_release),
      .out_take  (link_release_grant[link])
    );

    assign link_release_frees[link] = received_release.slot_valid;
    assign link_release_credit[link] = received_release.credit;
    assign link_release_slot[link] = received_release.slot;
    assign link_release_tunnel[link] = received_release.tunnel;
  end

  // Decode the candidate slot and its group
  always_comb begin
    candidate_select = decode_slot(candidate_valid, candidate_slot);
    candidate_group = '0;
    candidate_group[candidate_slot[SLOT_W-1:MEMBER_W]] = candidate_valid;
  end

  // Register each group's lowest free slot other than the candidate
  assign free_searched = free_map & ~candidate_select;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_search[group] = lowest_set(free_searched[GROUP_SIZE * group +: GROUP_SIZE], MEMBER_NUMBERS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_free <= '1;
      for (int group = 0; group < GROUPS; group++) begin
        group_lowest[group] <= '0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_free[group] <= group_search[group][SLOT_W];
        group_lowest[group] <= group_search[group][MEMBER_W-1:0];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_slots[SLOT_W * group +: SLOT_W] = {GROUP_W'(group), group_lowest[group]};
    end
  end

  // Replace a sent candidate from the lowest group with a free slot. The group registers are a cycle
  // old and can still show a candidate loaded in the last cycle as free, so its group is passed over.
  assign {search_found, search_slot} = lowest_set(group_free & ~candidate_group, group_slots);
  assign candidate_kept = candidate_valid && !alloc_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b1;
      candidate_slot <= '0;
    end else if (!candidate_kept) begin
      candidate_valid <= search_found;
      candidate_slot <= search_slot;
    end
  end

  // Send the candidate slot to one link port a cycle, within its prefetch credit
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      prefetch_want[link] = prefetch_credit[link] != '0;
    end
  end

  assign alloc_grant = NUM_LINKS'(rotate_grant(16'(prefetch_want), 16'(alloc_last)));
  assign alloc_take = (prefetch_want != '0) && candidate_valid;

  always_comb begin
    prefetch_send = alloc_take ? alloc_grant : '0;
    alloc_clear = alloc_take ? candidate_select : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_last <= NUM_LINKS'(1) << (NUM_LINKS - 1);
      pf_valid_q <= '0;
      pf_slot_q <= '0;
      pf_take_in_q <= '0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        prefetch_credit[link] <= PREFETCH_W'(PREFETCH_DEPTH);
      end
    end else begin
      if (alloc_take) begin
        alloc_last <= alloc_grant;
      end
      pf_valid_q <= prefetch_send;
      pf_slot_q <= candidate_slot;
      pf_take_in_q <= pf_take;
      for (int link = 0; link < NUM_LINKS; link++) begin
        prefetch_credit[link] <= prefetch_credit[link] - PREFETCH_W'(prefetch_send[link]) + PREFETCH_W'(pf_take_in_q[link]);
      end
    end
  end

  assign pf_valid = pf_valid_q;
  assign pf_slot = pf_slot_q;

  // Select one command a cycle while no link write is pending
  assign write_busy = join_valid || link_valid;

  // Decode each link's command against its tunnel's queue, in parallel with the choice
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_append[link] = command_ops[link] == CMD_APPEND;
      link_meta[link] = (command_ops[link] == CMD_LINK) || (command_ops[link] == CMD_APPEND);
      link_abort_video[link] = command_ops[link] == CMD_ABORT_VIDEO;
      link_abort_chain[link] = command_ops[link] == CMD_ABORT_CHAIN;
      link_queue_valid[link] = queue_valid[command_tunnels[link]];
      link_queue_token[link] = queue_token[command_tunnels[link]];
      link_own_queue[link] = queue_link[command_tunnels[link]] == 2'(link);
      link_drains[link] = response_drain && (command_tunnels[link] == stage2_tunnel);
      link_join[link] = link_append[link] && link_queue_valid[link] && !link_drains[link];
      link_start[link] = link_append[link] && !link_join[link];
      // Flag the queued tail only if the abort's own link appended it. A tail from another link belongs to
      // a newer packet of a tunnel that has since moved, so the old packet gets a token on its own port.
      link_flag[link] = link_abort_video[link] && link_queue_valid[link] && link_own_queue[link];
      for (int a = 0; a < 2; a++) begin
        link_token[a][link] = link_abort_video[link] && !link_flag[link] && (command_adapters[link] == 2'(a));
      end
      link_hits_pop[link] = command_tunnels[link] == stage1_tunnel;
      // Hand a video append that finds its tunnel's token pop in flight to that pop's answer, so that
      // the closing beat and the new packet's first container leave together. The slot skips the queue.
      link_joins_token[link] = link_append[link] && !link_queue_valid[link] && !link_queue_token[link] && stage1_valid
                               && stage1_token && link_hits_pop[link] && (command_adapters[link] == stage1_adapter);
      link_enqueue[link] = link_append[link] && !link_joins_token[link];
      link_starts_pop[link] = (link_start[link] && !link_queue_token[link] && !link_joins_token[link])
                              || link_token[0][link] || link_token[1][link];
      link_video_open[link] = link_append[link] && command_firsts[link];
      link_video_edge[link] = link_abort_video[link]
                              || (link_append[link] && !command_adapters[link][1] && (command_firsts[link] != command_lasts[link]));
      link_select[link] = decode_tunnel(1'b1, command_tunnels[link]);
    end
  end

  // Hold back every other command while another link's urgent command waits. Only a video container's
  // commands carry the latency bound, and an abort taken ahead of its append or own abort would cost it
  // the cycle of its start pop or the join with its token's pop.
  always_comb begin
    link_urgent = command_valid & command_urgents;
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_deferred[link] = !command_urgents[link] && |(link_urgent & ~(NUM_LINKS'(1) << link));
    end
  end

  // Hold back a video abort for one cycle while an answer of a queue's tail leaves, because that
  // answer can no longer take the flag. The abort then finds its queue empty and leaves a token.
  // Holding it for any tunnel's tail keeps the tunnel compare out of the choice.
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      command_eligible[link] = command_valid[link] && !write_busy && !(link_abort_video[link] && response_drain)
                               && !link_deferred[link];
      if (link_abort_chain[link] && walk_at_end) begin
        command_eligible[link] = 1'b0;
      end
    end
  end

  assign command_grant = NUM_LINKS'(rotate_grant(16'(command_eligible), 16'(command_last)));
  assign command_take = |command_eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_last <= NUM_LINKS'(1) << (NUM_LINKS - 1);
    end else if (command_take) begin
      command_last <= command_grant;
    end
  end

  // Mux the fields of the granted command
  always_comb begin
    command_selected = '0;
    command_link = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (command_grant[link]) begin
        command_selected = command_selected | command_in[link];
        command_link = command_link | 2'(link);
      end
    end
  end

  assign command_tunnel = command_selected.tunnel;
  assign command_slot = command_selected.slot;
  assign command_head = command_selected.head_slot;
  assign command_prev = command_selected.prev_slot;
  assign command_prev_valid = command_selected.prev_valid;
  assign command_adapter = command_selected.adapter;
  assign command_meta = {command_selected.last, command_selected.first, command_selected.length};
  assign command_tail = queue_tail[command_tunnel];

  assign write_meta = |(command_grant & link_meta);
  assign write_prev = write_meta && command_prev_valid;
  assign append_join = |(command_grant & link_join);
  assign append_joins_token = |(command_grant & link_joins_token);
  assign abort_video_take = |(command_grant & link_abort_video);
  assign abort_chain_take = |(command_grant & link_abort_chain);

  // Link an aborted chain behind the last slot of the walker's list, unless the list is empty
  assign chain_joins = abort_chain_take && walk_active;

  // Keep the link writes for the following cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_addr <= '0;
      join_byte <= '0;
      link_valid <= 1'b0;
      link_addr <= '0;
      link_byte <= '0;
      pending_tunnel <= '0;
    end else if (write_busy) begin
      if (join_valid) begin
        join_valid <= 1'b0;
      end else begin
        link_valid <= 1'b0;
      end
    end else if (command_take) begin
      join_valid <= append_join;
      join_addr <= command_tail;
      join_byte <= command_head;
      link_valid <= write_prev || chain_joins;
      link_addr <= abort_chain_take ? walk_last : command_prev;
      link_byte <= abort_chain_take ? command_head : command_slot;
      pending_tunnel <= command_tunnel;
    end
  end

  // Write the metadata first, then the old tail's link, then the previous slot's link
  always_comb begin
    write_enable = 1'b1;
    write_mask = MASK_NEXT;
    write_addr = command_slot;
    write_byte = command_meta;
    if (join_valid) begin
      write_addr = join_addr;
      write_byte = join_byte;
    end else if (link_valid) begin
      write_addr = link_addr;
      write_byte = link_byte;
    end else if (write_meta) begin
      write_mask = MASK_META;
    end else begin
      write_enable = 1'b0;
    end
  end

  // Refuse a pop of the tunnel whose link writes are pending, so that no pop reads a word in the
  // cycle in which it is written. The scheduler presents pops of ready tunnels only, and only the
  // adapter's own pop can empty its tunnel's queue, so the ready bits need no second look here.
  assign pending_addr = join_valid ? join_addr : link_addr;
  assign pop_ready = !(write_busy && (pop_tunnel == pending_tunnel));
  assign pop_take = pop_valid && pop_ready;
  assign pop_token = !pop_adapter[1] && video_token[pop_adapter[0]][pop_tunnel];
  assign pop_read = pop_take && !pop_token;

  // Give the read port to the walker only when no pop is asked for
  assign walk_read = walk_wants_read && !pop_valid && !(write_busy && (pending_addr == walk_slot));
  assign read_enable = pop_read || walk_read;
  assign read_addr = pop_valid ? queue_head[pop_tunnel] : walk_slot;

  tas_sram_256x32 u_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .w_en      (write_enable),
    .w_mask    (write_mask),
    .w_addr    (write_addr),
    .w_data    ({10'd0, command_tunnel, write_byte, write_byte}),
    .r_en      (read_enable),
    .r_addr    (read_addr),
    .r_data    (read_data)
  );

  // Note whether the head in flight is its queue's tail, from the pop's own registers
  assign stage1_at_tail = stage1_valid && !stage1_token && (queue_tail[stage1_tunnel] == stage1_slot);

  // Catch a successor whose link write misses the head's read in flight
  assign bypass_from_command = stage1_at_tail && |(command_grant & link_join & link_hits_pop);
  assign bypass_from_join = stage1_valid && !stage1_token && join_valid && (pending_tunnel == stage1_tunnel) && (join_addr == stage1_slot);

  // Step the pop pipeline. The answer's tunnel is decoded and its tail and abort flag are looked up a
  // cycle ahead, so that the answer's cycle loads the queue tables from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_token <= 1'b0;
      stage1_tunnel <= '0;
      stage1_adapter <= '0;
      stage1_slot <= '0;
      stage2_valid <= 1'b0;
      stage2_token <= 1'b0;
      stage2_at_tail <= 1'b0;
      stage2_flagged <= 1'b0;
      stage2_tunnel <= '0;
      stage2_adapter <= '0;
      stage2_slot <= '0;
      answer_read <= 1'b0;
      answer_joined <= 1'b0;
      joined_length <= '0;
      joined_first <= 1'b0;
      joined_last <= 1'b0;
      bypass_valid <= 1'b0;
      bypass_slot <= '0;
    end else begin
      stage1_valid <= pop_take;
      stage1_token <= pop_token;
      stage1_tunnel <= pop_tunnel;
      stage1_adapter <= pop_adapter;
      stage1_slot <= read_addr;
      stage2_valid <= stage1_valid;
      stage2_token <= stage1_token;
      stage2_at_tail <= stage1_at_tail && !(|(command_grant & link_append & link_hits_pop));
      stage2_flagged <= abort_flag[stage1_slot] || (flag_set_valid && (flag_set_slot == stage1_slot));
      stage2_tunnel <= stage1_tunnel;
      stage2_adapter <= stage1_adapter;
      stage2_slot <= append_joins_token ? command_slot : stage1_slot;
      answer_read <= stage1_valid && !stage1_token;
      answer_joined <= append_joins_token;
      joined_length <= append_joins_token ? command_selected.length : '0;
      joined_first <= append_joins_token && command_selected.first;
      joined_last <= append_joins_token && command_selected.last;
      bypass_valid <= bypass_from_command || bypass_from_join;
      bypass_slot <= join_valid ? join_byte : command_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_select <= '0;
    end else begin
      answer_select <= decode_tunnel(stage1_valid && !stage1_token, stage1_tunnel);
    end
  end

  // Tell the scheduler that the pop in flight since the last cycle is an abort token
  assign taken_token = stage1_valid && stage1_token;

  // Answer the pop and move the head
  assign response_read = stage2_valid && !stage2_token;
  assign response_next = bypass_valid ? bypass_slot : read_data[7:0];

  // Take the drain from its own register, which is set only for a data answer, because the command
  // choice waits on it
  assign response_drain = stage2_at_tail;

  assign pr_valid = stage2_valid;
  assign pr_adapter = stage2_adapter;
  assign pr_tunnel = stage2_tunnel;
  assign pr_slot = (answer_read || answer_joined) ? stage2_slot : '0;
  assign pr_len = answer_read ? read_data[13:8] : joined_length;
  assign pr_first = (answer_read && read_data[14]) || joined_first;
  assign pr_last = (answer_read && read_data[15]) || joined_last;
  assign pr_abort = answer_read && (stage2_flagged || (flag_set_valid && (flag_set_slot == stage2_slot)));
  assign pr_token = stage2_valid && stage2_token && !answer_joined;
  assign pr_close = answer_joined;

  // Decide the loads of each tunnel's head, tail and adapter from the granted link and the answer
  assign pop_select = decode_tunnel(pop_take, pop_tunnel);

  always_comb begin
    for (int t = 0; t < NUM_TUNNELS; t++) begin
      tunnel_append[t] = 1'b0;
      tunnel_enqueue[t] = 1'b0;
      for (int a = 0; a < 2; a++) begin
        token_set[a][t] = 1'b0;
        token_clear[a][t] = pop_select[t] && (pop_adapter == 2'(a));
      end
      for (int link = 0; link < NUM_LINKS; link++) begin
        tunnel_append[t] = tunnel_append[t] | (command_grant[link] & link_append[link] & link_select[link][t]);
        tunnel_enqueue[t] = tunnel_enqueue[t] | (command_grant[link] & link_enqueue[link] & link_select[link][t]);
        for (int a = 0; a < 2; a++) begin
          token_set[a][t] = token_set[a][t] | (command_grant[link] & link_token[a][link] & link_select[link][t]);
        end
      end
      tunnel_drains[t] = answer_select[t] && stage2_at_tail;
      head_from_response[t] = answer_select[t] && !stage2_at_tail;
      head_load[t] = head_from_response[t] || (tunnel_append[t] && (!queue_valid[t] || tunnel_drains[t]));
    end
  end

  // Load the queue tables with data enables, because the command taken and the pop completing in the
  // same cycle decide the load. An enable registered a cycle early would lose an append that meets the
  // completing pop of the last queued slot.
  for (genvar t = 0; t < NUM_TUNNELS; t++) begin : gen_queue
    logic [SLOT_W-1:0] head;
    logic [SLOT_W-1:0] tail;
    logic [1:0]        adapter;
    logic [1:0]        source;

    always_ff @(posedge clk) begin
      if (head_load[t]) begin
        head <= head_from_response[t] ? response_next : command_head;
      end
    end

    always_ff @(posedge clk) begin
      if (tunnel_append[t]) begin
        tail <= command_slot;
      end
    end

    // Keep the link that appended the tail, which names the packet that the queue holds
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        adapter <= '0;
        source <= '0;
      end else if (tunnel_append[t]) begin
        adapter <= command_adapter;
        source <= command_link;
      end
    end

    assign queue_head[t] = head;
    assign queue_tail[t] = tail;
    assign queue_link[t] = source;

    // Offer the tunnel to the video port of a waiting token alone until the token is popped,
    // because a later append can name another adapter
    assign q_adapter[2 * t +: 2] = video_token[0][t] ? ADP_VID0 : (video_token[1][t] ? ADP_VID1 : adapter);
  end

  // Update queue valid and the abort tokens of each video port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      video_token[0] <= '0;
      video_token[1] <= '0;
    end else begin
      queue_valid <= (queue_valid & ~tunnel_drains) | tunnel_enqueue;
      for (int a = 0; a < 2; a++) begin
        video_token[a] <= (video_token[a] & ~token_clear[a]) | token_set[a];
      end
    end
  end

  assign queue_token = video_token[0] | video_token[1];
  assign q_ready = queue_valid | queue_token;
  assign q_valid = queue_valid;

  // Name the queue that an append has just started, or the token that an abort has just left, so that
  // the scheduler can pop it in the next cycle without waiting for its choice over the tunnels. A queue
  // behind a waiting token is left to the choice, so that the token goes out first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_start_valid <= 1'b0;
      q_start_tunnel <= '0;
      q_start_adapter <= '0;
    end else begin
      q_start_valid <= |(command_grant & link_starts_pop);
      q_start_tunnel <= command_tunnel;
      q_start_adapter <= command_adapter;
    end
  end

  // Report each video packet's opening append and its closing append or abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vp_valid <= 1'b0;
      vp_open <= 1'b0;
      vp_tunnel <= '0;
    end else begin
      vp_valid <= |(command_grant & link_video_edge);
      vp_open <= |(command_grant & link_video_open);
      vp_tunnel <= command_tunnel;
    end
  end

  // Flag the queued tail one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_set_valid <= 1'b0;
      flag_set_slot <= '0;
    end else begin
      flag_set_valid <= |(command_grant & link_flag);
      flag_set_slot <= command_tail;
    end
  end

  // Clear a flag once its pop is answered
  always_comb begin
    abort_set = decode_slot(flag_set_valid, flag_set_slot);
    abort_clear = decode_slot(response_read, stage2_slot);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_flag <= '0;
    end else begin
      abort_flag <= (abort_flag | abort_set) & ~abort_clear;
    end
  end

  // Walk the list of aborted chains and free its slots, one slot every three cycles while the read port and
  // the release of the slot before are free. An aborted chain is linked behind the list's last slot by the
  // link write of its take, so no chain abort waits for the walker, except while the walker passes the last
  // slot on to be freed. A join while the walker reads the last slot gives the walker the chain's head at
  // once, so that read never needs the new link. Each slot's tunnel comes from its word, where the command
  // that linked the slot wrote it.
  assign walk_wants_read = walk_active && (walk_state == WALK_READ);
  assign walk_release = walk_free_valid;
  assign walk_at_end = walk_active && ((walk_state == WALK_DATA) || (walk_state == WALK_FREE)) && (walk_slot == walk_last);
  assign walk_step = walk_active && ((walk_state == WALK_DATA) || (walk_state == WALK_FREE))
                     && (!walk_free_valid || release_grant[WALKER_SOURCE]);
  assign walk_step_next = walk_next_known ? walk_next : read_data[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_state <= WALK_READ;
      walk_slot <= '0;
      walk_last <= '0;
      walk_next <= '0;
      walk_next_known <= 1'b0;
      walk_tunnel <= '0;
      walk_free_valid <= 1'b0;
      walk_free_slot <= '0;
      walk_free_tunnel <= '0;
    end else begin
      // Hand the read slot to the release, which waits there for its turn
      if (walk_step) begin
        walk_free_valid <= 1'b1;
        walk_free_slot <= walk_slot;
        walk_free_tunnel <= (walk_state == WALK_FREE) ? walk_tunnel : read_data[21:16];
      end else if (release_grant[WALKER_SOURCE]) begin
        walk_free_valid <= 1'b0;
      end
      if (!walk_active) begin
        if (abort_chain_take) begin
          walk_active <= 1'b1;
          walk_state <= WALK_READ;
          walk_slot <= command_head;
          walk_last <= command_slot;
          walk_next_known <= 1'b0;
        end
      end else begin
        case (walk_state)
          WALK_READ: begin
            if (walk_read) begin
              walk_state <= WALK_WAIT;
            end
          end
          WALK_WAIT: begin
            walk_state <= WALK_DATA;
          end
          default: begin
            // Keep the word read while the release before is still waiting
            if (walk_step) begin
              walk_slot <= walk_step_next;
              walk_next_known <= 1'b0;
              walk_state <= WALK_READ;
              if (walk_slot == walk_last) begin
                walk_active <= 1'b0;
              end
            end else if (walk_state == WALK_DATA) begin
              walk_next <= walk_step_next;
              walk_next_known <= 1'b1;
              walk_tunnel <= read_data[21:16];
              walk_state <= WALK_FREE;
            end
          end
        endcase
        if (chain_joins) begin
          walk_last <= command_slot;
          if (walk_slot == walk_last) begin
            walk_next <= command_head;
            walk_next_known <= 1'b1;
          end
        end
      end
    end
  end

  // Take one release a cycle in round robin
  assign release_request = {walk_release, arel_valid, link_release_valid};
  assign release_grant = RELEASE_SOURCES'(rotate_grant(16'(release_request), 16'(release_last)));
  assign release_found = release_request != '0;

  assign link_release_grant = release_grant[NUM_LINKS-1:0];
  assign arel_ready = release_grant[NUM_LINKS +: NUM_ADAPTERS];

  // Mux the granted release, which frees and credits its slot unless a link port says otherwise
  always_comb begin
    release_frees = |release_grant[RELEASE_SOURCES-1:NUM_LINKS];
    release_credit = release_frees;
    release_slot = '0;
    release_tunnel = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (release_grant[link]) begin
        release_frees = release_frees | link_release_frees[link];
        release_credit = release_credit | link_release_credit[link];
        release_slot = release_slot | link_release_slot[link];
        release_tunnel = release_tunnel | link_release_tunnel[link];
      end
    end
    for (int adapter = 0; adapter < NUM_ADAPTERS; adapter++) begin
      if (release_grant[NUM_LINKS + adapter]) begin
        release_slot = release_slot | arel_slot[SLOT_W * adapter +: SLOT_W];
        release_tunnel = release_tunnel | arel_tunnel[TUNNEL_W * adapter +: TUNNEL_W];
      end
    end
    if (release_grant[WALKER_SOURCE]) begin
      release_slot = release_slot | walk_free_slot;
      release_tunnel = release_tunnel | walk_free_tunnel;
    end
  end

  // Free the released slot a cycle after its choice, from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_free_valid <= 1'b0;
      release_free_slot <= '0;
    end else begin
      release_free_valid <= release_found && release_frees;
      release_free_slot <= release_slot;
    end
  end

  always_comb begin
    release_set = decode_slot(release_free_valid, release_free_slot);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_last <= RELEASE_SOURCES'(1) << (RELEASE_SOURCES - 1);
      rl_valid <= 1'b0;
      rl_tunnel <= '0;
      rl_occ <= 1'b0;
      rl_credit <= 1'b0;
    end else begin
      if (release_found) begin
        release_last <= release_grant;
      end
      rl_valid <= release_found;
      rl_tunnel <= release_tunnel;
      rl_occ <= release_found && release_frees;
      rl_credit <= release_found && release_credit;
    end
  end

  // Update the free map, and count the slots held by no tunnel, prefetched ones included
  always_comb begin
    take_count = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      take_count = take_count + 3'(pf_take_in_q[link]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= LIMIT_W'(NUM_SLOTS);
    end else begin
      free_map <= (free_map & ~alloc_clear) | release_set;
      free_count <= free_count - LIMIT_W'(take_count) + LIMIT_W'(release_free_valid);
    end
  end

endmodule
