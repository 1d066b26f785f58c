// ---------------------------------------------------------------------------
// mre_tb.sv : self-checking top-level testbench of the MRE
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module mre_tb;

  // -------------------------------------------------------------------------
  // Sizes and codes
  // -------------------------------------------------------------------------

  localparam int          LOAD_MAX         = 4096;
  localparam int          WRITE_MAX        = 256;
  localparam int          DESCRIPTOR_MAX   = 4096;
  localparam int          OUTCOME_MAX      = 4096;
  localparam int          COPY_MAX         = 16384;
  localparam int          GROUP_MAX        = 16;
  localparam int          PORTS            = 32;
  localparam int          WALK_CONTEXTS    = 24;
  localparam int          FLOWS            = 1024;
  localparam int          END_MARK         = 'hFFFF;
  localparam int          APB_WAIT_LIMIT   = 400;
  localparam int          RESUME_LIMIT     = 20;
  localparam int          RATE_SKIP        = 20;
  localparam int          RATE_COPIES      = 120;
  localparam int          PACED_BURST      = 24;
  localparam int          WAIT_ROUNDS      = 3;
  localparam int          CORE_RESET_CLK   = 64;
  localparam int          CORE_RESET_APB   = 6;
  localparam int          APB_RESET_APB    = 4;
  localparam int          OUTPUT_SLOTS     = 6;
  localparam int          PEER_ROOM        = 255;
  localparam int          WALK_LIMIT       = 2048;
  localparam real         APB_DRIVE_NS     = 1.0;
  localparam real         APB_RESET_NS     = 0.5;
  localparam logic [31:0] ID_VALUE         = 32'h4D52_4501;
  localparam logic [15:0] ADDRESS_ID       = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS   = 16'h0004;
  localparam logic [15:0] ADDRESS_FENCE    = 16'h0008;

  // MRE specification, section 6.3, and MRE ports and registers, section 6.1:
  // 9 clk cycles plus 6 apb_clk cycles at the nominal clocks
  localparam real         TABLE_WAIT_BOUND_NS = 9 * 1.0 + 6 * 10.0;

  // two FENCE reads, each within that bound plus its setup phase, in clk
  // cycles at the nominal clocks
  localparam int          FENCE_CLEAR_BOUND   = 2 * int'(TABLE_WAIT_BOUND_NS + 10.0);

  // walks among misses and the walk limit without credit
  localparam int          STARVE_PERIOD       = 3;
  localparam int          STARVE_BOUND        = 250;
  localparam int          LIMIT_PAUSE_AT      = WALK_LIMIT - OUTPUT_SLOTS;
  localparam int          LIMIT_PAUSE         = 46;
  localparam int          LIMIT_COPY_BOUND    = 12;

  typedef enum int {APB_OKAY, APB_ERROR, APB_ABORTED} apb_status_t;

  // -------------------------------------------------------------------------
  // Ports of the engine
  // -------------------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         apb_clk        = 1'b0;
  logic         rst_n          = 1'b0;
  logic         apb_rst_n      = 1'b0;
  logic         desc_valid     = 1'b0;
  logic [127:0] desc_data      = '0;
  wire          desc_ready;
  wire          copy_valid;
  logic         copy_ready     = 1'b0;
  wire  [191:0] copy_data;
  logic         crd_valid      = 1'b0;
  logic [4:0]   crd_port       = '0;
  logic [3:0]   crd_count      = '0;
  logic         meta_in_valid  = 1'b0;
  logic [511:0] meta_in_data   = '0;
  wire          meta_out_valid;
  wire  [511:0] meta_out_data;
  logic         apb_psel       = 1'b0;
  logic         apb_penable    = 1'b0;
  logic         apb_pwrite     = 1'b0;
  logic [15:0]  apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en        = 1'b0;
  logic [19:0]  scan_in        = '0;
  wire  [19:0]  scan_out;

  mre dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .copy_valid     (copy_valid),
    .copy_ready     (copy_ready),
    .copy_data      (copy_data),
    .crd_valid      (crd_valid),
    .crd_port       (crd_port),
    .crd_count      (crd_count),
    .meta_in_valid  (meta_in_valid),
    .meta_in_data   (meta_in_data),
    .meta_out_valid (meta_out_valid),
    .meta_out_data  (meta_out_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------------

  string test_name;
  int    seed;
  real   period_ns;
  real   drive_ns;
  real   reset_drive_ns;
  real   apb_offset_ns;
  real   apb_stretch_ns;
  int    watchdog_cycles = 0;

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  logic [175:0] load_line       [LOAD_MAX];
  logic [175:0] write_line      [WRITE_MAX];
  logic [143:0] descriptor_line [DESCRIPTOR_MAX];
  logic [271:0] outcome_line    [OUTCOME_MAX];
  logic [207:0] copy_line       [COPY_MAX];
  logic [31:0]  parameter_word  [16];

  int load_count;
  int write_count;
  int descriptor_count;
  int outcome_count;
  int first_outcome [DESCRIPTOR_MAX];
  int outcome_total [DESCRIPTOR_MAX];
  int copy_start    [OUTCOME_MAX];
  int last_on_port  [OUTCOME_MAX][PORTS];
  int handle_owner  [int unsigned];

  // -------------------------------------------------------------------------
  // Scoreboard state
  // -------------------------------------------------------------------------

  bit           accepted       [DESCRIPTOR_MAX];
  bit           cut            [DESCRIPTOR_MAX];
  bit           done           [DESCRIPTOR_MAX];
  bit           cpu_seen       [DESCRIPTOR_MAX];
  logic [191:0] cpu_received   [DESCRIPTOR_MAX];
  int           low_version    [DESCRIPTOR_MAX];
  int           chosen_version [DESCRIPTOR_MAX];
  int           sent           [DESCRIPTOR_MAX];
  int           last_node      [DESCRIPTOR_MAX];
  int           accept_cycle   [DESCRIPTOR_MAX];
  int           first_copy     [DESCRIPTOR_MAX];
  int           flow_members   [FLOWS][$];

  int open_descriptors   = 0;
  int accepted_count     = 0;
  int walk_copy_count    = 0;
  int cpu_copy_count     = 0;
  int reset_count        = 0;
  int versions_started   = 0;
  int versions_completed = 0;
  int group_first_accept [GROUP_MAX];
  int port_copies        [PORTS];

  // -------------------------------------------------------------------------
  // Monitor state
  // -------------------------------------------------------------------------

  int           cycle           = -1;
  logic [3:0]   rst_history     = 4'b1111;
  bit           armed           = 1'b0;
  bit           desc_taken      = 1'b0;
  bit           copy_held       = 1'b0;
  logic [191:0] copy_held_data;
  logic         meta_valid_history [2];
  logic [511:0] meta_data_history  [2];
  int           apb_cycle       = -1;
  logic [3:0]   apb_rst_history = 4'b1111;
  int           core_low_apb_edges = 0;
  bit           apb_armed       = 1'b0;
  real          apb_free_at     = -1.0;

  int window_start = -1;
  int window_end   = -1;
  int window_walk  = 0;
  int window_cpu   = 0;
  int latency_group = -1;
  int latency_mark  = -1;
  int latency_copy  = -1;
  int resume_worst  = 0;
  int rate_copies   = -1;
  int rate_first    = -1;
  int rate_last     = -1;

  bit  wait_watch      = 1'b0;
  int  wait_count      = 0;
  real wait_worst_ns   = 0.0;
  real access_start_ns = 0.0;

  // -------------------------------------------------------------------------
  // Driver state
  // -------------------------------------------------------------------------

  bit scramble         = 1'b0;
  int feed_queue [$];
  int miss_queue [$];
  int offered          = -1;
  bit feed_pause       = 1'b0;
  int feed_budget      = -1;
  int feed_gap_percent = 0;
  int miss_interval    = 0;
  int next_miss_cycle  = 0;
  int ready_percent    = 100;
  int ready_low_left   = 0;
  int ready_period     = 0;
  int pause_at_copies  = -1;
  int pause_cycles     = 0;
  int pause_start      = -1;
  int background_epoch = 0;
  int pool_next        = 0;

  int peer_initial [PORTS];
  int peer_owed    [PORTS];
  bit peer_hold    [PORTS];
  int given        [PORTS];
  int taken        [PORTS];
  int return_due   [$];
  int return_port  [$];
  bit peer_returns      = 1'b1;
  int return_min        = 4;
  int return_max        = 24;
  int peer_last_port    = 0;
  int peer_room_limit   = 255;
  bit peer_restart      = 1'b0;
  bit peer_first_credit = 1'b0;
  int first_credit_port  = 0;
  int first_credit_count = 0;

  logic [127:0] shadow [int];
  int access_setup_edge = 0;
  int last_access_waits = 0;

  // -------------------------------------------------------------------------
  // Failure and utilities
  // -------------------------------------------------------------------------

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $time);
    $error("%s", reason);
    $finish;
  endtask

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  task automatic run_clk();
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  endtask

  // The APB clock may run a few picoseconds slow so that its phase against
  // clk sweeps through every alignment during the reset runs. Its edges stay
  // on odd picoseconds and those of clk on even ones, so stimulus timed from
  // one clock never lands on an edge of the other.
  task automatic run_apb_clk();
    #(apb_offset_ns);
    forever begin
      apb_clk = 1'b1;
      #(5.0) apb_clk = 1'b0;
      #(5.0 + apb_stretch_ns);
    end
  endtask

  // -------------------------------------------------------------------------
  // Case loading
  // -------------------------------------------------------------------------

  task automatic read_case();
    string folder;
    int    next_copy;
    int    owner;

    folder = $sformatf("tests/cases/%s_%0d", test_name, seed);
    for (int i = 0; i < LOAD_MAX; i++) load_line[i] = '1;
    for (int i = 0; i < WRITE_MAX; i++) write_line[i] = '1;
    for (int i = 0; i < DESCRIPTOR_MAX; i++) descriptor_line[i] = '1;
    for (int i = 0; i < OUTCOME_MAX; i++) outcome_line[i] = '1;
    for (int i = 0; i < 16; i++) parameter_word[i] = '0;
    $readmemh({folder, "/load.hex"}, load_line);
    $readmemh({folder, "/writes.hex"}, write_line);
    $readmemh({folder, "/descriptors.hex"}, descriptor_line);
    $readmemh({folder, "/outcomes.hex"}, outcome_line);
    $readmemh({folder, "/copies.hex"}, copy_line);
    $readmemh({folder, "/parameters.hex"}, parameter_word);

    load_count = 0;
    while (load_count < LOAD_MAX && load_line[load_count][159:144] != END_MARK) load_count++;
    write_count = 0;
    while (write_count < WRITE_MAX && write_line[write_count][159:144] != END_MARK) write_count++;
    descriptor_count = 0;
    while (descriptor_count < DESCRIPTOR_MAX && descriptor_line[descriptor_count][143:128] != END_MARK)
      descriptor_count++;
    outcome_count = 0;
    while (outcome_count < OUTCOME_MAX && outcome_line[outcome_count][271:256] != END_MARK) outcome_count++;
    if (load_count == 0 || descriptor_count == 0 || outcome_count == 0)
      fail($sformatf("case %s is missing or empty", folder));
    if (load_count == LOAD_MAX || write_count == WRITE_MAX || descriptor_count == DESCRIPTOR_MAX
        || outcome_count == OUTCOME_MAX)
      fail($sformatf("case %s does not fit the testbench arrays", folder));

    // index outcomes and copies
    for (int d = 0; d < DESCRIPTOR_MAX; d++) begin
      first_outcome[d] = -1;
      accept_cycle[d]  = -1;
      first_copy[d]    = -1;
      outcome_total[d] = 0;
      accepted[d]      = 1'b0;
      cut[d]           = 1'b0;
      done[d]          = 1'b0;
      cpu_seen[d]      = 1'b0;
      sent[d]          = 0;
    end
    next_copy = 0;
    for (int r = 0; r < outcome_count; r++) begin
      owner = int'(outcome_line[r][271:256]);
      if (first_outcome[owner] < 0) first_outcome[owner] = r;
      outcome_total[owner]++;
      copy_start[r] = next_copy;
      for (int p = 0; p < PORTS; p++) last_on_port[r][p] = -1;
      for (int k = 0; k < outcome_copies(r); k++) begin
        if (next_copy + k >= COPY_MAX) fail("copies.hex does not fit the testbench array");
        last_on_port[r][copy_line[next_copy + k][160:156]] = k;
      end
      next_copy += outcome_copies(r);
    end
    for (int d = 0; d < descriptor_count; d++) begin
      if (first_outcome[d] < 0) fail($sformatf("descriptor %0d has no outcome", d));
      handle_owner[descriptor_line[d][31:0]] = d;
    end
    $display("case %s: %0d table entries, %0d writes, %0d descriptors, %0d outcomes, %0d copies",
             folder, load_count, write_count, descriptor_count, outcome_count, next_copy);
  endtask

  function automatic int group_of(input int d);
    return int'(descriptor_line[d][143:128]);
  endfunction

  function automatic int outcome_copies(input int r);
    return int'(outcome_line[r][207:192]);
  endfunction

  function automatic int outcome_flow(input int r);
    return outcome_line[r][223:208] == END_MARK ? -1 : int'(outcome_line[r][223:208]);
  endfunction

  function automatic logic [191:0] expected_copy(input int r, input int k);
    return copy_line[copy_start[r] + k][191:0];
  endfunction

  function automatic int expected_node(input int r, input int k);
    return int'(copy_line[copy_start[r] + k][207:192]);
  endfunction

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------

  // Table writes of a run are numbered as versions. A descriptor sees every
  // version completed before it was accepted, and may see one whose commit
  // had started before its copy left. Its copies must follow one version at
  // a time, moving only forward, and each copy must continue from the node
  // of the copy before it.

  function automatic int lowest_version(input int d, input int r);
    int low;
    low = chosen_version[d];
    if (int'(outcome_line[r][255:240]) > low) low = int'(outcome_line[r][255:240]);
    return low;
  endfunction

  function automatic bit usable(input int d, input int r);
    int low;
    low = lowest_version(d, r);
    return low <= int'(outcome_line[r][239:224]) && low <= versions_started;
  endfunction

  function automatic bit continues(input int d, input int r);
    if (sent[d] > outcome_copies(r)) return 1'b0;
    if (sent[d] == 0) return 1'b1;
    return expected_node(r, sent[d] - 1) == last_node[d];
  endfunction

  function automatic bit may_skip_port(input int d, input int flow, input int port);
    bit any;
    any = 1'b0;
    for (int r = first_outcome[d]; r < first_outcome[d] + outcome_total[d]; r++) begin
      if (outcome_flow(r) != flow || !usable(d, r) || !continues(d, r)) continue;
      any = 1'b1;
      if (last_on_port[r][port] < sent[d]) return 1'b1;
    end
    return !any;
  endfunction

  task automatic update_done(input int d);
    bit now;
    now = 1'b0;
    for (int r = first_outcome[d]; r < first_outcome[d] + outcome_total[d]; r++) begin
      if (!usable(d, r) || !continues(d, r) || outcome_copies(r) != sent[d]) continue;
      if (cpu_seen[d] ? outcome_line[r][191:0] == cpu_received[d] : outcome_line[r][161] == 1'b0) now = 1'b1;
    end
    if (now != done[d] && !cut[d]) open_descriptors += now ? -1 : 1;
    done[d] = now;
  endtask

  task automatic accept(input int d);
    int flow;
    bit listed;

    if (d < 0) fail("desc_valid and desc_ready met with no descriptor offered");
    if (accepted[d]) fail($sformatf("descriptor %0d accepted twice", d));
    accepted[d]       = 1'b1;
    accept_cycle[d]   = cycle;
    low_version[d]    = versions_completed;
    chosen_version[d] = versions_completed;
    sent[d]           = 0;
    done[d]           = 1'b0;
    open_descriptors++;
    accepted_count++;
    if (group_first_accept[group_of(d)] < 0) group_first_accept[group_of(d)] = cycle;
    if (group_of(d) == latency_group && latency_mark < 0) latency_mark = cycle;

    // flows that this descriptor may belong to
    for (int r = first_outcome[d]; r < first_outcome[d] + outcome_total[d]; r++) begin
      flow = outcome_flow(r);
      if (flow < 0 || int'(outcome_line[r][239:224]) < low_version[d]) continue;
      listed = 1'b0;
      foreach (flow_members[flow][i]) if (flow_members[flow][i] == d) listed = 1'b1;
      if (!listed) flow_members[flow].push_back(d);
    end
  endtask

  task automatic check_flow_order(input int d, input int flow, input int port);
    int other;
    while (flow_members[flow].size() > 0 && (done[flow_members[flow][0]] || cut[flow_members[flow][0]])
           && flow_members[flow][0] != d)
      void'(flow_members[flow].pop_front());
    foreach (flow_members[flow][i]) begin
      other = flow_members[flow][i];
      if (other == d) break;
      if (cut[other] || done[other]) continue;
      if (!may_skip_port(other, flow, port))
        fail($sformatf("copy on port %0d of descriptor %0d overtakes descriptor %0d of flow %03x", port, d,
                       other, flow));
    end
  endtask

  task automatic check_walk_copy(input int d, input logic [191:0] copy);
    int found;
    int port;

    found = -1;
    for (int r = first_outcome[d]; r < first_outcome[d] + outcome_total[d]; r++) begin
      if (!usable(d, r) || !continues(d, r) || sent[d] >= outcome_copies(r)) continue;
      if (expected_copy(r, sent[d]) != copy) continue;
      found = r;
      break;
    end
    if (found < 0) begin
      for (int r = first_outcome[d]; r < first_outcome[d] + outcome_total[d]; r++)
        if (sent[d] < outcome_copies(r))
          $display("  expected %048x (versions %0d to %0d)", expected_copy(r, sent[d]),
                   outcome_line[r][255:240], outcome_line[r][239:224]);
      fail($sformatf("copy %0d of descriptor %0d is %048x, which no table version gives", sent[d], d, copy));
    end

    port = int'(copy[160:156]);
    check_flow_order(d, outcome_flow(found), port);
    if (sent[d] == 0) first_copy[d] = cycle;
    chosen_version[d] = lowest_version(d, found);
    last_node[d]      = expected_node(found, sent[d]);
    sent[d]++;
    update_done(d);
  endtask

  task automatic check_cpu_copy(input int d, input logic [191:0] copy);
    bit found;
    if (cpu_seen[d]) fail($sformatf("second CPU copy of descriptor %0d", d));
    found = 1'b0;
    for (int r = first_outcome[d]; r < first_outcome[d] + outcome_total[d]; r++)
      if (usable(d, r) && outcome_line[r][191:0] == copy) found = 1'b1;
    if (!found) fail($sformatf("CPU copy %048x of descriptor %0d is not expected", copy, d));
    cpu_seen[d]     = 1'b1;
    cpu_received[d] = copy;
    update_done(d);
  endtask

  task automatic take_copy(input logic [191:0] copy, input bit in_reset);
    int d;
    int port;

    if (!handle_owner.exists(copy[31:0])) fail($sformatf("copy %048x carries an unknown handle", copy));
    d = handle_owner[copy[31:0]];
    if (!accepted[d]) fail($sformatf("copy of descriptor %0d, which was never accepted", d));
    if (cut[d]) fail($sformatf("copy of descriptor %0d after the reset that discarded it", d));

    if (copy[161]) begin
      check_cpu_copy(d, copy);
      cpu_copy_count++;
      if (cycle >= window_start && cycle < window_end) window_cpu++;
    end else begin
      check_walk_copy(d, copy);
      walk_copy_count++;
      if (cycle >= window_start && cycle < window_end) window_walk++;
      if (rate_copies >= 0) begin
        rate_copies++;
        if (rate_copies == RATE_SKIP) rate_first = cycle;
        if (rate_copies == RATE_SKIP + RATE_COPIES) rate_last = cycle;
      end
      port = int'(copy[160:156]);
      port_copies[port]++;
      taken[port]++;
      if (taken[port] > given[port])
        fail($sformatf("port %0d got %0d copies for %0d credits", port, taken[port], given[port]));
      if (!in_reset && peer_returns) begin
        return_due.push_back(cycle + random_between(return_min, return_max));
        return_port.push_back(port);
      end
    end
    if (latency_mark >= 0 && latency_copy < 0) latency_copy = cycle;
  endtask

  // A reset discards every descriptor in flight, done or not.
  task automatic cut_all();
    for (int d = 0; d < descriptor_count; d++) begin
      if (!accepted[d] || cut[d]) continue;
      if (!done[d]) open_descriptors--;
      cut[d] = 1'b1;
    end
    for (int f = 0; f < FLOWS; f++) flow_members[f].delete();
    for (int p = 0; p < PORTS; p++) begin
      given[p] = 0;
      taken[p] = 0;
    end
    reset_count++;
  endtask

  // -------------------------------------------------------------------------
  // clk monitor
  // -------------------------------------------------------------------------

  // F is the first edge that samples rst_n low, and R the first that samples
  // it high again. Bit k of rst_history is the sample taken k edges ago.
  always @(posedge clk) begin
    cycle++;
    rst_history = {rst_history[2:0], rst_n};
    if (!armed && cycle >= 2 && rst_history[2] == 1'b0) armed = 1'b1;

    // metadata, two stages, no reset
    if (cycle >= 2 && (meta_out_valid !== meta_valid_history[1] || meta_out_data !== meta_data_history[1]))
      fail("meta_out differs from meta_in two cycles earlier");
    meta_valid_history[1] = meta_valid_history[0];
    meta_data_history[1]  = meta_data_history[0];
    meta_valid_history[0] = meta_in_valid;
    meta_data_history[0]  = meta_in_data;

    desc_taken = desc_valid && desc_ready;
    if (armed) begin

      // reset rules at the ports
      if ((rst_history[1] == 1'b0 || rst_history[2] == 1'b0) && desc_ready)
        fail("desc_ready high between F + 1 and R + 1 of rst_n");
      if (cycle >= 3 && rst_history[3:1] == 3'b011 && !desc_ready)
        fail("desc_ready still low at R + 2 of rst_n");
      if (rst_history[2] == 1'b0 && copy_valid) fail("copy_valid high after F + 1 of rst_n");

      // valid and ready rules of the copy port
      if (copy_held && rst_history[2] == 1'b1 && (!copy_valid || copy_data !== copy_held_data))
        fail("copy withdrawn or changed while copy_ready was low");
      copy_held      = copy_valid && !copy_ready;
      copy_held_data = copy_data;

      if (desc_taken) accept(offered);
      if (crd_valid && rst_history[0]) given[crd_port] += int'(crd_count);
      if (copy_valid && copy_ready) take_copy(copy_data, !rst_history[0] || !rst_history[1]);
      if (rst_history[2:1] == 2'b10) cut_all();
    end
  end

  // -------------------------------------------------------------------------
  // apb_clk monitor
  // -------------------------------------------------------------------------

  always @(posedge apb_clk) begin
    apb_cycle++;
    apb_rst_history = {apb_rst_history[2:0], apb_rst_n};
    if (!rst_n) core_low_apb_edges++;

    if (apb_cycle >= 1 && apb_rst_history[1] == 1'b0) begin
      if (apb_pready) fail("apb_pready high during the APB reset");
      apb_armed = 1'b1;
    end
    if (apb_armed) begin
      if (apb_pslverr && !apb_pready) fail("apb_pslverr high without apb_pready");
      if ((!apb_pready || apb_pslverr) && apb_prdata != 32'd0) fail("apb_prdata not 0 outside a read completion");
      if (apb_psel && apb_penable && apb_pready && apb_pwrite && apb_prdata != 32'd0)
        fail("apb_prdata not 0 at a write completion");
    end

    // list and next-hop access waits
    // A wait runs from the edge that samples the setup phase, where the
    // access phase starts, to the edge that samples apb_pready high, so an
    // access with no wait state counts one apb_clk period.
    if (apb_psel && !apb_penable) access_start_ns = $realtime;
    if (wait_watch && apb_psel && apb_penable && apb_pready && list_or_hop(apb_paddr)) begin
      if ($realtime - access_start_ns > wait_worst_ns) wait_worst_ns = $realtime - access_start_ns;
      wait_count++;
      if ($realtime - access_start_ns > TABLE_WAIT_BOUND_NS)
        fail($sformatf("access to %04x completes %0.1f ns after its setup phase, bound %0.1f ns", apb_paddr,
                       $realtime - access_start_ns, TABLE_WAIT_BOUND_NS));
    end
  end

  function automatic bit list_or_hop(input logic [15:0] address);
    return address[15:14] == 2'b10 || address[15:11] == 5'b01100;
  endfunction

  // -------------------------------------------------------------------------
  // Descriptor, copy_ready, credit, metadata and scan drivers
  // -------------------------------------------------------------------------

  function automatic int next_descriptor();
    if (miss_interval > 0 && miss_queue.size() > 0 && cycle >= next_miss_cycle) begin
      next_miss_cycle = cycle + miss_interval;
      return miss_queue.pop_front();
    end
    if (feed_queue.size() == 0 || feed_budget == 0) return -1;
    if (feed_gap_percent > 0 && int'($urandom_range(99)) < feed_gap_percent) return -1;
    if (feed_budget > 0) feed_budget--;
    return feed_queue.pop_front();
  endfunction

  task automatic drive_descriptor();
    int next;
    if (scramble) begin
      desc_valid = 1'($urandom);
      desc_data  = random_128();
      offered    = -1;
      return;
    end

    // an offer stays until it is taken, unless the feed pauses
    if (desc_valid && offered >= 0 && !desc_taken) begin
      if (!feed_pause) return;
      feed_queue.push_front(offered);
    end
    desc_valid = 1'b0;
    desc_data  = random_128();
    offered    = -1;
    if (feed_pause) return;
    next = next_descriptor();
    if (next < 0) return;
    desc_valid = 1'b1;
    desc_data  = descriptor_line[next][127:0];
    offered    = next;
  endtask

  // A pause that waits for a copy count starts at the first drive after the
  // edge that transfers the last of those copies.
  task automatic drive_copy_ready();
    if (pause_at_copies >= 0 && walk_copy_count >= pause_at_copies) begin
      ready_low_left  = pause_cycles;
      pause_start     = cycle;
      pause_at_copies = -1;
    end

    if (scramble) begin
      copy_ready = 1'($urandom);
    end else if (ready_low_left > 0) begin
      copy_ready = 1'b0;
      ready_low_left--;
    end else if (ready_period > 0) begin
      copy_ready = cycle % ready_period == ready_period - 1;
    end else begin
      copy_ready = int'($urandom_range(99)) < ready_percent;
    end
  endtask

  // The peer keeps at most 255 credits outstanding per port, because the
  // engine's counters saturate there. Credits driven during rst_n favour the
  // port that the first descriptor after the reset is short of.
  task automatic drive_credit();
    int port;
    int amount;
    int room;

    crd_valid = 1'b0;
    crd_port  = 5'($urandom);
    crd_count = 4'($urandom);
    if (scramble || !rst_n) begin
      crd_valid = 1'($urandom);
      if ($urandom_range(1) == 0) crd_port = 5'(first_credit_port);
      if (!rst_n) begin
        for (int p = 0; p < PORTS; p++) peer_owed[p] = 0;
        return_due.delete();
        return_port.delete();
        peer_restart = 1'b1;
      end
      return;
    end

    if (peer_restart) begin
      for (int p = 0; p < PORTS; p++) peer_owed[p] = peer_initial[p];
      peer_restart = 1'b0;
    end
    if (peer_first_credit) begin
      crd_valid         = 1'b1;
      crd_port          = 5'(first_credit_port);
      crd_count         = 4'(first_credit_count);
      peer_first_credit = 1'b0;
      return;
    end

    // returns that have come due
    for (int i = return_due.size() - 1; i >= 0; i--) begin
      if (return_due[i] > cycle) continue;
      peer_owed[return_port[i]]++;
      return_due.delete(i);
      return_port.delete(i);
    end

    for (int step = 1; step <= PORTS; step++) begin
      port = (peer_last_port + step) % PORTS;
      room = peer_room_limit - (given[port] - taken[port]);
      if (peer_owed[port] == 0 || peer_hold[port] || room <= 0) continue;
      amount = peer_owed[port];
      if (amount > 15) amount = 15;
      if (amount > room) amount = room;
      crd_valid       = 1'b1;
      crd_port        = 5'(port);
      crd_count       = 4'(amount);
      peer_owed[port] -= amount;
      peer_last_port  = port;
      return;
    end

    // a count of 0 now and then, which must add nothing
    if ($urandom_range(31) == 0) begin
      crd_valid = 1'b1;
      crd_count = 4'd0;
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(drive_ns);
      drive_descriptor();
      drive_copy_ready();
      drive_credit();
      meta_in_valid = 1'($urandom);
      meta_in_data  = {4{random_128()}};
      scan_in       = 20'($urandom);
    end
  end

  initial begin
    meta_in_data = {4{random_128()}};
    forever begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      if (!scramble) continue;
      apb_psel    = 1'($urandom);
      apb_penable = 1'($urandom);
      apb_pwrite  = 1'($urandom);
      apb_paddr   = 16'($urandom);
      apb_pwdata  = $urandom;
    end
  end

  // -------------------------------------------------------------------------
  // Credit peer settings
  // -------------------------------------------------------------------------

  task automatic set_peer(input int credits, input int delay_min, input int delay_max);
    for (int p = 0; p < PORTS; p++) begin
      peer_initial[p] = credits;
      peer_hold[p]    = 1'b0;
    end
    return_min = delay_min;
    return_max = delay_max;
  endtask

  task automatic advertise();
    for (int p = 0; p < PORTS; p++) peer_owed[p] += peer_initial[p];
  endtask

  task automatic wait_credits_sent();
    bit pending;
    do begin
      @(posedge clk);
      pending = 1'b0;
      for (int p = 0; p < PORTS; p++) if (peer_owed[p] > 0 && !peer_hold[p]) pending = 1'b1;
    end while (pending);
  endtask

  // -------------------------------------------------------------------------
  // Descriptor groups
  // -------------------------------------------------------------------------

  task automatic queue_group(input int group);
    for (int d = 0; d < descriptor_count; d++) if (group_of(d) == group) feed_queue.push_back(d);
  endtask

  function automatic int first_of_group(input int group);
    for (int d = 0; d < descriptor_count; d++) if (group_of(d) == group) return d;
    return -1;
  endfunction

  function automatic bit group_done(input int group);
    for (int d = 0; d < descriptor_count; d++)
      if (group_of(d) == group && (!accepted[d] || !(done[d] || cut[d]))) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_group_done(input int group, input int timeout, input string reason);
    int limit;
    limit = cycle + timeout;
    while (!group_done(group)) begin
      if (cycle > limit) fail(reason);
      wait_cycles(8);
    end
  endtask

  task automatic wait_fed();
    while (feed_queue.size() > 0 || miss_queue.size() > 0 || desc_valid) @(posedge clk);
  endtask

  task automatic release_everything();
    background_epoch++;
    feed_pause       = 1'b0;
    feed_budget      = -1;
    feed_gap_percent = 0;
    miss_interval    = 0;
    while (miss_queue.size() > 0) feed_queue.push_back(miss_queue.pop_front());
    ready_percent    = 100;
    ready_low_left   = 0;
    ready_period     = 0;
    pause_at_copies  = -1;
    for (int p = 0; p < PORTS; p++) peer_hold[p] = 1'b0;
  endtask

  task automatic drain(input int timeout);
    int limit;
    release_everything();
    wait_fed();
    limit = cycle + timeout;
    while (open_descriptors > 0) begin
      if (cycle > limit) begin
        for (int d = 0; d < descriptor_count; d++)
          if (accepted[d] && !done[d] && !cut[d])
            fail($sformatf("descriptor %0d (handle %08x) has sent %0d copies and is still missing some",
                           d, descriptor_line[d][31:0], sent[d]));
      end
      @(posedge clk);
    end
  endtask

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------

  // Every transfer starts at an apb_clk edge plus APB_DRIVE_NS, waiting for
  // the next edge if need be. A transfer that meets apb_rst_n returns at once
  // and leaves the bus to apb_reset.
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output apb_status_t status, output int waits);
    if ($realtime != apb_free_at) apb_align();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : $urandom;
    read_data   = '0;
    waits       = 0;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      status = APB_ABORTED;
      return;
    end
    #(APB_DRIVE_NS) apb_penable = 1'b1;

    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        status = APB_ABORTED;
        return;
      end
      if (apb_pready) break;
      waits++;
      if (waits > APB_WAIT_LIMIT) fail($sformatf("APB transfer at %04x never completes", address));
    end
    read_data = apb_prdata;
    status    = apb_pslverr ? APB_ERROR : APB_OKAY;
    #(APB_DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 16'($urandom);
    apb_free_at = $realtime;
  endtask

  task automatic apb_register(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit error_expected, output logic [31:0] read_data);
    apb_status_t status;
    int          waits;
    apb_transfer(write, address, data, read_data, status, waits);
    if (waits != 0) fail($sformatf("APB access to %04x took %0d wait states", address, waits));
    if ((status == APB_ERROR) != error_expected)
      fail($sformatf("APB access to %04x: apb_pslverr %0d", address, status == APB_ERROR));
  endtask

  function automatic logic [15:0] table_address(input int table_id, input int index, input int word);
    if (table_id < 4) return 16'(((table_id + 1) << 12) | (index << 4) | (word << 2));
    if (table_id == 4) return 16'(16'h5000 | (index << 3) | (word << 2));
    if (table_id == 5) return 16'(16'h6000 | (index << 3) | (word << 2));
    return 16'(16'h8000 | (index << 3) | (word << 2));
  endfunction

  function automatic int table_words(input int table_id);
    return table_id < 4 ? 4 : 2;
  endfunction

  function automatic logic [127:0] entry_mask(input int table_id);
    return table_id < 4 ? '1 : 128'(64'hFFFF_FFFF_FFFF_FFFF);
  endfunction

  task automatic table_write(input int table_id, input int index, input logic [127:0] data, input bit version,
                             output apb_status_t status);
    logic [31:0] unused;
    int          waits;
    int          last;

    last = table_words(table_id) - 1;
    for (int word = 0; word < last; word++) begin
      apb_transfer(1'b1, table_address(table_id, index, word), data[32 * word +: 32], unused, status, waits);
      if (status == APB_ABORTED) return;
      if (status != APB_OKAY || waits != 0) fail("staging write did not complete in its first access cycle");
    end

    if (version) versions_started++;
    access_setup_edge = apb_cycle + 1;
    apb_transfer(1'b1, table_address(table_id, index, last), data[32 * last +: 32], unused, status, waits);
    last_access_waits = waits;
    if (status == APB_OKAY) shadow[(table_id << 12) | index] = data & entry_mask(table_id);
    if (version) begin
      if (status != APB_OKAY) fail("table write of the case failed");
      versions_completed++;
    end
  endtask

  task automatic table_read(input int table_id, input int index, output logic [127:0] data,
                            output apb_status_t status);
    logic [31:0] word;
    int          waits;

    data = '0;
    access_setup_edge = apb_cycle + 1;
    apb_transfer(1'b0, table_address(table_id, index, 0), 32'd0, word, status, waits);
    last_access_waits = waits;
    if (status != APB_OKAY) return;
    data[31:0] = word;
    for (int w = 1; w < table_words(table_id); w++) begin
      apb_transfer(1'b0, table_address(table_id, index, w), 32'd0, word, status, waits);
      if (status == APB_ABORTED) return;
      if (status != APB_OKAY || waits != 0) fail("read of table word 1 to 3 not in its first access cycle");
      data[32 * w +: 32] = word;
    end
  endtask

  task automatic write_entry(input int table_id, input int index, input logic [127:0] data);
    apb_status_t status;
    table_write(table_id, index, data, 1'b0, status);
    if (status != APB_OKAY) fail($sformatf("table %0d entry %0d write failed", table_id, index));
  endtask

  task automatic check_entry(input int table_id, input int index);
    logic [127:0] data;
    apb_status_t  status;
    table_read(table_id, index, data, status);
    if (status != APB_OKAY) fail($sformatf("table %0d entry %0d read failed", table_id, index));
    if (data != shadow[(table_id << 12) | index])
      fail($sformatf("table %0d entry %0d reads %032x, written %032x", table_id, index, data,
                     shadow[(table_id << 12) | index]));
  endtask

  task automatic fence_read(output logic busy);
    logic [31:0] data;
    apb_status_t status;
    int          waits;
    apb_transfer(1'b0, ADDRESS_FENCE, 32'd0, data, status, waits);
    if (status != APB_OKAY) fail("FENCE read failed");
    if (data[31:1] != 0) fail("FENCE reserved bits not 0");
    busy = data[0];
  endtask

  task automatic fence_write();
    logic [31:0] data;
    apb_status_t status;
    int          waits;
    apb_transfer(1'b1, ADDRESS_FENCE, $urandom, data, status, waits);
    if (status != APB_OKAY) fail("FENCE write failed");
  endtask

  task automatic read_status(output logic core_reset);
    logic [31:0] data;
    apb_register(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, data);
    if (data[31:1] != 0) fail("STATUS reserved bits not 0");
    core_reset = data[0];
  endtask

  task automatic wait_status(input logic value);
    logic core_reset;
    for (int i = 0; i < 20; i++) begin
      read_status(core_reset);
      if (core_reset == value) return;
    end
    fail($sformatf("STATUS bit 0 never reads %0d", value));
  endtask

  task automatic load_tables();
    for (int i = 0; i < load_count; i++)
      write_entry(int'(load_line[i][159:144]), int'(load_line[i][143:128]), load_line[i][127:0]);
  endtask

  task automatic apply_writes(input int group);
    apb_status_t status;
    int          table_id;
    int          index;
    for (int i = 0; i < write_count; i++) begin
      if (int'(write_line[i][175:160]) != group) continue;
      table_id = int'(write_line[i][159:144]);
      index = int'(write_line[i][143:128]);
      table_write(table_id, index, write_line[i][127:0], 1'b1, status);
      check_entry(table_id, index);
    end
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // Both tasks hold the reset for exactly its minimum length, counted in
  // edges that sample it low, and release it just after the last such edge.
  task automatic core_reset(input int low_cycles);
    int low_edges;
    rst_n              = 1'b0;
    core_low_apb_edges = 0;
    low_edges          = 0;
    while (low_edges < low_cycles || core_low_apb_edges < CORE_RESET_APB) begin
      @(posedge clk);
      low_edges++;
    end
    #(reset_drive_ns) rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    apb_rst_n = 1'b0;
    wait_apb_cycles(APB_RESET_APB);
    #(APB_RESET_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_rst_n   = 1'b1;
    apb_free_at = $realtime + APB_RESET_NS;
  endtask

  task automatic power_up();
    fork
      core_reset(CORE_RESET_CLK);
      apb_reset();
    join
  endtask

  task automatic random_start();
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    scramble  = 1'b1;
    wait_cycles(300);
    #(reset_drive_ns);
    scramble = 1'b0;
    fork
      core_reset(CORE_RESET_CLK);
      apb_reset();
    join
  endtask

  task automatic apb_align();
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    apb_free_at = $realtime;
  endtask

  // -------------------------------------------------------------------------
  // Background stimulus
  // -------------------------------------------------------------------------

  task automatic stall_ports(input int first_port, input int port_count, input int hold_min, input int hold_max);
    int port;
    int epoch;
    epoch = background_epoch;
    while (epoch == background_epoch) begin
      wait_cycles(random_between(100, 400));
      if (epoch != background_epoch) break;
      port = first_port + random_between(0, port_count - 1);
      peer_hold[port] = 1'b1;
      wait_cycles(random_between(hold_min, hold_max));
      peer_hold[port] = 1'b0;
    end
  endtask

  task automatic ready_spans(input int high_max, input int low_max);
    int epoch;
    epoch = background_epoch;
    while (epoch == background_epoch) begin
      ready_percent = 100;
      wait_cycles(random_between(20, high_max));
      if (epoch != background_epoch) break;
      if ($urandom_range(2) == 0) begin
        ready_percent = 50;
        wait_cycles(100);
      end else begin
        ready_low_left = random_between(20, low_max);
        wait_cycles(ready_low_left);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Run: workload
  // -------------------------------------------------------------------------

  task automatic run_workload();
    int first;

    set_peer(240, 8, 24);
    advertise();
    wait_credits_sent();

    // steady state and first-copy latency
    latency_group = 0;
    queue_group(0);
    wait (group_first_accept[0] >= 0);
    first        = group_first_accept[0];
    window_start = first + 300;
    window_end   = window_start + 1000;
    wait (cycle >= window_end);
    wait (latency_copy >= 0);
    $display("FIGURE copies_per_kcycle %0d", window_walk + window_cpu);
    $display("FIGURE first_copy_cycles %0d", latency_copy - latency_mark);
    wait_group_done(0, 20000, "workload descriptors not finished");

    // one flow, four branches, back to back
    check_full_rate(1, 256, "single flow of four branches");

    // one-branch lists back to back
    queue_group(2);
    wait_group_done(2, 4000, "one-branch descriptors not finished");

    // one flow, two branches, long enough to pass through every walk context
    check_full_rate(3, 480, "single flow of two branches");
  endtask

  // One list emits one copy per cycle, so a single flow with ample credit
  // fills every cycle of the window.
  task automatic check_full_rate(input int group, input int length, input string label);
    queue_group(group);
    wait (group_first_accept[group] >= 0);
    window_start = group_first_accept[group] + 60;
    window_end   = window_start + length;
    window_walk  = 0;
    window_cpu   = 0;
    wait (cycle >= window_end);
    $display("%s: %0d copies in %0d cycles", label, window_walk, length);
    if (window_walk != length) fail($sformatf("%s sends %0d copies in %0d cycles", label, window_walk, length));
    wait_group_done(group, 4000, {label, " not finished"});
  endtask

  // The rate is taken between the copies that follow the first RATE_SKIP,
  // and must reach 0.99 copies per cycle.
  task automatic check_single_node_rate(input int group);
    int span;

    rate_copies = 0;
    queue_group(group);
    wait (rate_last >= 0);
    rate_copies = -1;
    span = rate_last - rate_first;
    $display("one flow of one-node lists: %0d copies in %0d cycles", RATE_COPIES, span);
    $display("FIGURE single_node_rate_pct %0d", RATE_COPIES * 100 / span);
    if (RATE_COPIES * 100 < 99 * span)
      fail($sformatf("one flow of one-node lists sends %0d copies in %0d cycles", RATE_COPIES, span));
    wait_group_done(group, 4000, "one flow of one-node lists not finished");
  endtask

  // -------------------------------------------------------------------------
  // Run: backpressure
  // -------------------------------------------------------------------------

  // The walk of d is parked on a port without credit, and so is every other
  // walk. One credit must bring its next copy within RESUME_LIMIT cycles,
  // with no other descriptor to move the walker.
  task automatic grant_and_resume(input int d, input int port);
    int granted;
    int credited;

    granted = given[port];
    peer_owed[port]++;
    while (given[port] == granted) @(posedge clk);
    credited = cycle;
    while (sent[d] == 0) begin
      if (cycle > credited + RESUME_LIMIT)
        fail($sformatf("parked walk not resumed within %0d cycles of its credit", RESUME_LIMIT));
      @(posedge clk);
    end
    if (cycle - credited > resume_worst) resume_worst = cycle - credited;
  endtask

  task automatic run_backpressure();
    int saturated;
    int first;
    int limit;

    // Each walk parks at its first node while all earlier ones stay parked at
    // their second, so every context in turn is the one that resumes. The
    // peer returns nothing, and only the grants below move the walks.
    set_peer(0, 4, 60);
    peer_returns = 1'b0;
    first        = first_of_group(2);
    for (int d = first; d < first + WALK_CONTEXTS; d++) begin
      feed_queue.push_back(d);
      wait (accepted[d]);
      wait_cycles(40);
      grant_and_resume(d, int'(expected_copy(first_outcome[d], 0)[160:156]));
    end
    for (int d = first; d < first + WALK_CONTEXTS; d++)
      peer_owed[int'(expected_copy(first_outcome[d], 1)[160:156])]++;
    wait_group_done(2, 200, "parked walks not finished after their credit");
    peer_returns = 1'b1;
    $display("backpressure: parked walks resume within %0d cycles of their credit", resume_worst);

    // a counter given 270 credits holds 255
    saturated = int'(parameter_word[0]);
    set_peer(0, 4, 60);
    peer_hold[saturated] = 1'b1;
    peer_room_limit      = 270;
    peer_owed[saturated] = 270;
    peer_hold[saturated] = 1'b0;
    wait_credits_sent();
    wait_cycles(2);
    peer_hold[saturated] = 1'b1;
    peer_room_limit      = 255;
    given[saturated]     = 255;
    queue_group(1);
    limit = cycle + 2000;
    while (taken[saturated] < 255) begin
      if (cycle > limit) fail($sformatf("%0d copies for 255 saturated credits", taken[saturated]));
      @(posedge clk);
    end
    wait_cycles(100);
    peer_hold[saturated] = 1'b0;
    wait_group_done(1, 2000, "descriptors on the saturated port not finished");

    // withheld credit and long copy_ready stalls
    set_peer(16, 4, 60);
    for (int p = 0; p < 12; p++) peer_initial[p] = random_between(3, 10);
    advertise();
    ready_percent    = 70;
    feed_gap_percent = 10;
    fork
      stall_ports(0, 12, 100, 600);
      stall_ports(0, 12, 50, 300);
      ready_spans(200, 400);
    join_none
    queue_group(0);
    wait_fed();
  endtask

  // -------------------------------------------------------------------------
  // Run: flow_order
  // -------------------------------------------------------------------------

  // One flow of one-node lists, with credit and copy_ready high (MRE
  // specification, sections 5 and 6.4). A list read at edge r is committed
  // at r + 2, where its context ends, and its copy is transferred at r + 5.
  // A descriptor transferred at t is read at t + 4 if no older context of its
  // flow is unfinished at t + 3. Otherwise the scheduler can take it as a
  // follower in the cycle after t + 3, and it is read at t + 5, when the
  // unfinished older contexts are the node register's last node alone, or
  // that node and the read data. Other arrivals get no exact edge here.
  function automatic int paced_copy_cycle(input int d, input int first);
    int arrival;
    int previous;
    int earlier;

    arrival  = accept_cycle[d];
    previous = d - 1 >= first ? first_copy[d - 1] : -1000;
    earlier  = d - 2 >= first ? first_copy[d - 2] : -1000;
    if (previous <= arrival + 6) return arrival + 9;
    if (previous == arrival + 7) return arrival + 10;
    if (previous == arrival + 8 && earlier == arrival + 7) return arrival + 10;
    return -1;
  endfunction

  function automatic int first_port(input int d);
    return int'(expected_copy(first_outcome[d], 0)[160:156]);
  endfunction

  // Walks parked on ports without credit hold contexts. The paced flow runs
  // in bursts, and one parked walk is released after each, so that the
  // bursts meet different contexts. Each burst repeats three descriptors in
  // consecutive cycles and two idle cycles.
  task automatic check_paced_flow(input int parked_group, input int paced_group);
    int parked_first;
    int parked_count;
    int paced_first;
    int next;
    int expected;
    int exact;
    int limit;

    parked_first = first_of_group(parked_group);
    parked_count = 0;
    while (group_of(parked_first + parked_count) == parked_group) parked_count++;
    paced_first = first_of_group(paced_group);
    queue_group(parked_group);
    wait_fed();
    wait_cycles(40);

    next = paced_first;
    for (int held = parked_count; held >= 0; held--) begin
      for (int k = 0; k < PACED_BURST; k++) begin
        @(posedge clk);
        feed_queue.push_back(next);
        next++;
        if (k % 3 == 2) wait_cycles(2);
      end
      limit = cycle + 200;
      while (!done[next - 1]) begin
        if (cycle > limit) fail("paced one-node lists not finished");
        @(posedge clk);
      end
      if (held == 0) break;

      // release the youngest parked walk
      limit = cycle + 200;
      peer_owed[first_port(parked_first + held - 1)]++;
      while (!done[parked_first + held - 1]) begin
        if (cycle > limit) fail("parked walk not finished after its credit");
        @(posedge clk);
      end
    end

    exact = 0;
    for (int d = paced_first; d < next; d++) begin
      expected = paced_copy_cycle(d, paced_first);
      if (expected < 0) continue;
      exact++;
      if (first_copy[d] != expected)
        fail($sformatf("paced descriptor %0d transferred at %0d sends its copy at %0d, expected at %0d", d,
                       accept_cycle[d], first_copy[d], expected));
    end
    $display("paced one-node lists: %0d of %0d copies checked at their exact edge", exact, next - paced_first);
  endtask

  // One flow of one-node lists fills every walk context on a port without
  // credit and is let through one credit at a time. Each credit ends the
  // oldest walk, and the next descriptor takes its context behind older walks
  // of its flow in all the other contexts. The walk after the one that ended
  // reaches its node and parks. It must resume on the next credit, because
  // every older walk of its flow has ended (MRE specification, section 6.4).
  // The credits are 20 cycles apart so that each walk has parked before its
  // own credit arrives.
  task automatic check_resume_in_turn(input int group);
    int first;
    int count;
    int port;
    int held;

    first = first_of_group(group);
    count = 0;
    while (first + count < descriptor_count && group_of(first + count) == group) count++;
    port = first_port(first);

    // every counter at 0, and no credit unless given below
    set_peer(0, 1, 1);
    peer_returns = 1'b0;
    resume_worst = 0;
    @(posedge clk);
    #(reset_drive_ns);
    core_reset(CORE_RESET_CLK);
    wait_status(1'b0);

    // every context and both skid buffer entries taken
    queue_group(group);
    wait_cycles(100);
    held = 0;
    for (int d = first; d < first + count; d++) held += int'(accepted[d]);
    if (held != WALK_CONTEXTS + 2)
      fail($sformatf("%0d descriptors accepted without credit, expected %0d", held, WALK_CONTEXTS + 2));

    for (int d = first; d < first + count; d++) begin
      grant_and_resume(d, port);
      wait_cycles(20);
    end
    peer_returns = 1'b1;
    $display("flow_order: %0d walks of one flow on port %0d resume in turn within %0d cycles of their credit",
             count, port, resume_worst);
  endtask

  task automatic run_flow_order();
    int stalled;
    int during;

    stalled = int'(parameter_word[0]);
    set_peer(40, 4, 20);
    peer_initial[stalled] = 0;
    for (int d = first_of_group(5); group_of(d) == 5; d++) peer_initial[first_port(d)] = 0;
    advertise();
    wait_credits_sent();

    // the moved flow parks on the stalled port
    queue_group(0);
    while (sent[first_of_group(0)] == 0) @(posedge clk);
    wait_cycles(50);

    // flows on the same way-0 index keep moving
    during = walk_copy_count;
    queue_group(1);
    wait_group_done(1, 3000, "flows that share a way-0 index wait for the stalled flow");

    // move the flow to another tunnel while it is stalled
    apply_writes(2);
    queue_group(2);
    queue_group(3);
    wait_group_done(3, 3000, "flows that share a way-0 index wait for the stalled flow after the move");
    if (port_copies[stalled] != 0) fail("copy on a port without credit");
    $display("flow_order: %0d copies of other flows on the same way-0 index while port %0d was stalled",
             walk_copy_count - during, stalled);

    peer_owed[stalled] += 40;
    drain(10000);
    check_paced_flow(5, 6);

    // one flow of one-node lists, with credit on every port
    for (int p = 0; p < PORTS; p++) peer_owed[p] += 200;
    wait_credits_sent();
    check_single_node_rate(4);

    // parked walks of one flow, resumed in turn
    check_resume_in_turn(7);
  endtask

  // -------------------------------------------------------------------------
  // Run: cpu_copies
  // -------------------------------------------------------------------------

  task automatic run_cpu_copies();
    int slots;

    // misses, invalid tunnels and TTL expiry among hits
    set_peer(20, 4, 30);
    advertise();
    ready_percent = 60;
    fork
      ready_spans(150, 200);
    join_none
    queue_group(0);
    wait_fed();
    drain(20000);

    // a burst of CPU copies behind a stopped output
    ready_low_left = 600;
    queue_group(1);
    wait_cycles(600);
    wait_group_done(1, 3000, "burst of CPU copies not finished");

    // one copy slot per CPU copy on long lists
    set_peer(240, 8, 24);
    for (int p = 0; p < PORTS; p++) peer_owed[p] += 220;
    wait_credits_sent();
    queue_group(2);
    for (int d = 0; d < descriptor_count; d++) if (group_of(d) == 3) miss_queue.push_back(d);
    miss_interval   = 20;
    next_miss_cycle = cycle;
    wait (group_first_accept[2] >= 0);
    window_start = group_first_accept[2] + 200;
    window_end   = window_start + 1000;
    window_walk  = 0;
    window_cpu   = 0;
    wait (cycle >= window_end);
    slots = window_end - window_start;
    $display("cpu_copies: %0d walk copies and %0d CPU copies in %0d cycles", window_walk, window_cpu, slots);
    if (window_cpu == 0) fail("no CPU copy in the throughput window");
    if (slots - window_walk > window_cpu + 1)
      fail($sformatf("%0d copy slots lost for %0d CPU copies", slots - window_walk, window_cpu));
    drain(20000);

    // list and next-hop accesses behind a CPU copy from every descriptor
    check_table_wait(4);

    // four walks behind a miss at every edge, with copy_ready one edge in three
    check_walks_among_misses(5, 6);
  endtask

  function automatic int unused_node(input int bank);
    for (int i = 0; i < 256; i++) if (!shadow.exists((6 << 12) | (bank << 8) | i)) return (bank << 8) | i;
    return -1;
  endfunction

  task automatic check_table_wait(input int group);
    int node;
    int hop;
    int first_cpu;
    int first_cycle;

    queue_group(group);
    wait (group_first_accept[group] >= 0);
    wait_cycles(100);
    first_cpu   = cpu_copy_count;
    first_cycle = cycle;
    wait_count  = 0;
    wait_watch  = 1'b1;
    for (int round = 0; round < WAIT_ROUNDS; round++) begin
      node = unused_node(round * 3);
      hop  = unused_index(5, 0);
      if (node < 0 || hop < 0) fail("no unused node or next-hop entry for the access waits");
      write_entry(6, node, random_128() & entry_mask(6));
      write_entry(5, hop, random_128() & entry_mask(5));
      check_entry(6, node);
      check_entry(5, hop);
      if (feed_queue.size() == 0) fail("the miss stream ended before the table accesses");
    end
    wait_watch = 1'b0;
    $display("table accesses: %0d completions, %0d CPU copies in %0d cycles meanwhile", wait_count,
             cpu_copy_count - first_cpu, cycle - first_cycle);
    $display("FIGURE table_wait_max_ns %0d", int'(wait_worst_ns));
    wait_group_done(group, 20000, "miss stream not finished");
  endtask

  // Every port holds PEER_ROOM credits, returned 1 to 5 cycles after each
  // copy leaves, and copy_ready frees one output slot every STARVE_PERIOD
  // edges while a miss waits for each of them. A walk wins at least every
  // other slot that it wants, so the 16 walked copies need at most 32 slots
  // (96 cycles) beyond their 9-edge pipeline and the 15 cycles of the FIFO
  // ahead of the last one. STARVE_BOUND is about twice that sum.
  task automatic check_walks_among_misses(input int walk_group, input int miss_group);
    int   first;
    int   walks;
    int   last;
    int   finished;
    int   walk_copies;
    int   due;
    int   cpu_start;
    int   cpu_during;
    int   fence_clear;
    int   ports [$];
    int   port;
    logic busy;
    logic first_read;

    // credit up to the peer's room on every port
    wait (return_due.size() == 0);
    wait_credits_sent();
    wait_cycles(2);
    set_peer(0, 1, 5);
    for (int p = 0; p < PORTS; p++) peer_owed[p] = PEER_ROOM - (given[p] - taken[p]);
    wait_credits_sent();
    wait_cycles(2);

    ready_period = STARVE_PERIOD;
    wait_cycles(4 * STARVE_PERIOD);

    first = first_of_group(walk_group);
    walks = 0;
    while (group_of(first + walks) == walk_group) walks++;
    due = 0;
    for (int d = first; d < first + walks; d++) begin
      due += outcome_copies(first_outcome[d]);
      for (int k = 0; k < outcome_copies(first_outcome[d]); k++) begin
        port = int'(expected_copy(first_outcome[d], k)[160:156]);
        if (!(port inside {ports})) ports.push_back(port);
      end
    end
    fence_clear = -1;
    last        = -1;

    fork
      // walks within the bound, among misses, with credit
      begin
        while (!accepted[first + walks - 1]) @(posedge clk);
        last      = accept_cycle[first + walks - 1];
        cpu_start = cpu_copy_count;
        forever begin
          walk_copies = 0;
          for (int d = first; d < first + walks; d++) walk_copies += sent[d];
          if (walk_copies == due) break;
          if (cycle > last + STARVE_BOUND)
            fail($sformatf("%0d of %0d walked copies sent in %0d cycles among %0d CPU copies", walk_copies, due,
                           STARVE_BOUND, cpu_copy_count - cpu_start));
          if (feed_queue.size() == 0) fail("the miss stream ended before the walks");
          foreach (ports[i])
            if (given[ports[i]] - taken[ports[i]] <= 0) fail($sformatf("port %0d ran out of credit", ports[i]));
          @(posedge clk);
        end
        finished   = cycle;
        cpu_during = cpu_copy_count - cpu_start;
      end

      // The walks are sent just after an apb_clk edge, so they all hold a
      // context when the next edge samples the FENCE write's setup phase.
      begin
        apb_align();
        queue_group(walk_group);
        queue_group(miss_group);
        fence_write();
        for (int i = 0; i < 40; i++) begin
          fence_read(busy);
          if (i == 0) first_read = busy;
          if (busy) continue;
          for (int d = first; d < first + walks; d++)
            if (!done[d]) fail($sformatf("FENCE clear while descriptor %0d still has copies due", d));
          break;
        end
        if (busy) fail("FENCE stays busy after the walks among misses");
        fence_clear = cycle;
      end
    join

    $display("cpu_copies: %0d walked copies sent %0d cycles after the last walk's descriptor, among %0d CPU copies",
             due, finished - last, cpu_during);
    $display("cpu_copies: FENCE reads %0d at first and clear %0d cycles after the last walked copy", first_read,
             fence_clear - finished);
    if (fence_clear > finished + FENCE_CLEAR_BOUND)
      fail($sformatf("FENCE clears %0d cycles after the last walked copy leaves", fence_clear - finished));
    wait_group_done(miss_group, 20000, "misses behind the walks not finished");
  endtask

  // -------------------------------------------------------------------------
  // Run: table_access
  // -------------------------------------------------------------------------

  function automatic int unused_index(input int table_id, input int start);
    for (int i = start; i < 256; i++) if (!shadow.exists((table_id << 12) | i)) return i;
    return -1;
  endfunction

  task automatic commit_word(input int table_id, input int index, input logic [31:0] data);
    logic [31:0] unused;
    apb_status_t status;
    int          waits;
    apb_transfer(1'b1, table_address(table_id, index, table_words(table_id) - 1), data, unused, status, waits);
    if (status != APB_OKAY) fail("commit failed");
  endtask

  task automatic check_staging();
    logic [127:0] staged;
    logic [127:0] data;
    logic [31:0]  word;
    logic [31:0]  unused;
    apb_status_t  status;
    int           way_index;
    int           other_index;
    int           hop;

    way_index   = unused_index(3, 0);
    other_index = unused_index(3, way_index + 1);
    hop         = unused_index(5, 0);
    if (way_index < 0 || other_index < 0 || hop < 0) fail("no unused entries for the staging checks");

    // words in any order, at any entry address
    staged = random_128();
    apb_register(1'b1, table_address(3, other_index, 2), staged[95:64], 1'b0, unused);
    apb_register(1'b1, table_address(0, 17, 0), staged[31:0], 1'b0, unused);
    apb_register(1'b1, table_address(2, 99, 1), staged[63:32], 1'b0, unused);
    commit_word(3, way_index, staged[127:96]);
    shadow[(3 << 12) | way_index] = staged;
    check_entry(3, way_index);

    // staged words not written since the last commit are committed again
    word = $urandom;
    commit_word(3, other_index, word);
    shadow[(3 << 12) | other_index] = {word, staged[95:0]};
    check_entry(3, other_index);

    // table reads and staging writes leave each other's registers alone
    staged = random_128() & entry_mask(5);
    apb_register(1'b1, table_address(5, hop, 0), staged[31:0], 1'b0, unused);
    table_read(3, way_index, data, status);
    if (status != APB_OKAY || data != shadow[(3 << 12) | way_index]) fail("table read while a word was staged");
    apb_register(1'b1, table_address(1, 5, 2), $urandom, 1'b0, unused);
    apb_register(1'b0, table_address(0, 200, 2), 32'd0, 1'b0, word);
    if (word != shadow[(3 << 12) | way_index][95:64]) fail("staging write changed the read-data register");
    commit_word(5, hop, staged[63:32]);
    shadow[(5 << 12) | hop] = staged;
    check_entry(5, hop);
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic [15:0] unmapped [8];

    apb_register(1'b0, ADDRESS_ID, 32'd0, 1'b0, data);
    if (data != ID_VALUE) fail($sformatf("ID reads %08x", data));
    apb_register(1'b1, ADDRESS_ID, 32'hFFFF_FFFF, 1'b0, data);
    apb_register(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b0, data);
    apb_register(1'b0, ADDRESS_ID | 16'h3, 32'd0, 1'b0, data);
    if (data != ID_VALUE) fail("ID changed by a write or paddr[1:0]");
    wait_status(1'b0);

    unmapped = '{16'h000C, 16'h0FFC, 16'h5800, 16'h5FFC, 16'h6800, 16'h7000, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      apb_register(1'b0, unmapped[i], 32'd0, 1'b1, data);
      apb_register(1'b1, unmapped[i], $urandom, 1'b1, data);
    end
  endtask

  task automatic run_table_access();
    // node and next-hop writes meeting parks and last nodes
    set_peer(3, 20, 80);
    advertise();
    ready_percent = 90;
    fork
      stall_ports(0, 16, 40, 200);
      stall_ports(0, 16, 40, 200);
    join_none
    queue_group(0);
    wait_cycles(100);
    apply_writes(0);
    wait_fed();
    drain(30000);

    // route and tunnel writes with every context busy
    set_peer(200, 4, 24);
    for (int p = 0; p < PORTS; p++) peer_owed[p] += 200;
    ready_percent = 85;
    queue_group(1);
    wait_cycles(150);
    apply_writes(1);
    wait_fed();
    drain(30000);

    // reads of every kind of entry, registers and staging
    for (int i = 0; i < load_count; i += 23) check_entry(int'(load_line[i][159:144]), int'(load_line[i][143:128]));
    check_registers();
    check_staging();
  endtask

  // -------------------------------------------------------------------------
  // Run: fence
  // -------------------------------------------------------------------------

  task automatic run_fence();
    int   parked_port;
    int   marked [$];
    logic busy;

    parked_port = int'(parameter_word[0]);
    set_peer(40, 4, 20);
    peer_initial[parked_port] = 0;
    advertise();
    wait_credits_sent();
    fence_read(busy);
    if (busy) fail("FENCE busy before any fence");

    // park a walk, relink its tunnel and fence
    queue_group(0);
    while (sent[first_of_group(0)] == 0) @(posedge clk);
    wait_cycles(40);
    apply_writes(1);
    for (int d = 0; d < descriptor_count; d++) if (accepted[d] && (sent[d] > 0 || cpu_seen[d])) marked.push_back(d);
    fence_write();
    for (int i = 0; i < 6; i++) begin
      fence_read(busy);
      if (!busy) fail("FENCE not busy while a marked context is parked");
    end
    queue_group(1);
    wait_cycles(300);
    fence_read(busy);
    if (!busy) fail("FENCE not busy while a marked context is parked");

    // credit back, then the fence clears
    peer_owed[parked_port] += 40;
    for (int i = 0; i < 200 && busy; i++) fence_read(busy);
    if (busy) fail("FENCE stays busy after every marked context could end");
    foreach (marked[i])
      if (!done[marked[i]]) fail($sformatf("FENCE clear while descriptor %0d still has copies due", marked[i]));

    // reuse the old nodes
    apply_writes(2);
    queue_group(2);
    drain(10000);
    fence_write();
    fence_read(busy);
    if (busy) fail("FENCE busy with no context in use");
  endtask

  // -------------------------------------------------------------------------
  // Run: loop
  // -------------------------------------------------------------------------

  task automatic run_loop();
    int stall_port;

    stall_port = int'(parameter_word[0]);
    set_peer(200, 4, 24);
    peer_initial[stall_port] = 24;
    return_min    = 30;
    return_max    = 60;
    advertise();
    ready_percent = 97;
    queue_group(0);
    for (int i = 0; i < 3; i++) begin
      wait_cycles(700);
      peer_hold[stall_port] = 1'b1;
      wait_cycles(250);
      peer_hold[stall_port] = 1'b0;
    end
    drain(60000);

    // the walk limit met as the last credit is spent
    check_limit_without_credit(1, 2);
  endtask

  // The self-looping node of the limit group gets exactly WALK_LIMIT credits,
  // so its port's counter is 0 when the node meets the walk limit. copy_ready
  // falls once all but the last OUTPUT_SLOTS walked copies have left, so
  // those copies take every slot and the node that meets the limit parks for
  // want of one. Its walk-limit copy takes no credit, so it must leave right
  // behind the full FIFO. LIMIT_COPY_BOUND adds the resume and the pipeline
  // to those six cycles.
  task automatic check_limit_without_credit(input int limit_group, input int next_group);
    int           d;
    int           next;
    int           port;
    int           granted;
    int           ready_back;
    int           delay;
    logic         busy;
    logic [191:0] expected;

    d    = first_of_group(limit_group);
    next = first_of_group(next_group);
    port = first_port(d);

    // every counter at 0, and no credit unless given below
    set_peer(0, 1, 1);
    peer_returns = 1'b0;
    @(posedge clk);
    #(reset_drive_ns);
    core_reset(CORE_RESET_CLK);
    wait_status(1'b0);

    // PEER_ROOM credits at first, then one for each copy that leaves
    granted         = PEER_ROOM;
    peer_owed[port] = PEER_ROOM;
    pause_cycles    = LIMIT_PAUSE;
    pause_start     = -1;
    pause_at_copies = walk_copy_count + LIMIT_PAUSE_AT;
    fork
      while (granted < WALK_LIMIT) begin
        @(posedge clk);
        if (taken[port] + PEER_ROOM > granted) begin
          peer_owed[port] += taken[port] + PEER_ROOM - granted;
          granted = taken[port] + PEER_ROOM;
          if (granted > WALK_LIMIT) begin
            peer_owed[port] -= granted - WALK_LIMIT;
            granted = WALK_LIMIT;
          end
        end
      end
    join_none

    queue_group(limit_group);
    wait (accepted[d]);
    fence_write();
    fence_read(busy);
    if (!busy) fail("FENCE not busy while the looping walk runs");

    // walk-limit copy once the output slots are free again
    while (pause_start < 0) begin
      if (cycle > accept_cycle[d] + 2 * WALK_LIMIT)
        fail($sformatf("looping walk sends %0d copies in %0d cycles", sent[d], 2 * WALK_LIMIT));
      @(posedge clk);
    end
    ready_back = pause_start + LIMIT_PAUSE + 1;
    while (!cpu_seen[d]) begin
      if (cycle > ready_back + LIMIT_COPY_BOUND) begin
        fence_read(busy);
        fail($sformatf("no walk-limit copy %0d cycles after copy_ready returned, %0d walked copies sent, FENCE BUSY %0d",
                       LIMIT_COPY_BOUND, sent[d], busy));
      end
      @(posedge clk);
    end
    delay = cycle - ready_back;

    expected = '0;
    expected[31:0]    = descriptor_line[d][31:0];
    expected[161]     = 1'b1;
    expected[163:162] = 2'd3;
    expected[171:164] = descriptor_line[d][39:32];
    expected[174:172] = descriptor_line[d][42:40];
    if (cpu_received[d] != expected)
      fail($sformatf("walk-limit copy is %048x, expected %048x", cpu_received[d], expected));
    if (sent[d] != WALK_LIMIT) fail($sformatf("walk-limit copy after %0d walked copies", sent[d]));
    if (given[port] != WALK_LIMIT || taken[port] != WALK_LIMIT)
      fail($sformatf("port %0d has %0d credits and %0d copies at the walk-limit copy", port, given[port],
                     taken[port]));
    fence_read(busy);
    if (busy) fail("FENCE busy after the walk-limit copy");
    $display("loop: walk-limit copy %0d cycles after copy_ready returned, port %0d at %0d credits and %0d copies",
             delay, port, given[port], taken[port]);

    // the next walk on the port gets one copy for one credit
    queue_group(next_group);
    wait (accepted[next]);
    wait_cycles(40);
    if (sent[next] != 0) fail($sformatf("copy on port %0d without credit after the walk-limit copy", port));
    grant_and_resume(next, port);
    wait_cycles(40);
    if (sent[next] != 1) fail($sformatf("%0d copies on port %0d for one credit", sent[next], port));
    peer_owed[port]++;
    wait_group_done(next_group, 200, "walk after the walk-limit copy not finished");
    peer_returns = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Runs: resets
  // -------------------------------------------------------------------------

  task automatic queue_pool(input int count);
    while (count > 0 && pool_next < descriptor_count) begin
      if (group_of(pool_next) == 0) begin
        feed_queue.push_back(pool_next);
        count--;
      end
      pool_next++;
    end
  endtask

  task automatic traffic_for_resets(input int count);
    set_peer(30, 4, 40);
    advertise();
    ready_percent    = 85;
    feed_gap_percent = 55;
    queue_pool(count);
  endtask

  // rst_n at its minimum length, a credit at R for the one port that the
  // next descriptor needs, and that descriptor offered in the first cycle.
  task automatic core_reset_with_first_credit(input int low_cycles, input int next);
    int credit_port;
    int saved_gap;
    int limit;

    credit_port            = int'(parameter_word[0]);
    first_credit_port      = credit_port;
    first_credit_count     = int'(parameter_word[1]);
    feed_pause             = 1'b1;
    peer_hold[credit_port] = 1'b1;
    core_reset(low_cycles);
    saved_gap         = feed_gap_percent;
    feed_gap_percent  = 0;
    feed_budget       = 1;
    peer_first_credit = 1'b1;
    feed_queue.push_front(next);
    feed_pause        = 1'b0;

    limit = cycle + 20;
    while (!accepted[next]) begin
      if (cycle > limit) fail("descriptor offered after rst_n not accepted");
      @(posedge clk);
    end
    limit = cycle + 400;
    while (taken[credit_port] < first_credit_count) begin
      if (cycle > limit) fail("copies missing on a port whose credit was sampled at R");
      @(posedge clk);
    end
    wait_cycles(40);
    peer_hold[credit_port] = 1'b0;
    limit = cycle + 400;
    while (!done[next]) begin
      if (cycle > limit) fail("descriptor after rst_n not finished");
      @(posedge clk);
    end
    feed_gap_percent       = saved_gap;
    feed_budget            = -1;
  endtask

  task automatic wait_for(input string what, input int timeout);
    int limit;
    limit = cycle + timeout;
    forever begin
      @(posedge clk);
      #(0.3 * period_ns);
      if (what == "descriptor" && desc_valid && desc_ready) return;
      if (what == "held copy" && copy_valid && !copy_ready) return;
      if (what == "copy" && copy_valid && copy_ready) return;
      if (cycle > limit) fail($sformatf("no %s to meet the reset", what));
    end
  endtask

  task automatic run_reset_core();
    int           next;
    logic         busy;
    logic [127:0] data;
    logic [31:0]  unused;
    apb_status_t  status;
    int           route_table;
    int           route_index;
    int           node;
    int           stalled;
    bit           access_busy;

    traffic_for_resets(descriptor_count);
    next        = first_of_group(1);
    route_table = -1;
    node        = -1;
    for (int i = 0; i < load_count; i++) begin
      if (route_table < 0 && load_line[i][159:144] < 4) begin
        route_table = int'(load_line[i][159:144]);
        route_index = int'(load_line[i][143:128]);
      end
      if (node < 0 && load_line[i][159:144] == 6) node = int'(load_line[i][143:128]);
    end

    // rst_n in mid-traffic, meeting a different event each time
    for (int phase = 0; phase < 6; phase++) begin
      wait_cycles(random_between(150, 400));
      case (phase)
        0: wait_for("descriptor", 2000);
        1: begin
          ready_low_left = 40;
          wait_for("held copy", 2000);
        end
        2: begin
          access_busy = 1'b1;
          fork
            begin
              table_write(route_table, route_index, shadow[(route_table << 12) | route_index], 1'b0, status);
              access_busy = 1'b0;
            end
          join_none
          while (access_setup_edge <= apb_cycle) @(posedge clk);
          wait_apb_cycles(2);
          #(0.3);
        end
        3: begin
          stalled = random_between(0, 31);
          peer_hold[stalled] = 1'b1;
          wait_cycles(300);
          fence_write();
          fence_read(busy);
          $display("reset_core: FENCE reads %0d before the reset", busy);
        end
        4: begin
          ready_percent = 100;
          wait_for("copy", 2000);
        end
        default: #(0.3 * period_ns);
      endcase

      core_reset_with_first_credit(CORE_RESET_CLK, next);
      next++;
      ready_percent = 85;

      // an access that met the reset is repeated
      if (phase == 2) begin
        while (access_busy) @(posedge clk);
        write_entry(route_table, route_index, shadow[(route_table << 12) | route_index]);
        check_entry(route_table, route_index);
      end
      if (phase == 3) begin
        peer_hold[stalled] = 1'b0;
        fence_read(busy);
        if (busy) fail("FENCE busy after rst_n");
      end
    end

    // a long rst_n with table accesses, which fail at once and change nothing
    wait_cycles(200);
    fork
      core_reset_with_first_credit(2000, next);
      begin
        wait_status(1'b1);
        apb_register(1'b0, ADDRESS_ID, 32'd0, 1'b0, data[31:0]);
        if (data[31:0] != ID_VALUE) fail("ID read during rst_n");
        data = ~shadow[(6 << 12) | node];
        apb_register(1'b1, table_address(6, node, 0), data[31:0], 1'b0, unused);
        apb_register(1'b1, table_address(6, node, 1), data[63:32], 1'b1, unused);
        apb_register(1'b0, table_address(6, node, 0), 32'd0, 1'b1, unused);
        for (int w = 0; w < 3; w++)
          apb_register(1'b1, table_address(route_table, route_index, w), $urandom, 1'b0, unused);
        apb_register(1'b1, table_address(route_table, route_index, 3), $urandom, 1'b1, unused);
        apb_register(1'b1, ADDRESS_FENCE, 32'd1, 1'b1, unused);
        apb_register(1'b0, ADDRESS_FENCE, 32'd0, 1'b1, unused);
        wait_status(1'b1);
      end
    join
    wait_status(1'b0);
    check_entry(6, node);
    check_entry(route_table, route_index);
    fence_read(busy);
    if (busy) fail("FENCE busy after rst_n");
    wait_cycles(500);
    feed_queue.delete();
  endtask

  // The reset meets the clk-domain access k apb_clk edges after the edge
  // that samples its setup phase. With k = 0 it comes before the access
  // starts, and larger k run past its completion into the handshake's
  // return to idle.
  task automatic reset_during_access(input int kind, input int k, input int which, input int batch);
    int           table_id;
    int           index;
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    logic [127:0] data;
    apb_status_t  status;
    int           start;

    case (k % 3)
      0: begin table_id = 5; index = int'(parameter_word[0]); end
      1: begin table_id = 6; index = int'(parameter_word[1]); end
      default: begin table_id = int'(parameter_word[2]) >> 8; index = int'(parameter_word[2]) & 255; end
    endcase
    old_entry = random_128() & entry_mask(table_id);
    new_entry = random_128() & entry_mask(table_id);
    queue_pool(batch);
    write_entry(table_id, index, old_entry);

    start = apb_cycle;
    fork
      begin
        if (kind == 0) table_write(table_id, index, new_entry, 1'b0, status);
        else table_read(table_id, index, data, status);
      end
      begin
        while (access_setup_edge <= start) @(access_setup_edge);
        while (apb_cycle < access_setup_edge + k - 1) @(posedge apb_clk);
        #(APB_RESET_NS);
        case (which)
          0: apb_reset();
          1: core_reset(CORE_RESET_CLK);
          default: fork
            core_reset(CORE_RESET_CLK);
            apb_reset();
          join
        endcase
      end
    join

    // the first access after the reset, and the repeat
    if (which != 0) wait_status(1'b0);
    else #(APB_RESET_NS);
    table_read(table_id, index, data, status);
    if (status != APB_OKAY) fail("first table read after the reset failed");
    if (data != old_entry && !(kind == 0 && data == new_entry))
      fail($sformatf("entry reads %032x after a reset during an access, neither old nor new", data));
    write_entry(table_id, index, new_entry);
    check_entry(table_id, index);
  endtask

  task automatic measure_access(output int length);
    logic [127:0] data;
    apb_status_t  status;
    table_write(5, int'(parameter_word[0]), random_128() & entry_mask(5), 1'b0, status);
    length = last_access_waits + 2;
    table_read(5, int'(parameter_word[0]), data, status);
    if (last_access_waits + 2 > length) length = last_access_waits + 2;
    $display("clk-domain access takes %0d apb_clk cycles", length);
  endtask

  task automatic run_reset_apb();
    int length;
    int batch;
    traffic_for_resets(40);
    measure_access(length);
    batch = (descriptor_count - 40) / (2 * (length + 7));
    for (int kind = 0; kind < 2; kind++)
      for (int k = 0; k <= length + 6; k++) reset_during_access(kind, k, 0, batch);
  endtask

  task automatic run_reset_both();
    int   length;
    int   batch;
    logic busy;

    // Walks sent before any credit must park, because every counter is 0
    // after the reset whatever the start state. The scoreboard fails a copy
    // on a port without credit.
    fence_read(busy);
    if (busy) fail("FENCE busy after the reset from a random start");
    feed_gap_percent = 0;
    queue_pool(4);
    wait_fed();
    wait_cycles(200);

    traffic_for_resets(36);
    measure_access(length);
    batch = (descriptor_count - 40) / (4 * (length + 7));
    for (int kind = 0; kind < 2; kind++)
      for (int k = 0; k <= length + 6; k++) begin
        reset_during_access(kind, k, 1, batch);
        reset_during_access(kind, k, 2, batch);
      end
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------

  initial begin
    int budget;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(32'(seed) * 32'd7919 + 32'd17));
    drive_ns       = 0.25 * period_ns;
    reset_drive_ns = 0.1 * period_ns;
    apb_offset_ns  = real'(1371 + 2 * ((seed * 1855) % 4000)) / 1000.0;
    apb_stretch_ns = test_name.substr(0, 4) == "reset" ? real'(12 + 4 * (seed % 5)) / 1000.0 : 0.0;
    for (int g = 0; g < GROUP_MAX; g++) group_first_accept[g] = -1;
    for (int p = 0; p < PORTS; p++) begin
      peer_initial[p] = 0;
      peer_owed[p]    = 0;
      peer_hold[p]    = 1'b0;
      given[p]        = 0;
      taken[p]        = 0;
      port_copies[p]  = 0;
    end

    case (test_name)
      "workload":     budget = 150000;
      "backpressure": budget = 200000;
      "flow_order":   budget = 100000;
      "cpu_copies":   budget = 150000;
      "table_access": budget = 250000;
      "fence":        budget = 100000;
      "loop":         budget = 120000;
      "reset_core":   budget = 150000;
      "reset_apb":    budget = 150000;
      "reset_both":   budget = 150000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    watchdog_cycles = budget;
    read_case();
    fork
      run_clk();
      run_apb_clk();
    join_none

    if (test_name == "reset_both") random_start();
    else power_up();
    check_registers();
    load_tables();

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "flow_order":   run_flow_order();
      "cpu_copies":   run_cpu_copies();
      "table_access": run_table_access();
      "fence":        run_fence();
      "loop":         run_loop();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      default:        run_reset_both();
    endcase
    drain(60000);
    wait_cycles(50);

    $display("%0d descriptors accepted, %0d walk copies and %0d CPU copies checked, %0d resets of clk",
             accepted_count, walk_copy_count, cpu_copy_count, reset_count);
    $display("BENCH PASS");
    $finish;
  end

  // -------------------------------------------------------------------------
  // Watchdog
  // -------------------------------------------------------------------------

  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle >= watchdog_cycles);
    fail("watchdog");
  end

endmodule
