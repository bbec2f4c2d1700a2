// Waiter lists, kept per reorder slot: the next slot of the list and the
// member offset of the request in the slot
module ecmp_bank_waiters (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       offset_write,
    input  wire [6:0] offset_slot,
    input  wire [2:0] offset_value,

    input  wire       link_write,
    input  wire [6:0] link_slot,
    input  wire [6:0] link_value,

    input  wire [6:0] read_slot,
    output wire [2:0] read_offset,
    output wire [6:0] read_next
);

    wire [2:0] slot_offset [0:127];
    wire [6:0] slot_next [0:127];

    genvar i;
    generate
        for (i = 0; i < 128; i = i + 1) begin : g_slot
            localparam [6:0] INDEX = i;
            reg [2:0] offset;
            reg [6:0] next;

            always @(posedge clk) begin
                if (!rst_n) begin
                    offset <= 3'd0;
                    next <= 7'd0;
                end else begin
                    if (offset_write && offset_slot == INDEX) begin
                        offset <= offset_value;
                    end
                    if (link_write && link_slot == INDEX) begin
                        next <= link_value;
                    end
                end
            end

            assign slot_offset[i] = offset;
            assign slot_next[i] = next;
        end
    endgenerate

    assign read_offset = slot_offset[read_slot];
    assign read_next = slot_next[read_slot];

endmodule
