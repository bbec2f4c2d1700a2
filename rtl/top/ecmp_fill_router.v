// AXI read data channel and fill routing. Every R input is captured in a
// plain register at the pins, and the beats then enter a 3-entry queue whose
// space is counted ahead, so m_axi_rready comes from a register and counts
// the beat still in the pin register. The beat at the head moves to the fill
// bus register, which carries its bank number for the bank ports to decode,
// only while its bank holds the fill credit (one per bank, for the bank's
// single fill buffer). While it waits, the queue fills and m_axi_rready falls.
module ecmp_fill_router (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         m_axi_rvalid,
    output reg          m_axi_rready,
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

    localparam DEPTH = 3;

    reg          pin_rvalid;
    reg          pin_rready;
    reg  [127:0] pin_rdata;
    reg  [8:0]   pin_rid;
    reg  [1:0]   pin_rresp;

    reg  [137:0] queue_word [0:DEPTH-1];
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [1:0]   count;
    reg  [7:0]   credit;

    wire         beat_valid;
    wire [137:0] beat_word;
    wire         head_valid;
    wire [137:0] head_word;
    wire [7:0]   head_bank;
    wire         head_ready;
    wire         pop;
    wire [1:0]   count_next;
    wire [2:0]   count_ahead;
    wire [7:0]   sent;

    // Pin registers
    always @(posedge clk) begin
        pin_rvalid <= m_axi_rvalid;
        pin_rdata <= m_axi_rdata;
        pin_rid <= m_axi_rid;
        pin_rresp <= m_axi_rresp;
    end

    // A beat was taken when RVALID met the RREADY of the same cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            pin_rready <= 1'b0;
        end else begin
            pin_rready <= m_axi_rready;
        end
    end

    // Beat word: {error, bank, entry, data}
    assign beat_valid = pin_rvalid & pin_rready;
    assign beat_word = {pin_rresp != 2'b00, pin_rid, pin_rdata};

    // Queue
    assign head_valid = count != 2'd0;
    assign head_word = queue_word[read_pointer];
    assign pop = head_valid & head_ready;
    assign count_next = count + {1'b0, beat_valid} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 2'd0;
        end else begin
            if (beat_valid) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
            end
            count <= count_next;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            always @(posedge clk) begin
                if (beat_valid && write_pointer == slot) begin
                    queue_word[slot] <= beat_word;
                end
            end
        end
    endgenerate

    // RREADY looks one beat ahead. It stays high only while the queue has
    // room for the beat in the pin register and one more taken this cycle,
    // counting a high RREADY as a beat taken.
    assign count_ahead = {1'b0, count_next} + {2'b00, m_axi_rready};

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axi_rready <= 1'b0;
        end else begin
            m_axi_rready <= count_ahead < DEPTH;
        end
    end

    // Fill bus
    assign head_bank = 8'd1 << head_word[136:134];
    assign head_ready = |(head_bank & credit);
    assign sent = {8{pop}} & head_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
        end else begin
            fill_valid <= pop;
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
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(beat_valid && count == DEPTH && !pop));

endmodule
