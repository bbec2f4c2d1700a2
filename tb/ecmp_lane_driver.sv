`timescale 1ns/1ps

// Random stimulus: slice keys, hashes and sizes
package ecmp_stimulus_pkg;

  import ecmp_ref_pkg::*;

  typedef struct {
    bit [15:0] group;
    bit [10:0] size;
    bit [6:0]  slice;
  } key_t;

  // Methods of a class are not inlined by the simulator, which keeps the
  // test sequences small to compile
  class ecmp_stimulus;

    bit [63:0] state;
    bit group_used [bit [15:0]];

    function new(bit [63:0] seed);
      state = mix64(seed);
    endfunction

    function bit [31:0] word();
      return next_random(state);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return next_random(state) % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit [15:0] fresh_group(bit [2:0] low_bits, bit force_low);
      bit [15:0] group;
      do begin
        group = 16'(next_random(state));
        if (force_low) group[2:0] = low_bits;
      end while (group_used.exists(group));
      group_used[group] = 1'b1;
      return group;
    endfunction

    // A slice of a new group that lands in the given bank
    function key_t new_key(bit [2:0] bank, int unsigned min_size = 1, int unsigned max_size = 1024);
      key_t key;
      int unsigned last_slice;
      key.size = 11'(range(min_size, max_size));
      last_slice = (int'(key.size) - 1) / 8;
      key.slice = 7'(below(last_slice + 1));
      key.group = fresh_group(bank ^ key.slice[2:0], 1'b1);
      return key;
    endfunction

    // Groups that differ by a repeated byte whose low three bits are 0 share
    // the bank and the set of a slice (set = group[7:0] ^ group[15:8] ^
    // {slice[6:3], 4'b0000})
    function key_t same_set_key(key_t key, bit [7:0] delta);
      key_t other;
      other = key;
      other.group = key.group ^ {delta[7:3], 3'b000, delta[7:3], 3'b000};
      group_used[other.group] = 1'b1;
      return other;
    endfunction

    function bit [31:0] key_hash(key_t key);
      int unsigned first;
      int unsigned last;
      first = int'(key.slice) * 8;
      last = first + 7;
      if (last > int'(key.size) - 1) last = int'(key.size) - 1;
      return hash_for_bucket(key.size, 10'(range(first, last)), next_random(state));
    endfunction

    function bit [10:0] bad_size();
      case (below(4))
        0: return 11'd0;
        1: return 11'd1025;
        2: return 11'd2047;
        default: return 11'(range(1025, 2047));
      endcase
    endfunction

  endclass

endpackage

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
