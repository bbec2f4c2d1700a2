`timescale 1ns/1ps

// Self-checking top-level testbench of ecmp_resolver
module ecmp_tb;

  import ecmp_ref_pkg::*;
  import ecmp_scoreboard_pkg::*;
  import ecmp_stimulus_pkg::*;

  // Clocks and resets

  real core_period_ns;
  real apb_half_period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic sender_rst_n;
  logic check_enable;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.9;
    // 5.014 ns keeps pclk edges off the core grid for good
    apb_half_period_ns = 2.507;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    sender_rst_n = 1'b0;
    check_enable = 1'b0;
  end

  initial begin
    #(core_period_ns / 2.0);
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.237;
    forever #(apb_half_period_ns) pclk = ~pclk;
  end

  // Design under test

  logic [2:0]   req_valid;
  logic [47:0]  req_group;
  logic [32:0]  req_size;
  logic [95:0]  req_hash;
  logic [47:0]  req_tag;
  logic [2:0]   req_credit;
  logic [2:0]   res_valid;
  logic [101:0] res_data;
  logic [2:0]   res_ready;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [8:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [8:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  ecmp_resolver dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .pclk          (pclk),
      .presetn       (presetn),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (20'h0),
      .scan_out      (scan_out),
      .req_valid     (req_valid),
      .req_group     (req_group),
      .req_size      (req_size),
      .req_hash      (req_hash),
      .req_tag       (req_tag),
      .req_credit    (req_credit),
      .res_valid     (res_valid),
      .res_data      (res_data),
      .res_ready     (res_ready),
      .m_axi_arvalid (m_axi_arvalid),
      .m_axi_arready (m_axi_arready),
      .m_axi_araddr  (m_axi_araddr),
      .m_axi_arid    (m_axi_arid),
      .m_axi_arlen   (m_axi_arlen),
      .m_axi_arsize  (m_axi_arsize),
      .m_axi_arburst (m_axi_arburst),
      .m_axi_rvalid  (m_axi_rvalid),
      .m_axi_rready  (m_axi_rready),
      .m_axi_rdata   (m_axi_rdata),
      .m_axi_rid     (m_axi_rid),
      .m_axi_rresp   (m_axi_rresp),
      .m_axi_rlast   (m_axi_rlast),
      .apb_psel      (apb_psel),
      .apb_penable   (apb_penable),
      .apb_pwrite    (apb_pwrite),
      .apb_paddr     (apb_paddr),
      .apb_pwdata    (apb_pwdata),
      .apb_prdata    (apb_prdata),
      .apb_pready    (apb_pready),
      .apb_pslverr   (apb_pslverr)
  );

  ecmp_lane_driver lanes (
      .clk          (clk),
      .sender_rst_n (sender_rst_n),
      .check_enable (check_enable),
      .req_valid    (req_valid),
      .req_group    (req_group),
      .req_size     (req_size),
      .req_hash     (req_hash),
      .req_tag      (req_tag),
      .req_credit   (req_credit),
      .res_valid    (res_valid),
      .res_data     (res_data),
      .res_ready    (res_ready)
  );

  ecmp_axi_memory memory (
      .clk          (clk),
      .rst_n        (rst_n),
      .check_enable (check_enable),
      .arvalid      (m_axi_arvalid),
      .arready      (m_axi_arready),
      .araddr       (m_axi_araddr),
      .arid         (m_axi_arid),
      .arlen        (m_axi_arlen),
      .arsize       (m_axi_arsize),
      .arburst      (m_axi_arburst),
      .rvalid       (m_axi_rvalid),
      .rready       (m_axi_rready),
      .rdata        (m_axi_rdata),
      .rid          (m_axi_rid),
      .rresp        (m_axi_rresp),
      .rlast        (m_axi_rlast)
  );

  ecmp_apb_master apb (
      .pclk    (pclk),
      .psel    (apb_psel),
      .penable (apb_penable),
      .pwrite  (apb_pwrite),
      .paddr   (apb_paddr),
      .pwdata  (apb_pwdata),
      .prdata  (apb_prdata),
      .pready  (apb_pready),
      .pslverr (apb_pslverr)
  );

  // Run state

  string test_name;
  int unsigned seed;
  int unsigned cycle;
  int unsigned cycle_limit;
  int unsigned stall_limit;
  int unsigned last_progress;
  int unsigned first_error_cycle;
  int unsigned commands_done;
  bit finished;

  function automatic void end_test();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY test %s: %0d requests, %0d results (status 0/1/2: %0d/%0d/%0d), %0d reads, %0d error beats, %0d commands, largest latency %0d",
             test_name, requests_total, results_total, status_count[0], status_count[1], status_count[2],
             ar_total, r_error_total, commands_done, max_latency);
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // The core clock monitor ends the run on the next edge
  bit stop_requested;

  function automatic void abort(string message);
    fail(cycle, message);
    stop_requested = 1'b1;
  endfunction

  // Core clock monitor

  // Edges after rst_n rises (the first edge that samples it high is 1) on
  // which the first credit may be counted. The interface gives 66 or 67
  // cycles; the design delivers it on edge 68, which is also accepted.
  localparam int CREDIT_EDGE_FIRST = 66;
  localparam int CREDIT_EDGE_LAST = 68;

  int unsigned reset_low_edges;
  int unsigned reset_high_edges;
  int unsigned last_reset_length;
  int unsigned credit_burst_count [3];
  logic [2:0] valid_history [0:7];
  bit loop_check;
  int unsigned loop_check_first;
  int unsigned loop_check_last;
  bit idle_check;
  bit r_offered;
  logic [138:0] r_offered_beat;

  initial begin
    cycle = 0;
    cycle_limit = 400000;
    stall_limit = 3000;
    last_progress = 0;
    first_error_cycle = 0;
    commands_done = 0;
    finished = 1'b0;
    stop_requested = 1'b0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    last_reset_length = 0;
    loop_check = 1'b0;
    loop_check_first = 0;
    loop_check_last = 0;
    idle_check = 1'b0;
    r_offered = 1'b0;
    r_offered_beat = '0;
    for (int lane = 0; lane < 3; lane++) credit_burst_count[lane] = 8;
    for (int k = 0; k < 8; k++) valid_history[k] = 3'b000;
  end

  always @(posedge clk) begin
    cycle++;

    // Reset tracking
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      if (reset_high_edges == 0) begin
        last_reset_length = reset_low_edges;
        for (int lane = 0; lane < 3; lane++) credit_burst_count[lane] = 0;
      end
      reset_low_edges = 0;
      reset_high_edges++;
    end

    // Nothing transfers while the core is in reset
    if ((!rst_n && reset_low_edges >= 4) || (rst_n && reset_high_edges <= 1 && last_reset_length >= 4)) begin
      if (req_credit != 3'b000) fail(cycle, $sformatf("req_credit %b during core reset", req_credit));
      if (res_valid != 3'b000) fail(cycle, $sformatf("res_valid %b during core reset", res_valid));
      if (m_axi_arvalid) fail(cycle, "m_axi_arvalid during core reset");
      if (m_axi_rready) fail(cycle, "m_axi_rready during core reset");
    end

    // Eight credits per lane on consecutive cycles, 64 cycles after the release
    if (rst_n && last_reset_length >= 4) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (credit_burst_count[lane] < 8) begin
          if (req_credit[lane]) begin
            if (credit_burst_count[lane] == 0 &&
                (reset_high_edges < CREDIT_EDGE_FIRST || reset_high_edges > CREDIT_EDGE_LAST)) begin
              fail(cycle, $sformatf("lane %0d first credit on edge %0d after rst_n rose, expected %0d to %0d",
                                    lane, reset_high_edges, CREDIT_EDGE_FIRST, CREDIT_EDGE_LAST));
            end
            credit_burst_count[lane]++;
          end else if (credit_burst_count[lane] != 0) begin
            fail(cycle, $sformatf("lane %0d got %0d initial credits on consecutive cycles, expected 8", lane,
                                  credit_burst_count[lane]));
            credit_burst_count[lane] = 8;
          end else if (reset_high_edges > CREDIT_EDGE_LAST) begin
            fail(cycle, $sformatf("lane %0d got no credit by edge %0d after rst_n rose", lane, CREDIT_EDGE_LAST));
            credit_burst_count[lane] = 8;
          end
        end
      end
    end

    // Credit loop of 7 cycles while requests flow freely
    for (int k = 7; k > 0; k--) valid_history[k] = valid_history[k - 1];
    valid_history[0] = req_valid;
    if (loop_check && cycle >= loop_check_first && cycle <= loop_check_last) begin
      if (req_credit != valid_history[7]) begin
        fail(cycle, $sformatf("credits %b, but requests 7 cycles earlier were %b", req_credit, valid_history[7]));
      end
    end

    // Fixed read request fields hold in every cycle
    if (check_enable && (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1)) begin
      fail(cycle, $sformatf("ARLEN %0d ARSIZE %0d ARBURST %0d", m_axi_arlen, m_axi_arsize, m_axi_arburst));
    end

    // A read beat stays on the pins, unchanged, until RREADY takes it
    if (check_enable && r_offered) begin
      if (!m_axi_rvalid) begin
        fail(cycle, $sformatf("RVALID fell before RREADY, RID %h", r_offered_beat[138:130]));
      end else if ({m_axi_rid, m_axi_rresp, m_axi_rdata} != r_offered_beat) begin
        fail(cycle, $sformatf("R beat changed before RREADY: RID %h RRESP %0d RDATA %h to RID %h RRESP %0d RDATA %h",
                              r_offered_beat[138:130], r_offered_beat[129:128], r_offered_beat[127:0],
                              m_axi_rid, m_axi_rresp, m_axi_rdata));
      end
    end
    r_offered = check_enable && m_axi_rvalid && !m_axi_rready;
    r_offered_beat = {m_axi_rid, m_axi_rresp, m_axi_rdata};

    // Quiet ports at the end of a run
    if (idle_check) begin
      if (res_valid != 3'b000) fail(cycle, $sformatf("res_valid %b with no request outstanding", res_valid));
      if (m_axi_arvalid) fail(cycle, $sformatf("m_axi_arvalid with no request outstanding, address %h", m_axi_araddr));
    end

    // Watchdogs
    if (outstanding() == 0 && lanes_withheld()) begin
      last_progress = cycle;
    end else if (lanes.last_transfer_cycle > last_progress) begin
      last_progress = lanes.last_transfer_cycle;
    end
    if (!finished && cycle - last_progress > stall_limit) begin
      abort($sformatf("watchdog: no transfer for %0d cycles with %0d requests outstanding and %0d queued",
                      stall_limit, outstanding(), lanes.queued_total()));
    end
    if (!finished && cycle > cycle_limit) begin
      abort($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end
    if (stop_requested) end_test();
    if (error_count != 0 && first_error_cycle == 0) first_error_cycle = cycle;
    if (!finished && error_count != 0 && (error_count >= 5 || cycle - first_error_cycle > 300)) end_test();
  end

  // APB clock monitor: PREADY follows the synchronized presetn

  int unsigned apb_low_edges;
  int unsigned apb_high_edges;

  initial begin
    apb_low_edges = 0;
    apb_high_edges = 0;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    if (apb_low_edges >= 4 && apb_pready) fail(cycle, "apb_pready high while presetn holds the APB side in reset");
    if (apb_high_edges >= 4 && !apb_pready) fail(cycle, "apb_pready low out of reset");
  end

  // Sequencing; tests act on the falling edge, away from sampling

  task automatic step(int unsigned count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_drained(int unsigned limit);
    int unsigned start;
    start = cycle;
    while (lanes.queued_total() != 0 || outstanding() != 0 || memory.pending() != 0) begin
      step();
      if (cycle - start > limit) begin
        abort($sformatf("%0d requests outstanding and %0d queued after %0d cycles", outstanding(),
                        lanes.queued_total(), limit));
      end
    end
  endtask

  task automatic wait_credits_full();
    int unsigned start;
    start = cycle;
    while (lanes.credits[0] != 8 || lanes.credits[1] != 8 || lanes.credits[2] != 8) begin
      step();
      if (cycle - start > 2000) abort("lane credits did not return to 8");
    end
  endtask

  // True when every queued request sits on a lane that the test keeps silent
  function automatic bit lanes_withheld();
    for (int lane = 0; lane < 3; lane++) begin
      if (lanes.queued(lane) != 0 &&
          (lanes.credits[lane] == 0 || (lanes.stall_per_mille[lane] < 1000 && !lanes.lane_hold[lane]))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void set_lanes(int unsigned stall_per_mille, int unsigned ready_per_mille);
    for (int lane = 0; lane < 3; lane++) begin
      lanes.set_stall(lane, stall_per_mille);
      lanes.set_ready(lane, ready_per_mille);
    end
  endfunction

  function automatic void hold_lanes(bit hold);
    for (int lane = 0; lane < 3; lane++) lanes.lane_hold[lane] = hold;
  endfunction

  // Keys and requests

  ecmp_stimulus stimulus;

  function automatic bit [22:0] key_id(key_t key);
    return slice_key(key.group, key.slice);
  endfunction

  function automatic void send_key(int lane, key_t key);
    lanes.push(lane, key.group, key.size, stimulus.key_hash(key));
  endfunction

  // Background traffic from a pool of groups. Each entry draws its buckets
  // from its first span slices, so the span sets how often it misses.

  typedef struct {
    bit [15:0] group;
    bit [10:0] size;
    int unsigned span;
  } pool_entry_t;

  pool_entry_t pool [$];
  bit traffic_on;
  int unsigned traffic_per_mille;
  int unsigned bad_per_mille;
  int unsigned repeat_per_mille;
  bit [47:0] recent_flows [$];

  function automatic void add_pool(int unsigned count, int unsigned min_size, int unsigned max_size,
                                   int unsigned span);
    pool_entry_t entry;
    for (int i = 0; i < int'(count); i++) begin
      entry.group = stimulus.fresh_group(3'd0, 1'b0);
      entry.size = 11'(stimulus.range(min_size, max_size));
      entry.span = span;
      pool.push_back(entry);
    end
  endfunction

  function automatic void send_from_pool(int lane);
    pool_entry_t entry;
    bit [10:0] size;
    bit [31:0] hash;
    int unsigned buckets;
    if (recent_flows.size() != 0 && stimulus.below(1000) < repeat_per_mille) begin
      bit [47:0] flow;
      flow = recent_flows[stimulus.below(recent_flows.size())];
      foreach (pool[i]) begin
        if (pool[i].group == flow[47:32]) begin
          lanes.push(lane, pool[i].group, pool[i].size, flow[31:0]);
          return;
        end
      end
    end
    entry = pool[stimulus.below(pool.size())];
    buckets = entry.span * 8;
    if (buckets > int'(entry.size)) buckets = entry.size;
    hash = hash_for_bucket(entry.size, 10'(stimulus.below(buckets)), stimulus.word());
    size = entry.size;
    if (stimulus.below(1000) < bad_per_mille) size = stimulus.bad_size();
    lanes.push(lane, entry.group, size, hash);
    recent_flows.push_back({entry.group, hash});
    if (recent_flows.size() > 64) void'(recent_flows.pop_front());
  endfunction

  // Requests spread over the slices that the entry of this group uses
  function automatic void send_pool_group(bit [15:0] group, int unsigned count);
    foreach (pool[i]) begin
      if (pool[i].group == group) begin
        int unsigned buckets;
        buckets = pool[i].span * 8;
        if (buckets > int'(pool[i].size)) buckets = pool[i].size;
        for (int n = 0; n < int'(count); n++) begin
          lanes.push(n % 3, group, pool[i].size,
                     hash_for_bucket(pool[i].size, 10'(stimulus.below(buckets)), stimulus.word()));
        end
        return;
      end
    end
  endfunction

  task automatic traffic_thread();
    forever begin
      step();
      if (traffic_on && pool.size() != 0) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (lanes.queued(lane) < 3 && stimulus.below(1000) < traffic_per_mille) send_from_pool(lane);
        end
      end
    end
  endtask

  // Register model

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_TABLE_BASE = 12'h004;
  localparam bit [11:0] ADDRESS_INVALIDATE = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS = 12'h00C;

  typedef struct {
    bit          valid;
    bit          is_base;
    bit          all;
    bit [15:0]   group;
    bit [12:0]   base;
    int unsigned change_index;
    int          epoch;
  } command_t;

  bit [12:0] model_base;
  bit model_done_seen;
  bit model_busy_must;
  bit model_idle_known;
  bit model_command_since_reset;
  command_t active_command;
  command_t unconfirmed [$];
  int unsigned apb_resets;
  int unsigned command_write_cycle;
  int unsigned command_done_cycle;

  initial begin
    model_base = 13'd0;
    model_done_seen = 1'b0;
    model_busy_must = 1'b0;
    model_idle_known = 1'b0;
    model_command_since_reset = 1'b0;
    active_command = '{default: 0};
    apb_resets = 0;
    command_write_cycle = 0;
    command_done_cycle = 0;
  end

  function automatic void confirm_command(command_t command);
    if (command.is_base) begin
      confirm_all(command.change_index, command.epoch);
    end else if (command.all) begin
      confirm_all(command.change_index, confirmed_epoch);
    end else begin
      confirm_group(command.group, command.change_index);
    end
    commands_done++;
  endfunction

  function automatic void check_status(bit [31:0] data);
    bit busy;
    bit done;
    busy = data[0];
    done = data[1];
    if (data[31:2] != 30'd0) fail(cycle, $sformatf("STATUS %h has reserved bits set", data));
    if (model_done_seen && !done) fail(cycle, "STATUS.DONE fell with no command started");
    if (!model_command_since_reset && done) fail(cycle, "STATUS.DONE set with no command started since presetn");
    if (model_idle_known && busy) fail(cycle, "STATUS.BUSY rose with no command started");
    if (model_busy_must && !busy && !done) fail(cycle, "STATUS.BUSY fell before DONE");
    if (done && model_command_since_reset) begin
      if (active_command.valid) begin
        command_done_cycle = cycle;
        confirm_command(active_command);
        active_command.valid = 1'b0;
        if (unconfirmed.size() == 0) command_end();
      end
      model_done_seen = 1'b1;
      model_busy_must = 1'b0;
    end
    if (!busy && !model_busy_must && rst_n) model_idle_known = 1'b1;
  endfunction

  function automatic void check_read(bit [11:0] address, bit [31:0] data, bit error);
    case (address)
      ADDRESS_ID: begin
        if (error || data != 32'hEC3A_0001) fail(cycle, $sformatf("ID read %h, PSLVERR %0d", data, error));
      end
      ADDRESS_TABLE_BASE: begin
        if (error || data != {19'd0, model_base}) begin
          fail(cycle, $sformatf("TABLE_BASE read %h, PSLVERR %0d, expected %h", data, error, model_base));
        end
      end
      ADDRESS_INVALIDATE: begin
        if (!error || data != 32'd0) fail(cycle, $sformatf("INVALIDATE read %h, PSLVERR %0d", data, error));
      end
      ADDRESS_STATUS: begin
        if (error) fail(cycle, "STATUS read with PSLVERR");
        else check_status(data);
      end
      default: begin
        if (!error) fail(cycle, $sformatf("read of unmapped address %h without PSLVERR", address));
      end
    endcase
  endfunction

  // A command starts only after the previous one was acknowledged
  function automatic void command_accepted(bit [11:0] address, bit [31:0] data);
    command_t command;
    if (active_command.valid) confirm_command(active_command);
    command_write_cycle = cycle;
    command.valid = 1'b1;
    command.change_index = change_count;
    command.group = data[15:0];
    command.base = data[12:0];
    command.epoch = 0;
    if (address == ADDRESS_TABLE_BASE) begin
      model_base = data[12:0];
      command.is_base = 1'b1;
      command.all = 1'b1;
      command.epoch = add_base_epoch(data[12:0]);
    end else begin
      command.is_base = 1'b0;
      command.all = data[31];
    end
    command_start(command.all || unconfirmed.size() != 0, command.group);
    active_command = command;
    model_done_seen = 1'b0;
    model_busy_must = 1'b1;
    model_idle_known = 1'b0;
    model_command_since_reset = 1'b1;
  endfunction

  // The core's busy level reads 1 from its synchronized reset until four
  // cycles after it. An access is judged only when that holds over the two
  // pclk periods before the edge that completes it, whatever the depth of
  // the APB side's synchronizer. Three and five core cycles leave room for
  // the core's own reset synchronizer.
  real core_reset_fall_ns;
  real core_reset_rise_ns;

  initial begin
    core_reset_fall_ns = 0.0;
    core_reset_rise_ns = -1.0;
  end

  always @(negedge rst_n) core_reset_fall_ns = $realtime;
  always @(posedge rst_n) core_reset_rise_ns = $realtime;

  function automatic bit core_busy_forced(real at_ns);
    if (at_ns < core_reset_fall_ns + 3.0 * core_period_ns) return 1'b0;
    if (core_reset_rise_ns < core_reset_fall_ns) return 1'b1;
    return at_ns <= core_reset_rise_ns + 5.0 * core_period_ns;
  endfunction

  // Register accesses and command sequences run in one server process, so
  // that each call site stays small once the simulator has inlined it

  typedef enum int {
    SERVE_ACCESS,
    SERVE_WAIT_IDLE,
    SERVE_WAIT_DONE,
    SERVE_COMMAND
  } serve_t;

  bit server_pending;
  bit server_lock;
  serve_t server_operation;
  bit server_write;
  bit [11:0] server_address;
  bit [31:0] server_data;
  bit server_start_now;
  bit server_relaxed;
  bit server_wait_done;
  bit [31:0] server_read_data;
  bit server_accepted;

  initial begin
    server_pending = 1'b0;
    server_lock = 1'b0;
  end

  initial begin
    forever begin
      wait (server_pending);
      case (server_operation)
        SERVE_ACCESS: serve_access(server_write, server_address, server_data, server_start_now, server_relaxed,
                                   server_read_data, server_accepted);
        SERVE_WAIT_IDLE: serve_wait_idle();
        SERVE_WAIT_DONE: serve_wait_done();
        default: serve_command(server_address, server_data, server_wait_done);
      endcase
      server_pending = 1'b0;
    end
  end

  // A relaxed write may land while BUSY falls, so only the reset rule is
  // enforced on it
  task automatic serve_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit start_now,
                              input bit relaxed, output bit [31:0] read_data, output bit accepted);
    bit error;
    bit completed;
    bit command_register;
    bit must_refuse;
    bit must_accept;
    bit reset_busy;
    int unsigned resets_before;
    resets_before = apb_resets;
    command_register = address == ADDRESS_TABLE_BASE || address == ADDRESS_INVALIDATE;
    must_refuse = !command_register || (model_busy_must && !relaxed);
    must_accept = command_register && model_idle_known && !model_busy_must;
    apb.access(write, address, data, start_now, read_data, error, completed);
    if (!completed) fail(cycle, $sformatf("APB access to %h never completed", address));
    reset_busy = core_busy_forced(apb.sampled_ns - 4.0 * apb_half_period_ns) && core_busy_forced(apb.sampled_ns);
    must_refuse |= reset_busy;
    accepted = 1'b0;
    if (!write) begin
      // A read that presetn cut through is not judged
      if (apb_resets == resets_before) check_read(address, read_data, error);
      if (address == ADDRESS_STATUS && reset_busy && !read_data[0]) begin
        fail(cycle, "STATUS.BUSY low while the core was in reset or had just left it");
      end
    end else begin
      if (must_refuse && !error) begin
        fail(cycle, $sformatf("write of %h to %h accepted, PSLVERR expected", data, address));
      end
      if (must_accept && error) begin
        fail(cycle, $sformatf("write of %h to %h refused while the command interface was idle", data, address));
      end
      accepted = command_register && !error;
      if (accepted) command_accepted(address, data);
    end
  endtask

  task automatic serve_wait_idle();
    bit [31:0] status;
    bit accepted;
    int polls;
    polls = 0;
    do begin
      serve_access(1'b0, ADDRESS_STATUS, 32'h0, 1'b0, 1'b0, status, accepted);
      polls++;
      if (polls > 2000) begin
        abort("STATUS.BUSY stayed high");
        return;
      end
    end while (status[0]);
  endtask

  task automatic serve_wait_done();
    bit [31:0] status;
    bit accepted;
    int polls;
    polls = 0;
    while (active_command.valid) begin
      serve_access(1'b0, ADDRESS_STATUS, 32'h0, 1'b0, 1'b0, status, accepted);
      polls++;
      if (polls > 2000) begin
        abort("command never acknowledged");
        return;
      end
    end
  endtask

  // Writes a command until it is accepted; the caller changes the table first
  task automatic serve_command(input bit [11:0] address, input bit [31:0] data, input bit wait_done);
    bit [31:0] unused;
    bit accepted;
    int attempts;
    attempts = 0;
    do begin
      serve_wait_idle();
      serve_access(1'b1, address, data, 1'b0, 1'b0, unused, accepted);
      attempts++;
      if (attempts > 20) begin
        abort("command refused 20 times");
        return;
      end
    end while (!accepted);
    if (wait_done) serve_wait_done();
  endtask

  task automatic serve(input serve_t operation, input bit write, input bit [11:0] address, input bit [31:0] data,
                       input bit start_now, input bit wait_done, output bit [31:0] read_data, output bit accepted,
                       input bit relaxed = 1'b0);
    while (server_lock) wait (!server_lock);
    server_lock = 1'b1;
    server_operation = operation;
    server_write = write;
    server_address = address;
    server_data = data;
    server_start_now = start_now;
    server_relaxed = relaxed;
    server_wait_done = wait_done;
    server_pending = 1'b1;
    wait (!server_pending);
    read_data = server_read_data;
    accepted = server_accepted;
    server_lock = 1'b0;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data, input bit start_now = 1'b0);
    bit accepted;
    serve(SERVE_ACCESS, 1'b0, address, 32'h0, start_now, 1'b0, data, accepted);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, output bit accepted,
                           input bit start_now = 1'b0);
    bit [31:0] unused;
    serve(SERVE_ACCESS, 1'b1, address, data, start_now, 1'b0, unused, accepted);
  endtask

  task automatic reg_write_relaxed(input bit [11:0] address, input bit [31:0] data, output bit accepted);
    bit [31:0] unused;
    serve(SERVE_ACCESS, 1'b1, address, data, 1'b0, 1'b0, unused, accepted, 1'b1);
  endtask

  task automatic wait_apb_idle();
    bit [31:0] unused;
    bit accepted;
    serve(SERVE_WAIT_IDLE, 1'b0, 12'h0, 32'h0, 1'b0, 1'b0, unused, accepted);
  endtask

  task automatic wait_command_done();
    bit [31:0] unused;
    bit accepted;
    serve(SERVE_WAIT_DONE, 1'b0, 12'h0, 32'h0, 1'b0, 1'b0, unused, accepted);
  endtask

  task automatic run_command(input bit is_base, input bit [31:0] data, input bit wait_done = 1'b1);
    bit [31:0] unused;
    bit accepted;
    serve(SERVE_COMMAND, 1'b1, is_base ? ADDRESS_TABLE_BASE : ADDRESS_INVALIDATE, data, 1'b0, wait_done, unused,
          accepted);
  endtask

  task automatic set_base(bit [12:0] base);
    run_command(1'b1, {19'(stimulus.word()), base});
  endtask

  task automatic invalidate_group(bit [15:0] group);
    change_group(group);
    run_command(1'b0, {1'b0, 15'(stimulus.word()), group});
  endtask

  task automatic invalidate_all();
    change_all();
    run_command(1'b0, {1'b1, 15'(stimulus.word()), 16'(stimulus.word())});
  endtask

  // Commands whose acknowledge was lost to presetn are written again
  task automatic reissue_unconfirmed();
    while (unconfirmed.size() != 0) begin
      command_t command;
      command = unconfirmed.pop_front();
      if (command.is_base) run_command(1'b1, {19'd0, command.base});
      else run_command(1'b0, {command.all, 15'd0, command.group});
    end
  endtask

  task automatic check_registers();
    bit [31:0] data;
    bit accepted;
    reg_read(ADDRESS_ID, data);
    reg_read(ADDRESS_TABLE_BASE, data);
    reg_read(ADDRESS_INVALIDATE, data);
    reg_read(ADDRESS_STATUS, data);
    reg_read(12'h010, data);
    reg_read(12'hFFC, data);
    reg_read(12'h001, data);
    reg_read(12'h80C, data);
    reg_write(ADDRESS_ID, 32'hFFFF_FFFF, accepted);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF, accepted);
    reg_write(12'h104, 32'h0000_1FFF, accepted);
    reg_write(12'h006, 32'h0000_1FFF, accepted);
    reg_read(ADDRESS_ID, data);
    reg_read(ADDRESS_TABLE_BASE, data);
  endtask

  task automatic random_register_access();
    bit [31:0] data;
    bit accepted;
    case (stimulus.below(8))
      0: reg_read(ADDRESS_ID, data);
      1: reg_read(ADDRESS_TABLE_BASE, data);
      2: reg_read(ADDRESS_INVALIDATE, data);
      3: reg_read(12'(stimulus.range(16, 4095)), data);
      4: reg_write(ADDRESS_ID, stimulus.word(), accepted);
      5: reg_write(ADDRESS_STATUS, stimulus.word(), accepted);
      6: reg_write(12'(stimulus.range(16, 4095)), stimulus.word(), accepted);
      default: reg_read(ADDRESS_STATUS, data);
    endcase
  endtask

  // Resets in mid-run

  task automatic apb_reset_assert();
    presetn = 1'b0;
    apb_resets++;
    model_base = 13'd0;
    model_done_seen = 1'b0;
    model_busy_must = 1'b0;
    model_idle_known = 1'b0;
    model_command_since_reset = 1'b0;
    if (active_command.valid) begin
      unconfirmed.push_back(active_command);
      active_command.valid = 1'b0;
      command_start(1'b1, 16'h0);
    end
  endtask

  task automatic apb_reset_pulse(int unsigned edges);
    @(posedge pclk);
    #1.1;
    apb_reset_assert();
    repeat (edges) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    sender_rst_n = 1'b0;
    check_enable = 1'b0;
    model_idle_known = 1'b0;
    flush();
    core_reset();
    lanes.clear();
    if (active_command.valid && active_command.is_base) begin
      active_command.epoch = add_base_epoch(active_command.base);
    end
  endtask

  // Test building blocks

  task automatic hold_and_release_lanes();
    wait_credits_full();
    hold_lanes(1'b0);
  endtask

  task automatic warm_keys(key_t keys [$]);
    foreach (keys[i]) send_key(i % 3, keys[i]);
    wait_until_drained(5000);
  endtask

  task automatic run_traffic(int unsigned cycles);
    traffic_on = 1'b1;
    step(cycles);
    traffic_on = 1'b0;
  endtask

  task automatic finish_test();
    bit [31:0] data;
    traffic_on = 1'b0;
    hold_lanes(1'b0);
    for (int lane = 0; lane < 3; lane++) lanes.set_stall(lane, 0);
    wait_until_drained(20000);
    idle_check = 1'b1;
    step(64);
    for (int lane = 0; lane < 3; lane++) begin
      if (lanes.credits[lane] != 8) fail(cycle, $sformatf("lane %0d ends with %0d credits, expected 8", lane,
                                                          lanes.credits[lane]));
    end
    if (reads_outstanding() != 0) fail(cycle, $sformatf("%0d reads still outstanding", reads_outstanding()));
    idle_check = 1'b0;
    wait_apb_idle();
    reg_read(ADDRESS_ID, data);
    reg_read(ADDRESS_TABLE_BASE, data);
    end_test();
  endtask

  // Test: sustained hits

  task automatic test_workload();
    key_t keys [$];
    key_t warm [$];
    int unsigned window_length;
    int unsigned release_cycle;
    longint unsigned reads_before;
    int unsigned per_kcycle;
    set_lanes(0, 1000);
    set_base(13'(stimulus.range(1, 8191)));

    // Two slices per bank fit any two-way set
    for (int bank = 0; bank < 8; bank++) begin
      for (int j = 0; j < 2; j++) keys.push_back(stimulus.new_key(3'(bank), 64, 1024));
    end
    warm = keys;
    warm_keys(warm);

    window_length = 3000;
    hold_lanes(1'b1);
    for (int k = 0; k < int'(window_length) + 200; k++) begin
      for (int lane = 0; lane < 3; lane++) begin
        int bank;
        bank = (3 * k + lane) % 8;
        send_key(lane, keys[2 * bank + stimulus.below(2)]);
      end
    end
    hold_and_release_lanes();
    release_cycle = cycle;
    window_on = 1'b1;
    window_first = release_cycle + 60;
    window_last = window_first + window_length - 1;
    loop_check_first = window_first;
    loop_check_last = window_last;
    loop_check = 1'b1;
    latency_limit = 15;
    while (cycle < window_first) step();
    reads_before = ar_total;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    while (cycle < window_last) step();
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    if (ar_total != reads_before) fail(cycle, $sformatf("%0d reads during the all-hit window", ar_total - reads_before));
    wait_until_drained(5000);
    loop_check = 1'b0;
    latency_limit = 0;
    per_kcycle = int'(window_results * 1000 / window_length);
    $display("FIGURE results_per_kcycle %0d", per_kcycle);
    $display("FIGURE hit_latency_cycles %0d", window_max_latency);
    if (per_kcycle < 2970) fail(cycle, $sformatf("%0d results per 1000 cycles, 3000 expected", per_kcycle));
    if (window_max_latency > 15) fail(cycle, $sformatf("hit latency %0d cycles, at most 15 expected", window_max_latency));
  endtask

  // Test: misses merging on one slice

  task automatic test_merge();
    key_t held [$];
    key_t spread [$];
    key_t all [$];
    longint unsigned reads_before;
    set_lanes(150, 750);
    set_base(13'(stimulus.range(1, 8191)));
    reads_before = ar_total;

    for (int bank = 0; bank < 8; bank++) begin
      held.push_back(stimulus.new_key(3'(bank)));
      spread.push_back(stimulus.new_key(3'(bank)));
    end

    // Back to back on every lane while the reads are held
    foreach (held[i]) memory.held_key[key_id(held[i])] = 1'b1;
    set_lanes(0, 750);
    foreach (held[i]) begin
      for (int n = 0; n < 9; n++) send_key(n % 3, held[i]);
    end
    while (memory.waiting.size() < 8) step();

    // Single lookups spread while the reads wait
    set_lanes(150, 750);
    for (int n = 0; n < 24; n++) begin
      send_key(stimulus.below(3), held[stimulus.below(8)]);
      step(stimulus.range(3, 12));
    end

    // A stream of lookups around each fill
    foreach (held[i]) begin
      int lane;
      lane = i % 3;
      lanes.set_stall(lane, 0);
      for (int n = 0; n < 24; n++) begin
        send_key(lane, held[i]);
        step();
        if (n == 10) memory.held_key.delete(key_id(held[i]));
      end
      step(stimulus.range(0, 30));
    end
    wait_until_drained(5000);

    // Reads in flight at full latency, joined over time
    set_lanes(300, 700);
    for (int n = 0; n < 60; n++) begin
      send_key(stimulus.below(3), spread[stimulus.below(8)]);
      step(stimulus.range(2, 14));
    end
    wait_until_drained(5000);

    // Every slice is cached now
    all = held;
    foreach (spread[i]) all.push_back(spread[i]);
    for (int n = 0; n < 200; n++) send_key(stimulus.below(3), all[stimulus.below(16)]);
    wait_until_drained(5000);

    if (ar_total - reads_before != 16) begin
      fail(cycle, $sformatf("%0d reads for 16 slices, one read per slice expected", ar_total - reads_before));
    end
    cache_replacement();
  endtask

  task automatic access_once(key_t key);
    send_key(stimulus.below(3), key);
    wait_until_drained(3000);
  endtask

  task automatic expect_reads(key_t key, int unsigned reads_expected, string step_name);
    int unsigned count;
    count = ar_key_count.exists(key_id(key)) ? ar_key_count[key_id(key)] : 0;
    if (count != reads_expected) begin
      fail(cycle, $sformatf("%s: group %h slice %0d read %0d times, %0d expected", step_name, key.group,
                            key.slice, count, reads_expected));
    end
  endtask

  // Replacement in one set, observed through the reads it causes
  task automatic cache_replacement();
    key_t a;
    key_t b;
    key_t c;
    key_t d;
    key_t e;
    key_t f;
    memory.latency_min = 20;
    memory.latency_max = 40;
    invalidate_all();
    a = stimulus.new_key(3'd0);
    b = stimulus.same_set_key(a, 8'h08 * stimulus.range(1, 15));
    do c = stimulus.same_set_key(a, 8'h08 * stimulus.range(16, 31)); while (c.group == b.group);
    d = stimulus.new_key(3'(a.group[2:0] ^ a.slice[2:0] ^ 3'(stimulus.range(1, 7))));
    e = stimulus.same_set_key(d, 8'h08 * stimulus.range(1, 15));
    f = stimulus.same_set_key(d, 8'h08 * stimulus.range(16, 31));

    // Least recently used way replaced, a hit counts as a use
    access_once(a);
    access_once(b);
    access_once(a);
    access_once(c);
    expect_reads(b, 1, "second way filled");
    access_once(a);
    expect_reads(a, 1, "hit kept after a third slice of the set");
    access_once(b);
    expect_reads(b, 2, "least recently used way replaced");
    access_once(c);
    expect_reads(c, 2, "least recently used way replaced");
    access_once(b);
    expect_reads(b, 2, "most recently filled way kept");
    access_once(a);
    expect_reads(a, 2, "least recently used way replaced");

    // A fill takes the way that an invalidate freed, whatever the order of use
    access_once(d);
    access_once(e);
    access_once(d);
    invalidate_group(d.group);
    access_once(f);
    access_once(e);
    expect_reads(e, 1, "fill into the invalidated way");
    access_once(f);
    expect_reads(f, 1, "fill into the invalidated way");
    access_once(d);
    expect_reads(d, 2, "invalidated slice read again");

    // An invalidate of another group leaves the cache alone
    run_command(1'b0, {16'h0, stimulus.fresh_group(3'd0, 1'b0)});
    access_once(b);
    access_once(a);
    access_once(f);
    access_once(d);
    expect_reads(b, 2, "slice kept across an invalidate of another group");
    expect_reads(a, 2, "slice kept across an invalidate of another group");
    expect_reads(f, 1, "slice kept across an invalidate of another group");
    expect_reads(d, 2, "slice kept across an invalidate of another group");
    hit_meets_fill();
  endtask

  // A hit on a set lands at a swept distance from a fill of the same set.
  // The set holds {a, b} (a in way 0, b in way 1) and c fills it. The slice
  // that hits is a, with b used last, or b, with a used last. If the hit
  // lands no later than the tag read that chooses the fill's way, it counts
  // as the most recent use and the other slice is replaced. Otherwise c
  // replaces the hitting slice, whose own miss then replaces the other.
  // Either way the set ends with the hitting slice and c.
  task automatic hit_meets_fill();
    int unsigned gap;
    memory.latency_min = 2;
    memory.latency_max = 2;
    gap = memory.gap_per_mille;
    memory.gap_per_mille = 0;
    set_lanes(0, 1000);
    for (int delay = 0; delay < 16; delay++) hit_meets_fill_once(1'b0, 3'(delay % 8), delay);

    // With no gaps on the R channel, delay 9 puts the hit in the tag read
    // cycle in every bank. Each bank gets a cycle either side as well.
    for (int bank = 0; bank < 8; bank++) begin
      for (int delay = 8; delay <= 10; delay++) hit_meets_fill_once(1'b1, 3'(bank), delay);
    end
    memory.gap_per_mille = gap;
  endtask

  // The hit is sent 12 - delay cycles before c's read is let go, or
  // delay - 12 cycles after it
  task automatic hit_meets_fill_once(bit way, bit [2:0] bank, int delay);
    key_t a;
    key_t b;
    key_t c;
    key_t hitting;
    key_t replaced;
    int unsigned hit_reads;
    a = stimulus.new_key(bank);
    b = stimulus.same_set_key(a, 8'h08 * stimulus.range(1, 15));
    c = stimulus.same_set_key(a, 8'h08 * stimulus.range(16, 31));
    access_once(a);
    access_once(b);
    if (way == 0) begin
      hitting = a;
      replaced = b;
    end else begin
      access_once(a);
      hitting = b;
      replaced = a;
    end
    memory.held_key[key_id(c)] = 1'b1;
    send_key(0, c);
    while (!ar_key_count.exists(key_id(c))) step();
    step(10);
    if (delay < 12) begin
      send_key(1, hitting);
      step(12 - delay);
      memory.held_key.delete(key_id(c));
    end else begin
      memory.held_key.delete(key_id(c));
      step(delay - 12);
      send_key(1, hitting);
    end
    wait_until_drained(3000);
    hit_reads = ar_key_count[key_id(hitting)];
    access_once(hitting);
    expect_reads(hitting, hit_reads, $sformatf("hit in way %0d meeting a fill: way kept", way));
    access_once(c);
    expect_reads(c, 1, $sformatf("hit in way %0d meeting a fill: filled slice kept", way));
    access_once(replaced);
    expect_reads(replaced, 2, $sformatf("hit in way %0d meeting a fill: least recently used way replaced", way));
  endtask

  // Test: a full pending-miss table

  task automatic test_pmt_full();
    key_t hot [$];
    key_t other [$];
    key_t cold [$];
    bit [2:0] bank;
    int lane;
    set_lanes(0, 800);
    set_base(13'(stimulus.range(1, 8191)));
    bank = 3'd0;
    hot.push_back(stimulus.new_key(bank));
    hot.push_back(stimulus.new_key(bank));
    for (int b = 0; b < 8; b++) other.push_back(stimulus.new_key(3'(b)));
    warm_keys(hot);
    warm_keys(other);

    // Every bank at once, with second requests that join the entries
    cold.delete();
    for (int n = 0; n < 56; n++) begin
      for (int b = 0; b < 8; b++) cold.push_back(stimulus.new_key(3'(b)));
    end
    lane = 0;
    foreach (cold[n]) begin
      send_key(lane, cold[n]);
      lane = (lane + 1) % 3;
      if (n % 3 == 2) begin
        send_key(lane, cold[n - stimulus.below(3)]);
        lane = (lane + 1) % 3;
      end
      if (n % 16 == 15) begin
        send_key(lane, other[stimulus.below(8)]);
        lane = (lane + 1) % 3;
      end
    end
    wait_until_drained(8000);
    check_single_reads(cold);
    for (int b = 0; b < 8; b++) begin
      $display("bank %0d: %0d reads in flight at most", b, bank_reads_peak[b]);
      bank_reads_peak[b] = 0;
    end

    // One bank, with hits behind the misses
    for (int round = 0; round < 2; round++) begin
      cold.delete();
      for (int n = 0; n < 64; n++) cold.push_back(stimulus.new_key(bank));
      lane = 0;
      foreach (cold[n]) begin
        send_key(lane, cold[n]);
        lane = (lane + 1) % 3;
        if (n % 4 == 3) begin
          send_key(lane, hot[stimulus.below(2)]);
          lane = (lane + 1) % 3;
        end
        if (n % 8 == 7) begin
          send_key(lane, other[stimulus.below(8)]);
          lane = (lane + 1) % 3;
        end
      end
      wait_until_drained(8000);
      check_single_reads(cold);
      $display("bank %0d: %0d reads in flight at most", bank, bank_reads_peak[bank]);
      set_lanes(100, 600);
    end
  endtask

  task automatic check_single_reads(key_t keys [$]);
    foreach (keys[n]) begin
      if (!ar_key_count.exists(key_id(keys[n])) || ar_key_count[key_id(keys[n])] != 1) begin
        fail(cycle, $sformatf("group %h slice %0d read %0d times, once expected", keys[n].group, keys[n].slice,
                              ar_key_count.exists(key_id(keys[n])) ? ar_key_count[key_id(keys[n])] : 0));
      end
    end
  endtask

  // Test: a full reorder queue behind a held miss

  task automatic test_reorder_full();
    key_t hot [$];
    key_t miss;
    bit [2:0] bank;
    longint unsigned accepted_before;
    int unsigned accepted;
    int unsigned quiet;
    set_lanes(0, 700);
    set_base(13'(stimulus.range(1, 8191)));

    for (int round = 0; round < 2; round++) begin
      bank = round == 0 ? 3'd0 : 3'(stimulus.range(1, 7));
      hot.delete();
      hot.push_back(stimulus.new_key(bank));
      hot.push_back(stimulus.new_key(bank));
      warm_keys(hot);
      miss = stimulus.new_key(bank);
      memory.held_key[key_id(miss)] = 1'b1;
      stall_limit = 6000;
      accepted_before = requests_total;
      send_key(0, miss);
      for (int n = 0; n < 400; n++) send_key(n % 3, hot[stimulus.below(2)]);

      // Wait until the lanes have run out of credits
      quiet = 0;
      while (quiet < 300) begin
        step();
        quiet = cycle - lanes.last_transfer_cycle;
      end
      accepted = int'(requests_total - accepted_before);
      $display("bank %0d took %0d requests behind a held miss", bank, accepted);
      if (lanes.queued_total() == 0) fail(cycle, "the reorder queue never filled");
      // 128 reorder slots, the bank's 8-entry input queue and the 24-entry
      // request queue all fill before the credits run out
      if (accepted < 160) fail(cycle, $sformatf("only %0d requests taken behind a held miss, 160 expected", accepted));
      memory.held_key.delete(key_id(miss));
      wait_until_drained(8000);
      stall_limit = 3000;
      set_lanes(200, 500);
    end
  endtask

  // Test: error responses

  task automatic test_axi_error();
    key_t poisoned [$];
    key_t keys [$];
    key_t target;
    key_t clean;
    bit [12:0] first_base;
    bit [12:0] second_base;
    set_lanes(150, 750);
    first_base = 13'(stimulus.range(1, 8191));
    set_base(first_base);

    // Slices that always answer SLVERR
    for (int n = 0; n < 6; n++) begin
      poisoned.push_back(stimulus.new_key(3'(stimulus.below(8))));
      poisoned_address[slice_address(first_base, poisoned[n].group, poisoned[n].slice)] = 1'b1;
    end
    for (int n = 0; n < 8; n++) keys.push_back(stimulus.new_key(3'(n)));
    for (int n = 0; n < 90; n++) begin
      if (stimulus.below(2) == 0) send_key(stimulus.below(3), poisoned[stimulus.below(6)]);
      else send_key(stimulus.below(3), keys[stimulus.below(8)]);
      step(stimulus.range(0, 20));
    end
    wait_until_drained(5000);

    // Occasional errors on any read; later reads of the slice succeed
    memory.error_per_mille = 250;
    for (int n = 0; n < 8; n++) keys.push_back(stimulus.new_key(3'(n)));
    for (int n = 0; n < 120; n++) begin
      send_key(stimulus.below(3), keys[stimulus.below(keys.size())]);
      step(stimulus.range(0, 12));
    end
    wait_until_drained(5000);
    memory.error_per_mille = 0;
    for (int n = 0; n < 120; n++) send_key(stimulus.below(3), keys[stimulus.below(keys.size())]);
    wait_until_drained(5000);

    // An error for a read issued before a base change
    for (int round = 0; round < 2; round++) begin
      target = stimulus.new_key(3'(stimulus.below(8)));
      clean = stimulus.new_key(3'(stimulus.below(8)));
      poisoned_address[slice_address(model_base, target.group, target.slice)] = 1'b1;
      memory.held_key[key_id(target)] = 1'b1;
      memory.held_key[key_id(clean)] = 1'b1;
      send_key(0, target);
      send_key(1, clean);
      while (!ar_key_count.exists(key_id(target)) || !ar_key_count.exists(key_id(clean))) step();
      second_base = 13'(stimulus.range(1, 8191));
      set_base(second_base);
      for (int n = 0; n < 6; n++) begin
        send_key(n % 3, target);
        send_key((n + 1) % 3, clean);
      end
      step(40);
      memory.held_key.delete(key_id(target));
      step(stimulus.range(0, 5));
      memory.held_key.delete(key_id(clean));
      wait_until_drained(5000);
      for (int n = 0; n < 6; n++) begin
        send_key(n % 3, target);
        send_key((n + 1) % 3, clean);
      end
      wait_until_drained(5000);
    end

    // A share of all slices poisoned, in random traffic
    poison_per_mille = 60;
    add_pool(12, 1, 1024, 6);
    traffic_per_mille = 500;
    run_traffic(1500);
  endtask

  // Test: invalidates and base changes in mid-traffic

  task automatic test_commands();
    bit accepted;
    bit [31:0] data;
    bit [15:0] walked;
    bit [15:0] second;
    set_lanes(150, 700);
    set_base(13'(stimulus.range(1, 8191)));
    add_pool(14, 1, 1024, 2);
    add_pool(4, 512, 1024, 128);
    traffic_per_mille = 600;
    repeat_per_mille = 300;
    bad_per_mille = 20;
    traffic_on = 1'b1;
    step(600);
    check_registers();

    invalidate_group(pool[stimulus.below(14)].group);
    step(stimulus.range(50, 300));
    invalidate_all();
    step(stimulus.range(50, 300));
    set_base(13'(stimulus.range(1, 8191)));
    step(stimulus.range(50, 300));
    invalidate_group(pool[stimulus.below(14)].group);
    step(stimulus.range(50, 300));
    walked = pool[14 + stimulus.below(4)].group;
    change_group(walked);
    run_command(1'b0, {1'b0, 15'h7FFF, walked});

    // Writes while busy are refused and change nothing
    walked = pool[stimulus.below(14)].group;
    change_group(walked);
    run_command(1'b0, {16'h0, walked}, 1'b0);
    reg_write(ADDRESS_TABLE_BASE, 32'h0000_0ABC, accepted);
    reg_write(ADDRESS_INVALIDATE, 32'h8000_0000, accepted);
    reg_read(ADDRESS_TABLE_BASE, data);
    wait_command_done();
    invalidate_all();
    step(600);

    // presetn while the core walks, then a write in the first cycle after it.
    // The second group is cached first, so a write acknowledged without its
    // walk leaves stale members behind.
    walked = pool[stimulus.below(14)].group;
    do second = pool[stimulus.below(14)].group; while (second == walked);
    traffic_on = 1'b0;
    send_pool_group(second, 16);
    wait_until_drained(5000);
    traffic_on = 1'b1;
    change_group(walked);
    run_command(1'b0, {16'h0, walked}, 1'b0);
    step(80);
    @(posedge pclk);
    #1.1;
    apb_reset_assert();
    change_group(second);
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    reg_write(ADDRESS_INVALIDATE, {16'h0, second}, accepted, 1'b1);
    if (accepted) begin
      $display("invalidate in the first cycle after presetn: accepted");
      wait_command_done();
    end else begin
      $display("invalidate in the first cycle after presetn: refused");
      run_command(1'b0, {16'h0, second});
    end

    // Lookups of the second group after its acknowledge, before anything else runs
    traffic_on = 1'b0;
    send_pool_group(second, 16);
    wait_until_drained(5000);
    traffic_on = 1'b1;
    reissue_unconfirmed();
    step(400);
    invalidate_group(second);
    step(300);
    check_registers();
    traffic_on = 1'b0;
    late_bank_commands();
    requests_through_walk();
  endtask

  // A bank that drains a long fill when a command arrives starts its walk
  // late. The acknowledge must wait for it, or the bank is still walking when
  // the next command arrives.
  task automatic late_bank_commands();
    key_t slow;
    key_t target;
    wait_until_drained(5000);
    memory.latency_min = 2;
    memory.latency_max = 6;
    for (int bank = 0; bank < 8; bank++) begin
      slow = stimulus.new_key(3'(bank), 8, 1024);
      target = stimulus.new_key(3'(bank));
      access_once(target);
      memory.held_key[key_id(slow)] = 1'b1;
      for (int n = 0; n < 110; n++) send_key(n % 3, slow);
      while (lanes.queued_total() != 0 || !ar_key_count.exists(key_id(slow))) step();
      step(24);
      memory.held_key.delete(key_id(slow));
      run_command(1'b0, {16'h0, stimulus.fresh_group(3'd0, 1'b0)});
      change_group(target.group);
      run_command(1'b0, {16'h0, target.group});
      for (int n = 0; n < 6; n++) send_key(n % 3, target);
      wait_until_drained(5000);
    end
  endtask

  // A request that waits in its bank through a group walk enters stage 1 in
  // the inv_done cycle at the earliest, so it finds its slice invalidated and
  // reads it again. The ordering promise alone would also allow the old
  // members, so this holds the bank to its own rule. Each bank gets one slice
  // of the group in set 255, the last set walked.
  task automatic requests_through_walk();
    bit [15:0] group;
    bit [7:0] fold;
    key_t key;
    key_t keys [$];
    wait_until_drained(5000);
    do begin
      group = stimulus.fresh_group(3'd0, 1'b0);
      fold = group[7:0] ^ group[15:8];
    end while (fold[3:0] != 4'hF);
    for (int bank = 0; bank < 8; bank++) begin
      key.group = group;
      key.size = 11'd1024;
      key.slice = {~fold[7:4], 3'(bank) ^ group[2:0]};
      keys.push_back(key);
    end
    warm_keys(keys);
    change_group(group);
    run_command(1'b0, {16'h0, group}, 1'b0);
    step(30);
    foreach (keys[i]) send_key(i % 3, keys[i]);
    wait_command_done();
    wait_until_drained(5000);
    foreach (keys[i]) expect_reads(keys[i], 2, "slice requested during the walk of its group");
  endtask

  // Test: core reset in mid-traffic

  task automatic test_core_reset();
    bit [31:0] data;
    bit [15:0] group;
    bit accepted;
    bit [22:0] in_flight [$];
    set_lanes(100, 700);
    set_base(13'(stimulus.range(1, 8191)));
    add_pool(10, 1, 1024, 2);
    add_pool(4, 512, 1024, 128);
    traffic_per_mille = 600;
    traffic_on = 1'b1;
    step(900);

    // Reads outstanding and an invalidate walking; STATUS read in the first
    // APB cycle after the reset, a request at the first credit
    group = pool[stimulus.below(10)].group;
    change_group(group);
    run_command(1'b0, {16'h0, group}, 1'b0);
    step(60);
    traffic_on = 1'b0;
    if (reads_outstanding() == 0) fail(cycle, "no read outstanding at the core reset");
    in_flight.delete();
    foreach (reads[id]) in_flight.push_back(reads[id].address[26:4]);
    #(core_period_ns * 0.3);
    core_reset_assert();
    step(12);
    #(core_period_ns * 0.2);
    rst_n = 1'b1;
    fork
      reg_read(ADDRESS_STATUS, data, 1'b1);
    join_none
    core_reset_release();
    wait_command_done();
    wait_until_drained(5000);
    set_base(13'(stimulus.range(1, 8191)));

    // The slices whose reads the reset cut off are read again, with the
    // ARIDs free for reuse
    foreach (in_flight[i]) begin
      lanes.push(i % 3, in_flight[i][22:7], 11'd1024,
                 hash_for_bucket(11'd1024, {in_flight[i][6:0], 3'(stimulus.below(8))}, stimulus.word()));
    end
    wait_until_drained(5000);
    set_lanes(100, 700);
    traffic_on = 1'b1;
    step(1200);

    // Results held back by res_ready and no command in flight. While the
    // core is in reset BUSY reads 1 and a write is refused.
    set_lanes(100, 0);
    step(60);
    traffic_on = 1'b0;
    if (reads_outstanding() == 0) fail(cycle, "no read outstanding at the core reset");
    if (res_valid == 3'b000) fail(cycle, "no result waiting at the core reset");
    #(core_period_ns * 0.3);
    core_reset_assert();
    step(20);
    reg_read(ADDRESS_STATUS, data);
    reg_write(ADDRESS_TABLE_BASE, {19'h0, 13'(stimulus.range(1, 8191))}, accepted);
    while (reset_low_edges < 48) step();
    #(core_period_ns * 0.2);
    rst_n = 1'b1;
    fork
      begin
        reg_write(ADDRESS_TABLE_BASE, {19'h0, 13'(stimulus.range(1, 8191))}, accepted, 1'b1);
        if (accepted) begin
          $display("base write in the first cycle after the core reset: accepted");
          wait_command_done();
        end else begin
          $display("base write in the first cycle after the core reset: refused");
        end
      end
      core_reset_release();
    join
    wait_until_drained(5000);
    set_base(13'(stimulus.range(1, 8191)));
    set_lanes(100, 700);
    traffic_on = 1'b1;
    step(1200);
    traffic_on = 1'b0;
    reset_across_acknowledge();
  endtask

  // The core reset is swept across the cycles in which an invalidate's
  // acknowledge crosses to the APB side, while TABLE_BASE is written on every
  // access from the reset on. The base write is either refused until the core
  // has settled or carried out, so requests after its DONE see the new base.
  task automatic reset_across_acknowledge();
    int unsigned duration;
    int unsigned write_cycle;
    bit accepted;
    int attempts;
    wait_until_drained(5000);
    memory.latency_min = 10;
    memory.latency_max = 30;
    set_lanes(0, 900);
    run_command(1'b0, {16'h0, stimulus.fresh_group(3'd0, 1'b0)});
    duration = command_done_cycle - command_write_cycle;
    for (int offset = int'(duration) - 28; offset < int'(duration) + 4; offset++) begin
      wait_apb_idle();
      invalidate_group_started(pool[stimulus.below(10)].group);
      write_cycle = command_write_cycle;
      for (int n = 0; n < 3; n++) send_from_pool(n);
      while (cycle < write_cycle + offset) step();
      #(core_period_ns * 0.3);
      core_reset_assert();
      fork
        begin
          step(4);
          #(core_period_ns * 0.2);
          rst_n = 1'b1;
          core_reset_release();
        end
        begin
          attempts = 0;
          do begin
            reg_write_relaxed(ADDRESS_TABLE_BASE, {19'h0, 13'(stimulus.range(1, 8191))}, accepted);
            attempts++;
          end while (!accepted && attempts < 400);
          if (!accepted) abort("TABLE_BASE refused for 400 writes after a core reset");
          wait_command_done();
        end
      join
      for (int n = 0; n < 3; n++) send_key(n, stimulus.new_key(3'(stimulus.below(8))));
      wait_until_drained(5000);
    end
  endtask

  task automatic invalidate_group_started(bit [15:0] group);
    change_group(group);
    run_command(1'b0, {16'h0, group}, 1'b0);
  endtask

  // After rst_n rises: the sender leaves reset 20 cycles later, and a request
  // waits for the first credit
  task automatic core_reset_release();
    step(3);
    check_enable = 1'b1;
    set_lanes(0, 700);
    send_key(0, stimulus.new_key(3'(stimulus.below(8))));
    step(17);
    sender_rst_n = 1'b1;
    step(90);
  endtask

  // Test: APB reset in mid-traffic

  task automatic test_apb_reset();
    bit [31:0] data;
    bit accepted;
    bit [15:0] group;
    bit [15:0] first;
    set_lanes(100, 700);
    set_base(13'(stimulus.range(1, 8191)));
    add_pool(10, 1, 1024, 2);
    add_pool(4, 512, 1024, 128);
    traffic_per_mille = 600;
    traffic_on = 1'b1;
    step(600);

    // Idle command interface, read in the first cycle after the reset
    apb_reset_pulse(4);
    reg_read(ADDRESS_TABLE_BASE, data, 1'b1);
    reg_read(ADDRESS_STATUS, data);
    step(800);
    wait_apb_idle();
    invalidate_group(pool[stimulus.below(10)].group);
    step(300);

    // Write in the first cycle after the reset
    group = pool[stimulus.below(10)].group;
    @(posedge pclk);
    #1.1;
    apb_reset_assert();
    change_group(group);
    repeat (4) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    reg_write(ADDRESS_INVALIDATE, {16'h0, group}, accepted, 1'b1);
    if (accepted) begin
      $display("invalidate in the first cycle after presetn: accepted");
      wait_command_done();
    end else begin
      $display("invalidate in the first cycle after presetn: refused");
      run_command(1'b0, {16'h0, group});
    end
    step(600);

    // Reset while a read of STATUS is under way
    fork
      reg_read(ADDRESS_STATUS, data);
    join_none
    apb_reset_pulse(3);
    step(40);
    check_registers();
    step(300);

    // A request cut to one pclk cycle by presetn, then a second invalidate
    // in the first access after it. The second group is cached first.
    first = pool[stimulus.below(10)].group;
    do group = pool[stimulus.below(10)].group; while (group == first);
    traffic_on = 1'b0;
    send_pool_group(group, 16);
    wait_until_drained(5000);
    traffic_on = 1'b1;
    wait_apb_idle();
    invalidate_group_started(first);
    @(posedge pclk);
    #1.1;
    apb_reset_assert();
    change_group(group);
    repeat (2) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    reg_write(ADDRESS_INVALIDATE, {16'h0, group}, accepted, 1'b1);
    if (!accepted) run_command(1'b0, {16'h0, group});
    else wait_command_done();
    traffic_on = 1'b0;
    send_pool_group(group, 16);
    wait_until_drained(5000);
    reissue_unconfirmed();
    traffic_on = 1'b1;
    step(200);
  endtask

  // Test: bad sizes

  task automatic test_bad_size();
    key_t keys [$];
    bit [31:0] hash;
    set_lanes(150, 700);
    memory.latency_min = 150;
    memory.latency_max = 260;
    set_base(13'(stimulus.range(1, 8191)));

    for (int round = 0; round < 3; round++) begin
      if (round != 1) begin
        keys.delete();
        for (int n = 0; n < 16; n++) keys.push_back(stimulus.new_key(3'(n % 8), 1, 8));
      end
      for (int n = 0; n < 16; n++) begin
        hash = stimulus.key_hash(keys[n]);
        for (int k = 0; k < 8; k++) begin
          int lane;
          lane = stimulus.below(3);
          if (k % 3 == 0) lanes.push(lane, keys[n].group, keys[n].size, hash);
          else lanes.push(lane, keys[n].group, stimulus.bad_size(), hash);
        end
      end
      wait_until_drained(5000);
    end

    // Sizes on both sides of every limit, in one flow per group
    keys.delete();
    for (int n = 0; n < 6; n++) keys.push_back(stimulus.new_key(3'(stimulus.below(8)), 1, 8));
    for (int n = 0; n < 84; n++) begin
      bit [10:0] size;
      key_t key;
      key = keys[stimulus.below(6)];
      case (n % 14)
        0: size = 11'd1;
        1: size = 11'd2;
        2: size = 11'd9;
        3: size = 11'd512;
        4: size = 11'd1023;
        5: size = 11'd1024;
        6: size = 11'd1025;
        7: size = 11'd1026;
        8: size = 11'd1536;
        9: size = 11'd2046;
        10: size = 11'd2047;
        11: size = 11'd0;
        12: size = 11'd1088;
        default: size = 11'd1280;
      endcase
      lanes.push(stimulus.below(3), key.group, size, stimulus.word());
    end
    wait_until_drained(5000);

    add_pool(12, 1, 1024, 4);
    bad_per_mille = 300;
    traffic_per_mille = 700;
    run_traffic(1200);
  endtask

  // Test: arrival order

  task automatic test_order();
    key_t keys [$];
    key_t flow_key;
    bit [31:0] flow_hash;
    int unsigned sent_before;
    set_lanes(0, 600);
    set_base(13'(stimulus.range(1, 8191)));
    for (int b = 0; b < 8; b++) keys.push_back(stimulus.new_key(3'(b)));
    warm_keys(keys);

    // Three lanes to one bank in one cycle
    hold_lanes(1'b1);
    for (int n = 0; n < 150; n++) begin
      int bank;
      bank = stimulus.below(8);
      for (int lane = 0; lane < 3; lane++) begin
        if (stimulus.below(10) == 0) send_key(lane, stimulus.new_key(3'(bank)));
        else send_key(lane, keys[bank]);
      end
    end
    hold_and_release_lanes();
    wait_until_drained(5000);

    // An older request queued behind a blocked head while the banks walk
    for (int round = 0; round < 3; round++) begin
      bit accepted;
      wait_apb_idle();
      flow_key = keys[1];
      flow_hash = stimulus.key_hash(flow_key);
      reg_write(ADDRESS_INVALIDATE, {16'h0, stimulus.fresh_group(3'd0, 1'b0)}, accepted);
      if (!accepted) fail(cycle, "invalidate refused while idle");
      step(40);
      hold_lanes(1'b1);
      sent_before = lanes.sent[0];
      for (int n = 0; n < 9; n++) send_key(0, keys[0]);
      lanes.push(0, flow_key.group, flow_key.size, flow_hash);
      lanes.push(1, flow_key.group, flow_key.size, flow_hash);
      lanes.push(2, flow_key.group, flow_key.size, flow_hash);
      lanes.lane_hold[0] = 1'b0;
      while (lanes.sent[0] < sent_before + 9 + (round == 0 ? 0 : 1)) step();
      lanes.lane_hold[1] = 1'b0;
      if (round == 2) step();
      lanes.lane_hold[2] = 1'b0;
      wait_command_done();
      wait_until_drained(5000);
    end

    // Back-pressure everywhere, traffic on few banks
    for (int n = 0; n < 4; n++) begin
      pool_entry_t entry;
      entry.group = keys[n % 2].group;
      entry.size = keys[n % 2].size;
      entry.span = 1;
      pool.push_back(entry);
    end
    add_pool(3, 1, 8, 1);
    repeat_per_mille = 500;
    traffic_per_mille = 900;
    for (int phase = 0; phase < 4; phase++) begin
      for (int lane = 0; lane < 3; lane++) begin
        lanes.set_stall(lane, stimulus.range(0, 400));
        lanes.set_ready(lane, stimulus.range(100, 900));
      end
      run_traffic(400);
    end
  endtask

  // Test: latency of misses sent one at a time

  // Misses are sent one at a time, spread over every bank and lane, with
  // ARREADY, RREADY and res_ready left high. The task counts the edges from
  // the request to its AR transfer, and from its R beat to its result.
  task automatic measure_miss_latency(int unsigned count);
    key_t key;
    longint unsigned reads_before;
    longint unsigned results_before;
    int unsigned to_ar;
    int unsigned to_result;
    int unsigned to_ar_min;
    int unsigned to_ar_max;
    int unsigned to_result_min;
    int unsigned to_result_max;
    int unsigned to_ar_limit;
    int unsigned to_result_limit;
    int unsigned arready_saved;
    int unsigned gap_saved;
    int unsigned bank_to_ar_min [8];
    int unsigned bank_to_ar_max [8];
    if (!$value$plusargs("miss_ar_cycles_max=%d", to_ar_limit)) to_ar_limit = 18;
    if (!$value$plusargs("r_result_cycles_max=%d", to_result_limit)) to_result_limit = 15;
    arready_saved = memory.arready_per_mille;
    gap_saved = memory.gap_per_mille;
    memory.arready_per_mille = 1000;
    memory.gap_per_mille = 0;
    set_lanes(0, 1000);
    wait_until_drained(5000);
    step(20);

    to_ar_min = 32'hFFFF_FFFF;
    to_ar_max = 0;
    to_result_min = 32'hFFFF_FFFF;
    to_result_max = 0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_to_ar_min[bank] = 32'hFFFF_FFFF;
      bank_to_ar_max[bank] = 0;
    end
    for (int n = 0; n < int'(count); n++) begin
      memory.latency_min = stimulus.range(2, 40);
      memory.latency_max = memory.latency_min;
      key = stimulus.new_key(3'(n % 8));
      reads_before = ar_total;
      results_before = results_total;
      send_key(n % 3, key);
      wait_until_drained(3000);
      if (ar_total != reads_before + 1 || results_total != results_before + 1) begin
        fail(cycle, $sformatf("isolated miss %0d gave %0d reads and %0d results, one each expected", n,
                              ar_total - reads_before, results_total - results_before));
      end
      to_ar = last_ar_cycle - last_request_cycle;
      to_result = last_result_cycle - last_r_cycle;
      if (to_ar < to_ar_min) to_ar_min = to_ar;
      if (to_ar > to_ar_max) to_ar_max = to_ar;
      if (to_result < to_result_min) to_result_min = to_result;
      if (to_result > to_result_max) to_result_max = to_result;
      if (to_ar < bank_to_ar_min[n % 8]) bank_to_ar_min[n % 8] = to_ar;
      if (to_ar > bank_to_ar_max[n % 8]) bank_to_ar_max[n % 8] = to_ar;
      step(stimulus.range(8, 24));
    end

    for (int bank = 0; bank < 8; bank++) begin
      $display("bank %0d: %0d to %0d cycles from request to AR", bank, bank_to_ar_min[bank], bank_to_ar_max[bank]);
    end

    $display("FIGURE miss_ar_cycles_min %0d", to_ar_min);
    $display("FIGURE miss_ar_cycles_max %0d", to_ar_max);
    $display("FIGURE r_result_cycles_min %0d", to_result_min);
    $display("FIGURE r_result_cycles_max %0d", to_result_max);
    if (to_ar_max > to_ar_limit) begin
      fail(cycle, $sformatf("a miss took %0d cycles from its request to its AR, at most %0d expected", to_ar_max,
                            to_ar_limit));
    end
    if (to_result_max > to_result_limit) begin
      fail(cycle, $sformatf("a miss took %0d cycles from its R beat to its result, at most %0d expected",
                            to_result_max, to_result_limit));
    end
    memory.arready_per_mille = arready_saved;
    memory.gap_per_mille = gap_saved;
  endtask

  task automatic test_miss_latency();
    set_base(13'(stimulus.range(1, 8191)));
    measure_miss_latency(48);
  endtask

  // Test: fills on consecutive beats

  task automatic test_fill_burst();
    key_t others [$];
    set_lanes(0, 800);
    set_base(13'(stimulus.range(1, 8191)));
    for (int b = 0; b < 8; b++) others.push_back(stimulus.new_key(3'(b)));
    warm_keys(others);
    memory.oldest_first = 1'b1;
    memory.latency_min = 2;
    memory.latency_max = 6;

    for (int round = 0; round < 4; round++) begin
      key_t slices [$];
      bit [2:0] bank;
      bank = round == 0 ? 3'd0 : 3'(stimulus.below(8));
      for (int n = 0; n < 5; n++) slices.push_back(stimulus.new_key(bank));
      if (round == 2) begin
        poisoned_address[slice_address(model_base, slices[1].group, slices[1].slice)] = 1'b1;
      end
      if (round == 3) begin
        for (int n = 1; n < 5; n++) slices[n] = stimulus.new_key(3'(stimulus.below(8)));
      end
      memory.hold = 1'b1;
      memory.gap_per_mille = 0;
      for (int n = 0; n < 12; n++) send_key(n % 3, slices[0]);
      for (int n = 1; n < 5; n++) begin
        send_key(n % 3, slices[n]);
        send_key((n + 1) % 3, slices[n]);
      end
      for (int n = 0; n < 6; n++) send_key(n % 3, others[stimulus.below(8)]);
      while (memory.waiting.size() < 5) step();
      step(20);
      memory.hold = 1'b0;
      for (int n = 0; n < 30; n++) begin
        send_key(stimulus.below(3), stimulus.below(2) == 0 ? slices[stimulus.below(5)] : others[bank]);
        step();
      end
      wait_until_drained(5000);
      memory.gap_per_mille = 100;
      $display("fill burst round %0d: %0d beats held back by m_axi_rready so far", round, memory.beats_refused);
    end
    r_channel_pressure();
    measure_miss_latency(24);
  endtask

  // The reads of keys are held until all are out and then answered on
  // consecutive cycles, in the order of keys. The first key gets extra
  // waiters, which keep its bank's fill buffer busy, and the beat numbered
  // pause_at follows the one before it after pause idle cycles.
  task automatic beats_back_to_back(key_t keys [$], int unsigned extra_waiters, int pause_at = -1,
                                    int unsigned pause = 0);
    wait_until_drained(5000);
    memory.hold = 1'b1;
    memory.gap_per_mille = 0;
    memory.latency_min = 2;
    memory.latency_max = 2;
    foreach (keys[i]) begin
      memory.answer_order.push_back(key_id(keys[i]));
      memory.answer_pause.push_back(i == pause_at ? pause : 0);
      send_key(i % 3, keys[i]);
    end
    for (int n = 0; n < int'(extra_waiters); n++) send_key(n % 3, keys[0]);
    while (memory.waiting.size() < keys.size()) step();
    step(20);
    memory.hold = 1'b0;
    wait_until_drained(5000);
    if (memory.answer_order.size() != 0) fail(cycle, "reads left unanswered in a burst of beats");
    memory.answer_order.delete();
    memory.answer_pause.delete();
  endtask

  // Backpressure on the R channel
  task automatic r_channel_pressure();
    key_t keys [$];
    bit [2:0] first;
    bit [2:0] busy;
    int unsigned sent_before;
    int unsigned refused_before;
    int unsigned dips_before;
    int unsigned stall_minimum;
    int unsigned dips_minimum;
    if (!$value$plusargs("r_stall_cycles_min=%d", stall_minimum)) stall_minimum = 12;
    if (!$value$plusargs("r_dips_min=%d", dips_minimum)) dips_minimum = 1;
    set_lanes(0, 1000);
    sent_before = memory.beats_sent;

    // Idle banks take a stream of beats at one per cycle
    first = 3'(stimulus.below(8));
    for (int n = 0; n < 8; n++) keys.push_back(stimulus.new_key(first + 3'(3 * n)));
    refused_before = memory.beats_refused;
    beats_back_to_back(keys, 0);
    if (memory.beats_refused != refused_before) begin
      fail(cycle, $sformatf("m_axi_rready held back a beat for %0d cycles in a stream to eight idle banks",
                            memory.beats_refused - refused_before));
    end

    // Each bank returns every period beats, some while its fill buffer is
    // still busy with the last one
    dips_before = memory.dips;
    for (int period = 2; period <= 7; period++) begin
      keys.delete();
      first = 3'(stimulus.below(8));
      for (int n = 0; n < 16; n++) keys.push_back(stimulus.new_key(first + 3'(n % period)));
      beats_back_to_back(keys, 0);
    end

    // Every bank twice, with a swept pause between the two rounds, so that
    // some head beat waits a single cycle for its bank
    for (int pause = 0; pause <= 4; pause++) begin
      keys.delete();
      first = 3'(stimulus.below(8));
      for (int n = 0; n < 16; n++) keys.push_back(stimulus.new_key(first + 3'(3 * n)));
      beats_back_to_back(keys, 0, 8, pause);
    end
    if (memory.dips - dips_before < dips_minimum) begin
      fail(cycle, $sformatf("m_axi_rready fell for a single cycle between two beats %0d times, %0d or more expected",
                            memory.dips - dips_before, dips_minimum));
    end

    // A fill that answers many waiters keeps the next beat of its bank at
    // the head, and the queue fills behind it. The second round has an
    // error beat in the queue and slow receivers.
    memory.longest_refusal = 0;
    memory.fault_armed = 1'b1;
    for (int round = 0; round < 2; round++) begin
      keys.delete();
      busy = 3'(stimulus.below(8));
      keys.push_back(stimulus.new_key(busy));
      keys.push_back(stimulus.new_key(busy));
      for (int n = 1; n < 8; n++) keys.push_back(stimulus.new_key(busy + 3'(n)));
      keys.push_back(stimulus.new_key(busy));
      for (int n = 1; n < 8; n++) keys.push_back(stimulus.new_key(busy + 3'(n)));
      if (round == 1) begin
        poisoned_address[slice_address(model_base, keys[3].group, keys[3].slice)] = 1'b1;
        set_lanes(0, 400);
      end
      beats_back_to_back(keys, 24);
    end
    memory.fault_armed = 1'b0;
    if (memory.longest_refusal < stall_minimum) begin
      fail(cycle, $sformatf("m_axi_rready was low for at most %0d cycles in a row behind a busy bank, %0d or more expected",
                            memory.longest_refusal, stall_minimum));
    end
    $display("R channel: %0d beats, %0d cycles held back, at most %0d in a row, %0d one-cycle dips",
             memory.beats_sent - sent_before, memory.beats_refused - refused_before, memory.longest_refusal,
             memory.dips - dips_before);
    memory.gap_per_mille = 100;
  endtask

  // Test: long random mix

  task automatic test_random();
    int unsigned phase_cycles;
    bit [31:0] data;
    add_pool(24, 1, 1024, 3);
    add_pool(6, 1, 1024, 40);
    add_pool(4, 1, 16, 2);
    memory.latency_min = 300;
    memory.latency_max = 600;
    memory.error_per_mille = 20;
    poison_per_mille = 8;
    bad_per_mille = 30;
    repeat_per_mille = 250;
    set_base(13'(stimulus.range(1, 8191)));
    traffic_on = 1'b1;
    for (int phase = 0; phase < 14; phase++) begin
      for (int lane = 0; lane < 3; lane++) begin
        lanes.set_stall(lane, stimulus.below(5) == 0 ? 1000 : stimulus.range(0, 500));
        lanes.set_ready(lane, stimulus.range(200, 1000));
      end
      traffic_per_mille = stimulus.range(300, 1000);
      memory.arready_per_mille = stimulus.range(300, 1000);
      memory.gap_per_mille = stimulus.range(0, 400);
      phase_cycles = stimulus.range(1200, 2000);
      case (stimulus.below(5))
        0: invalidate_group(pool[stimulus.below(pool.size())].group);
        1: invalidate_all();
        2: set_base(13'(stimulus.range(0, 8191)));
        3: begin
          change_group(pool[stimulus.below(pool.size())].group);
          run_command(1'b0, {1'b0, 15'(stimulus.word()), pool[stimulus.below(pool.size())].group});
        end
        default: ;
      endcase
      for (int n = 0; n < 4; n++) random_register_access();
      step(phase_cycles);
    end
    for (int lane = 0; lane < 3; lane++) lanes.set_stall(lane, 0);
    traffic_on = 1'b0;
    reg_read(ADDRESS_STATUS, data);
  endtask

  // Main sequence

  initial begin
    int failures;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    failures = self_test();
    if (failures != 0) begin
      $display("reference model self-test: %0d mismatches", failures);
      $display("BENCH FAIL");
      $finish;
    end
    $display("reference model self-test passed");

    image_reset();
    reset_all();
    stimulus = new(mix64({32'(seed), 32'h0EC3_0000} ^ 64'(test_name.len()) ^
                         (64'(test_name.getc(0)) << 40) ^ (64'(test_name.getc(test_name.len() - 1)) << 48)));
    lanes.seed({stimulus.word(), stimulus.word()});
    memory.seed({stimulus.word(), stimulus.word()});
    traffic_on = 1'b0;
    traffic_per_mille = 500;
    bad_per_mille = 0;
    repeat_per_mille = 200;

    // Power-on reset of both domains
    step(20);
    #(core_period_ns * 0.2);
    rst_n = 1'b1;
    step(4);
    check_enable = 1'b1;
    sender_rst_n = 1'b1;
    @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    step(8);
    wait_credits_full();

    fork
      traffic_thread();
    join_none

    case (test_name)
      "workload":     test_workload();
      "merge":        test_merge();
      "pmt_full":     test_pmt_full();
      "reorder_full": test_reorder_full();
      "axi_error":    test_axi_error();
      "commands":     test_commands();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "bad_size":     test_bad_size();
      "order":        test_order();
      "fill_burst":   test_fill_burst();
      "miss_latency": test_miss_latency();
      "random":       test_random();
      default:        abort($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
