// Invalidate command. The bank stops taking requests and waits until stages
// 2 and 3 and any fill sequence are empty. Then it marks the issued entries
// of the group for refetch and either clears every valid bit at once or
// reads the tags of all 256 sets and clears those of the group, one set per
// cycle. inv_done is given as the bank resumes.
module ecmp_bank_command (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        inv_valid,
    input  wire        inv_all,
    input  wire [15:0] inv_group,
    output reg         inv_done,

    input  wire        pipeline_empty,

    output wire        active,
    output reg         all,
    output reg  [15:0] group,
    output wire        flag,
    output wire        clear_all,
    output wire        walk_read,
    output reg  [7:0]  walk_address,
    output reg         walk_check,
    output reg  [7:0]  walk_set
);

    reg waiting;
    reg flagging;
    reg walking;
    reg finishing;

    assign active = waiting || flagging || walking || finishing;
    assign flag = flagging;
    assign clear_all = flagging && all;
    assign walk_read = walking;

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            flagging <= 1'b0;
            walking <= 1'b0;
            finishing <= 1'b0;
            all <= 1'b0;
            group <= 16'd0;
            walk_address <= 8'd0;
            walk_check <= 1'b0;
            walk_set <= 8'd0;
            inv_done <= 1'b0;
        end else begin
            if (inv_valid && !active) begin
                all <= inv_all;
                group <= inv_group;
            end

            // waiting, flagging, walking, finishing
            waiting <= (inv_valid && !active) || (waiting && !pipeline_empty);
            flagging <= waiting && pipeline_empty;
            walking <= (flagging && !all) || (walking && walk_address != 8'd255);
            finishing <= walking && walk_address == 8'd255;

            if (walking) begin
                walk_address <= walk_address + 8'd1;
            end
            walk_check <= walking;
            walk_set <= walk_address;
            inv_done <= clear_all || finishing;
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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) inv_valid |-> !active);

endmodule
