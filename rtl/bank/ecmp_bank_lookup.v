// Bank lookup pipeline. Stage 1 is the cycle in which a request leaves the
// input queue and reads the cache memories, stage 2 compares the tags and
// hands a miss to the pending-miss table, and stage 3 writes a hit or a
// bad-size result. During a command the stage 2 compare serves the walk.
module ecmp_bank_lookup (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         head_valid,
    input  wire [22:0]  head_key,
    input  wire [7:0]   head_set,
    input  wire [2:0]   head_offset,
    input  wire         head_bad,
    input  wire [1:0]   head_set_valid,
    input  wire [6:0]   reorder_tail,

    input  wire         fill_busy,
    input  wire         reorder_room,
    input  wire         pmt_room,
    input  wire         command_active,
    input  wire [15:0]  command_group,

    output wire         pop,
    output wire [22:0]  search_key,

    input  wire [31:0]  tag_data0,
    input  wire [31:0]  tag_data1,
    input  wire [127:0] slice_data0,
    input  wire [127:0] slice_data1,

    output reg          s2_valid,
    output reg          s2_pmt_valid,
    output reg  [22:0]  s2_key,
    output reg  [7:0]   s2_set,
    output reg  [6:0]   s2_slot,
    output reg  [2:0]   s2_offset,
    output reg          s2_same_key,
    output wire [1:0]   tag_match,
    output wire         hit,
    output wire         hit_way,

    output reg          s3_write,
    output reg  [6:0]   s3_slot,
    output reg  [1:0]   s3_status,
    output reg  [15:0]  s3_member
);

    reg  [1:0]  s2_set_valid;
    reg         s2_group_only;
    wire [1:0]  way_hit;
    wire [15:0] member0;
    wire [15:0] member1;

    // stage 1
    assign pop = head_valid && !fill_busy && !command_active && reorder_room && pmt_room;
    assign search_key = command_active ? {command_group, 7'd0} : head_key;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_pmt_valid <= 1'b0;
            s2_key <= 23'd0;
            s2_set <= 8'd0;
            s2_slot <= 7'd0;
            s2_offset <= 3'd0;
            s2_same_key <= 1'b0;
            s2_set_valid <= 2'b00;
            s2_group_only <= 1'b0;
        end else begin
            s2_valid <= pop;
            s2_pmt_valid <= pop && !head_bad;
            s2_key <= search_key;
            s2_set <= head_set;
            s2_slot <= reorder_tail;
            s2_offset <= head_offset;
            s2_same_key <= (search_key == s2_key);
            s2_set_valid <= head_set_valid;
            s2_group_only <= command_active;
        end
    end

    // stage 2 tag compare, slice bits masked during a command
    assign tag_match[0] = (tag_data0[22:7] == s2_key[22:7]) && (s2_group_only || tag_data0[6:0] == s2_key[6:0]);
    assign tag_match[1] = (tag_data1[22:7] == s2_key[22:7]) && (s2_group_only || tag_data1[6:0] == s2_key[6:0]);
    assign way_hit = tag_match & s2_set_valid;
    assign hit = s2_pmt_valid && (way_hit != 2'b00);
    assign hit_way = way_hit[1];

    // member select
    assign member0 = slice_data0[{s2_offset, 4'b0000} +: 16];
    assign member1 = slice_data1[{s2_offset, 4'b0000} +: 16];

    // stage 3
    always @(posedge clk) begin
        if (!rst_n) begin
            s3_write <= 1'b0;
            s3_slot <= 7'd0;
            s3_status <= 2'd0;
            s3_member <= 16'd0;
        end else begin
            s3_write <= s2_valid && (!s2_pmt_valid || way_hit != 2'b00);
            s3_slot <= s2_slot;
            s3_status <= {1'b0, !s2_pmt_valid};
            if (!s2_pmt_valid) begin
                s3_member <= 16'd0;
            end else if (way_hit[1]) begin
                s3_member <= member1;
            end else begin
                s3_member <= member0;
            end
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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) s2_valid |-> way_hit != 2'b11);

endmodule
