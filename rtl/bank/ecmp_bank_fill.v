// Fill buffer and fill sequence. A response is dropped if its entry is not
// waiting, and discarded for a new read if the entry is marked for refetch.
// Otherwise the tags of its set are read, the slice is installed in the
// chosen way, and the waiters are answered one per cycle.
module ecmp_bank_fill (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         fill_valid,
    input  wire [5:0]   fill_entry,
    input  wire         fill_error,
    input  wire [127:0] fill_data,
    output reg          fill_credit,

    input  wire         command_active,

    output wire [5:0]   pmt_entry,
    input  wire         entry_issued,
    input  wire         entry_refetch,
    input  wire [22:0]  entry_key,
    input  wire [6:0]   entry_head,
    input  wire [6:0]   entry_tail,
    output wire         discard,
    output wire         install,
    output wire         retire,

    output reg  [6:0]   walk_slot,
    input  wire [2:0]   walk_offset,
    input  wire [6:0]   walk_next,

    output wire         busy,
    output wire         memory_select,
    output wire         preread,
    output wire         install_write,
    output reg  [7:0]   install_set,
    output reg  [22:0]  install_key,
    output wire [127:0] install_data,

    output wire         answer_write,
    output reg  [6:0]   answer_slot,
    output wire [1:0]   answer_status,
    output wire [15:0]  answer_member
);

    reg          buffer_valid;
    reg  [5:0]   buffer_entry;
    reg          buffer_error;
    reg  [127:0] buffer_data;
    reg  [5:0]   sequence_entry;
    reg          preread_q;
    reg          install_q;
    reg          walk_q;
    reg          answer_q;
    reg  [6:0]   last_slot;
    reg  [2:0]   answer_offset;
    reg          answer_last;
    reg          drain_error;
    reg  [127:0] drain_slice;

    wire         buffer_clk;
    wire         drain_clk;
    wire         decide;
    wire         drop;
    wire         start;
    wire         walk_last;
    wire [15:0]  member;

    // fill buffer
    ecmp_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (fill_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        if (!rst_n) begin
            buffer_entry <= 6'd0;
            buffer_error <= 1'b0;
            buffer_data <= 128'd0;
        end else begin
            buffer_entry <= fill_entry;
            buffer_error <= fill_error;
            buffer_data <= fill_data;
        end
    end

    // decision, held while a command runs
    assign busy = preread_q || install_q || walk_q || answer_q;
    assign decide = buffer_valid && !busy && !command_active;
    assign drop = decide && !entry_issued;
    assign discard = decide && entry_issued && entry_refetch;
    assign start = decide && entry_issued && !entry_refetch;
    assign pmt_entry = busy ? sequence_entry : buffer_entry;

    // sequence: preread, install, then the list walk and the answers. Stage 1
    // takes no request from the preread to the last answer, and the first
    // answer comes two cycles after the install, behind the last stage 3 write.
    assign memory_select = preread_q || install_q;
    assign preread = preread_q;
    assign install = install_q;
    assign install_write = install_q && !buffer_error;
    assign install_data = buffer_data;
    assign walk_last = (walk_slot == last_slot);
    assign retire = answer_q && answer_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
            fill_credit <= 1'b0;
            sequence_entry <= 6'd0;
            install_key <= 23'd0;
            install_set <= 8'd0;
            preread_q <= 1'b0;
            install_q <= 1'b0;
            walk_q <= 1'b0;
            answer_q <= 1'b0;
            walk_slot <= 7'd0;
            last_slot <= 7'd0;
            answer_slot <= 7'd0;
            answer_offset <= 3'd0;
            answer_last <= 1'b0;
            drain_error <= 1'b0;
        end else begin
            if (fill_valid) begin
                buffer_valid <= 1'b1;
            end else if (drop || discard || install_q) begin
                buffer_valid <= 1'b0;
            end
            fill_credit <= drop || discard || install_q;

            if (start) begin
                sequence_entry <= buffer_entry;
                install_key <= entry_key;
                install_set <= entry_key[22:15] ^ entry_key[14:7] ^ {entry_key[6:3], 4'b0000};
            end

            preread_q <= start;
            install_q <= preread_q;
            walk_q <= install_q || (walk_q && !walk_last);
            answer_q <= walk_q;

            // list walk
            if (install_q) begin
                drain_error <= buffer_error;
                walk_slot <= entry_head;
                last_slot <= entry_tail;
            end else if (walk_q) begin
                walk_slot <= walk_next;
            end

            // answer
            if (walk_q) begin
                answer_slot <= walk_slot;
                answer_offset <= walk_offset;
                answer_last <= walk_last;
            end
        end
    end

    // drain slice
    ecmp_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (install_q || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (drain_clk)
    );

    always @(posedge drain_clk) begin
        if (!rst_n) begin
            drain_slice <= 128'd0;
        end else begin
            drain_slice <= buffer_data;
        end
    end

    assign member = drain_slice[{answer_offset, 4'b0000} +: 16];
    assign answer_write = answer_q;
    assign answer_status = drain_error ? 2'd2 : 2'd0;
    assign answer_member = drain_error ? 16'd0 : member;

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

    // the top sends a fill only with a credit
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) fill_valid |-> !buffer_valid);

endmodule
