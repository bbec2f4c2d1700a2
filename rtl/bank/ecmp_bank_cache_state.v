// Valid and LRU bits of the two-way cache, 256 sets, where an LRU bit names
// the way used most recently. A hit, a fill and the invalidate walk share one
// write address, since they never meet in a cycle.
module ecmp_bank_cache_state (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [7:0] head_set,
    output wire [1:0] read_valid,

    input  wire       fill_select,
    input  wire       fill_choose,
    input  wire [7:0] fill_set,
    input  wire       fill_write,
    output reg        fill_way,

    input  wire       hit,
    input  wire       hit_way,
    input  wire [7:0] hit_set,

    input  wire       walk_check,
    input  wire [7:0] walk_set,
    input  wire [1:0] walk_match,
    input  wire       clear_all
);

    reg  [255:0] valid0;
    reg  [255:0] valid1;
    reg  [255:0] recent;
    wire [7:0]   read_set;
    wire         read_recent;
    wire         choice_recent;
    wire         choice;
    wire [7:0]   write_set;
    wire [255:0] write_decode;
    wire [255:0] set0;
    wire [255:0] set1;
    wire [255:0] clear0;
    wire [255:0] clear1;
    wire [255:0] recent_write;
    wire         recent_value;

    // read port
    assign read_set = fill_select ? fill_set : head_set;
    assign read_valid = {valid1[read_set], valid0[read_set]};
    assign read_recent = recent[read_set];

    // Fill way: an invalid way first, else the least recently used. It is
    // chosen in the preread cycle, where a stage 2 hit on the same set counts.
    assign choice_recent = (hit && hit_set == fill_set) ? hit_way : read_recent;
    assign choice = !read_valid[0] ? 1'b0 : (!read_valid[1] ? 1'b1 : !choice_recent);

    // write port
    assign write_set = fill_write ? fill_set : (walk_check ? walk_set : hit_set);
    assign write_decode = 256'd1 << write_set;

    assign set0 = (fill_write && !fill_way) ? write_decode : 256'd0;
    assign set1 = (fill_write && fill_way) ? write_decode : 256'd0;
    assign clear0 = (walk_check && walk_match[0]) ? write_decode : 256'd0;
    assign clear1 = (walk_check && walk_match[1]) ? write_decode : 256'd0;
    assign recent_write = (fill_write || hit) ? write_decode : 256'd0;
    assign recent_value = fill_write ? fill_way : hit_way;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid0 <= 256'd0;
            valid1 <= 256'd0;
            recent <= 256'd0;
            fill_way <= 1'b0;
        end else begin
            if (fill_choose) begin
                fill_way <= choice;
            end
            if (clear_all) begin
                valid0 <= 256'd0;
                valid1 <= 256'd0;
            end else begin
                valid0 <= (valid0 | set0) & ~clear0;
                valid1 <= (valid1 | set1) & ~clear1;
            end
            recent <= (recent & ~recent_write) | (recent_write & {256{recent_value}});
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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(fill_write && (hit || walk_check || clear_all)));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(hit && walk_check));

endmodule
