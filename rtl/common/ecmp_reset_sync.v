// Reset synchronizer. No ASAP7 scan flop has an asynchronous reset, so both
// edges of the pin are synchronized and the clock must run during reset.
module ecmp_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_pin_n;
        stage2 <= stage1;
    end

    assign rst_sync_n = stage2;

endmodule
