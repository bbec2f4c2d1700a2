// Simulation model of the 256 x 32 SRAM macro, pins as in its LEF.
// Read data is registered; a write leaves rd_out unknown for that cycle and
// a cycle without ce_in keeps the last read data.
module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= {32{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
