// Valid/ready register stage with a skid entry, so that in_ready comes from
// a register and out_ready reaches only registers. in_ready is low in reset.
// The empty skid entry follows in_data on every cycle, which keeps out_ready
// off its load enable.
module ecmp_skid_buffer #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data,

    output reg              skid_valid,
    output reg  [WIDTH-1:0] skid_data
);

    wire take;
    wire out_open;
    wire skid_valid_next;

    assign take = in_valid & in_ready;
    assign out_open = !out_valid | out_ready;
    assign skid_valid_next = !out_open & (skid_valid | take);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (out_open) begin
                out_valid <= skid_valid | take;
            end
            skid_valid <= skid_valid_next;
            in_ready <= !skid_valid_next;
        end
    end

    always @(posedge clk) begin
        if (out_open) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
        if (!skid_valid) begin
            skid_data <= in_data;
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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(take && skid_valid));

endmodule
