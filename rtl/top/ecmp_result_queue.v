// Eight-entry result queue of one bank, written straight from the bank's
// result register. Each entry has its own clock gate. Every pop returns a
// credit to the bank, which starts with eight.
module ecmp_result_queue (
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
    reg  [3:0]   count;

    wire [3:0]   count_next;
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

    // Pointers, occupancy and credit
    assign count_next = count + {3'b000, in_valid} - {3'b000, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd1;
            read_pointer <= 8'd1;
            count <= 4'd0;
            head_valid <= 1'b0;
            credit <= 1'b0;
        end else begin
            if (in_valid) begin
                write_pointer <= {write_pointer[6:0], write_pointer[7]};
            end
            if (pop) begin
                read_pointer <= {read_pointer[6:0], read_pointer[7]};
            end
            count <= count_next;
            head_valid <= count_next != 4'd0;
            credit <= pop;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && count == 4'd8));
    assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
