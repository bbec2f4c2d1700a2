// APB registers and the APB side of the command handshake. A write to
// TABLE_BASE or INVALIDATE raises the command request and holds the command
// until the acknowledge is seen. prdata and pslverr are registered on every
// edge of a transfer before the one that completes it, so the access phase
// reads them from flip-flops.
module ecmp_apb_regs (
    input  wire        pclk,
    input  wire        rst_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg         command_request,
    output reg  [1:0]  command_type,
    output reg  [15:0] command_data,
    input  wire        command_ack,
    input  wire        command_busy
);

    // Command types, as the core side decodes them
    localparam [1:0]  TYPE_GROUP = 2'd0;
    localparam [1:0]  TYPE_ALL = 2'd1;
    localparam [1:0]  TYPE_BASE = 2'd2;
    localparam [31:0] ID_VALUE = 32'hec3a0001;

    reg  [12:0] table_base;
    reg         done;

    wire        ack_seen;
    wire        busy_seen;
    wire        busy;
    wire        sample;
    wire        complete;
    wire        is_id;
    wire        is_base;
    wire        is_invalidate;
    wire        is_status;
    wire        error;
    wire [31:0] read_data;
    wire        write;

    // Core acknowledge and busy. Busy resets to 1, so that no command starts
    // after an APB reset before the core's true busy level has crossed.
    ecmp_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (command_ack),
        .sync_out (ack_seen)
    );

    ecmp_sync2 #(
        .RESET_VALUE (1'b1)
    ) u_busy_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (command_busy),
        .sync_out (busy_seen)
    );

    assign busy = command_request | ack_seen | busy_seen;

    // Address decode and response
    assign sample = apb_psel & !(apb_penable & apb_pready);
    assign complete = apb_psel & apb_penable & apb_pready;

    assign is_id = apb_paddr == 12'h000;
    assign is_base = apb_paddr == 12'h004;
    assign is_invalidate = apb_paddr == 12'h008;
    assign is_status = apb_paddr == 12'h00c;

    assign error = !(is_id | is_base | is_invalidate | is_status) |
                   (apb_pwrite & (is_id | is_status | busy)) |
                   (!apb_pwrite & is_invalidate);

    assign read_data = is_id ? ID_VALUE :
                       is_base ? {19'd0, table_base} :
                       is_status ? {30'd0, done, busy} :
                       32'd0;

    always @(posedge pclk) begin
        if (!rst_n) begin
            apb_pready <= 1'b0;
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= 1'b1;
            if (sample) begin
                apb_prdata <= apb_pwrite ? 32'd0 : read_data;
                apb_pslverr <= error;
            end
        end
    end

    // Register writes and command request
    assign write = complete & apb_pwrite & !apb_pslverr;

    always @(posedge pclk) begin
        if (!rst_n) begin
            table_base <= 13'd0;
            done <= 1'b0;
            command_request <= 1'b0;
            command_type <= TYPE_GROUP;
            command_data <= 16'd0;
        end else if (write) begin
            command_request <= 1'b1;
            done <= 1'b0;
            if (is_base) begin
                table_base <= apb_pwdata[12:0];
                command_type <= TYPE_BASE;
                command_data <= {3'd0, apb_pwdata[12:0]};
            end else begin
                command_type <= apb_pwdata[31] ? TYPE_ALL : TYPE_GROUP;
                command_data <= apb_pwdata[15:0];
            end
        end else if (command_request & ack_seen) begin
            command_request <= 1'b0;
            done <= 1'b1;
        end
    end

    // The checks start after three cycles of reset, since the state before a
    // reset is unknown and a short low can come out of random start values
    // after the two stages of its synchronizer.
    reg [1:0] reset_cycles = 2'd0;
    reg       checks_on = 1'b0;
    always @(posedge pclk) begin
        if (rst_n) begin
            reset_cycles <= 2'd0;
        end else if (reset_cycles == 2'd2) begin
            checks_on <= 1'b1;
        end else begin
            reset_cycles <= reset_cycles + 2'd1;
        end
    end

    // The write is judged at its setup edge, and busy can rise before its
    // access edge (a core reset), so the check follows the setup edge.
    assert property (@(posedge pclk) disable iff (!rst_n || !checks_on) (sample && apb_pwrite && busy) |=> !write);

endmodule
