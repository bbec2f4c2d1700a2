`timescale 1ns/1ps

// Request senders and result receivers of the three lanes
module ecmp_lane_driver (
    input  logic         clk,
    input  logic         sender_rst_n,
    input  logic         check_enable,
    output logic [2:0]   req_valid,
    output logic [47:0]  req_group,
    output logic [32:0]  req_size,
    output logic [95:0]  req_hash,
    output logic [47:0]  req_tag,
    input  logic [2:0]   req_credit,
    input  logic [2:0]   res_valid,
    input  logic [101:0] res_data,
    output logic [2:0]   res_ready
);

  import ecmp_ref_pkg::*;
  import ecmp_scoreboard_pkg::*;

  typedef struct packed {
    bit [15:0] group;
    bit [10:0] size;
    bit [31:0] hash;
  } item_t;

  item_t queue [int][$];
  int unsigned credits [3];
  int unsigned sent [3];
  int unsigned stall_per_mille [3];
  int unsigned ready_per_mille [3];
  bit lane_hold [3];
  int unsigned cycle;
  int unsigned last_transfer_cycle;
  bit [63:0] random_state;

  logic [2:0]   valid_q;
  logic [2:0]   ready_q;
  logic [2:0]   offered;
  logic [101:0] offered_data;

  assign req_valid = valid_q & {3{sender_rst_n}};
  assign res_ready = ready_q & {3{sender_rst_n}};

  initial begin
    cycle = 0;
    last_transfer_cycle = 0;
    random_state = 64'h0C0F_FEE5_1A7E_5EED;
    valid_q = 3'b000;
    ready_q = 3'b000;
    offered = 3'b000;
    offered_data = '0;
    req_group = '0;
    req_size = '0;
    req_hash = '0;
    req_tag = '0;
    for (int lane = 0; lane < 3; lane++) begin
      credits[lane] = 0;
      sent[lane] = 0;
      stall_per_mille[lane] = 0;
      ready_per_mille[lane] = 1000;
      lane_hold[lane] = 1'b0;
    end
  end

  function automatic void seed(bit [63:0] value);
    random_state = mix64(value ^ 64'h1A4E);
  endfunction

  function automatic int unsigned chance();
    return next_random(random_state) % 1000;
  endfunction

  function automatic void push(int lane, bit [15:0] group, bit [10:0] size, bit [31:0] hash);
    item_t item;
    item.group = group;
    item.size = size;
    item.hash = hash;
    queue[lane].push_back(item);
  endfunction

  function automatic int unsigned queued(int lane);
    return queue.exists(lane) ? queue[lane].size() : 0;
  endfunction

  function automatic int unsigned queued_total();
    return queued(0) + queued(1) + queued(2);
  endfunction


  function automatic void clear();
    queue.delete();
  endfunction

  function automatic void set_stall(int lane, int unsigned per_mille);
    stall_per_mille[lane] = per_mille;
  endfunction

  function automatic void set_ready(int lane, int unsigned per_mille);
    ready_per_mille[lane] = per_mille;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Requests transferred on this edge, in lane order
    for (int lane = 0; lane < 3; lane++) begin
      if (req_valid[lane]) begin
        record_request(cycle, lane, req_group[16 * lane +: 16], req_size[11 * lane +: 11],
                       req_hash[32 * lane +: 32], req_tag[16 * lane +: 16]);
        last_transfer_cycle = cycle;
      end
    end

    // Results transferred on this edge, in lane order
    for (int lane = 0; lane < 3; lane++) begin
      if (res_valid[lane] && res_ready[lane]) begin
        record_result(cycle, lane, res_data[34 * lane +: 34]);
        last_transfer_cycle = cycle;
      end
    end

    // An offered result stays until taken
    for (int lane = 0; lane < 3; lane++) begin
      if (check_enable && offered[lane]) begin
        if (!res_valid[lane]) begin
          fail(cycle, $sformatf("lane %0d dropped res_valid before its result %h was taken", lane,
                                offered_data[34 * lane +: 34]));
        end else if (res_data[34 * lane +: 34] != offered_data[34 * lane +: 34]) begin
          fail(cycle, $sformatf("lane %0d changed res_data from %h to %h before the transfer", lane,
                                offered_data[34 * lane +: 34], res_data[34 * lane +: 34]));
        end
      end
      offered[lane] = check_enable && res_valid[lane] && !res_ready[lane];
      offered_data[34 * lane +: 34] = res_data[34 * lane +: 34];
    end

    // Credits
    for (int lane = 0; lane < 3; lane++) begin
      if (!sender_rst_n) begin
        credits[lane] = 0;
      end else if (req_credit[lane]) begin
        credits[lane]++;
        if (credits[lane] > 8) begin
          fail(cycle, $sformatf("lane %0d holds %0d credits, more than its 8 queue entries", lane, credits[lane]));
        end
      end
    end

    // Next requests; idle lanes carry random fields
    for (int lane = 0; lane < 3; lane++) begin
      if (sender_rst_n && credits[lane] > 0 && !lane_hold[lane] && queued(lane) > 0 &&
          chance() >= stall_per_mille[lane]) begin
        item_t item;
        item = queue[lane].pop_front();
        valid_q[lane] <= 1'b1;
        req_group[16 * lane +: 16] <= item.group;
        req_size[11 * lane +: 11] <= item.size;
        req_hash[32 * lane +: 32] <= item.hash;
        req_tag[16 * lane +: 16] <= reserve_tag();
        credits[lane]--;
        sent[lane]++;
      end else begin
        valid_q[lane] <= 1'b0;
        req_group[16 * lane +: 16] <= 16'(next_random(random_state));
        req_size[11 * lane +: 11] <= 11'(next_random(random_state));
        req_hash[32 * lane +: 32] <= next_random(random_state);
        req_tag[16 * lane +: 16] <= 16'(next_random(random_state));
      end
      ready_q[lane] <= chance() < ready_per_mille[lane];
    end
  end

endmodule
