`timescale 1ns/1ps

// AXI read slave holding the table image, reset with the core's rst_n
module ecmp_axi_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         check_enable,
    input  logic         arvalid,
    output logic         arready,
    input  logic [39:0]  araddr,
    input  logic [8:0]   arid,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    output logic         rvalid,
    input  logic         rready,
    output logic [127:0] rdata,
    output logic [8:0]   rid,
    output logic [1:0]   rresp,
    output logic         rlast
);

  import ecmp_ref_pkg::*;
  import ecmp_scoreboard_pkg::*;

  typedef struct {
    bit [8:0]        id;
    bit [39:0]       address;
    bit [127:0]      data;
    bit [1:0]        response;
    int unsigned     due;
    longint unsigned seq;
  } beat_t;

  beat_t waiting [$];
  longint unsigned beat_seq;
  int unsigned cycle;
  bit [63:0] random_state;

  // Settings
  int unsigned latency_min;
  int unsigned latency_max;
  int unsigned arready_per_mille;
  int unsigned gap_per_mille;
  int unsigned error_per_mille;
  bit hold;
  bit oldest_first;
  bit held_key [bit [22:0]];
  bit [22:0] answer_order [$];
  int unsigned answer_pause [$];

  // Protocol faults for the bench's bad cases, chosen by +memory_fault. The
  // fault unstable changes RDATA while RREADY is low, duplicate sends a taken
  // beat again and drop loses a beat. Each acts once, after the test arms it.
  string fault;
  bit fault_armed;

  // Statistics. A refusal is a cycle with RVALID high and RREADY low, and a
  // dip is a refusal of one cycle between two transfers.
  int unsigned beats_sent;
  int unsigned beats_refused;
  int unsigned refusal_run;
  int unsigned longest_refusal;
  int unsigned dips;
  bit refusal_after_transfer;
  bit last_transfer;

  logic        arready_q;
  logic        rvalid_q;
  logic        ar_waiting;
  logic [61:0] ar_fields;

  // The reset value of arready_q is 1, so ARREADY rises with rst_n
  assign arready = arready_q & rst_n;
  assign rvalid = rvalid_q & rst_n;
  assign rlast = 1'b1;

  initial begin
    cycle = 0;
    beat_seq = 0;
    random_state = 64'h3E30_7AB1_E000_0001;
    latency_min = 400;
    latency_max = 490;
    arready_per_mille = 800;
    gap_per_mille = 100;
    error_per_mille = 0;
    hold = 1'b0;
    oldest_first = 1'b0;
    if (!$value$plusargs("memory_fault=%s", fault)) fault = "";
    fault_armed = 1'b0;
    beats_sent = 0;
    beats_refused = 0;
    refusal_run = 0;
    longest_refusal = 0;
    dips = 0;
    refusal_after_transfer = 1'b0;
    last_transfer = 1'b0;
    arready_q = 1'b1;
    rvalid_q = 1'b0;
    ar_waiting = 1'b0;
    ar_fields = '0;
    rdata = '0;
    rid = '0;
    rresp = '0;
  end

  function automatic void seed(bit [63:0] value);
    random_state = mix64(value ^ 64'hA8E);
  endfunction

  function automatic int unsigned chance();
    return next_random(random_state) % 1000;
  endfunction

  function automatic int unsigned pending();
    return waiting.size() + (rvalid_q ? 1 : 0);
  endfunction

  function automatic int pick();
    int choice;
    int eligible;
    choice = -1;
    eligible = 0;
    if (hold) return -1;

    // A given order of slices goes first, each beat after its pause
    if (answer_order.size() != 0) begin
      if (answer_pause[0] != 0) begin
        answer_pause[0]--;
        return -1;
      end
      foreach (waiting[i]) begin
        if (waiting[i].due <= cycle && waiting[i].address[26:4] == answer_order[0]) return i;
      end
      return -1;
    end

    foreach (waiting[i]) begin
      if (waiting[i].due <= cycle && !held_key.exists(waiting[i].address[26:4])) begin
        eligible++;
        if (oldest_first) begin
          if (choice < 0 || waiting[i].seq < waiting[choice].seq) choice = i;
        end else if (next_random(random_state) % eligible == 0) begin
          choice = i;
        end
      end
    end
    return choice;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      waiting.delete();
      answer_order.delete();
      answer_pause.delete();
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
      ar_waiting = 1'b0;
      refusal_run = 0;
      last_transfer = 1'b0;
    end else begin
      bit slot_free;
      int choice;

      // Read address stays stable until accepted
      if (check_enable && ar_waiting) begin
        if (!arvalid) begin
          fail(cycle, "ARVALID fell before ARREADY");
        end else if ({araddr, arid, arlen, arsize, arburst} != ar_fields) begin
          fail(cycle, $sformatf("AR fields changed before ARREADY: %h to %h", ar_fields,
                                {araddr, arid, arlen, arsize, arburst}));
        end
      end
      ar_waiting = check_enable && arvalid && !arready;
      ar_fields = {araddr, arid, arlen, arsize, arburst};

      // Read address transfer; the data is taken from the image now
      if (arvalid && arready) begin
        beat_t beat;
        record_ar(cycle, arid, araddr, arlen, arsize, arburst);
        beat.id = arid;
        beat.address = araddr;
        beat.data = memory_word(araddr);
        beat.response = 2'b00;
        if (address_poisoned(araddr)) begin
          beat.response = 2'b10;
        end else if (chance() < error_per_mille) begin
          beat.response = chance() < 500 ? 2'b10 : 2'b11;
        end
        beat.due = cycle + latency_min + next_random(random_state) % (latency_max - latency_min + 1);
        beat.seq = beat_seq;
        beat_seq++;
        waiting.push_back(beat);
      end

      // Read data transfer
      slot_free = !rvalid_q;
      if (rvalid_q && rready) begin
        record_r(cycle, rid, rresp);
        beats_sent++;
        slot_free = 1'b1;
        if (refusal_run == 1 && refusal_after_transfer) dips++;
        refusal_run = 0;
        last_transfer = 1'b1;
      end else if (rvalid_q) begin
        beats_refused++;
        if (refusal_run == 0) refusal_after_transfer = last_transfer;
        refusal_run++;
        if (refusal_run > longest_refusal) longest_refusal = refusal_run;
        last_transfer = 1'b0;
        if (fault_armed && fault == "unstable") begin
          rdata <= rdata ^ 128'd1;
          fault_armed = 1'b0;
        end
      end else begin
        last_transfer = 1'b0;
      end

      if (slot_free && last_transfer && fault_armed && fault == "duplicate") begin
        slot_free = 1'b0;
        fault_armed = 1'b0;
      end

      if (slot_free) begin
        choice = -1;
        if (chance() >= gap_per_mille) choice = pick();
        if (choice >= 0 && answer_order.size() != 0) begin
          void'(answer_order.pop_front());
          void'(answer_pause.pop_front());
        end
        if (choice >= 0 && fault_armed && fault == "drop") begin
          waiting.delete(choice);
          fault_armed = 1'b0;
          choice = -1;
        end
        if (choice >= 0) begin
          rvalid_q <= 1'b1;
          rid <= waiting[choice].id;
          rdata <= waiting[choice].response == 2'b00 ? waiting[choice].data :
                   {next_random(random_state), next_random(random_state), next_random(random_state),
                    next_random(random_state)};
          rresp <= waiting[choice].response;
          waiting.delete(choice);
        end else begin
          rvalid_q <= 1'b0;
          rid <= 9'(next_random(random_state));
          rdata <= {next_random(random_state), next_random(random_state), next_random(random_state),
                    next_random(random_state)};
          rresp <= 2'(next_random(random_state));
        end
      end

      arready_q <= chance() < arready_per_mille;
    end
  end

endmodule
