// Dispatch of the three oldest queued requests to the banks. The slots are
// taken in age order until one meets a bank that already takes an older slot
// this cycle or holds no credit, and that slot and every younger one wait.
// The queue columns leave on request buses, one copy for each row of banks,
// with the column of each bank's oldest slot, which needs only the early bank
// bits, and one valid per bank from the late dispatch decision, so the
// decision drives no mux and no wire with many loads.
module ecmp_distributor (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [2:0]   slot_valid,
    input  wire [128:0] column_payload,
    input  wire [8:0]   slot_column,
    input  wire [5:0]   slot_lane,
    input  wire [23:0]  slot_bank,
    output wire [2:0]   advance,

    input  wire [7:0]   bank_credit,
    output reg  [128:0] upper_payload,
    output reg  [128:0] lower_payload,
    output reg  [23:0]  request_column,
    output reg  [7:0]   request_valid,
    output reg  [5:0]   released
);

    reg  [31:0] credit;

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
            // The returned credit comes straight from the bank's port register
            // over a long wire, and the dispatch decision is late too, so every
            // outcome is formed ahead of both.
            wire [3:0] credit_up;
            wire [3:0] credit_down;
            wire [3:0] credit_kept;
            wire [3:0] credit_used;
            wire [2:0] column;

            assign has_credit[b] = credit[4*b +: 4] != 4'd0;
            assign select_next[3*b +: 3] = {go2 & bank2[b], go1 & bank1[b], go0 & bank0[b]};
            assign sent[b] = |select_next[3*b +: 3];
            assign credit_up = credit[4*b +: 4] + 4'd1;
            assign credit_down = credit[4*b +: 4] - 4'd1;
            assign credit_kept = bank_credit[b] ? credit_up : credit[4*b +: 4];
            assign credit_used = bank_credit[b] ? credit[4*b +: 4] : credit_down;

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit[4*b +: 4] <= 4'd8;
                end else begin
                    credit[4*b +: 4] <= sent[b] ? credit_used : credit_kept;
                end
            end

            // Column of the oldest slot for this bank, whether it is sent or
            // not, because only that slot can be sent to the bank this cycle
            assign column = bank0[b] ? slot_column[2:0] :
                            bank1[b] ? slot_column[5:3] :
                            slot_column[8:6];

            always @(posedge clk) begin
                request_column[3*b +: 3] <= column;
            end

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

            assert property (@(posedge clk) disable iff (!rst_n || !checks_on) credit[4*b +: 4] <= 4'd8);
            assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                !(select_next[3*b+1] && bank0[b]) && !(select_next[3*b+2] && (bank0[b] || bank1[b])));
            assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(sent[b] && credit[4*b +: 4] == 4'd0));
        end
    endgenerate

    // Request buses and valids
    always @(posedge clk) begin
        upper_payload <= column_payload;
        lower_payload <= column_payload;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 8'd0;
        end else begin
            request_valid <= sent;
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
