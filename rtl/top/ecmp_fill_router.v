// AXI read data channel and fill routing. Each beat enters an input register
// with a skid entry, so m_axi_rready comes from a register. The beat at the
// head moves to the fill bus register, which carries its bank number for the
// bank ports to decode, only while its bank holds the fill credit (one per
// bank, for the bank's single fill buffer). When it waits, the next beat
// fills the skid entry and m_axi_rready falls.
module ecmp_fill_router (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [127:0] m_axi_rdata,
    input  wire [8:0]   m_axi_rid,
    input  wire [1:0]   m_axi_rresp,

    input  wire [7:0]   bank_fill_credit,
    output reg          fill_valid,
    output reg  [2:0]   fill_bank,
    output reg  [5:0]   fill_entry,
    output reg          fill_error,
    output reg  [127:0] fill_data
);

    reg  [7:0]   credit;

    wire         head_valid;
    wire [137:0] head_word;
    wire [7:0]   head_bank;
    wire         head_ready;
    wire [7:0]   sent;

    // Beat word: {error, bank, entry, data}
    ecmp_skid_buffer #(
        .WIDTH (138)
    ) u_beat (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (m_axi_rvalid),
        .in_ready   (m_axi_rready),
        .in_data    ({m_axi_rresp != 2'b00, m_axi_rid, m_axi_rdata}),
        .out_valid  (head_valid),
        .out_ready  (head_ready),
        .out_data   (head_word),
        .skid_valid (),
        .skid_data  ()
    );

    assign head_bank = 8'd1 << head_word[136:134];
    assign head_ready = |(head_bank & credit);
    assign sent = {8{head_valid & head_ready}} & head_bank;

    // Fill bus
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
        end else begin
            fill_valid <= |sent;
        end
    end

    always @(posedge clk) begin
        fill_bank <= head_word[136:134];
        fill_entry <= head_word[133:128];
        fill_error <= head_word[137];
        fill_data <= head_word[127:0];
    end

    // Fill credits. A returned credit arrives from a port register and is
    // counted at once.
    always @(posedge clk) begin
        if (!rst_n) begin
            credit <= 8'hff;
        end else begin
            credit <= (credit & ~sent) | bank_fill_credit;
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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (credit & bank_fill_credit) == 8'd0);

endmodule
