// Core side of the command handshake. The core copies a command when it sees
// the request (again after a core reset if the request is still high), sends
// it to every bank, waits for all eight inv_done pulses and raises the
// acknowledge. Acknowledge and busy fall once the request is seen low. A base
// change reaches the banks as an invalidate of every group.
module ecmp_command_core (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        command_request,
    input  wire [1:0]  command_type,
    input  wire [15:0] command_data,
    output reg         command_ack,
    output reg         command_busy,

    output reg         inv_valid,
    output reg         inv_all,
    output reg  [15:0] inv_group,
    input  wire [7:0]  inv_done,

    output reg  [12:0] table_base
);

    localparam [1:0] TYPE_GROUP = 2'd0;
    localparam [1:0] TYPE_BASE = 2'd2;

    reg        waiting;
    reg  [7:0] done_mask;

    wire       request_seen;
    wire       copy;

    ecmp_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (command_request),
        .sync_out (request_seen)
    );

    // The command fields are held by the APB side while its request is high,
    // so they are copied directly once the request is seen.
    assign copy = request_seen & !command_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            command_busy <= 1'b0;
            command_ack <= 1'b0;
            waiting <= 1'b0;
            done_mask <= 8'd0;
            inv_valid <= 1'b0;
            table_base <= 13'd0;
        end else begin
            inv_valid <= copy;
            if (copy) begin
                command_busy <= 1'b1;
                waiting <= 1'b1;
                done_mask <= 8'd0;
                if (command_type == TYPE_BASE) begin
                    table_base <= command_data[12:0];
                end
            end else if (waiting) begin
                done_mask <= done_mask | inv_done;
                if (&done_mask) begin
                    waiting <= 1'b0;
                    command_ack <= 1'b1;
                end
            end else if (command_ack & !request_seen) begin
                command_ack <= 1'b0;
                command_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (copy) begin
            inv_all <= command_type != TYPE_GROUP;
            inv_group <= command_data;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !((inv_done != 8'd0) && !waiting));

endmodule
