// Bank input queue of eight entries: a head register and seven stored
// entries behind it, each under its own clock gate. The head register feeds
// stage 1 from flip-flops, with the set index formed on entry, and a credit
// goes back to the top for every request that leaves it.
module ecmp_bank_input_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        req_valid,
    input  wire [15:0] req_group,
    input  wire [6:0]  req_slice,
    input  wire [2:0]  req_offset,
    input  wire [15:0] req_tag,
    input  wire        req_bad,
    output reg         req_credit,

    input  wire        pop,
    output wire        head_valid,
    output wire [22:0] head_key,
    output wire [7:0]  head_set,
    output wire [2:0]  head_offset,
    output wire [15:0] head_tag,
    output wire        head_bad
);

    localparam WIDTH = 51;
    localparam DEPTH = 7;
    localparam [2:0] LAST_INDEX = DEPTH - 1;

    reg  [2:0]       write_pointer;
    reg  [2:0]       read_pointer;
    reg  [2:0]       stored;
    reg              head_loaded;
    reg  [WIDTH-1:0] head_word;

    wire [7:0]       request_set;
    wire [WIDTH-1:0] request_word;
    wire [WIDTH-1:0] entry_word [0:7];
    wire             head_free;
    wire             take_stored;
    wire             take_request;
    wire             store_request;
    wire             load_head;
    wire             head_clk;
    wire [15:0]      head_group;
    wire [6:0]       head_slice;

    assign request_set = req_group[7:0] ^ req_group[15:8] ^ {req_slice[6:3], 4'b0000};
    assign request_word = {request_set, req_bad, req_tag, req_offset, req_slice, req_group};

    // where a request goes
    assign head_free = !head_loaded || pop;
    assign take_stored = head_free && (stored != 3'd0);
    assign take_request = head_free && (stored == 3'd0) && req_valid;
    assign store_request = req_valid && !take_request;
    assign load_head = take_stored || take_request;

    // stored entries
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [2:0] INDEX = i;
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;

            ecmp_clock_gate u_gate (
                .clk         (clk),
                .enable      ((store_request && write_pointer == INDEX) || !rst_n),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n) begin
                    entry <= {WIDTH{1'b0}};
                end else begin
                    entry <= request_word;
                end
            end

            assign entry_word[i] = entry;
        end
    endgenerate

    // the pointers never reach 7, the tied-off word keeps that read defined
    assign entry_word[7] = {WIDTH{1'b0}};

    // head register
    ecmp_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (load_head || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (!rst_n) begin
            head_word <= {WIDTH{1'b0}};
        end else if (stored != 3'd0) begin
            head_word <= entry_word[read_pointer];
        end else begin
            head_word <= request_word;
        end
    end

    assign {head_set, head_bad, head_tag, head_offset, head_slice, head_group} = head_word;
    assign head_valid = head_loaded;
    assign head_key = {head_group, head_slice};

    // pointers and credit
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            stored <= 3'd0;
            head_loaded <= 1'b0;
            req_credit <= 1'b0;
        end else begin
            if (store_request) begin
                write_pointer <= (write_pointer == LAST_INDEX) ? 3'd0 : write_pointer + 3'd1;
            end
            if (take_stored) begin
                read_pointer <= (read_pointer == LAST_INDEX) ? 3'd0 : read_pointer + 3'd1;
            end
            stored <= stored + {2'd0, store_request} - {2'd0, take_stored};
            if (load_head) begin
                head_loaded <= 1'b1;
            end else if (pop) begin
                head_loaded <= 1'b0;
            end
            req_credit <= pop;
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

    // the top sends only with a credit
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) req_valid |-> !(stored == 3'd7 && head_loaded));
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) pop |-> head_loaded);

endmodule
