// Dispatch of the three oldest queued requests to the banks. The slots are
// taken in age order until one meets a bank that already takes an older slot
// this cycle or holds no credit, and that slot and every younger one wait.
// Slot k leaves on request bus k, and each bank gets a one-hot bus select,
// so the per-bank mux beside the bank needs no decoding.
module ecmp_distributor (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [2:0]   slot_valid,
    input  wire [128:0] slot_payload,
    input  wire [5:0]   slot_lane,
    input  wire [23:0]  slot_bank,
    output wire [2:0]   advance,

    input  wire [7:0]   bank_credit,
    output reg  [128:0] bus_payload,
    output reg  [23:0]  bus_select,
    output reg  [5:0]   released
);

    reg  [31:0] credit;
    reg  [7:0]  credit_return;

    wire [7:0]  bank0;
    wire [7:0]  bank1;
    wire [7:0]  bank2;
    wire [7:0]  has_credit;
    wire        go0;
    wire        go1;
    wire        go2;
    wire [23:0] select_next;
    wire [7:0]  sent;

    genvar b;
    genvar l;

    assign bank0 = slot_bank[7:0];
    assign bank1 = slot_bank[15:8];
    assign bank2 = slot_bank[23:16];

    // Dispatch decision
    assign go0 = slot_valid[0] & |(bank0 & has_credit);
    assign go1 = go0 & slot_valid[1] & |(bank1 & has_credit & ~bank0);
    assign go2 = go1 & slot_valid[2] & |(bank2 & has_credit & ~bank0 & ~bank1);
    assign advance = {go2, go1, go0};

    // Bank credits
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            // Both outcomes are formed ahead of the late dispatch decision
            wire [3:0] credit_kept;
            wire [3:0] credit_used;

            assign has_credit[b] = credit[4*b +: 4] != 4'd0;
            assign select_next[3*b +: 3] = {go2 & bank2[b], go1 & bank1[b], go0 & bank0[b]};
            assign sent[b] = |select_next[3*b +: 3];
            assign credit_kept = credit[4*b +: 4] + {3'b000, credit_return[b]};
            assign credit_used = credit_kept - 4'd1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit[4*b +: 4] <= 4'd8;
                end else begin
                    credit[4*b +: 4] <= sent[b] ? credit_used : credit_kept;
                end
            end

            assert property (@(posedge clk) disable iff (!rst_n) credit[4*b +: 4] <= 4'd8);
            assert property (@(posedge clk) disable iff (!rst_n) !(sent[b] && credit[4*b +: 4] == 4'd0));
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 8'd0;
        end else begin
            credit_return <= bank_credit;
        end
    end

    // Request buses and selects
    always @(posedge clk) begin
        bus_payload <= slot_payload;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bus_select <= 24'd0;
        end else begin
            bus_select <= select_next;
        end
    end

    // Entries that left the queue, by lane
    generate
        for (l = 0; l < 3; l = l + 1) begin : g_lane
            localparam [1:0] LANE = l;

            wire [2:0] leaving;

            assign leaving[0] = go0 & (slot_lane[1:0] == LANE);
            assign leaving[1] = go1 & (slot_lane[3:2] == LANE);
            assign leaving[2] = go2 & (slot_lane[5:4] == LANE);

            always @(posedge clk) begin
                if (!rst_n) begin
                    released[2*l +: 2] <= 2'd0;
                end else begin
                    released[2*l +: 2] <= {1'b0, leaving[0]} + {1'b0, leaving[1]} + {1'b0, leaving[2]};
                end
            end
        end
    endgenerate

endmodule
