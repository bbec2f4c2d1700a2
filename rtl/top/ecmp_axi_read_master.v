// AXI read address channel. The two read request chains end in a buffer
// each, and a round robin between them loads the AR output register, which
// has a skid entry so that m_axi_arready reaches only registers. The table
// base is taken when a request enters the output stage.
module ecmp_axi_read_master (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [12:0] table_base,

    input  wire        chain0_valid,
    input  wire [31:0] chain0_data,
    output wire        chain0_ready,
    input  wire        chain1_valid,
    input  wire [31:0] chain1_data,
    output wire        chain1_ready,

    output wire        m_axi_arvalid,
    input  wire        m_axi_arready,
    output wire [39:0] m_axi_araddr,
    output wire [8:0]  m_axi_arid,
    output wire [7:0]  m_axi_arlen,
    output wire [2:0]  m_axi_arsize,
    output wire [1:0]  m_axi_arburst
);

    reg         turn;

    wire        end0_valid;
    wire [31:0] end0_data;
    wire        end1_valid;
    wire [31:0] end1_data;
    wire        pick0;
    wire        pick1;
    wire        address_ready;
    wire [44:0] address_in;
    wire [44:0] address_out;

    // Chain ends
    ecmp_skid_buffer #(
        .WIDTH (32)
    ) u_chain0_end (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (chain0_valid),
        .in_ready   (chain0_ready),
        .in_data    (chain0_data),
        .out_valid  (end0_valid),
        .out_ready  (address_ready & pick0),
        .out_data   (end0_data),
        .skid_valid (),
        .skid_data  ()
    );

    ecmp_skid_buffer #(
        .WIDTH (32)
    ) u_chain1_end (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (chain1_valid),
        .in_ready   (chain1_ready),
        .in_data    (chain1_data),
        .out_valid  (end1_valid),
        .out_ready  (address_ready & pick1),
        .out_data   (end1_data),
        .skid_valid (),
        .skid_data  ()
    );

    // Round robin
    assign pick0 = end0_valid & (!end1_valid | !turn);
    assign pick1 = end1_valid & !pick0;

    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 1'b0;
        end else if (address_ready & (end0_valid | end1_valid)) begin
            turn <= pick0;
        end
    end

    // AR output stage: {base, key, bank, entry}
    assign address_in = pick0 ? {table_base, end0_data[22:0], end0_data[31:23]} :
                                {table_base, end1_data[22:0], end1_data[31:23]};

    ecmp_skid_buffer #(
        .WIDTH (45)
    ) u_address (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (end0_valid | end1_valid),
        .in_ready   (address_ready),
        .in_data    (address_in),
        .out_valid  (m_axi_arvalid),
        .out_ready  (m_axi_arready),
        .out_data   (address_out),
        .skid_valid (),
        .skid_data  ()
    );

    assign m_axi_araddr = {address_out[44:9], 4'b0000};
    assign m_axi_arid = address_out[8:0];
    assign m_axi_arlen = 8'd0;
    assign m_axi_arsize = 3'd4;
    assign m_axi_arburst = 2'd1;

endmodule
