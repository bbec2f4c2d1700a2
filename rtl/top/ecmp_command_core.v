// Core side of the command handshake. The core copies a command when it sees
// the request (again after a core reset if the request is still high), sends
// it to every bank, waits for all eight inv_done pulses and raises the
// acknowledge. Acknowledge and busy fall once the request is seen low. A base
// change reaches the banks as an invalidate of every group. Busy reads high
// during a core reset and for four cycles after it.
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

    reg        active;
    reg        waiting;
    reg  [7:0] done_mask;
    reg  [3:0] settle;

    wire       request_seen;
    wire       copy;
    wire       finish;
    wire       active_next;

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
    assign copy = request_seen & !active;
    assign finish = !copy & !waiting & command_ack & !request_seen;
    assign active_next = copy | (active & !finish);

    // Busy stays high through a core reset and until the request synchronizer
    // has passed the true request level, because an APB side that saw busy low
    // then could start a command and take a stale acknowledge for it.
    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 4'b1111;
            command_busy <= 1'b1;
        end else begin
            settle <= {settle[2:0], 1'b0};
            command_busy <= active_next | settle[3];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            command_ack <= 1'b0;
            waiting <= 1'b0;
            done_mask <= 8'd0;
            inv_valid <= 1'b0;
            table_base <= 13'd0;
        end else begin
            inv_valid <= copy;
            active <= active_next;
            if (copy) begin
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
            end else if (finish) begin
                command_ack <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (copy) begin
            inv_all <= command_type != TYPE_GROUP;
            inv_group <= command_data;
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

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !((inv_done != 8'd0) && !waiting));

endmodule
