`timescale 1ns/1ps

// Scoreboard: requests, results and AXI reads checked against the reference model
package ecmp_scoreboard_pkg;

  import ecmp_ref_pkg::*;

  typedef struct {
    longint unsigned seq;
    bit [15:0]   group;
    bit [10:0]   size;
    bit [31:0]   hash;
    bit [15:0]   tag;
    int          lane;
    int unsigned cycle;
    lookup_t     look;
    int unsigned min_generation;
    int          first_epoch;
    bit          bank_idle;
  } request_t;

  typedef struct {
    bit [39:0]   address;
    int unsigned cycle;
    bit          exempt;
  } read_t;

  // Errors

  int unsigned error_count;
  int unsigned error_limit;

  function automatic void fail(int unsigned now, string message);
    error_count++;
    if (error_count <= error_limit) $display("ERROR cycle %0d: %s", now, message);
  endfunction

  // Requests in flight

  request_t requests [bit [15:0]];
  bit tag_reserved [bit [15:0]];
  bit [15:0] tag_counter;
  bit [15:0] bank_order [int][$];
  int unsigned key_waiting [bit [22:0]];
  longint unsigned flow_last [bit [58:0]];
  longint unsigned next_seq;

  // AXI reads in flight
  read_t reads [int];
  int unsigned key_reads [bit [22:0]];
  bit [22:0] refetch_key [int];
  int unsigned ar_key_count [bit [22:0]];
  int unsigned bank_reads [8];
  int unsigned bank_reads_peak [8];
  int unsigned error_events [bit [39:0]][$];

  // Command between its write and its confirmation
  bit command_active;
  bit command_all;
  bit [15:0] command_group;

  // Statistics
  longint unsigned requests_total;
  longint unsigned results_total;
  longint unsigned status_count [4];
  longint unsigned ar_total;
  longint unsigned ar_bank_total [8];
  longint unsigned r_error_total;
  int unsigned max_latency;

  // Measurement window, by transfer cycle
  bit window_on;
  int unsigned window_first;
  int unsigned window_last;
  longint unsigned window_results;
  int unsigned window_max_latency;
  int unsigned latency_limit;

  // Edge of the latest transfer of each kind, for misses sent one at a time
  int unsigned last_request_cycle;
  int unsigned last_ar_cycle;
  int unsigned last_r_cycle;
  int unsigned last_result_cycle;

  function automatic void reset_all();
    error_count = 0;
    error_limit = 20;
    requests.delete();
    tag_reserved.delete();
    tag_counter = 16'h3A5C;
    bank_order.delete();
    key_waiting.delete();
    flow_last.delete();
    next_seq = 0;
    reads.delete();
    key_reads.delete();
    refetch_key.delete();
    ar_key_count.delete();
    foreach (bank_reads[b]) begin
      bank_reads[b] = 0;
      bank_reads_peak[b] = 0;
      ar_bank_total[b] = 0;
    end
    error_events.delete();
    command_active = 1'b0;
    command_all = 1'b0;
    command_group = 16'h0;
    requests_total = 0;
    results_total = 0;
    foreach (status_count[s]) status_count[s] = 0;
    ar_total = 0;
    r_error_total = 0;
    max_latency = 0;
    window_on = 1'b0;
    window_first = 0;
    window_last = 0;
    window_results = 0;
    window_max_latency = 0;
    latency_limit = 0;
    last_request_cycle = 0;
    last_ar_cycle = 0;
    last_r_cycle = 0;
    last_result_cycle = 0;
  endfunction

  // Everything in flight is lost on a core reset
  function automatic void flush();
    requests.delete();
    tag_reserved.delete();
    bank_order.delete();
    key_waiting.delete();
    reads.delete();
    key_reads.delete();
    refetch_key.delete();
    foreach (bank_reads[b]) bank_reads[b] = 0;
  endfunction

  function automatic int unsigned outstanding();
    return requests.size() + tag_reserved.size();
  endfunction

  function automatic int unsigned reads_outstanding();
    return reads.size();
  endfunction

  // Tags cycle through all 65,536 values, skipping those still in use
  function automatic bit [15:0] reserve_tag();
    bit [15:0] tag;
    do begin
      tag_counter = tag_counter + 16'd40503;
      tag = tag_counter;
    end while (requests.exists(tag) || tag_reserved.exists(tag));
    tag_reserved[tag] = 1'b1;
    return tag;
  endfunction

  function automatic void record_request(int unsigned now, int lane, bit [15:0] group, bit [10:0] size,
                                         bit [31:0] hash, bit [15:0] tag);
    request_t request;
    if (!tag_reserved.exists(tag)) begin
      fail(now, $sformatf("lane %0d request with tag %h that the bench never drove", lane, tag));
      return;
    end
    tag_reserved.delete(tag);
    request.seq = next_seq;
    next_seq++;
    request.group = group;
    request.size = size;
    request.hash = hash;
    request.tag = tag;
    request.lane = lane;
    request.cycle = now;
    request.look = lookup(group, size, hash);
    request.min_generation = confirmed_generation(group);
    request.first_epoch = confirmed_epoch;
    request.bank_idle = !bank_order.exists(int'(request.look.bank)) || bank_order[int'(request.look.bank)].size() == 0;
    requests[tag] = request;
    last_request_cycle = now;
    bank_order[int'(request.look.bank)].push_back(tag);
    if (!request.look.bad) key_waiting[slice_key(group, request.look.slice)]++;
    requests_total++;
  endfunction

  function automatic bit error_seen(bit [39:0] address, int unsigned first, int unsigned last);
    if (!error_events.exists(address)) return 1'b0;
    for (int i = 0; i < error_events[address].size(); i++) begin
      if (error_events[address][i] >= first && error_events[address][i] <= last) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit result_acceptable(request_t request, int unsigned now, bit [1:0] status, bit [15:0] member);
    outcome_t outcome;
    int unsigned newest;
    if (request.look.bad) return status == STATUS_BAD_SIZE && member == 16'd0;
    newest = generation_now(request.group);
    for (int epoch = request.first_epoch; epoch <= last_epoch(); epoch++) begin
      for (int unsigned generation = request.min_generation; generation <= newest; generation++) begin
        outcome = expected(request.look, request.group, base_epochs[epoch], generation);
        if (outcome.status == status && outcome.member == member) return 1'b1;
      end
      if (status == STATUS_READ_ERROR && member == 16'd0 &&
          error_seen(slice_address(base_epochs[epoch], request.group, request.look.slice), request.cycle, now)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string describe(request_t request);
    return $sformatf("request #%0d (lane %0d, cycle %0d, tag %h, group %h, size %0d, hash %h, bank %0d, slice %0d, offset %0d)",
                     request.seq, request.lane, request.cycle, request.tag, request.group, request.size,
                     request.hash, request.look.bank, request.look.slice, request.look.offset);
  endfunction

  function automatic void record_result(int unsigned now, int lane, bit [33:0] data);
    request_t request;
    bit [1:0] status;
    bit [15:0] tag;
    bit [15:0] member;
    bit [58:0] flow;
    int bank;
    int unsigned latency;
    outcome_t oldest;
    outcome_t newest;
    status = data[33:32];
    tag = data[31:16];
    member = data[15:0];
    results_total++;
    status_count[status]++;
    last_result_cycle = now;
    if (!requests.exists(tag)) begin
      fail(now, $sformatf("lane %0d result %h carries tag %h of no outstanding request", lane, data, tag));
      return;
    end
    request = requests[tag];
    bank = int'(request.look.bank);

    // Arrival order within the bank
    if (bank_order[bank][0] != tag) begin
      fail(now, $sformatf("lane %0d result for %s overtakes older %s", lane, describe(request),
                          describe(requests[bank_order[bank][0]])));
      for (int i = 0; i < bank_order[bank].size(); i++) begin
        if (bank_order[bank][i] == tag) begin
          bank_order[bank].delete(i);
          break;
        end
      end
    end else begin
      void'(bank_order[bank].pop_front());
    end

    // Order within the flow
    flow = {request.group, request.size, request.hash};
    if (flow_last.exists(flow) && flow_last[flow] > request.seq) begin
      fail(now, $sformatf("result for %s after a younger request of its flow", describe(request)));
    end
    flow_last[flow] = request.seq;

    // Status and member
    if (!result_acceptable(request, now, status, member)) begin
      oldest = expected(request.look, request.group, base_epochs[request.first_epoch], request.min_generation);
      newest = expected(request.look, request.group, base_epochs[last_epoch()], generation_now(request.group));
      fail(now, $sformatf("lane %0d result status %0d member %h for %s, expected status %0d member %h (or status %0d member %h)",
                          lane, status, member, describe(request), oldest.status, oldest.member,
                          newest.status, newest.member));
    end

    // Latency
    latency = now - request.cycle;
    if (latency > max_latency) max_latency = latency;
    if (window_on && request.cycle >= window_first && request.cycle <= window_last) begin
      if (latency > window_max_latency) window_max_latency = latency;
    end
    if (window_on && now >= window_first && now <= window_last) window_results++;
    if (latency_limit != 0 && request.bank_idle && latency > latency_limit) begin
      fail(now, $sformatf("%s took %0d cycles in an idle bank", describe(request), latency));
    end

    requests.delete(tag);
    if (!request.look.bad) begin
      bit [22:0] key;
      key = slice_key(request.group, request.look.slice);
      key_waiting[key]--;
      if (key_waiting[key] == 0) key_waiting.delete(key);
    end
  endfunction

  // AXI read address and read data

  function automatic bit base_acceptable(bit [12:0] base);
    for (int epoch = confirmed_epoch; epoch <= last_epoch(); epoch++) begin
      if (base_epochs[epoch] == base) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void record_ar(int unsigned now, bit [8:0] id, bit [39:0] address, bit [7:0] length,
                                    bit [2:0] size, bit [1:0] burst);
    bit [22:0] key;
    bit [2:0] bank;
    read_t read;
    ar_total++;
    last_ar_cycle = now;
    key = address[26:4];
    bank = key_bank(key);
    ar_bank_total[bank]++;
    ar_key_count[key]++;
    if (length != 8'd0 || size != 3'd4 || burst != 2'd1) begin
      fail(now, $sformatf("AR %h with ARLEN %0d ARSIZE %0d ARBURST %0d", address, length, size, burst));
    end
    if (address[3:0] != 4'd0) fail(now, $sformatf("AR address %h is not slice aligned", address));
    if (!base_acceptable(address[39:27])) begin
      fail(now, $sformatf("AR address %h uses base %h, the core's base is %h", address, address[39:27],
                          base_epochs[last_epoch()]));
    end
    if (id[8:6] != bank) begin
      fail(now, $sformatf("ARID %h names bank %0d for address %h of bank %0d", id, id[8:6], address, bank));
    end
    if (reads.exists(int'(id))) begin
      fail(now, $sformatf("ARID %h reused while its read of %h is outstanding", id, reads[int'(id)].address));
    end
    if (!key_waiting.exists(key)) begin
      fail(now, $sformatf("AR %h for group %h slice %0d that no outstanding request needs", address,
                          key[22:7], key[6:0]));
    end
    read.address = address;
    read.cycle = now;
    read.exempt = command_active && (command_all || command_group == key[22:7]);
    if (refetch_key.exists(int'(id))) begin
      if (refetch_key[int'(id)] == key) read.exempt = 1'b1;
      refetch_key.delete(int'(id));
    end
    if (!read.exempt && key_reads.exists(key) && key_reads[key] != 0) begin
      fail(now, $sformatf("second read of group %h slice %0d while one is in flight", key[22:7], key[6:0]));
    end
    if (!read.exempt) key_reads[key]++;
    reads[int'(id)] = read;
    bank_reads[bank]++;
    if (bank_reads[bank] > bank_reads_peak[bank]) bank_reads_peak[bank] = bank_reads[bank];
  endfunction

  function automatic void record_r(int unsigned now, bit [8:0] id, bit [1:0] response);
    read_t read;
    bit [22:0] key;
    last_r_cycle = now;
    if (!reads.exists(int'(id))) begin
      fail(now, $sformatf("R beat with RID %h for no outstanding read", id));
      return;
    end
    read = reads[int'(id)];
    key = read.address[26:4];
    if (response != 2'd0) begin
      error_events[read.address].push_back(now);
      r_error_total++;
    end
    if (read.exempt) refetch_key[int'(id)] = key;
    if (!read.exempt) begin
      key_reads[key]--;
      if (key_reads[key] == 0) key_reads.delete(key);
    end
    bank_reads[key_bank(key)]--;
    reads.delete(int'(id));
  endfunction

  // A command in progress exempts reads of its groups from the single-read
  // rule, because a flagged read may be followed by a second one
  function automatic void command_start(bit all, bit [15:0] group);
    command_active = 1'b1;
    command_all = all;
    command_group = group;
    foreach (reads[id]) begin
      bit [22:0] key;
      key = reads[id].address[26:4];
      if (!reads[id].exempt && (all || key[22:7] == group)) begin
        reads[id].exempt = 1'b1;
        key_reads[key]--;
        if (key_reads[key] == 0) key_reads.delete(key);
      end
    end
  endfunction

  function automatic void command_end();
    command_active = 1'b0;
  endfunction

endpackage
