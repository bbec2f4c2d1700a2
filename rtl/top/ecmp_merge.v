// Merge of the eight banks' results onto the three result lanes, through an
// eight-entry result queue per bank and an output register with a skid entry
// per lane. Each cycle, every lane with a free skid entry takes one queue
// head. A bank whose result still waits in a lane may only use that lane,
// which keeps its results in order across lanes. The other heads fill the
// remaining lanes in a rotating order of banks that starts one bank later
// every cycle, and the first of them takes a lane from its pinned bank when
// no other lane is free, so that pinned banks cannot hold it back for ever.
// The queues of the banks in HOLD_BANKS keep each result back for two cycles
// (see ecmp_result_queue).
module ecmp_merge #(
    parameter [7:0] HOLD_BANKS = 8'h00
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [7:0]   bank_res_valid,
    input  wire [271:0] bank_res_data,
    output wire [7:0]   bank_res_credit,

    output wire [2:0]   res_valid,
    output wire [101:0] res_data,
    input  wire [2:0]   res_ready
);

    reg  [7:0]   priority_mask;
    reg  [7:0]   held;

    wire [7:0]   head_valid;
    wire [271:0] head_data;
    wire [7:0]   pop;

    wire [2:0]   lane_free;
    wire [2:0]   lane_in_valid;
    wire [125:0] lane_in_word;
    wire [125:0] lane_out_word;
    wire [2:0]   lane_skid_valid;
    wire [125:0] lane_skid_word;
    wire [23:0]  lane_held;
    wire [23:0]  lane_kept;
    wire [7:0]   held_any;
    wire [23:0]  pin_grant;
    wire [2:0]   available;
    wire [2:0]   steal;

    wire [7:0]   open_request;
    wire [7:0]   rank0;
    wire [7:0]   rank1;
    wire [7:0]   rank2;
    wire [2:0]   lane_rank0;
    wire [2:0]   lane_rank1;
    wire [2:0]   lane_rank2;
    wire [23:0]  grant;

    genvar x;
    genvar l;
    genvar i;

    // Result queues
    generate
        for (x = 0; x < 8; x = x + 1) begin : g_queue
            ecmp_result_queue #(
                .HOLD (HOLD_BANKS[x] ? 2 : 0)
            ) u_queue (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_enable (test_enable),
                .in_valid    (bank_res_valid[x]),
                .in_data     (bank_res_data[34*x +: 34]),
                .pop         (pop[x]),
                .head_valid  (head_valid[x]),
                .head_data   (head_data[34*x +: 34]),
                .credit      (bank_res_credit[x])
            );
        end
    endgenerate

    // The checks start after eight cycles of reset, since the state before a
    // reset is unknown and a short low can come out of random start values
    // after a reset that is still on its way down the pipeline.
    reg [2:0] reset_cycles = 3'd0;
    reg       checks_on = 1'b0;
    always @(posedge clk) begin
        if (rst_n) begin
            reset_cycles <= 3'd0;
        end else if (reset_cycles == 3'd7) begin
            checks_on <= 1'b1;
        end else begin
            reset_cycles <= reset_cycles + 3'd1;
        end
    end

    // Result lanes. A lane word is {bank one-hot, result}.
    generate
        for (l = 0; l < 3; l = l + 1) begin : g_lane
            ecmp_skid_buffer #(
                .WIDTH (42)
            ) u_lane (
                .clk        (clk),
                .rst_n      (rst_n),
                .in_valid   (lane_in_valid[l]),
                .in_ready   (lane_free[l]),
                .in_data    (lane_in_word[42*l +: 42]),
                .out_valid  (res_valid[l]),
                .out_ready  (res_ready[l]),
                .out_data   (lane_out_word[42*l +: 42]),
                .skid_valid (lane_skid_valid[l]),
                .skid_data  (lane_skid_word[42*l +: 42])
            );

            assign res_data[34*l +: 34] = lane_out_word[42*l +: 34];

            // Banks waiting in this lane, and the one that may claim it
            assign lane_held[8*l +: 8] = ({8{res_valid[l]}} & lane_out_word[42*l+34 +: 8]) |
                                         ({8{lane_skid_valid[l]}} & lane_skid_word[42*l+34 +: 8]);
            assign lane_kept[8*l +: 8] = ({8{res_valid[l] & !res_ready[l]}} & lane_out_word[42*l+34 +: 8]) |
                                         ({8{lane_skid_valid[l]}} & lane_skid_word[42*l+34 +: 8]);
            assign pin_grant[8*l +: 8] = {8{lane_free[l] & res_valid[l]}} & lane_out_word[42*l+34 +: 8] & head_valid;
            assign available[l] = lane_free[l] & !(|pin_grant[8*l +: 8]);

            assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                res_valid[l] && !res_ready[l] |=> res_valid[l] && $stable(res_data[34*l +: 34]));
            assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(lane_in_valid[l] && !lane_free[l]));
        end
    endgenerate

    assign held_any = lane_held[7:0] | lane_held[15:8] | lane_held[23:16];

    // Banks held in a lane, kept in a register so that the ranking starts
    // from a flop: after an edge a lane holds what it kept (its skid entry,
    // and its output word unless transferred) and what it took
    always @(posedge clk) begin
        if (!rst_n) begin
            held <= 8'd0;
        end else begin
            held <= lane_kept[7:0] | lane_kept[15:8] | lane_kept[23:16] | pop;
        end
    end

    // Rank of each free-to-place head in the rotating order: banks at or
    // above the mask's lowest bit first, then the ones below it. The banks
    // that come before a bank depend on the mask register alone, so the
    // rank is a count of those that request, formed in parallel for every
    // bank rather than along the order.
    assign open_request = head_valid & ~held;

    generate
        for (x = 0; x < 8; x = x + 1) begin : g_rank
            wire [7:0] ahead;
            wire [7:0] earlier;
            wire [1:0] one;
            wire [1:0] two;
            wire [1:0] three;
            wire       one_before;
            wire       two_before;
            wire       three_before;

            for (i = 0; i < 8; i = i + 1) begin : g_ahead
                if (i < x) begin : g_lower
                    assign ahead[i] = priority_mask[i] | !priority_mask[x];
                end else if (i > x) begin : g_higher
                    assign ahead[i] = priority_mask[i] & !priority_mask[x];
                end else begin : g_self
                    assign ahead[i] = 1'b0;
                end
            end

            // How many requesting banks come first: at least one, two or
            // three, counted in each half and then combined, which is
            // shallower than an adder
            assign earlier = open_request & ahead;

            for (i = 0; i < 2; i = i + 1) begin : g_half
                wire [3:0] e;

                assign e = earlier[4*i +: 4];
                assign one[i] = |e;
                assign two[i] = (e[0] & e[1]) | (e[0] & e[2]) | (e[0] & e[3]) |
                                (e[1] & e[2]) | (e[1] & e[3]) | (e[2] & e[3]);
                assign three[i] = (e[0] & e[1] & e[2]) | (e[0] & e[1] & e[3]) |
                                  (e[0] & e[2] & e[3]) | (e[1] & e[2] & e[3]);
            end

            assign one_before = one[0] | one[1];
            assign two_before = two[0] | two[1] | (one[0] & one[1]);
            assign three_before = three[0] | three[1] | (two[0] & one[1]) | (one[0] & two[1]);

            assign rank0[x] = open_request[x] & !one_before;
            assign rank1[x] = open_request[x] & one_before & !two_before;
            assign rank2[x] = open_request[x] & two_before & !three_before;
        end
    endgenerate

    // First, second and third available lane. With every free lane claimed,
    // the first waiting head takes the highest free lane instead.
    assign steal = (available == 3'b000 && open_request != 8'd0) ?
                   (lane_free[2] ? 3'b100 : lane_free[1] ? 3'b010 : {2'b00, lane_free[0]}) :
                   3'b000;
    assign lane_rank0 = available[0] ? 3'b001 :
                        available[1] ? 3'b010 :
                        available[2] ? 3'b100 :
                        steal;
    assign lane_rank1 = (available[0] & available[1]) ? 3'b010 :
                        ((available[0] ^ available[1]) & available[2]) ? 3'b100 :
                        3'b000;
    assign lane_rank2 = (&available) ? 3'b100 : 3'b000;

    // Grants, pops and lane inputs
    generate
        for (l = 0; l < 3; l = l + 1) begin : g_grant
            reg [33:0] lane_result;

            integer b;

            assign grant[8*l +: 8] = ({8{!steal[l]}} & pin_grant[8*l +: 8]) |
                                     ({8{lane_rank0[l]}} & rank0) |
                                     ({8{lane_rank1[l]}} & rank1) |
                                     ({8{lane_rank2[l]}} & rank2);
            assign lane_in_valid[l] = |grant[8*l +: 8];

            always @(*) begin
                lane_result = 34'd0;
                for (b = 0; b < 8; b = b + 1) begin
                    lane_result = lane_result | ({34{grant[8*l+b]}} & head_data[34*b +: 34]);
                end
            end

            assign lane_in_word[42*l +: 42] = {grant[8*l +: 8], lane_result};

            assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                (grant[8*l +: 8] & (grant[8*l +: 8] - 8'd1)) == 8'd0);
        end
    endgenerate

    // The pops, formed from the ranks directly rather than through the lane
    // grants, which saves a level on the way to the queues
    assign pop = ({8{!steal[0]}} & pin_grant[7:0]) | ({8{!steal[1]}} & pin_grant[15:8]) |
                 ({8{!steal[2]}} & pin_grant[23:16]) |
                 ({8{lane_rank0 != 3'b000}} & rank0) | ({8{lane_rank1 != 3'b000}} & rank1) |
                 ({8{lane_rank2 != 3'b000}} & rank2);

    // Rotating start bank
    always @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= 8'hff;
        end else if (priority_mask == 8'h80) begin
            priority_mask <= 8'hff;
        end else begin
            priority_mask <= {priority_mask[6:0], 1'b0};
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) held == held_any);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) pop == (grant[7:0] | grant[15:8] | grant[23:16]));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        ((grant[7:0] & grant[15:8]) | (grant[7:0] & grant[23:16]) | (grant[15:8] & grant[23:16])) == 8'd0);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        ((lane_held[7:0] & lane_held[15:8]) | (lane_held[7:0] & lane_held[23:16]) |
         (lane_held[15:8] & lane_held[23:16])) == 8'd0);

endmodule
