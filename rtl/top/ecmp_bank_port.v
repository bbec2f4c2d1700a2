// Logic placed beside one bank: the request bus select with the bank's
// request register, and the bank's read request buffer and chain stage
module ecmp_bank_port #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [128:0] bus_payload,
    input  wire [2:0]   bus_select,
    output reg          bank_req_valid,
    output wire [15:0]  bank_req_group,
    output wire [6:0]   bank_req_slice,
    output wire [2:0]   bank_req_offset,
    output wire [15:0]  bank_req_tag,
    output wire         bank_req_bad,

    input  wire         miss_valid,
    input  wire [22:0]  miss_key,
    input  wire [5:0]   miss_entry,
    output wire         miss_credit,

    input  wire         chain_in_valid,
    input  wire [31:0]  chain_in_data,
    output wire         chain_in_ready,
    output wire         chain_out_valid,
    output wire [31:0]  chain_out_data,
    input  wire         chain_out_ready
);

    reg         port_rst_n;
    reg  [42:0] request;

    // The port sits far from the reset synchronizer, so it takes its own
    // copy. The bank registers the reset once too, so both leave reset on
    // the same edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            port_rst_n <= 1'b0;
        end else begin
            port_rst_n <= 1'b1;
        end
    end

    // Request register
    always @(posedge clk) begin
        if (!port_rst_n) begin
            bank_req_valid <= 1'b0;
        end else begin
            bank_req_valid <= |bus_select;
        end
    end

    always @(posedge clk) begin
        request <= ({43{bus_select[0]}} & bus_payload[42:0]) |
                   ({43{bus_select[1]}} & bus_payload[85:43]) |
                   ({43{bus_select[2]}} & bus_payload[128:86]);
    end

    assign bank_req_group = request[42:27];
    assign bank_req_slice = request[26:20];
    assign bank_req_offset = request[19:17];
    assign bank_req_tag = request[16:1];
    assign bank_req_bad = request[0];

    // Read requests
    ecmp_miss_stage #(
        .BANK (BANK)
    ) u_miss_stage (
        .clk         (clk),
        .rst_n       (port_rst_n),
        .miss_valid  (miss_valid),
        .miss_key    (miss_key),
        .miss_entry  (miss_entry),
        .miss_credit (miss_credit),
        .up_valid    (chain_in_valid),
        .up_data     (chain_in_data),
        .up_ready    (chain_in_ready),
        .out_valid   (chain_out_valid),
        .out_data    (chain_out_data),
        .out_ready   (chain_out_ready)
    );

    assert property (@(posedge clk) disable iff (!rst_n)
        !((bus_select[0] & bus_select[1]) | (bus_select[0] & bus_select[2]) | (bus_select[1] & bus_select[2])));

endmodule
