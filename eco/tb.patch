diff -ru a/tb/ecmp_axi_memory.sv b/tb/ecmp_axi_memory.sv
--- a/tb/ecmp_axi_memory.sv
+++ b/tb/ecmp_axi_memory.sv
@@ -24,10 +24,16 @@
   import ecmp_scoreboard_pkg::*;
 
   typedef struct {
+    bit [1:0] response;
+    bit       last;
+  } answer_t;
+
+  typedef struct {
     bit [8:0]        id;
     bit [39:0]       address;
     bit [127:0]      data;
     bit [1:0]        response;
+    bit              last;
     int unsigned     due;
     longint unsigned seq;
   } beat_t;
@@ -43,12 +49,16 @@
   int unsigned arready_per_mille;
   int unsigned gap_per_mille;
   int unsigned error_per_mille;
+  int unsigned rlast_zero_per_mille;
   bit hold;
   bit oldest_first;
   bit held_key [bit [22:0]];
   bit [22:0] answer_order [$];
   int unsigned answer_pause [$];
 
+  // The next reads of a slice take RRESP and RLAST from here, in order
+  answer_t scripted_answer [bit [22:0]][$];
+
   // Protocol faults for the bench's bad cases, chosen by +memory_fault. The
   // fault unstable changes RDATA while RREADY is low, duplicate sends a taken
   // beat again and drop loses a beat. Each acts once, after the test arms it.
@@ -67,13 +77,14 @@
 
   logic        arready_q;
   logic        rvalid_q;
+  logic        rlast_q;
   logic        ar_waiting;
   logic [61:0] ar_fields;
 
   // The reset value of arready_q is 1, so ARREADY rises with rst_n
   assign arready = arready_q & rst_n;
   assign rvalid = rvalid_q & rst_n;
-  assign rlast = 1'b1;
+  assign rlast = rlast_q;
 
   initial begin
     cycle = 0;
@@ -84,6 +95,7 @@
     arready_per_mille = 800;
     gap_per_mille = 100;
     error_per_mille = 0;
+    if (!$value$plusargs("rlast_zero_per_mille=%d", rlast_zero_per_mille)) rlast_zero_per_mille = 0;
     hold = 1'b0;
     oldest_first = 1'b0;
     if (!$value$plusargs("memory_fault=%s", fault)) fault = "";
@@ -102,6 +114,7 @@
     rdata = '0;
     rid = '0;
     rresp = '0;
+    rlast_q = 1'b1;
   end
 
   function automatic void seed(bit [63:0] value);
@@ -112,6 +125,13 @@
     return next_random(random_state) % 1000;
   endfunction
 
+  function automatic void script(bit [22:0] key, bit [1:0] response, bit last);
+    answer_t answer;
+    answer.response = response;
+    answer.last = last;
+    scripted_answer[key].push_back(answer);
+  endfunction
+
   function automatic int unsigned pending();
     return waiting.size() + (rvalid_q ? 1 : 0);
   endfunction
@@ -154,6 +174,7 @@
       waiting.delete();
       answer_order.delete();
       answer_pause.delete();
+      scripted_answer.delete();
       arready_q <= 1'b1;
       rvalid_q <= 1'b0;
       ar_waiting = 1'b0;
@@ -183,10 +204,23 @@
         beat.address = araddr;
         beat.data = memory_word(araddr);
         beat.response = 2'b00;
-        if (address_poisoned(araddr)) begin
-          beat.response = 2'b10;
-        end else if (chance() < error_per_mille) begin
-          beat.response = chance() < 500 ? 2'b10 : 2'b11;
+        beat.last = 1'b1;
+        if (scripted_answer.exists(araddr[26:4]) && scripted_answer[araddr[26:4]].size() != 0) begin
+          answer_t answer;
+          answer = scripted_answer[araddr[26:4]].pop_front();
+          beat.response = answer.response;
+          beat.last = answer.last;
+        end else begin
+          if (address_poisoned(araddr)) begin
+            beat.response = 2'b10;
+          end else if (chance() < error_per_mille) begin
+            beat.response = chance() < 500 ? 2'b10 : 2'b11;
+          end
+          if (address_truncated(araddr)) begin
+            beat.last = 1'b0;
+          end else if (rlast_zero_per_mille != 0 && chance() < rlast_zero_per_mille) begin
+            beat.last = 1'b0;
+          end
         end
         beat.due = cycle + latency_min + next_random(random_state) % (latency_max - latency_min + 1);
         beat.seq = beat_seq;
@@ -197,7 +231,7 @@
       // Read data transfer
       slot_free = !rvalid_q;
       if (rvalid_q && rready) begin
-        record_r(cycle, rid, rresp);
+        record_r(cycle, rid, rresp, rlast);
         beats_sent++;
         slot_free = 1'b1;
         if (refusal_run == 1 && refusal_after_transfer) dips++;
@@ -241,13 +275,14 @@
                    {next_random(random_state), next_random(random_state), next_random(random_state),
                     next_random(random_state)};
           rresp <= waiting[choice].response;
+          rlast_q <= waiting[choice].last;
           waiting.delete(choice);
         end else begin
           rvalid_q <= 1'b0;
           rid <= 9'(next_random(random_state));
           rdata <= {next_random(random_state), next_random(random_state), next_random(random_state),
                     next_random(random_state)};
-          rresp <= 2'(next_random(random_state));
+          {rlast_q, rresp} <= 3'(next_random(random_state));
         end
       end
 
diff -ru a/tb/ecmp_ref_model.sv b/tb/ecmp_ref_model.sv
--- a/tb/ecmp_ref_model.sv
+++ b/tb/ecmp_ref_model.sv
@@ -106,6 +106,9 @@
   int unsigned poison_per_mille;
   bit [63:0] poison_salt;
 
+  // Slices whose every read ends with RLAST 0
+  bit truncated_address [bit [39:0]];
+
   // Base epochs: entry 0 is the reset base, a new entry per accepted base
   // write or core reset
   bit [12:0] base_epochs [$];
@@ -122,6 +125,7 @@
     poisoned_address.delete();
     poison_per_mille = 0;
     poison_salt = 64'h5EED_F00D_D0C0_FFEE;
+    truncated_address.delete();
     base_epochs.delete();
     base_epochs.push_back(13'd0);
     confirmed_epoch = 0;
@@ -171,6 +175,15 @@
     return (mixed[31:0] % 1000) < poison_per_mille;
   endfunction
 
+  function automatic bit address_truncated(bit [39:0] address);
+    return truncated_address.exists(address);
+  endfunction
+
+  // Every read is one beat, so a beat without RLAST is an error response
+  function automatic bit beat_is_error(bit [1:0] response, bit last);
+    return response != 2'b00 || !last;
+  endfunction
+
   // What the memory holds at an address right now
   function automatic bit [127:0] memory_word(bit [39:0] address);
     return table_word(address, generation_now(address[26:11]));
@@ -186,7 +199,7 @@
       return result;
     end
     address = slice_address(base, group, look.slice);
-    if (address_poisoned(address)) begin
+    if (address_poisoned(address) || address_truncated(address)) begin
       result.status = STATUS_READ_ERROR;
       result.member = 16'd0;
       return result;
@@ -358,6 +371,17 @@
       $display("ERROR reference model: member %h, table gives %h", outcome.member, word[127:112]);
       failures++;
     end
+    truncated_address[slice_address(13'h0001, 16'h0042, 7'd1)] = 1'b1;
+    outcome = expected(lookup(16'h0042, 11'd16, 32'hFFFF_0000), 16'h0042, 13'h0001, 3);
+    if (outcome.status !== STATUS_READ_ERROR || outcome.member !== 16'd0) begin
+      $display("ERROR reference model: slice read without RLAST gave status %0d", outcome.status);
+      failures++;
+    end
+    if (beat_is_error(2'b00, 1'b1) || !beat_is_error(2'b00, 1'b0) || !beat_is_error(2'b10, 1'b1) ||
+        !beat_is_error(2'b11, 1'b0)) begin
+      $display("ERROR reference model: error response from RRESP and RLAST");
+      failures++;
+    end
     if (table_word(40'h00_1002_1000, 3) == table_word(40'h00_1002_1000, 2) ||
         table_word(40'h00_1002_1000, 3) == table_word(40'h00_1002_1010, 3)) begin
       $display("ERROR reference model: table image does not change with generation or address");
diff -ru a/tb/ecmp_scoreboard.sv b/tb/ecmp_scoreboard.sv
--- a/tb/ecmp_scoreboard.sv
+++ b/tb/ecmp_scoreboard.sv
@@ -25,6 +25,19 @@
     bit          exempt;
   } read_t;
 
+  // Status that the results of one slice's requests must carry, for
+  // requests transferred from first to last. With newest set, the member
+  // must also come from the table as it is now.
+  typedef struct {
+    bit [22:0]   key;
+    int unsigned first;
+    int unsigned last;
+    bit [1:0]    status;
+    bit          newest;
+    string       reason;
+    int unsigned count;
+  } status_rule_t;
+
   // Errors
 
   int unsigned error_count;
@@ -53,6 +66,9 @@
   int unsigned bank_reads [8];
   int unsigned bank_reads_peak [8];
   int unsigned error_events [bit [39:0]][$];
+  int unsigned beat_events [bit [39:0]][$];
+  bit [8:0] ar_key_ids [bit [22:0]][$];
+  status_rule_t status_rules [$];
 
   // Command between its write and its confirmation
   bit command_active;
@@ -66,6 +82,7 @@
   longint unsigned ar_total;
   longint unsigned ar_bank_total [8];
   longint unsigned r_error_total;
+  longint unsigned r_truncated_total;
   int unsigned max_latency;
 
   // Measurement window, by transfer cycle
@@ -102,6 +119,9 @@
       ar_bank_total[b] = 0;
     end
     error_events.delete();
+    beat_events.delete();
+    ar_key_ids.delete();
+    status_rules.delete();
     command_active = 1'b0;
     command_all = 1'b0;
     command_group = 16'h0;
@@ -110,6 +130,7 @@
     foreach (status_count[s]) status_count[s] = 0;
     ar_total = 0;
     r_error_total = 0;
+    r_truncated_total = 0;
     max_latency = 0;
     window_on = 1'b0;
     window_first = 0;
@@ -181,10 +202,20 @@
     requests_total++;
   endfunction
 
+  // A request transferred just after a beat can still join the beat's entry
+  // while the beat makes its way to the bank, so the window opens at the
+  // slice's last beat before the request
   function automatic bit error_seen(bit [39:0] address, int unsigned first, int unsigned last);
+    int unsigned from;
     if (!error_events.exists(address)) return 1'b0;
+    from = first;
+    if (beat_events.exists(address)) begin
+      foreach (beat_events[address][i]) begin
+        if (beat_events[address][i] < first) from = beat_events[address][i];
+      end
+    end
     for (int i = 0; i < error_events[address].size(); i++) begin
-      if (error_events[address][i] >= first && error_events[address][i] <= last) return 1'b1;
+      if (error_events[address][i] >= from && error_events[address][i] <= last) return 1'b1;
     end
     return 1'b0;
   endfunction
@@ -207,6 +238,20 @@
     return 1'b0;
   endfunction
 
+  function automatic int expect_status(bit [22:0] key, int unsigned first, int unsigned last, bit [1:0] status,
+                                       bit newest, string reason);
+    status_rule_t rule;
+    rule.key = key;
+    rule.first = first;
+    rule.last = last;
+    rule.status = status;
+    rule.newest = newest;
+    rule.reason = reason;
+    rule.count = 0;
+    status_rules.push_back(rule);
+    return status_rules.size() - 1;
+  endfunction
+
   function automatic string describe(request_t request);
     return $sformatf("request #%0d (lane %0d, cycle %0d, tag %h, group %h, size %0d, hash %h, bank %0d, slice %0d, offset %0d)",
                      request.seq, request.lane, request.cycle, request.tag, request.group, request.size,
@@ -266,6 +311,25 @@
                           newest.status, newest.member));
     end
 
+    // Status rules of the test
+    if (!request.look.bad) begin
+      foreach (status_rules[i]) begin
+        if (status_rules[i].key == slice_key(request.group, request.look.slice) &&
+            request.cycle >= status_rules[i].first && request.cycle <= status_rules[i].last) begin
+          status_rules[i].count++;
+          newest = expected(request.look, request.group, base_epochs[last_epoch()], generation_now(request.group));
+          if (status != status_rules[i].status || (status == STATUS_READ_ERROR && member != 16'd0)) begin
+            fail(now, $sformatf("%s: lane %0d result status %0d member %h for %s, status %0d expected",
+                                status_rules[i].reason, lane, status, member, describe(request),
+                                status_rules[i].status));
+          end else if (status_rules[i].newest && status == STATUS_OK && member != newest.member) begin
+            fail(now, $sformatf("%s: lane %0d result member %h for %s, the table now gives %h", status_rules[i].reason,
+                                lane, member, describe(request), newest.member));
+          end
+        end
+      end
+    end
+
     // Latency
     latency = now - request.cycle;
     if (latency > max_latency) max_latency = latency;
@@ -306,6 +370,7 @@
     bank = key_bank(key);
     ar_bank_total[bank]++;
     ar_key_count[key]++;
+    ar_key_ids[key].push_back(id);
     if (length != 8'd0 || size != 3'd4 || burst != 2'd1) begin
       fail(now, $sformatf("AR %h with ARLEN %0d ARSIZE %0d ARBURST %0d", address, length, size, burst));
     end
@@ -340,7 +405,7 @@
     if (bank_reads[bank] > bank_reads_peak[bank]) bank_reads_peak[bank] = bank_reads[bank];
   endfunction
 
-  function automatic void record_r(int unsigned now, bit [8:0] id, bit [1:0] response);
+  function automatic void record_r(int unsigned now, bit [8:0] id, bit [1:0] response, bit last);
     read_t read;
     bit [22:0] key;
     last_r_cycle = now;
@@ -350,10 +415,12 @@
     end
     read = reads[int'(id)];
     key = read.address[26:4];
-    if (response != 2'd0) begin
+    beat_events[read.address].push_back(now);
+    if (beat_is_error(response, last)) begin
       error_events[read.address].push_back(now);
       r_error_total++;
     end
+    if (!last) r_truncated_total++;
     if (read.exempt) refetch_key[int'(id)] = key;
     if (!read.exempt) begin
       key_reads[key]--;
diff -ru a/tb/ecmp_tb.sv b/tb/ecmp_tb.sv
--- a/tb/ecmp_tb.sv
+++ b/tb/ecmp_tb.sv
@@ -176,9 +176,9 @@
   function automatic void end_test();
     if (finished) return;
     finished = 1'b1;
-    $display("SUMMARY test %s: %0d requests, %0d results (status 0/1/2: %0d/%0d/%0d), %0d reads, %0d error beats, %0d commands, largest latency %0d",
+    $display("SUMMARY test %s: %0d requests, %0d results (status 0/1/2: %0d/%0d/%0d), %0d reads, %0d error beats (%0d without RLAST), %0d commands, largest latency %0d",
              test_name, requests_total, results_total, status_count[0], status_count[1], status_count[2],
-             ar_total, r_error_total, commands_done, max_latency);
+             ar_total, r_error_total, r_truncated_total, commands_done, max_latency);
     $display("FIGURE cycles %0d", cycle);
     if (error_count != 0) begin
       $display("%0d errors", error_count);
@@ -215,7 +215,7 @@
   int unsigned loop_check_last;
   bit idle_check;
   bit r_offered;
-  logic [138:0] r_offered_beat;
+  logic [139:0] r_offered_beat;
 
   initial begin
     cycle = 0;
@@ -304,14 +304,14 @@
     if (check_enable && r_offered) begin
       if (!m_axi_rvalid) begin
         fail(cycle, $sformatf("RVALID fell before RREADY, RID %h", r_offered_beat[138:130]));
-      end else if ({m_axi_rid, m_axi_rresp, m_axi_rdata} != r_offered_beat) begin
-        fail(cycle, $sformatf("R beat changed before RREADY: RID %h RRESP %0d RDATA %h to RID %h RRESP %0d RDATA %h",
-                              r_offered_beat[138:130], r_offered_beat[129:128], r_offered_beat[127:0],
-                              m_axi_rid, m_axi_rresp, m_axi_rdata));
+      end else if ({m_axi_rlast, m_axi_rid, m_axi_rresp, m_axi_rdata} != r_offered_beat) begin
+        fail(cycle, $sformatf("R beat changed before RREADY: RID %h RRESP %0d RLAST %0d RDATA %h to RID %h RRESP %0d RLAST %0d RDATA %h",
+                              r_offered_beat[138:130], r_offered_beat[129:128], r_offered_beat[139],
+                              r_offered_beat[127:0], m_axi_rid, m_axi_rresp, m_axi_rlast, m_axi_rdata));
       end
     end
     r_offered = check_enable && m_axi_rvalid && !m_axi_rready;
-    r_offered_beat = {m_axi_rid, m_axi_rresp, m_axi_rdata};
+    r_offered_beat = {m_axi_rlast, m_axi_rid, m_axi_rresp, m_axi_rdata};
 
     // Quiet ports at the end of a run
     if (idle_check) begin
@@ -506,6 +506,7 @@
   localparam bit [11:0] ADDRESS_TABLE_BASE = 12'h004;
   localparam bit [11:0] ADDRESS_INVALIDATE = 12'h008;
   localparam bit [11:0] ADDRESS_STATUS = 12'h00C;
+  localparam bit [31:0] ID_EXPECTED = 32'hEC3A_0002;
 
   typedef struct {
     bit          valid;
@@ -577,7 +578,9 @@
   function automatic void check_read(bit [11:0] address, bit [31:0] data, bit error);
     case (address)
       ADDRESS_ID: begin
-        if (error || data != 32'hEC3A_0001) fail(cycle, $sformatf("ID read %h, PSLVERR %0d", data, error));
+        if (error || data != ID_EXPECTED) begin
+          fail(cycle, $sformatf("ID read %h with PSLVERR %0d, expected %h", data, error, ID_EXPECTED));
+        end
       end
       ADDRESS_TABLE_BASE: begin
         if (error || data != {19'd0, model_base}) begin
@@ -1414,6 +1417,16 @@
     add_pool(12, 1, 1024, 6);
     traffic_per_mille = 500;
     run_traffic(1500);
+
+    // Read beats without RLAST, with the checks of their own runs. Poisoning
+    // stops first, as a slice read again after its RLAST 0 beat must give
+    // the table's members. rlast_merged goes last: it leaves random error
+    // responses and RLAST 0 on.
+    wait_until_drained(5000);
+    poison_per_mille = 0;
+    test_rlast_error();
+    test_rlast_refetch();
+    test_rlast_merged();
   endtask
 
   // Test: invalidates and base changes in mid-traffic
@@ -2193,6 +2206,415 @@
     reg_read(ADDRESS_STATUS, data);
   endtask
 
+  // Tests: read beats without RLAST
+
+  function automatic int unsigned reads_of(key_t key);
+    return ar_key_count.exists(key_id(key)) ? ar_key_count[key_id(key)] : 0;
+  endfunction
+
+  function automatic int unsigned waiting_on(key_t key);
+    return key_waiting.exists(key_id(key)) ? key_waiting[key_id(key)] : 0;
+  endfunction
+
+  function automatic void check_rule_count(int rule, int unsigned count);
+    if (status_rules[rule].count != count) begin
+      fail(cycle, $sformatf("%s: %0d results, %0d expected", status_rules[rule].reason, status_rules[rule].count,
+                            count));
+    end
+  endfunction
+
+  function automatic void check_same_arid(key_t key);
+    if (!ar_key_ids.exists(key_id(key)) || ar_key_ids[key_id(key)].size() < 2) begin
+      fail(cycle, $sformatf("group %h slice %0d was not read again", key.group, key.slice));
+    end else if (ar_key_ids[key_id(key)][1] != ar_key_ids[key_id(key)][0]) begin
+      fail(cycle, $sformatf("group %h slice %0d read again with ARID %h, the flagged read had %h", key.group,
+                            key.slice, ar_key_ids[key_id(key)][1], ar_key_ids[key_id(key)][0]));
+    end
+  endfunction
+
+  task automatic wait_rule(int rule, int unsigned count);
+    int unsigned start;
+    start = cycle;
+    while (status_rules[rule].count < count) begin
+      step();
+      if (cycle - start > 5000) begin
+        abort($sformatf("%s: %0d of %0d results after 5000 cycles", status_rules[rule].reason,
+                        status_rules[rule].count, count));
+        return;
+      end
+    end
+  endtask
+
+  // The slice's read is held until every request has been transferred and
+  // has had join_cycles to reach its bank and join the read's entry
+  task automatic gather_waiters(key_t key, int unsigned count, int unsigned spacing_max, int unsigned join_cycles);
+    int unsigned reads_before;
+    int unsigned start;
+    reads_before = reads_of(key);
+    memory.held_key[key_id(key)] = 1'b1;
+    for (int n = 0; n < int'(count); n++) begin
+      send_key(stimulus.below(3), key);
+      if (spacing_max != 0) step(stimulus.range(0, spacing_max));
+    end
+    start = cycle;
+    while (waiting_on(key) < count || reads_of(key) == reads_before) begin
+      step();
+      if (cycle - start > 3000) begin
+        abort($sformatf("group %h slice %0d: %0d of %0d requests taken and %0d reads after 3000 cycles", key.group,
+                        key.slice, waiting_on(key), count, reads_of(key) - reads_before));
+        return;
+      end
+    end
+    step(join_cycles);
+  endtask
+
+  // A held read is flagged for refetch by a command, and more requests join
+  // its entry after the command's acknowledge
+  task automatic flag_held_read(key_t key, int unsigned early_waiters, int unsigned late_waiters, int kind);
+    int unsigned start;
+    gather_waiters(key, early_waiters, 6, 40);
+    case (kind)
+      0: invalidate_group(key.group);
+      1: invalidate_all();
+      default: set_base(model_base ^ 13'(stimulus.range(1, 8191)));
+    endcase
+    for (int n = 0; n < int'(late_waiters); n++) send_key(stimulus.below(3), key);
+    start = cycle;
+    while (waiting_on(key) < early_waiters + late_waiters) begin
+      step();
+      if (cycle - start > 3000) begin
+        abort($sformatf("group %h slice %0d: %0d of %0d requests taken after 3000 cycles", key.group, key.slice,
+                        waiting_on(key), early_waiters + late_waiters));
+        return;
+      end
+    end
+    step(40);
+  endtask
+
+  // The next requests after an error response miss and read the slice
+  // once, and the request after those hits
+  task automatic after_error_response(key_t key);
+    int rule;
+    int unsigned reads_before;
+    int unsigned followers;
+    reads_before = reads_of(key);
+    followers = stimulus.range(1, 4);
+    rule = expect_status(key_id(key), cycle + 1, 32'hFFFF_FFFF, STATUS_OK, 1'b1,
+                         "request after a read answered with RLAST 0");
+    for (int n = 0; n < int'(followers); n++) send_key(stimulus.below(3), key);
+    wait_rule(rule, followers);
+    expect_reads(key, reads_before + 1, "slice read again after a read answered with RLAST 0");
+    send_key(stimulus.below(3), key);
+    wait_rule(rule, followers + 1);
+    status_rules[rule].last = cycle;
+    expect_reads(key, reads_before + 1, "slice cached by the read after RLAST 0");
+  endtask
+
+  // The slice's read ends with RLAST 0 and the given RRESP
+  task automatic truncated_read_round(key_t key, int unsigned waiters, int unsigned spacing_max, bit [1:0] response);
+    int unsigned first;
+    int rule;
+    memory.script(key_id(key), response, 1'b0);
+    first = cycle;
+    gather_waiters(key, waiters, spacing_max, 40);
+    rule = expect_status(key_id(key), first, cycle, STATUS_READ_ERROR, 1'b0,
+                         $sformatf("waiter of a read answered with RLAST 0 and RRESP %0d", response));
+    memory.held_key.delete(key_id(key));
+    wait_until_drained(5000);
+    check_rule_count(rule, waiters);
+    expect_reads(key, 1, "one read for every waiter");
+    after_error_response(key);
+  endtask
+
+  task automatic test_rlast_error();
+    key_t keys [$];
+    key_t key;
+    bit [2:0] bank;
+    int unsigned first;
+    int rules [4];
+    set_lanes(100, 800);
+    memory.latency_min = 20;
+    memory.latency_max = 60;
+    set_base(13'(stimulus.range(1, 8191)));
+
+    // One slice at a time in every bank, RRESP 0 and both error codes
+    for (int b = 0; b < 8; b++) begin
+      bit [1:0] response;
+      response = b % 4 == 2 ? 2'b10 : b % 4 == 3 ? 2'b11 : 2'b00;
+      truncated_read_round(stimulus.new_key(3'(b)), b == 0 ? 1 : stimulus.range(2, 12), b < 4 ? 0 : 6, response);
+    end
+
+    // Three slices of one bank and one of another, answered back to back.
+    // The second slice's read is good.
+    bank = 3'(stimulus.below(8));
+    for (int n = 0; n < 3; n++) keys.push_back(stimulus.new_key(bank));
+    keys.push_back(stimulus.new_key(bank + 3'(stimulus.range(1, 7))));
+    memory.script(key_id(keys[0]), 2'b00, 1'b0);
+    memory.script(key_id(keys[2]), 2'b11, 1'b0);
+    memory.script(key_id(keys[3]), 2'b00, 1'b0);
+    foreach (keys[i]) memory.held_key[key_id(keys[i])] = 1'b1;
+    first = cycle;
+    for (int n = 0; n < 16; n++) send_key(stimulus.below(3), keys[n % 4]);
+    foreach (keys[i]) begin
+      while (waiting_on(keys[i]) < 4 || reads_of(keys[i]) == 0) step();
+    end
+    step(40);
+    foreach (keys[i]) begin
+      rules[i] = expect_status(key_id(keys[i]), first, cycle, i == 1 ? STATUS_OK : STATUS_READ_ERROR, i == 1,
+                               i == 1 ? "waiter of a good read among reads answered with RLAST 0" :
+                                        "waiter of a read answered with RLAST 0 beside others");
+    end
+    memory.gap_per_mille = 0;
+    foreach (keys[i]) memory.held_key.delete(key_id(keys[i]));
+    wait_until_drained(5000);
+    memory.gap_per_mille = 100;
+    foreach (keys[i]) begin
+      check_rule_count(rules[i], 4);
+      expect_reads(keys[i], 1, "one read for every waiter");
+    end
+    after_error_response(keys[0]);
+    after_error_response(keys[2]);
+    after_error_response(keys[3]);
+    access_once(keys[1]);
+    expect_reads(keys[1], 1, "good read cached beside reads answered with RLAST 0");
+
+    // A slice whose every read ends with RLAST 0 installs nothing
+    key = stimulus.new_key(3'(stimulus.below(8)));
+    truncated_address[slice_address(model_base, key.group, key.slice)] = 1'b1;
+    rules[0] = expect_status(key_id(key), cycle + 1, 32'hFFFF_FFFF, STATUS_READ_ERROR, 1'b0,
+                             "request for a slice always answered with RLAST 0");
+    for (int n = 0; n < 3; n++) access_once(key);
+    gather_waiters(key, 5, 4, 40);
+    memory.held_key.delete(key_id(key));
+    wait_until_drained(5000);
+    status_rules[rules[0]].last = cycle;
+    check_rule_count(rules[0], 8);
+    expect_reads(key, 4, "slice always answered with RLAST 0");
+
+    // A flagged read is discarded and its read again ends with RLAST 0
+    for (int round = 0; round < 2; round++) begin
+      int unsigned early_waiters;
+      int unsigned late_waiters;
+      key = stimulus.new_key(3'(stimulus.below(8)));
+      early_waiters = stimulus.range(1, 5);
+      late_waiters = stimulus.range(1, 4);
+      memory.script(key_id(key), 2'b00, 1'b1);
+      memory.script(key_id(key), round == 0 ? 2'b00 : 2'b10, 1'b0);
+      first = cycle;
+      flag_held_read(key, early_waiters, late_waiters, round);
+      rules[0] = expect_status(key_id(key), first, cycle, STATUS_READ_ERROR, 1'b0,
+                               "waiter of a read again answered with RLAST 0");
+      memory.held_key.delete(key_id(key));
+      wait_until_drained(5000);
+      check_rule_count(rules[0], early_waiters + late_waiters);
+      expect_reads(key, 2, "flagged read discarded and read again");
+      check_same_arid(key);
+      after_error_response(key);
+    end
+  endtask
+
+  // Test: RLAST 0 on the answer to a read flagged for refetch
+
+  // The flagged read's beat is discarded whatever its RLAST, and the slice
+  // is read again with the same ARID; every waiter, before the command or
+  // after it, gets the new read's members
+  task automatic refetch_round(key_t key, int kind, bit [1:0] response);
+    int unsigned early_waiters;
+    int unsigned late_waiters;
+    int unsigned first;
+    int rule;
+    early_waiters = stimulus.range(1, 8);
+    late_waiters = stimulus.range(0, 4);
+    memory.script(key_id(key), response, 1'b0);
+    memory.script(key_id(key), 2'b00, 1'b1);
+    first = cycle;
+    flag_held_read(key, early_waiters, late_waiters, kind);
+    rule = expect_status(key_id(key), first, cycle, STATUS_OK, 1'b1,
+                         $sformatf("waiter of a flagged read answered with RLAST 0 and RRESP %0d", response));
+    memory.held_key.delete(key_id(key));
+    wait_until_drained(5000);
+    check_rule_count(rule, early_waiters + late_waiters);
+    expect_reads(key, 2, "flagged read discarded and read again");
+    check_same_arid(key);
+    access_once(key);
+    expect_reads(key, 2, "slice cached by the read again");
+  endtask
+
+  task automatic test_rlast_refetch();
+    key_t keys [$];
+    int unsigned first;
+    int rules [4];
+    set_lanes(100, 800);
+    memory.latency_min = 20;
+    memory.latency_max = 60;
+    set_base(13'(stimulus.range(1, 8191)));
+
+    // Invalidate of the group, invalidate of all and a base change, twice
+    // each, over the banks
+    for (int round = 0; round < 6; round++) begin
+      bit [1:0] response;
+      response = round % 3 == 2 ? 2'(stimulus.range(1, 3)) : 2'b00;
+      refetch_round(stimulus.new_key(3'(round + stimulus.below(3))), round % 3, response);
+    end
+
+    // Two flagged reads of one group and bank answered back to back, one
+    // without RLAST and one good, beside an unflagged read of the bank
+    keys.push_back(stimulus.new_key(3'(stimulus.below(8)), 1024, 1024));
+    keys.push_back(keys[0]);
+    keys[1].slice = keys[0].slice ^ 7'h08;
+    keys.push_back(stimulus.new_key(keys[0].group[2:0] ^ keys[0].slice[2:0]));
+    memory.script(key_id(keys[0]), 2'b00, 1'b0);
+    memory.script(key_id(keys[0]), 2'b00, 1'b1);
+    memory.script(key_id(keys[1]), 2'b00, 1'b1);
+    memory.script(key_id(keys[1]), 2'b00, 1'b1);
+    memory.script(key_id(keys[2]), 2'b00, 1'b1);
+    foreach (keys[i]) memory.held_key[key_id(keys[i])] = 1'b1;
+    first = cycle;
+    for (int n = 0; n < 9; n++) send_key(stimulus.below(3), keys[n % 3]);
+    foreach (keys[i]) begin
+      while (waiting_on(keys[i]) < 3 || reads_of(keys[i]) == 0) step();
+    end
+    step(40);
+    invalidate_group(keys[0].group);
+    foreach (keys[i]) begin
+      rules[i] = expect_status(key_id(keys[i]), first, cycle, STATUS_OK, 1'b1,
+                               "waiter of a read beside a flagged read answered with RLAST 0");
+    end
+    memory.gap_per_mille = 0;
+    foreach (keys[i]) memory.held_key.delete(key_id(keys[i]));
+    wait_until_drained(5000);
+    memory.gap_per_mille = 100;
+    for (int i = 0; i < 3; i++) check_rule_count(rules[i], 3);
+    expect_reads(keys[0], 2, "flagged read discarded and read again");
+    expect_reads(keys[1], 2, "flagged read discarded and read again");
+    expect_reads(keys[2], 1, "unflagged read beside flagged ones");
+    check_same_arid(keys[0]);
+    check_same_arid(keys[1]);
+  endtask
+
+  // Test: RLAST 0 on a slice with merged waiters, in random traffic
+
+  // Pool groups whose every slice read ends with RLAST 0
+  function automatic void add_truncated_pool(int unsigned count, int unsigned span);
+    int unsigned first;
+    first = pool.size();
+    add_pool(count, 1, 1024, span);
+    for (int i = int'(first); i < pool.size(); i++) begin
+      for (int slice = 0; slice < int'(span); slice++) begin
+        truncated_address[slice_address(model_base, pool[i].group, 7'(slice))] = 1'b1;
+      end
+    end
+  endfunction
+
+  task automatic test_rlast_merged();
+    key_t key;
+    int unsigned waiters;
+    int unsigned first;
+    int rule;
+    set_base(13'(stimulus.range(1, 8191)));
+    add_pool(16, 1, 1024, 4);
+    add_pool(4, 1, 16, 2);
+    memory.latency_min = 40;
+    memory.latency_max = 200;
+    memory.rlast_zero_per_mille = 40;
+    memory.error_per_mille = 15;
+    bad_per_mille = 20;
+    repeat_per_mille = 250;
+    traffic_per_mille = 600;
+    traffic_on = 1'b1;
+    step(200);
+
+    for (int round = 0; round < 6; round++) begin
+      bit [1:0] response;
+      for (int lane = 0; lane < 3; lane++) begin
+        lanes.set_stall(lane, stimulus.range(0, 400));
+        lanes.set_ready(lane, stimulus.range(400, 1000));
+      end
+      memory.arready_per_mille = stimulus.range(400, 1000);
+      memory.gap_per_mille = stimulus.range(0, 300);
+
+      // Pool slices whose every read ends without RLAST join from the third
+      // round on, so that a design that ignores RLAST fails first on a
+      // merged slice
+      if (round == 2) add_truncated_pool(3, 3);
+
+      key = stimulus.new_key(3'(stimulus.below(8)));
+      waiters = stimulus.range(4, 12);
+      response = stimulus.below(3) == 0 ? 2'(stimulus.range(2, 3)) : 2'b00;
+      memory.script(key_id(key), response, 1'b0);
+      memory.script(key_id(key), 2'b00, 1'b1);
+      $display("merged slice %0d: group %h slice %0d in bank %0d, %0d waiters, RRESP %0d without RLAST", round,
+               key.group, key.slice, key.group[2:0] ^ key.slice[2:0], waiters, response);
+      first = cycle;
+      gather_waiters(key, waiters, 8, 150);
+      rule = expect_status(key_id(key), first, cycle, STATUS_READ_ERROR, 1'b0,
+                           $sformatf("merged waiter of a read answered with RLAST 0 and RRESP %0d", response));
+      memory.held_key.delete(key_id(key));
+      wait_rule(rule, waiters);
+      expect_reads(key, 1, "one read for the merged waiters");
+      after_error_response(key);
+      step(stimulus.range(50, 300));
+    end
+    traffic_on = 1'b0;
+  endtask
+
+  // Test: the ID register and the others beside it
+
+  task automatic test_id_read();
+    bit [31:0] data;
+    bit accepted;
+    set_lanes(100, 800);
+    reg_read(ADDRESS_ID, data);
+    check_registers();
+
+    // Byte offsets inside ID and the decoded upper address bits
+    for (int offset = 1; offset < 4; offset++) reg_read(12'(offset), data);
+    for (int high = 1; high < 16; high++) reg_read({4'(high), 8'h00}, data);
+    reg_write(ADDRESS_ID, ID_EXPECTED, accepted);
+    reg_write(ADDRESS_ID, 32'h0, accepted);
+    reg_read(ADDRESS_ID, data);
+
+    // Beside a base change and while a command is busy
+    set_base(13'(stimulus.range(1, 8191)));
+    reg_read(ADDRESS_TABLE_BASE, data);
+    invalidate_group_started(stimulus.fresh_group(3'd0, 1'b0));
+    reg_read(ADDRESS_ID, data);
+    reg_read(ADDRESS_STATUS, data);
+    reg_read(ADDRESS_TABLE_BASE, data);
+    reg_read(ADDRESS_INVALIDATE, data);
+    wait_command_done();
+    reg_read(ADDRESS_STATUS, data);
+    reg_read(ADDRESS_ID, data);
+
+    // In traffic, across presetn and across rst_n
+    add_pool(8, 1, 1024, 2);
+    traffic_per_mille = 500;
+    traffic_on = 1'b1;
+    step(300);
+    for (int n = 0; n < 4; n++) random_register_access();
+    apb_reset_pulse(4);
+    reg_read(ADDRESS_ID, data, 1'b1);
+    reg_read(ADDRESS_TABLE_BASE, data);
+    reg_read(ADDRESS_STATUS, data);
+    check_registers();
+    set_base(13'(stimulus.range(1, 8191)));
+    step(300);
+    traffic_on = 1'b0;
+    wait_until_drained(5000);
+    #(core_period_ns * 0.3);
+    core_reset_assert();
+    reg_read(ADDRESS_ID, data);
+    reg_read(ADDRESS_TABLE_BASE, data);
+    while (reset_low_edges < 12) step();
+    #(core_period_ns * 0.2);
+    rst_n = 1'b1;
+    core_reset_release();
+    wait_until_drained(5000);
+    reg_read(ADDRESS_ID, data);
+    set_base(13'(stimulus.range(1, 8191)));
+    check_registers();
+  endtask
+
   // Main sequence
 
   initial begin
@@ -2250,6 +2672,10 @@
       "fill_burst":   test_fill_burst();
       "miss_latency": test_miss_latency();
       "random":       test_random();
+      "rlast_error":  test_rlast_error();
+      "rlast_refetch": test_rlast_refetch();
+      "rlast_merged": test_rlast_merged();
+      "id_read":      test_id_read();
       default:        abort($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
