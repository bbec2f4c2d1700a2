// Logic placed beside one bank, with a register on every signal between the
// hub and the bank: request, results, credits, reset and the broadcast word
// of fill bus and command. A far bank's port takes the request buses and the
// broadcast word from the copies that a near port registers for its row
// (RELAY), and with SPINE its results and credits pass one more register on
// the way, which is placed halfway between hub and bank. The port also holds
// the bank's read request buffer and chain stage.
module ecmp_bank_port #(
    parameter BANK = 0,
    parameter SPINE = 0,
    parameter RELAY = 0,
    parameter RELAY_WIDTH = (RELAY == 0) ? 1 : 129 + 4 * RELAY
) (
    input  wire         clk,
    input  wire         rst_n,
    output wire         bank_rst_n,

    input  wire [128:0] bus_payload,
    input  wire [2:0]   bus_column,
    input  wire         bus_valid,
    input  wire [RELAY_WIDTH-1:0] relay_in,
    output wire [RELAY_WIDTH-1:0] relay_out,
    output wire         bank_req_valid,
    output wire [15:0]  bank_req_group,
    output wire [6:0]   bank_req_slice,
    output wire [2:0]   bank_req_offset,
    output wire [15:0]  bank_req_tag,
    output wire         bank_req_bad,
    input  wire         bank_req_credit,
    output wire         req_credit,

    input  wire         bank_res_valid,
    input  wire [33:0]  bank_res_data,
    output wire         bank_res_credit,
    output wire         res_valid,
    output wire [33:0]  res_data,
    input  wire         res_credit,

    input  wire [156:0] broadcast_in,
    output wire [156:0] broadcast_out,
    output wire         bank_fill_valid,
    output wire [5:0]   bank_fill_entry,
    output wire         bank_fill_error,
    output wire [127:0] bank_fill_data,
    input  wire         bank_fill_credit,
    output wire         fill_credit,
    output wire         bank_inv_valid,
    output wire         bank_inv_all,
    output wire [15:0]  bank_inv_group,
    input  wire         bank_inv_done,
    output wire         inv_done,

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

    localparam [2:0] BANK_ID = BANK;

    // Broadcast word: {inv_valid, inv_all, inv_group, fill_valid, fill_bank,
    // fill_error, fill_entry, fill_data}
    localparam FILL_VALID = 138;
    localparam INV_VALID = 156;

    // The request, the broadcast word, the relay and the spine's result are
    // stored inverted (the _n registers). The kit's scan flops have only an
    // inverting output, so the bank pins and the next stage are then driven
    // straight from the flops rather than through an inverter on every bit.
    reg          port_rst_n;
    reg          request_valid;
    reg  [42:0]  request_n;
    reg          result_valid;
    reg  [33:0]  result;
    reg          request_credit;
    reg          buffer_credit;
    reg          command_done;
    reg          result_credit;
    reg          word_fill_valid;
    reg          word_inv_valid;
    reg  [154:0] word_n;

    wire         port_reset_in;
    wire [42:0]  selected;
    wire         credit_in;

    // The port sits far from the reset synchronizer, so it takes its own
    // copy, through the spine stage's copy where there is one, and passes it
    // on to the bank, which registers it once more. The bank thus leaves
    // reset up to three cycles after the hub, which is still before a
    // command or a request can reach it.
    always @(posedge clk) begin
        if (!port_reset_in) begin
            port_rst_n <= 1'b0;
        end else begin
            port_rst_n <= 1'b1;
        end
    end

    assign bank_rst_n = port_rst_n;

    // Request bus select
    assign selected = ({43{bus_column[0]}} & bus_payload[42:0]) |
                      ({43{bus_column[1]}} & bus_payload[85:43]) |
                      ({43{bus_column[2]}} & bus_payload[128:86]);

    generate
        if (SPINE != 0) begin : g_spine
            reg         spine_rst_n;
            reg         spine_result_valid;
            reg  [33:0] spine_result_n;
            reg         spine_request_credit;
            reg         spine_buffer_credit;
            reg         spine_command_done;
            reg         spine_result_credit;

            // The spine stage stands apart from the port, with its own reset
            // copy.
            always @(posedge clk) begin
                if (!rst_n) begin
                    spine_rst_n <= 1'b0;
                end else begin
                    spine_rst_n <= 1'b1;
                end
            end

            // Toward the bank: result credit
            always @(posedge clk) begin
                if (!spine_rst_n) begin
                    spine_result_credit <= 1'b0;
                end else begin
                    spine_result_credit <= res_credit;
                end
            end

            // Toward the hub: result and credits
            always @(posedge clk) begin
                if (!spine_rst_n) begin
                    spine_result_valid <= 1'b0;
                    spine_request_credit <= 1'b0;
                    spine_buffer_credit <= 1'b0;
                    spine_command_done <= 1'b0;
                end else begin
                    spine_result_valid <= result_valid;
                    spine_request_credit <= request_credit;
                    spine_buffer_credit <= buffer_credit;
                    spine_command_done <= command_done;
                end
            end

            always @(posedge clk) begin
                spine_result_n <= ~result;
            end

            assign port_reset_in = spine_rst_n;
            assign credit_in = spine_result_credit;
            assign res_valid = spine_result_valid;
            assign res_data = ~spine_result_n;
            assign req_credit = spine_request_credit;
            assign fill_credit = spine_buffer_credit;
            assign inv_done = spine_command_done;
        end else begin : g_direct
            assign port_reset_in = rst_n;
            assign credit_in = res_credit;
            assign res_valid = result_valid;
            assign res_data = result;
            assign req_credit = request_credit;
            assign fill_credit = buffer_credit;
            assign inv_done = command_done;
        end
    endgenerate

    // Relay of the request buses for RELAY far banks of the row:
    // {valid, column, payload}, one valid and one 3-bit column per bank
    generate
        if (RELAY != 0) begin : g_relay
            reg [RELAY-1:0]             relay_valid;
            reg [RELAY_WIDTH-RELAY-1:0] relay_word_n;

            always @(posedge clk) begin
                if (!port_rst_n) begin
                    relay_valid <= {RELAY{1'b0}};
                end else begin
                    relay_valid <= relay_in[RELAY_WIDTH-1 -: RELAY];
                end
            end

            always @(posedge clk) begin
                relay_word_n <= ~relay_in[RELAY_WIDTH-RELAY-1:0];
            end

            assign relay_out = {relay_valid, ~relay_word_n};
        end else begin : g_no_relay
            wire unused_relay;

            assign unused_relay = &{1'b0, relay_in};
            assign relay_out = 1'b0;
        end
    endgenerate

    // Request register
    always @(posedge clk) begin
        if (!port_rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= bus_valid;
        end
    end

    always @(posedge clk) begin
        request_n <= ~selected;
    end

    assign bank_req_valid = request_valid;
    assign {bank_req_group, bank_req_slice, bank_req_offset, bank_req_tag, bank_req_bad} = ~request_n;

    // Result, credits and command done from the bank
    always @(posedge clk) begin
        if (!port_rst_n) begin
            result_valid <= 1'b0;
            request_credit <= 1'b0;
            buffer_credit <= 1'b0;
            command_done <= 1'b0;
            result_credit <= 1'b0;
        end else begin
            result_valid <= bank_res_valid;
            request_credit <= bank_req_credit;
            buffer_credit <= bank_fill_credit;
            command_done <= bank_inv_done;
            result_credit <= credit_in;
        end
    end

    always @(posedge clk) begin
        result <= bank_res_data;
    end

    assign bank_res_credit = result_credit;

    // Broadcast word. A far port takes it from a near port's copy, which
    // serves as the spine stage of the fill bus and the command, so the
    // channel carries one fill bus and not one per far bank.
    always @(posedge clk) begin
        if (!port_rst_n) begin
            word_fill_valid <= 1'b0;
            word_inv_valid <= 1'b0;
        end else begin
            word_fill_valid <= broadcast_in[FILL_VALID];
            word_inv_valid <= broadcast_in[INV_VALID];
        end
    end

    always @(posedge clk) begin
        word_n <= ~{broadcast_in[155:139], broadcast_in[137:0]};
    end

    assign broadcast_out = {word_inv_valid, ~word_n[154:138], word_fill_valid, ~word_n[137:0]};

    assign bank_fill_valid = word_fill_valid & (~word_n[137:135] == BANK_ID);
    assign bank_fill_error = ~word_n[134];
    assign bank_fill_entry = ~word_n[133:128];
    assign bank_fill_data = ~word_n[127:0];
    assign bank_inv_valid = word_inv_valid;
    assign bank_inv_all = ~word_n[154];
    assign bank_inv_group = ~word_n[153:138];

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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        bus_valid |-> (bus_column != 3'b000) && ((bus_column & (bus_column - 3'd1)) == 3'b000));

endmodule
