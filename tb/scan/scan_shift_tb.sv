// Shift simulation of the stitched scan chains of one level
`timescale 1ns/1ps

module scan_shift_tb;

    // chain lengths and inversions, traced from the netlist
    `include "scan_chains.svh"

    localparam real PERIOD_NS = 10.0;
    localparam int CYCLES = 2 * SCAN_LONGEST + 16;

    reg                    clk = 1'b0;
    reg  [SCAN_CHAINS-1:0] scan_in = '0;
    wire [SCAN_CHAINS-1:0] scan_out;

    always #(PERIOD_NS / 2) clk = ~clk;

    // Shift mode holds scan_en and test_mode high. Both clocks of the top run
    // together, which no chain can tell apart because none mixes them.
`ifdef SCAN_TOP
    wire [2:0]   req_credit;
    wire [2:0]   res_valid;
    wire [101:0] res_data;
    wire         m_axi_arvalid;
    wire [39:0]  m_axi_araddr;
    wire [8:0]   m_axi_arid;
    wire [7:0]   m_axi_arlen;
    wire [2:0]   m_axi_arsize;
    wire [1:0]   m_axi_arburst;
    wire         m_axi_rready;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    ecmp_resolver dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .pclk          (clk),
        .presetn       (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .req_valid     (3'd0),
        .req_group     (48'd0),
        .req_size      (33'd0),
        .req_hash      (96'd0),
        .req_tag       (48'd0),
        .req_credit    (req_credit),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_ready     (3'd0),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (1'b0),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arid    (m_axi_arid),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_rvalid  (1'b0),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rdata   (128'd0),
        .m_axi_rid     (9'd0),
        .m_axi_rresp   (2'd0),
        .m_axi_rlast   (1'b0),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr)
    );
`else
    wire         req_credit;
    wire         res_valid;
    wire [33:0]  res_data;
    wire         miss_valid;
    wire [22:0]  miss_key;
    wire [5:0]   miss_entry;
    wire         fill_credit;
    wire         inv_done;

    ecmp_bank dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .req_valid   (1'b0),
        .req_group   (16'd0),
        .req_slice   (7'd0),
        .req_offset  (3'd0),
        .req_tag     (16'd0),
        .req_bad     (1'b0),
        .req_credit  (req_credit),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .res_credit  (1'b0),
        .miss_valid  (miss_valid),
        .miss_key    (miss_key),
        .miss_entry  (miss_entry),
        .miss_credit (1'b0),
        .fill_valid  (1'b0),
        .fill_entry  (6'd0),
        .fill_error  (1'b0),
        .fill_data   (128'd0),
        .fill_credit (fill_credit),
        .inv_valid   (1'b0),
        .inv_all     (1'b0),
        .inv_group   (16'd0),
        .inv_done    (inv_done),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`endif

    // Each chain shifts its own pseudo-random sequence, which does not repeat
    // within the run, so a chain one stage off fails about every other bit.
    reg [15:0] lfsr [SCAN_CHAINS];
    bit        sent [SCAN_CHAINS][CYCLES];
    int        compared [SCAN_CHAINS];
    int        mismatched [SCAN_CHAINS];
    int        unknown [SCAN_CHAINS];
    int        failed;

    initial begin
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h0101);
            compared[chain] = 0;
            mismatched[chain] = 0;
            unknown[chain] = 0;
        end

        // A bit driven before edge n leaves the chain after edge n + length - 1,
        // so it is seen length cycles later, inverted where the chain inverts.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                               lfsr[chain][15:1]};
            end
            #1;
            for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
                if (cycle >= SCAN_LENGTH[chain]) begin
                    compared[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        if (unknown[chain] == 0) begin
                            $display("chain %0d: scan_out is unknown in cycle %0d", chain, cycle);
                        end
                        unknown[chain]++;
                    end else if (scan_out[chain] !== (sent[chain][cycle - SCAN_LENGTH[chain]] ^ SCAN_INVERTS[chain])) begin
                        if (mismatched[chain] == 0) begin
                            $display("chain %0d: first wrong bit in cycle %0d", chain, cycle);
                        end
                        mismatched[chain]++;
                    end
                end
            end
        end

        // results
        failed = 0;
        $display("chain  length  inverts  compared  wrong  unknown");
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            $display("%5d  %6d  %7s  %8d  %5d  %7d", chain, SCAN_LENGTH[chain],
                     SCAN_INVERTS[chain] ? "yes" : "no", compared[chain], mismatched[chain], unknown[chain]);
            if (mismatched[chain] != 0 || unknown[chain] != 0 || compared[chain] <= SCAN_LENGTH[chain]) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("%0d of %0d chains failed the shift", failed, SCAN_CHAINS);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
