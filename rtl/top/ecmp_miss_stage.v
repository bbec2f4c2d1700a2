// Two-entry read request buffer of one bank (the bank holds two credits for
// it) and the bank's stage of a read request chain. The stage takes the
// buffer head while the rotating token names this bank or upstream is empty,
// and the upstream request otherwise. Every stage counts the same token, so
// no wire is needed for it. The ready toward upstream comes from a register,
// with a skid entry for the request that arrives while the output stalls.
module ecmp_miss_stage #(
    parameter BANK = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        miss_valid,
    input  wire [22:0] miss_key,
    input  wire [5:0]  miss_entry,
    output reg         miss_credit,

    input  wire        up_valid,
    input  wire [31:0] up_data,
    output reg         up_ready,

    output reg         out_valid,
    output reg  [31:0] out_data,
    input  wire        out_ready
);

    localparam [2:0] BANK_ID = BANK;

    reg  [28:0] entry0;
    reg  [28:0] entry1;
    reg         write_select;
    reg         read_select;
    reg  [1:0]  buffer_count;
    reg  [2:0]  token;
    reg         skid_valid;
    reg  [31:0] skid_data;

    wire [28:0] head;
    wire        head_valid;
    wire        take_up;
    wire        take_local;
    wire        in_valid;
    wire [31:0] in_data;
    wire        out_open;
    wire [1:0]  buffer_count_next;
    wire        skid_valid_next;
    wire [2:0]  token_next;

    // Two-entry buffer
    assign head = read_select ? entry1 : entry0;
    assign head_valid = buffer_count != 2'd0;
    assign buffer_count_next = buffer_count + {1'b0, miss_valid} - {1'b0, take_local};

    always @(posedge clk) begin
        if (miss_valid & !write_select) begin
            entry0 <= {miss_entry, miss_key};
        end
        if (miss_valid & write_select) begin
            entry1 <= {miss_entry, miss_key};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 1'b0;
            read_select <= 1'b0;
            buffer_count <= 2'd0;
            miss_credit <= 1'b0;
        end else begin
            write_select <= write_select ^ miss_valid;
            read_select <= read_select ^ take_local;
            buffer_count <= buffer_count_next;
            miss_credit <= take_local;
        end
    end

    // Input choice
    assign take_up = up_valid & up_ready;
    assign take_local = head_valid & !skid_valid & ((token == BANK_ID) | !up_valid);
    assign in_valid = take_up | take_local;
    assign in_data = take_local ? {BANK_ID, head} : up_data;

    // Output register and skid entry
    assign out_open = !out_valid | out_ready;
    assign skid_valid_next = !out_open & (skid_valid | in_valid);
    assign token_next = token + 3'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            up_ready <= 1'b0;
            token <= 3'd0;
        end else begin
            if (out_open) begin
                out_valid <= skid_valid | in_valid;
            end
            skid_valid <= skid_valid_next;
            up_ready <= !skid_valid_next & !((buffer_count_next != 2'd0) & (token_next == BANK_ID));
            token <= token_next;
        end
    end

    always @(posedge clk) begin
        if (out_open) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
        if (!out_open & in_valid) begin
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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(miss_valid && buffer_count == 2'd2));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(take_up && take_local));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(in_valid && skid_valid));

endmodule
