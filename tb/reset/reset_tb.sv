// Four-state reset simulation of one level's RTL
`timescale 1ns/1ps

module reset_tb;

    localparam real CLK_PERIOD_NS = 0.9;
    localparam real PCLK_PERIOD_NS = 5.0;

    // cycles after each release in which every control output is checked
    localparam int CORE_CYCLES = 200;
    localparam int APB_CYCLES = 40;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #(CLK_PERIOD_NS / 2) clk = ~clk;

    // Every input is held at a known idle value. Ready inputs are high so
    // that nothing waits on the environment.
`ifdef RESET_TOP
    reg pclk = 1'b0;
    reg presetn = 1'b0;
    initial begin
        #1.3;
        forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
    end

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
    wire [19:0]  scan_out;

    ecmp_resolver dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out),
        .req_valid     (3'd0),
        .req_group     (48'd0),
        .req_size      (33'd0),
        .req_hash      (96'd0),
        .req_tag       (48'd0),
        .req_credit    (req_credit),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_ready     (3'b111),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (1'b1),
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

    localparam int CORE_OUTPUTS = 8;
    localparam int APB_OUTPUTS = 2;
    wire [CORE_OUTPUTS-1:0] core_outputs = {req_credit, res_valid, m_axi_arvalid, m_axi_rready};
    wire [APB_OUTPUTS-1:0]  apb_outputs = {apb_pready, apb_pslverr};
    string core_names [CORE_OUTPUTS] = '{"req_credit[2]", "req_credit[1]", "req_credit[0]", "res_valid[2]",
                                         "res_valid[1]", "res_valid[0]", "m_axi_arvalid", "m_axi_rready"};
    string apb_names [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr"};
`else
    wire         req_credit;
    wire         res_valid;
    wire [33:0]  res_data;
    wire         miss_valid;
    wire [22:0]  miss_key;
    wire [5:0]   miss_entry;
    wire         fill_credit;
    wire         inv_done;
    wire [1:0]   scan_out;

    ecmp_bank dut (
        .clk         (clk),
        .rst_n       (rst_n),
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
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (2'd0),
        .scan_out    (scan_out)
    );

    localparam int CORE_OUTPUTS = 5;
    wire [CORE_OUTPUTS-1:0] core_outputs = {req_credit, res_valid, miss_valid, fill_credit, inv_done};
    string core_names [CORE_OUTPUTS] = '{"req_credit", "res_valid", "miss_valid", "fill_credit", "inv_done"};
`endif

    // checks
    // A domain is checked on every falling edge from the first release of its
    // reset on.
    bit core_checked = 1'b0;
    int core_samples = 0;
    int core_unknown [CORE_OUTPUTS];

    always @(negedge clk) begin
        if (core_checked) begin
            core_samples++;
            for (int bit_index = 0; bit_index < CORE_OUTPUTS; bit_index++) begin
                if ($isunknown(core_outputs[bit_index])) begin
                    if (core_unknown[CORE_OUTPUTS - 1 - bit_index] == 0) begin
                        $display("%t: %s is unknown", $realtime, core_names[CORE_OUTPUTS - 1 - bit_index]);
                    end
                    core_unknown[CORE_OUTPUTS - 1 - bit_index]++;
                end
            end
        end
    end

`ifdef RESET_TOP
    bit apb_checked = 1'b0;
    int apb_samples = 0;
    int apb_unknown [APB_OUTPUTS];

    always @(negedge pclk) begin
        if (apb_checked) begin
            apb_samples++;
            for (int bit_index = 0; bit_index < APB_OUTPUTS; bit_index++) begin
                if ($isunknown(apb_outputs[bit_index])) begin
                    if (apb_unknown[APB_OUTPUTS - 1 - bit_index] == 0) begin
                        $display("%t: %s is unknown", $realtime, apb_names[APB_OUTPUTS - 1 - bit_index]);
                    end
                    apb_unknown[APB_OUTPUTS - 1 - bit_index]++;
                end
            end
        end
    end
`endif

    // reset sequence
    // Both resets are asserted from the start and released apart, the APB
    // one first. Each is then pulsed alone while the other domain runs.
    task automatic core_reset(int cycles);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #(CLK_PERIOD_NS / 4) rst_n = 1'b1;
        core_checked = 1'b1;
        repeat (CORE_CYCLES) @(posedge clk);
    endtask

`ifdef RESET_TOP
    task automatic apb_reset(int cycles);
        presetn = 1'b0;
        repeat (cycles) @(posedge pclk);
        #(PCLK_PERIOD_NS / 4) presetn = 1'b1;
        apb_checked = 1'b1;
        repeat (APB_CYCLES) @(posedge pclk);
    endtask
`endif

    int failed;

    initial begin
        foreach (core_unknown[index]) core_unknown[index] = 0;
`ifdef RESET_TOP
        foreach (apb_unknown[index]) apb_unknown[index] = 0;
        apb_reset(6);
        core_reset(16);
        apb_reset(4);
        core_reset(8);
`else
        core_reset(16);
        core_reset(8);
`endif

        // results
        failed = 0;
        $display("core outputs: %0d samples", core_samples);
        foreach (core_unknown[index]) begin
            $display("  %s unknown in %0d", core_names[index], core_unknown[index]);
            failed += core_unknown[index];
        end
        if (core_samples < 2 * CORE_CYCLES) failed++;
`ifdef RESET_TOP
        $display("APB outputs: %0d samples", apb_samples);
        foreach (apb_unknown[index]) begin
            $display("  %s unknown in %0d", apb_names[index], apb_unknown[index]);
            failed += apb_unknown[index];
        end
        if (apb_samples < 2 * APB_CYCLES) failed++;
`endif
        if (failed != 0) begin
            $error("control outputs were unknown after reset");
            $display("RESET FAIL");
        end else begin
            $display("RESET PASS");
        end
        $finish;
    end

endmodule
