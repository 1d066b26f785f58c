// ---------------------------------------------------------------------------
// mre_scheduler.sv : egress credits and switch register choice
// ---------------------------------------------------------------------------

module mre_scheduler #(
  parameter  int WALK_CONTEXTS = 16,
  localparam int CONTEXT_BITS  = $clog2(WALK_CONTEXTS)
) (
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic                                        crd_valid,
  input  logic [4:0]                                  crd_port,
  input  logic [3:0]                                  crd_count,
  input  logic                                        take_valid,
  input  logic [4:0]                                  take_port,
  output logic [31:0]                                 port_credit_next,

  input  logic [WALK_CONTEXTS-1:0]                    context_active,
  input  logic [WALK_CONTEXTS-1:0]                    context_parked,
  input  logic [WALK_CONTEXTS-1:0]                    context_at_limit,
  input  logic [WALK_CONTEXTS-1:0][4:0]               context_port,
  input  logic [WALK_CONTEXTS-1:0][10:0]              context_pointer,
  input  logic [WALK_CONTEXTS-1:0][WALK_CONTEXTS-1:0] context_wait,
  input  logic [WALK_CONTEXTS-1:0][WALK_CONTEXTS-1:0] context_older,

  input  logic                                        read_valid,
  input  logic [CONTEXT_BITS-1:0]                     read_context,
  input  logic                                        node_valid,
  input  logic                                        node_last,
  input  logic [CONTEXT_BITS-1:0]                     node_context,
  input  logic                                        end_valid,
  input  logic [CONTEXT_BITS-1:0]                     end_context,

  input  logic                                        start_valid,
  input  logic                                        start_waits,
  input  logic [CONTEXT_BITS-1:0]                     start_context,
  input  logic [10:0]                                 start_head,

  input  logic                                        switch_release,
  input  logic                                        switch_drop,
  output logic                                        switch_valid,
  output logic [CONTEXT_BITS-1:0]                     switch_context,
  output logic [10:0]                                 switch_pointer,
  output logic                                        switch_follow,
  output logic [CONTEXT_BITS-1:0]                     switch_leader
);

  // ===========================================================================
  // Egress credits
  // ===========================================================================

  logic             credit_valid_q;
  logic [4:0]       credit_port_q;
  logic [3:0]       credit_count_q;
  logic [31:0][7:0] credit;
  logic [31:0]      port_credit;

  // Input register without reset. A return in the first cycle after reset is still counted.
  always_ff @(posedge clk) begin
    credit_valid_q <= crd_valid;
    credit_port_q  <= crd_port;
    credit_count_q <= crd_count;
  end

  for (genvar port = 0; port < 32; port++) begin : g_credit
    logic       add;
    logic       take;
    logic [8:0] sum_kept;
    logic [8:0] sum_taken;
    logic [7:0] count_kept;
    logic [7:0] count_taken;

    assign add  = credit_valid_q & (credit_port_q == 5'(port));
    assign take = take_valid & (take_port == 5'(port));

    // Both sums are formed ahead so that the late take only selects
    assign sum_kept    = {1'b0, credit[port]} + (add ? {5'd0, credit_count_q} : 9'd0);
    assign sum_taken   = sum_kept - 9'd1;
    assign count_kept  = sum_kept[8] ? 8'hFF : sum_kept[7:0];
    assign count_taken = sum_taken[8] ? 8'hFF : sum_taken[7:0];

    // A take always finds a nonzero count, which lets the flag skip the adder
    assign port_credit_next[port] = (add & (credit_count_q != 4'd0)) | (take ? (credit[port] > 8'd1) : port_credit[port]);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[port]      <= 8'd0;
        port_credit[port] <= 1'b0;
      end else begin
        credit[port]      <= take ? count_taken : count_kept;
        port_credit[port] <= port_credit_next[port];
      end
    end
  end

  // ===========================================================================
  // Eligible contexts
  // ===========================================================================

  logic                     standby_valid;
  logic [CONTEXT_BITS-1:0]  standby_context;
  logic [10:0]              standby_pointer;
  logic [CONTEXT_BITS-1:0]  standby_leader;

  logic [WALK_CONTEXTS-1:0] in_read;
  logic [WALK_CONTEXTS-1:0] in_node;
  logic [WALK_CONTEXTS-1:0] in_switch;
  logic [WALK_CONTEXTS-1:0] in_standby;
  logic [WALK_CONTEXTS-1:0] youngest_waiting;
  logic [WALK_CONTEXTS-1:0] node_ending;
  logic [WALK_CONTEXTS-1:0] candidate;
  logic [WALK_CONTEXTS-1:0] free;
  logic [WALK_CONTEXTS-1:0] follow_read;
  logic [WALK_CONTEXTS-1:0] follow_node;
  logic [WALK_CONTEXTS-1:0] follow_waiting;
  logic [WALK_CONTEXTS-1:0] eligible;
  logic [WALK_CONTEXTS-1:0] pick;
  logic [WALK_CONTEXTS-1:0] standby_pick;

  for (genvar slot = 0; slot < WALK_CONTEXTS; slot++) begin : g_eligible
    logic [WALK_CONTEXTS-1:0] remaining;
    logic [WALK_CONTEXTS-1:0] older_others;

    assign in_read[slot]     = read_valid & (read_context == CONTEXT_BITS'(slot));
    assign in_node[slot]     = node_valid & (node_context == CONTEXT_BITS'(slot));
    assign in_switch[slot]   = switch_valid & (switch_context == CONTEXT_BITS'(slot));
    assign in_standby[slot]  = standby_valid & (standby_context == CONTEXT_BITS'(slot));
    assign node_ending[slot] = in_node[slot] & node_last;

    // A context parked at the walk limit resumes for its walk-limit copy, which takes no credit
    assign candidate[slot] = context_active[slot] & ~in_read[slot] & ~in_node[slot] & ~in_switch[slot] & ~in_standby[slot]
                           & (~context_parked[slot] | port_credit[context_port[slot]] | context_at_limit[slot]);

    // A context whose last node sits in the node register ends at this edge unless it parks.
    // If it parks, the read behind it is discarded and the follower dropped.
    assign remaining = context_wait[slot] & ~node_ending;

    assign free[slot]        = candidate[slot] & (context_wait[slot] == '0);
    assign follow_read[slot] = candidate[slot] & read_valid & (remaining == in_read);
    assign follow_node[slot] = candidate[slot] & node_valid & (context_wait[slot] == in_node);
    assign eligible[slot]    = free[slot] | follow_read[slot] | follow_node[slot];

    // Every context that waits for the youngest waiting one is of its flow and younger, and
    // the oldest of them is its direct successor
    assign follow_waiting[slot] = candidate[slot] & |(context_wait[slot] & youngest_waiting);

    for (genvar other = 0; other < WALK_CONTEXTS; other++) begin : g_column
      assign older_others[other] = context_older[other][slot];
    end

    assign pick[slot]         = eligible[slot] & ~|(eligible & older_others);
    assign standby_pick[slot] = follow_waiting[slot] & ~|((eligible | follow_waiting) & older_others);
  end

  assign youngest_waiting = standby_valid ? in_standby : in_switch;

  // ===========================================================================
  // Choice
  // ===========================================================================

  logic                    choice_valid;
  logic [CONTEXT_BITS-1:0] choice_context;
  logic [10:0]             choice_pointer;
  logic                    choice_follow;
  logic [CONTEXT_BITS-1:0] choice_leader;
  logic                    choice_leader_ends;
  logic                    successor_valid;
  logic [CONTEXT_BITS-1:0] successor_context;
  logic [10:0]             successor_pointer;
  logic                    standby_take;
  logic                    standby_leader_ends;
  logic                    switch_open;
  logic                    start_direct;
  logic                    leader_ends;

  assign choice_valid    = |eligible;
  assign successor_valid = |standby_pick;

  always_comb begin
    choice_context    = '0;
    choice_pointer    = '0;
    successor_context = '0;
    successor_pointer = '0;
    for (int slot = 0; slot < WALK_CONTEXTS; slot++) begin
      choice_context    = choice_context | (pick[slot] ? CONTEXT_BITS'(slot) : '0);
      choice_pointer    = choice_pointer | (pick[slot] ? context_pointer[slot] : 11'd0);
      successor_context = successor_context | (standby_pick[slot] ? CONTEXT_BITS'(slot) : '0);
      successor_pointer = successor_pointer | (standby_pick[slot] ? context_pointer[slot] : 11'd0);
    end
  end

  assign choice_follow      = |(pick & ~free);
  assign choice_leader      = |(pick & follow_read) ? read_context : node_context;
  assign choice_leader_ends = end_valid & (end_context == choice_leader);

  // ===========================================================================
  // Switch register
  // ===========================================================================

  // Only switch_open comes from the walk loop. The choice among standby, scheduler and start
  // uses registers alone, so the loop reaches the enables of the two registers and no data select.
  assign standby_take = standby_valid & ~switch_drop;
  assign switch_open  = ~switch_valid | switch_release;
  assign start_direct = ~standby_take & ~choice_valid & start_valid & ~start_waits;
  assign leader_ends  = end_valid & (end_context == switch_leader);

  // A standby context whose leader ends at this edge enters as a free context, not a follower
  assign standby_leader_ends = end_valid & (end_context == standby_leader);

  always_ff @(posedge clk) begin
    if (reset) begin
      switch_valid  <= 1'b0;
      switch_follow <= 1'b0;
    end else if (switch_open) begin
      switch_valid <= standby_take | choice_valid | start_direct;
      if (standby_take) begin
        switch_follow <= ~standby_leader_ends;
      end else begin
        switch_follow <= choice_valid & choice_follow & ~choice_leader_ends;
      end
    end else if (leader_ends) begin
      switch_follow <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_open) begin
      if (standby_take) begin
        switch_context <= standby_context;
        switch_pointer <= standby_pointer;
        switch_leader  <= standby_leader;
      end else if (choice_valid) begin
        switch_context <= choice_context;
        switch_pointer <= choice_pointer;
        switch_leader  <= choice_leader;
      end else if (start_direct) begin
        switch_context <= start_context;
        switch_pointer <= start_head;
      end
    end
  end

  // ===========================================================================
  // Standby register
  // ===========================================================================

  // The standby register loads with the switch register's enable and feeds only the switch
  // register. It takes the direct successor of the youngest context in the two registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      standby_valid <= 1'b0;
    end else if (switch_drop) begin
      standby_valid <= 1'b0;
    end else if (switch_open) begin
      standby_valid <= successor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_open) begin
      standby_context <= successor_context;
      standby_pointer <= successor_pointer;
      standby_leader  <= standby_valid ? standby_context : switch_context;
    end
  end

endmodule
