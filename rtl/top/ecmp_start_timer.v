// Delay from the end of the core reset to the first lane credit
module ecmp_start_timer (
    input  wire clk,
    input  wire rst_n,
    output wire credit_enable
);

    reg [6:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 7'd0;
        end else if (!count[6]) begin
            count <= count + 7'd1;
        end
    end

    assign credit_enable = count[6];

endmodule
