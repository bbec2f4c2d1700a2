// Eight-entry result queue of one bank, written straight from the result
// register in the bank's port. Each entry has its own clock gate. Every pop
// returns a credit to the bank, which starts with eight. With HOLD set, a
// result is kept from the head for two cycles after it is written.
module ecmp_result_queue #(
    parameter HOLD = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        in_valid,
    input  wire [33:0] in_data,

    input  wire        pop,
    output reg         head_valid,
    output reg  [33:0] head_data,
    output reg         credit
);

    reg  [7:0]   write_pointer;
    reg  [7:0]   read_pointer;
    reg  [3:0]   filled;

    wire         arrived;
    wire [3:0]   pending;
    wire [3:0]   count;
    wire [3:0]   filled_up;
    wire [3:0]   filled_down;
    wire [271:0] entry_word;

    integer i;
    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire        entry_clk;
            reg  [33:0] word;

            ecmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid & write_pointer[e]),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= in_data;
            end

            assign entry_word[34*e +: 34] = word;
        end
    endgenerate

    // Head
    always @(*) begin
        head_data = 34'd0;
        for (i = 0; i < 8; i = i + 1) begin
            head_data = head_data | ({34{read_pointer[i]}} & entry_word[34*i +: 34]);
        end
    end

    // Results on hold. A near bank's port has neither the relay nor the
    // spine stage, two registers fewer on the way from the distributor and
    // back, so its results are kept back for two cycles. Otherwise results of
    // different request cycles would meet at the lanes, and under three hits
    // per cycle they would queue behind each other and add to the latency.
    generate
        if (HOLD != 0) begin : g_hold
            reg hold_first;
            reg hold_second;

            always @(posedge clk) begin
                if (!rst_n) begin
                    hold_first <= 1'b0;
                    hold_second <= 1'b0;
                end else begin
                    hold_first <= in_valid;
                    hold_second <= hold_first;
                end
            end

            assign arrived = hold_second;
            assign pending = {3'b000, in_valid} + {3'b000, hold_first} + {3'b000, hold_second};
        end else begin : g_direct
            assign arrived = in_valid;
            assign pending = {3'b000, in_valid};
        end
    endgenerate

    // Pointers, occupancy and credit. The pop comes at the end of the merge
    // decision, so only the head and the credit take it at once. The
    // occupancy takes it a cycle later from the credit register: filled still
    // counts the entry popped in the last cycle, and count is the true
    // occupancy. This also keeps the credit register, whose output runs far,
    // tied to the queue.
    assign count = credit ? filled - 4'd1 : filled;
    assign filled_up = filled + 4'd1;
    assign filled_down = filled - 4'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd1;
            read_pointer <= 8'd1;
            filled <= 4'd0;
            head_valid <= 1'b0;
            credit <= 1'b0;
        end else begin
            if (in_valid) begin
                write_pointer <= {write_pointer[6:0], write_pointer[7]};
            end
            if (pop) begin
                read_pointer <= {read_pointer[6:0], read_pointer[7]};
            end
            if (arrived & !credit) begin
                filled <= filled_up;
            end else if (!arrived & credit) begin
                filled <= filled_down;
            end
            head_valid <= arrived | (count[3:1] != 3'd0) | (count[0] & !pop);
            credit <= pop;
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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) count + pending <= 4'd8);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pop && !head_valid));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(credit && filled == 4'd0));

endmodule
