// Request lane input register and credit return
module ecmp_lane_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        credit_enable,
    input  wire [1:0]  released,

    input  wire        req_valid,
    input  wire [15:0] req_group,
    input  wire [10:0] req_size,
    input  wire [15:0] req_hash_high,
    input  wire [15:0] req_tag,
    output reg         req_credit,

    output reg         lane_valid,
    output reg  [15:0] lane_group,
    output reg  [10:0] lane_size,
    output reg  [15:0] lane_hash,
    output reg  [15:0] lane_tag
);

    // Credits not yet returned. The lane owns eight queue entries, and all
    // eight are owed from reset until the start timer ends.
    reg  [3:0] owed;
    reg  [1:0] released_count;
    wire [3:0] owed_total;
    wire       credit_next;

    assign owed_total = owed + {2'b00, released_count};
    assign credit_next = credit_enable & (owed_total != 4'd0);

    // Input register
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= req_valid;
        end
    end

    always @(posedge clk) begin
        lane_group <= req_group;
        lane_size <= req_size;
        lane_hash <= req_hash_high;
        lane_tag <= req_tag;
    end

    // Credit return. The count of entries that left the queue is registered
    // once more on its way from the distributor, which makes the credit loop
    // seven cycles long.
    always @(posedge clk) begin
        if (!rst_n) begin
            owed <= 4'd8;
            released_count <= 2'd0;
            req_credit <= 1'b0;
        end else begin
            released_count <= released;
            owed <= owed_total - {3'b000, credit_next};
            req_credit <= credit_next;
        end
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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) owed_total <= 4'd8);

endmodule
