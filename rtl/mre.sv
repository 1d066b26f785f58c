// ---------------------------------------------------------------------------
// mre.sv : multicast replication engine top level
// ---------------------------------------------------------------------------

module mre #(
  parameter  int WALK_CONTEXTS = 24,
  localparam int CONTEXT_BITS  = $clog2(WALK_CONTEXTS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         copy_valid,
  input  logic         copy_ready,
  output logic [191:0] copy_data,

  input  logic         crd_valid,
  input  logic [4:0]   crd_port,
  input  logic [3:0]   crd_count,

  input  logic         meta_in_valid,
  input  logic [511:0] meta_in_data,
  output logic         meta_out_valid,
  output logic [511:0] meta_out_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ===========================================================================
  // Nets
  // ===========================================================================

  logic                                        core_reset;

  logic                                        issue;
  logic [127:0]                                head_data;
  logic                                        context_available;
  logic [CONTEXT_BITS-1:0]                     free_context;
  logic                                        cpu_slot_available;

  logic                                        lookup_valid;
  logic                                        lookup_hit;
  logic                                        lookup_expired;
  logic [9:0]                                  lookup_flow;
  logic [7:0]                                  lookup_tunnel_index;
  logic [CONTEXT_BITS-1:0]                     lookup_context;
  logic [31:0]                                 lookup_handle;
  logic [7:0]                                  lookup_ttl;
  logic [2:0]                                  lookup_tc;

  logic                                        load_valid;
  logic                                        start_valid;
  logic                                        release_valid;
  logic [CONTEXT_BITS-1:0]                     stage_context;
  logic [9:0]                                  stage_flow;
  logic [31:0]                                 stage_handle;
  logic [7:0]                                  stage_ttl;
  logic [2:0]                                  stage_tc;
  logic [1:0]                                  stage_reason;
  logic [19:0]                                 stage_label;
  logic [10:0]                                 stage_head;
  logic                                        start_waits;

  logic [WALK_CONTEXTS-1:0]                    context_active;
  logic [WALK_CONTEXTS-1:0]                    context_parked;
  logic [WALK_CONTEXTS-1:0][4:0]               context_port;
  logic [WALK_CONTEXTS-1:0][10:0]              context_pointer;
  logic [WALK_CONTEXTS-1:0][WALK_CONTEXTS-1:0] context_wait;
  logic [WALK_CONTEXTS-1:0][WALK_CONTEXTS-1:0] context_older;
  logic [WALK_CONTEXTS-1:0]                    context_at_limit;
  logic [WALK_CONTEXTS-1:0]                    context_near_limit;
  logic [WALK_CONTEXTS-1:0][31:0]              context_handle;
  logic [WALK_CONTEXTS-1:0][7:0]               context_ttl;
  logic [WALK_CONTEXTS-1:0][2:0]               context_tc;
  logic [WALK_CONTEXTS-1:0][19:0]              context_label;

  logic [31:0]                                 port_credit_next;
  logic                                        switch_release;
  logic                                        switch_drop;
  logic                                        switch_valid;
  logic [CONTEXT_BITS-1:0]                     switch_context;
  logic [10:0]                                 switch_pointer;
  logic                                        switch_follow;
  logic [CONTEXT_BITS-1:0]                     switch_leader;

  logic                                        read_valid;
  logic [CONTEXT_BITS-1:0]                     read_context;
  logic                                        node_valid;
  logic                                        node_last;
  logic [CONTEXT_BITS-1:0]                     node_context;
  logic                                        gap_cpu;
  logic                                        node_cpu;
  logic                                        commit_valid;
  logic                                        commit_limit;
  logic [4:0]                                  commit_port;
  logic [19:0]                                 commit_label;
  logic [7:0]                                  commit_next_hop;
  logic                                        take_valid;
  logic                                        end_valid;
  logic                                        park_valid;
  logic [10:0]                                 park_pointer;
  logic [4:0]                                  park_port;

  logic                                        cpu_pending;
  logic                                        cpu_pop;
  logic [31:0]                                 cpu_handle;
  logic [7:0]                                  cpu_ttl;
  logic [2:0]                                  cpu_tc;
  logic [1:0]                                  cpu_reason;

  logic                                        hop_valid;
  logic                                        hop_cpu;
  logic                                        hop_limit;
  logic [CONTEXT_BITS-1:0]                     hop_context;
  logic [4:0]                                  hop_port;
  logic [19:0]                                 hop_label;
  logic [63:0]                                 next_hop_read_data;

  logic                                        slot_free;
  logic                                        two_slots_free;
  logic                                        copy_stage_valid;
  logic [174:0]                                copy_stage_data;

  logic                                        access_req;
  logic                                        access_write;
  logic [2:0]                                  access_table;
  logic [10:0]                                 access_index;
  logic [127:0]                                access_wdata;
  logic                                        access_ack;
  logic [127:0]                                access_rdata;
  logic                                        route_hold;
  logic                                        route_access;
  logic                                        tunnel_access;
  logic                                        list_request;
  logic                                        next_hop_request;
  logic                                        next_hop_access;
  logic                                        walker_gap;
  logic [3:0][127:0]                           way_read_data;
  logic [63:0]                                 tunnel_read_data;
  logic [63:0]                                 bank_read_data;
  logic                                        fence_mark;
  logic                                        fence_busy;

  // ===========================================================================
  // Core reset register
  // ===========================================================================

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  assign scan_out = 20'd0;

  // ===========================================================================
  // Lookup
  // ===========================================================================

  mre_desc_in u_desc_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset              (core_reset),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .context_available  (context_available),
    .cpu_slot_available (cpu_slot_available),
    .route_hold         (route_hold),
    .issue              (issue),
    .head_data          (head_data)
  );

  mre_route_lookup #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_route_lookup (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_enable         (scan_en),
    .issue               (issue),
    .head_data           (head_data),
    .issue_context       (free_context),
    .route_access        (route_access),
    .access_way          (access_table[1:0]),
    .access_write        (access_write),
    .access_index        (access_index[7:0]),
    .access_wdata        (access_wdata),
    .way_read_data       (way_read_data),
    .lookup_valid        (lookup_valid),
    .lookup_hit          (lookup_hit),
    .lookup_expired      (lookup_expired),
    .lookup_flow         (lookup_flow),
    .lookup_tunnel_index (lookup_tunnel_index),
    .lookup_context      (lookup_context),
    .lookup_handle       (lookup_handle),
    .lookup_ttl          (lookup_ttl),
    .lookup_tc           (lookup_tc)
  );

  mre_tunnel #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_tunnel (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_enable         (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_hit          (lookup_hit),
    .lookup_expired      (lookup_expired),
    .lookup_flow         (lookup_flow),
    .lookup_tunnel_index (lookup_tunnel_index),
    .lookup_context      (lookup_context),
    .lookup_handle       (lookup_handle),
    .lookup_ttl          (lookup_ttl),
    .lookup_tc           (lookup_tc),
    .tunnel_access       (tunnel_access),
    .access_write        (access_write),
    .access_index        (access_index[7:0]),
    .access_wdata        (access_wdata[63:0]),
    .tunnel_read_data    (tunnel_read_data),
    .load_valid          (load_valid),
    .start_valid         (start_valid),
    .release_valid       (release_valid),
    .stage_context       (stage_context),
    .stage_flow          (stage_flow),
    .stage_handle        (stage_handle),
    .stage_ttl           (stage_ttl),
    .stage_tc            (stage_tc),
    .stage_reason        (stage_reason),
    .stage_label         (stage_label),
    .stage_head          (stage_head)
  );

  mre_cpu_queue u_cpu_queue (
    .clk            (clk),
    .reset          (core_reset),
    .scan_enable    (scan_en),
    .issue          (issue),
    .start_valid    (start_valid),
    .release_valid  (release_valid),
    .release_handle (stage_handle),
    .release_ttl    (stage_ttl),
    .release_tc     (stage_tc),
    .release_reason (stage_reason),
    .gap_cpu        (gap_cpu),
    .pop            (cpu_pop),
    .slot_available (cpu_slot_available),
    .pending        (cpu_pending),
    .head_handle    (cpu_handle),
    .head_ttl       (cpu_ttl),
    .head_tc        (cpu_tc),
    .head_reason    (cpu_reason)
  );

  // ===========================================================================
  // Walk
  // ===========================================================================

  mre_contexts #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_contexts (
    .clk                (clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .issue              (issue),
    .context_available  (context_available),
    .free_context       (free_context),
    .load_valid         (load_valid),
    .start_valid        (start_valid),
    .release_valid      (release_valid),
    .stage_context      (stage_context),
    .stage_flow         (stage_flow),
    .stage_handle       (stage_handle),
    .stage_ttl          (stage_ttl),
    .stage_tc           (stage_tc),
    .stage_label        (stage_label),
    .stage_head         (stage_head),
    .start_waits        (start_waits),
    .park_valid         (park_valid),
    .park_context       (node_context),
    .park_pointer       (park_pointer),
    .park_port          (park_port),
    .take_valid         (take_valid),
    .take_context       (node_context),
    .end_valid          (end_valid),
    .end_context        (node_context),
    .fence_mark         (fence_mark),
    .fence_busy         (fence_busy),
    .context_active     (context_active),
    .context_parked     (context_parked),
    .context_port       (context_port),
    .context_pointer    (context_pointer),
    .context_wait       (context_wait),
    .context_older      (context_older),
    .context_at_limit   (context_at_limit),
    .context_near_limit (context_near_limit),
    .context_handle     (context_handle),
    .context_ttl        (context_ttl),
    .context_tc         (context_tc),
    .context_label      (context_label)
  );

  mre_scheduler #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_scheduler (
    .clk              (clk),
    .reset            (core_reset),
    .crd_valid        (crd_valid),
    .crd_port         (crd_port),
    .crd_count        (crd_count),
    .take_valid       (take_valid),
    .take_port        (commit_port),
    .port_credit_next (port_credit_next),
    .context_active   (context_active),
    .context_parked   (context_parked),
    .context_at_limit (context_at_limit),
    .context_port     (context_port),
    .context_pointer  (context_pointer),
    .context_wait     (context_wait),
    .context_older    (context_older),
    .read_valid       (read_valid),
    .read_context     (read_context),
    .node_valid       (node_valid),
    .node_last        (node_last),
    .node_context     (node_context),
    .end_valid        (end_valid),
    .end_context      (node_context),
    .start_valid      (start_valid),
    .start_waits      (start_waits),
    .start_context    (stage_context),
    .start_head       (stage_head),
    .switch_release   (switch_release),
    .switch_drop      (switch_drop),
    .switch_valid     (switch_valid),
    .switch_context   (switch_context),
    .switch_pointer   (switch_pointer),
    .switch_follow    (switch_follow),
    .switch_leader    (switch_leader)
  );

  mre_walker #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_walker (
    .clk                (clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .switch_valid       (switch_valid),
    .switch_context     (switch_context),
    .switch_pointer     (switch_pointer),
    .switch_follow      (switch_follow),
    .switch_leader      (switch_leader),
    .switch_release     (switch_release),
    .switch_drop        (switch_drop),
    .port_credit_next   (port_credit_next),
    .slot_free          (slot_free),
    .two_slots_free     (two_slots_free),
    .cpu_pending        (cpu_pending),
    .context_at_limit   (context_at_limit),
    .context_near_limit (context_near_limit),
    .list_request       (list_request),
    .next_hop_request   (next_hop_request),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_wdata       (access_wdata[63:0]),
    .walker_gap         (walker_gap),
    .bank_read_data     (bank_read_data),
    .read_valid         (read_valid),
    .read_context       (read_context),
    .node_valid         (node_valid),
    .node_last          (node_last),
    .node_context       (node_context),
    .gap_cpu            (gap_cpu),
    .node_cpu           (node_cpu),
    .commit_valid       (commit_valid),
    .commit_limit       (commit_limit),
    .commit_port        (commit_port),
    .commit_label       (commit_label),
    .commit_next_hop    (commit_next_hop),
    .take_valid         (take_valid),
    .end_valid          (end_valid),
    .park_valid         (park_valid),
    .park_pointer       (park_pointer),
    .park_port          (park_port)
  );

  // ===========================================================================
  // Copy
  // ===========================================================================

  mre_next_hop #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_next_hop (
    .clk                (clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .commit_valid       (commit_valid),
    .commit_limit       (commit_limit),
    .commit_context     (node_context),
    .commit_port        (commit_port),
    .commit_label       (commit_label),
    .commit_next_hop    (commit_next_hop),
    .node_cpu           (node_cpu),
    .next_hop_access    (next_hop_access),
    .access_write       (access_write),
    .access_index       (access_index[7:0]),
    .access_wdata       (access_wdata[63:0]),
    .next_hop_read_data (next_hop_read_data),
    .hop_valid          (hop_valid),
    .hop_cpu            (hop_cpu),
    .hop_limit          (hop_limit),
    .hop_context        (hop_context),
    .hop_port           (hop_port),
    .hop_label          (hop_label)
  );

  mre_rewrite #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_rewrite (
    .clk                (clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .hop_valid          (hop_valid),
    .hop_cpu            (hop_cpu),
    .hop_limit          (hop_limit),
    .hop_context        (hop_context),
    .hop_port           (hop_port),
    .hop_label          (hop_label),
    .next_hop_read_data (next_hop_read_data),
    .context_handle     (context_handle),
    .context_ttl        (context_ttl),
    .context_tc         (context_tc),
    .context_label      (context_label),
    .cpu_handle         (cpu_handle),
    .cpu_ttl            (cpu_ttl),
    .cpu_tc             (cpu_tc),
    .cpu_reason         (cpu_reason),
    .cpu_pop            (cpu_pop),
    .copy_stage_valid   (copy_stage_valid),
    .copy_stage_data    (copy_stage_data)
  );

  mre_copy_out u_copy_out (
    .clk              (clk),
    .reset            (core_reset),
    .scan_enable      (scan_en),
    .reserve_node     (commit_valid),
    .reserve_cpu      (gap_cpu),
    .slot_free        (slot_free),
    .two_slots_free   (two_slots_free),
    .copy_stage_valid (copy_stage_valid),
    .copy_stage_data  (copy_stage_data),
    .copy_valid       (copy_valid),
    .copy_ready       (copy_ready),
    .copy_data        (copy_data)
  );

  // ===========================================================================
  // Table access
  // ===========================================================================

  mre_apb_regs u_apb_regs (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_enable   (scan_en),
    .core_in_reset (core_reset),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_table  (access_table),
    .access_index  (access_index),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata)
  );

  mre_table_access u_table_access (
    .clk                (clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .access_req         (access_req),
    .access_write       (access_write),
    .access_table       (access_table),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .route_hold         (route_hold),
    .route_access       (route_access),
    .tunnel_access      (tunnel_access),
    .list_request       (list_request),
    .next_hop_request   (next_hop_request),
    .next_hop_access    (next_hop_access),
    .walker_gap         (walker_gap),
    .way_read_data      (way_read_data),
    .tunnel_read_data   (tunnel_read_data),
    .next_hop_read_data (next_hop_read_data),
    .bank_read_data     (bank_read_data),
    .fence_mark         (fence_mark),
    .fence_busy         (fence_busy)
  );

  // ===========================================================================
  // Metadata feedthrough
  // ===========================================================================

  mre_meta_pipe u_meta_pipe (
    .clk            (clk),
    .meta_in_valid  (meta_in_valid),
    .meta_in_data   (meta_in_data),
    .meta_out_valid (meta_out_valid),
    .meta_out_data  (meta_out_data)
  );

endmodule
