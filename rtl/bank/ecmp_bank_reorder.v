// Reorder queue of 128 slots. A slot is taken in stage 1, where the request
// tag goes into the tag memory, and the result memory is written by stage 3
// or by the drain. The head leaves when it is done and a result credit is
// held, and a result for the head slot goes straight to the output.
module ecmp_bank_reorder (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        allocate,
    input  wire [15:0] allocate_tag,
    output reg  [6:0]  tail,
    output wire        room,

    input  wire        result_write,
    input  wire [6:0]  result_slot,
    input  wire [1:0]  result_status,
    input  wire [15:0] result_member,

    output wire        tag_write,
    output wire [6:0]  tag_write_address,
    output wire [63:0] tag_write_data,
    output wire [6:0]  read_address,
    input  wire [63:0] tag_read_data,
    output wire        store_write,
    output wire [6:0]  store_write_address,
    output wire [63:0] store_write_data,
    input  wire [63:0] store_read_data,

    output reg         res_valid,
    output reg  [33:0] res_data,
    input  wire        res_credit
);

    reg  [6:0]   head;
    reg  [6:0]   head_next;
    reg  [7:0]   used;
    reg  [127:0] done;
    reg          read_fresh;
    reg  [3:0]   credits;

    wire         credit_ok;
    wire         head_write;
    wire         send_stored;
    wire         send_bypass;
    wire         send;
    wire [127:0] done_set;
    wire [127:0] done_clear;

    // slot allocation
    assign room = !used[7];
    assign tag_write = allocate;
    assign tag_write_address = tail;
    assign tag_write_data = {48'd0, allocate_tag};

    // head, read from both memories every cycle
    assign credit_ok = (credits != 4'd0);
    assign head_write = result_write && (result_slot == head) && !read_fresh;
    assign send_stored = read_fresh && credit_ok;
    assign send_bypass = head_write && credit_ok;
    assign send = send_stored || send_bypass;
    assign read_address = send ? head_next : head;

    // result store
    assign store_write = result_write && !send_bypass;
    assign store_write_address = result_slot;
    assign store_write_data = {46'd0, result_status, result_member};

    assign done_set = store_write ? (128'd1 << result_slot) : 128'd0;
    assign done_clear = send ? (128'd1 << head) : 128'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 7'd0;
            head <= 7'd0;
            head_next <= 7'd1;
            used <= 8'd0;
            done <= 128'd0;
            read_fresh <= 1'b0;
            credits <= 4'd8;
        end else begin
            if (allocate) begin
                tail <= tail + 7'd1;
            end
            // a read on the edge that writes the same slot returns old data, so
            // the read counts only if the done bit was set before that edge
            if (send) begin
                head <= head_next;
                head_next <= head_next + 7'd1;
                read_fresh <= done[head_next];
            end else begin
                read_fresh <= done[head];
            end
            used <= used + {7'd0, allocate} - {7'd0, send};
            done <= (done | done_set) & ~done_clear;
            credits <= credits + {3'd0, res_credit} - {3'd0, send};
        end
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data <= 34'd0;
        end else begin
            res_valid <= send;
            if (send_bypass) begin
                res_data <= {result_status, tag_read_data[15:0], result_member};
            end else if (send_stored) begin
                res_data <= {store_read_data[17:16], tag_read_data[15:0], store_read_data[15:0]};
            end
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

    // checks
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) credits <= 4'd8);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(res_credit && credits == 4'd8 && !send));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) send |-> credits != 4'd0);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) allocate |-> room);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) result_write |-> !done[result_slot]);

endmodule
