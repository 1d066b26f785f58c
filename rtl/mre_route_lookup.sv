// ---------------------------------------------------------------------------
// mre_route_lookup.sv : four-way route read and key compare
// ---------------------------------------------------------------------------

module mre_route_lookup #(
  parameter  int WALK_CONTEXTS = 16,
  localparam int CONTEXT_BITS  = $clog2(WALK_CONTEXTS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_enable,

  input  logic                    issue,
  input  logic [127:0]            head_data,
  input  logic [CONTEXT_BITS-1:0] issue_context,

  input  logic                    route_access,
  input  logic [1:0]              access_way,
  input  logic                    access_write,
  input  logic [7:0]              access_index,
  input  logic [127:0]            access_wdata,
  output logic [3:0][127:0]       way_read_data,

  output logic                    lookup_valid,
  output logic                    lookup_hit,
  output logic                    lookup_expired,
  output logic [9:0]              lookup_flow,
  output logic [7:0]              lookup_tunnel_index,
  output logic [CONTEXT_BITS-1:0] lookup_context,
  output logic [31:0]             lookup_handle,
  output logic [7:0]              lookup_ttl,
  output logic [2:0]              lookup_tc
);

  logic [3:0][7:0]          hash_index;
  logic [3:0]               way_enable;
  logic [3:0][7:0]          way_address;
  logic                     stage_clk;
  // One copy of the key for each way's comparator. A single copy drove the
  // four comparators, which stand about 80 um apart along the macro wall,
  // and missed setup on routed parasitics. (* keep *) stops synthesis from
  // merging the copies back into one register.
  (* keep *) logic [3:0][79:0] stage_key;
  logic [3:0][7:0]          stage_index;
  logic [3:0]               way_hit;
  logic [1:0]               winner;
  logic [127:0]             winner_entry;

  // Way indexes
  mre_hash u_hash (
    .key    (head_data[127:48]),
    .index0 (hash_index[0]),
    .index1 (hash_index[1]),
    .index2 (hash_index[2]),
    .index3 (hash_index[3])
  );

  // Route ways
  for (genvar way = 0; way < 4; way++) begin : g_way
    assign way_enable[way]  = issue | (route_access & (access_way == 2'(way)));
    assign way_address[way] = route_access ? access_index : hash_index[way];
  end

  mre_sram_256x128 u_route_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (route_access & access_write),
    .address    (way_address[0]),
    .write_data (access_wdata),
    .read_data  (way_read_data[0])
  );

  mre_sram_256x128 u_route_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (route_access & access_write),
    .address    (way_address[1]),
    .write_data (access_wdata),
    .read_data  (way_read_data[1])
  );

  mre_sram_256x128 u_route_way2 (
    .clk        (clk),
    .enable     (way_enable[2]),
    .write      (route_access & access_write),
    .address    (way_address[2]),
    .write_data (access_wdata),
    .read_data  (way_read_data[2])
  );

  mre_sram_256x128 u_route_way3 (
    .clk        (clk),
    .enable     (way_enable[3]),
    .write      (route_access & access_write),
    .address    (way_address[3]),
    .write_data (access_wdata),
    .read_data  (way_read_data[3])
  );

  // Compare stage
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
    end
  end

  mre_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (issue),
    .force_open  (reset),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int way = 0; way < 4; way++) begin
      stage_key[way] <= head_data[127:48];
    end
    stage_index    <= hash_index;
    lookup_context <= issue_context;
    lookup_handle  <= head_data[31:0];
    lookup_ttl     <= head_data[39:32];
    lookup_tc      <= head_data[42:40];
  end

  // Key compare, lowest way wins
  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_hit[way] = way_read_data[way][88] & (way_read_data[way][79:0] == stage_key[way]);
  end

  always_comb begin
    if (way_hit[0]) begin
      winner = 2'd0;
    end else if (way_hit[1]) begin
      winner = 2'd1;
    end else if (way_hit[2]) begin
      winner = 2'd2;
    end else begin
      winner = 2'd3;
    end
  end

  assign lookup_hit          = |way_hit;
  assign lookup_expired      = lookup_ttl <= 8'd1;
  assign winner_entry        = way_read_data[winner];
  assign lookup_tunnel_index = winner_entry[87:80];
  assign lookup_flow         = {winner, stage_index[winner]};

endmodule
