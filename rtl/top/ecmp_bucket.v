// Bucket, slice and bank of one lane's request, in two stages. The first
// stage forms three partial products of hash and size and flags a bad size,
// the second adds them and derives slice, offset and the one-hot bank. A bad
// request keeps slice and offset at 0, so it goes to bank group[2:0].
module ecmp_bucket (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [15:0] in_group,
    input  wire [10:0] in_size,
    input  wire [15:0] in_hash,
    input  wire [15:0] in_tag,

    output reg         out_valid,
    output reg  [42:0] out_payload,
    output reg  [7:0]  out_bank
);

    reg         stage1_valid;
    reg  [15:0] stage1_group;
    reg  [15:0] stage1_tag;
    reg         stage1_bad;
    reg  [19:0] stage1_low;
    reg  [19:0] stage1_middle;
    reg  [18:0] stage1_high;

    wire [26:0] product;
    wire [9:0]  bucket;
    wire [6:0]  slice;
    wire [2:0]  offset;
    wire [2:0]  bank;

    // Stage 1: partial products over size[3:0], size[7:4] and size[10:8]
    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        stage1_group <= in_group;
        stage1_tag <= in_tag;
        stage1_bad <= (in_size == 11'd0) | (in_size > 11'd1024);
        stage1_low <= {4'd0, in_hash} * {16'd0, in_size[3:0]};
        stage1_middle <= {4'd0, in_hash} * {16'd0, in_size[7:4]};
        stage1_high <= {3'd0, in_hash} * {16'd0, in_size[10:8]};
    end

    // Stage 2: bucket = (hash * size) >> 16
    assign product = {7'd0, stage1_low} + {3'd0, stage1_middle, 4'd0} + {stage1_high, 8'd0};
    assign bucket = product[25:16];
    assign slice = stage1_bad ? 7'd0 : bucket[9:3];
    assign offset = stage1_bad ? 3'd0 : bucket[2:0];
    assign bank = stage1_group[2:0] ^ slice[2:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        out_payload <= {stage1_group, slice, offset, stage1_tag, stage1_bad};
        out_bank <= 8'd1 << bank;
    end

endmodule
