// ---------------------------------------------------------------------------
// mre_walker.sv : list bank address select and read-data select
// ---------------------------------------------------------------------------

module mre_walker #(
  parameter  int WALK_CONTEXTS = 16,
  localparam int CONTEXT_BITS  = $clog2(WALK_CONTEXTS)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,

  input  logic                     switch_valid,
  input  logic [CONTEXT_BITS-1:0]  switch_context,
  input  logic [10:0]              switch_pointer,
  input  logic                     switch_follow,
  input  logic [CONTEXT_BITS-1:0]  switch_leader,
  output logic                     switch_release,
  output logic                     switch_drop,

  input  logic [31:0]              port_credit_next,
  input  logic                     slot_free,
  input  logic                     two_slots_free,
  input  logic                     cpu_pending,
  input  logic [WALK_CONTEXTS-1:0] context_at_limit,
  input  logic [WALK_CONTEXTS-1:0] context_near_limit,

  input  logic                     list_request,
  input  logic                     next_hop_request,
  input  logic                     access_write,
  input  logic [10:0]              access_index,
  input  logic [63:0]              access_wdata,
  output logic                     walker_gap,
  output logic [63:0]              bank_read_data,

  output logic                     read_valid,
  output logic [CONTEXT_BITS-1:0]  read_context,
  output logic                     node_valid,
  output logic                     node_last,
  output logic [CONTEXT_BITS-1:0]  node_context,
  output logic                     gap_cpu,
  output logic                     node_cpu,

  output logic                     commit_valid,
  output logic                     commit_limit,
  output logic [4:0]               commit_port,
  output logic [19:0]              commit_label,
  output logic [7:0]               commit_next_hop,
  output logic                     take_valid,
  output logic                     end_valid,
  output logic                     park_valid,
  output logic [10:0]              park_pointer,
  output logic [4:0]               park_port
);

  logic [7:0][63:0] bank_read;
  logic [7:0]       bank_enable;
  logic             bank_write;

  logic             gap_q;
  logic             read_cpu;
  logic [10:0]      read_pointer;
  logic [10:0]      read_next;
  logic             read_last;

  logic             node_clk;
  logic [10:0]      node_pointer;
  logic [10:0]      node_next;
  logic [19:0]      node_label;
  logic [7:0]       node_next_hop;
  logic [4:0]       node_port;
  logic             node_limit;
  logic             node_limit_next;
  logic             node_credit;

  logic             gap_allowed;
  logic             gap;
  logic             slot_wait;
  logic             park_slot;
  logic             park;
  logic             stop;
  logic             leader_last_seen;
  logic             leader_walking;
  logic             switch_ready;
  logic             continue_read;
  logic             continue_node;
  logic             from_read;
  logic             from_node;
  logic             from_switch;
  logic             walk_read;
  logic             list_access;
  logic [10:0]      other_address;
  logic [10:0]      address;

  // ===========================================================================
  // Read data
  // ===========================================================================

  assign bank_read_data = bank_read[read_pointer[10:8]];
  assign read_next      = bank_read_data[63:53];
  assign read_last      = bank_read_data[52];

  // ===========================================================================
  // Park and gap, from registers only
  // ===========================================================================

  // Two gaps in a row would lose the walk position that the node register holds
  assign gap_allowed = ~(gap_q & node_valid & ~node_last);

  // After a node parked for want of an output slot, a CPU copy takes a slot only while
  // two are free, until a node commits. The last free slot is then left to the walk.
  assign gap_cpu = gap_allowed & cpu_pending & (slot_wait ? two_slots_free : slot_free);
  assign gap     = gap_cpu | (gap_allowed & (list_request | next_hop_request));

  // A CPU copy and a node copy can reserve at the same edge. The node then needs a second free slot.
  assign park_slot = node_valid & (~slot_free | (gap_cpu & ~two_slots_free));
  assign park      = park_slot | (node_valid & ~node_limit & ~node_credit);
  assign stop      = park | (node_valid & node_limit);

  // ===========================================================================
  // Address source
  // ===========================================================================

  // Switch register use
  assign leader_last_seen = (read_valid & read_last & (read_context == switch_leader))
                          | (node_valid & node_last & (node_context == switch_leader));
  assign leader_walking   = (read_valid & (read_context == switch_leader))
                          | (node_valid & (node_context == switch_leader));
  assign switch_ready     = switch_valid & (~switch_follow | (leader_last_seen & ~stop));
  assign switch_drop      = switch_valid & switch_follow & (stop | ~leader_walking);

  // Source select
  assign continue_read = read_valid & ~read_last & ~stop;
  assign continue_node = ~read_valid & node_valid & ~node_last & ~stop;

  assign from_read   = ~gap & continue_read;
  assign from_node   = ~gap & continue_node;
  assign from_switch = ~gap & ~continue_read & ~continue_node & switch_ready;
  assign walk_read   = from_read | from_node | from_switch;
  assign list_access = gap & list_request;

  assign switch_release = from_switch | switch_drop;

  // Hold repair for the bank pins belongs on the node, switch and access branches, away from the read-data loop
  assign other_address = from_node ? node_next : (list_access ? access_index : switch_pointer);
  assign address       = from_read ? read_next : other_address;

  for (genvar bank = 0; bank < 8; bank++) begin : g_enable
    assign bank_enable[bank] = (walk_read | list_access) & (address[10:8] == 3'(bank));
  end

  assign bank_write = list_access & access_write;

  // ===========================================================================
  // List banks
  // ===========================================================================

  mre_sram_256x64 u_list_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (address[7:0]),
    .write_data (access_wdata),
    .read_data  (bank_read[0])
  );

  mre_sram_256x64 u_list_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    (address[7:0]),
    .write_data (access_wdata),
    .read_data  (bank_read[1])
  );

  mre_sram_256x64 u_list_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write),
    .address    (address[7:0]),
    .write_data (access_wdata),
    .read_data  (bank_read[2])
  );

  mre_sram_256x64 u_list_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write),
    .address    (address[7:0]),
    .write_data (access_wdata),
    .read_data  (bank_read[3])
  );

  mre_sram_256x64 u_list_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write),
    .address    (address[7:0]),
    .write_data (access_wdata),
    .read_data  (bank_read[4])
  );

  mre_sram_256x64 u_list_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write),
    .address    (address[7:0]),
    .write_data (access_wdata),
    .read_data  (bank_read[5])
  );

  mre_sram_256x64 u_list_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write),
    .address    (address[7:0]),
    .write_data (access_wdata),
    .read_data  (bank_read[6])
  );

  mre_sram_256x64 u_list_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write),
    .address    (address[7:0]),
    .write_data (access_wdata),
    .read_data  (bank_read[7])
  );

  // ===========================================================================
  // Read stage
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_q      <= 1'b0;
      read_valid <= 1'b0;
      read_cpu   <= 1'b0;
      slot_wait  <= 1'b0;
    end else begin
      gap_q      <= gap;
      read_valid <= walk_read;
      read_cpu   <= gap_cpu;
      slot_wait  <= park_slot | (slot_wait & ~commit_valid);
    end
  end

  always_ff @(posedge clk) begin
    read_pointer <= address;
    if (from_node) begin
      read_context <= node_context;
    end else if (from_switch) begin
      read_context <= switch_context;
    end
  end

  // ===========================================================================
  // Node stage
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      node_valid <= 1'b0;
      node_cpu   <= 1'b0;
    end else begin
      node_valid <= read_valid & ~stop;
      node_cpu   <= read_cpu;
    end
  end

  // The node before may still take the last count this edge. The credit flag is the credit
  // vector after this edge picked by the node's port, which keeps the port select out of the loop.
  assign node_limit_next = context_at_limit[read_context]
                         | (context_near_limit[read_context] & take_valid & (node_context == read_context));

  mre_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (read_valid),
    .force_open  (reset),
    .scan_enable (scan_enable),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_context  <= read_context;
    node_pointer  <= read_pointer;
    node_next     <= read_next;
    node_last     <= read_last;
    node_label    <= bank_read_data[51:32];
    node_next_hop <= bank_read_data[31:24];
    node_port     <= bank_read_data[23:19];
    node_limit    <= node_limit_next;
    node_credit   <= port_credit_next[bank_read_data[23:19]];
  end

  // ===========================================================================
  // Node outcome
  // ===========================================================================

  assign walker_gap      = gap;
  assign commit_valid    = node_valid & ~park;
  assign commit_limit    = node_limit;
  assign commit_port     = node_port;
  assign commit_label    = node_label;
  assign commit_next_hop = node_next_hop;
  assign take_valid      = commit_valid & ~node_limit;
  assign end_valid       = commit_valid & (node_last | node_limit);
  assign park_valid      = park;
  assign park_pointer    = node_pointer;
  assign park_port       = node_port;

endmodule
