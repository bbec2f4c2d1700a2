// Pending-miss table. An entry holds a key whose slice is being read, its
// state and the head and tail of its waiter list. A stage 1 key is compared
// with every live entry, and in stage 2 a miss joins the matching entry or
// takes the lowest free one. Allocated entries send their read, lowest
// first, while a read credit is held.
module ecmp_bank_pmt #(
    parameter PMT_ENTRIES = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire [22:0] search_key,
    input  wire        search_group_only,
    output wire        pmt_room,

    input  wire        s2_pmt_valid,
    input  wire [22:0] s2_key,
    input  wire [6:0]  s2_slot,
    input  wire        s2_same_key,
    input  wire        hit,
    output wire        append,
    output wire [6:0]  append_tail,

    output reg         miss_valid,
    output reg  [22:0] miss_key,
    output reg  [5:0]  miss_entry,
    input  wire        miss_credit,

    input  wire [5:0]  fill_entry,
    output wire        fill_issued,
    output wire        fill_refetch,
    output wire [22:0] fill_key,
    output wire [6:0]  fill_head,
    output wire [6:0]  fill_tail,
    input  wire        fill_discard,
    input  wire        fill_install,
    input  wire        fill_retire,

    input  wire        command_flag,
    input  wire        command_all
);

    localparam N = PMT_ENTRIES;
    localparam [5:0] ENTRY_COUNT = PMT_ENTRIES[5:0];

    reg  [N-1:0] allocated;
    reg  [N-1:0] issued;
    reg  [N-1:0] filled;
    reg  [N-1:0] refetch;
    reg  [N-1:0] match;
    reg  [N-1:0] last_entry;
    reg          last_valid;
    reg  [5:0]   free_count;
    reg  [1:0]   miss_credits;

    wire [N-1:0] live;
    wire [N-1:0] free;
    wire [N-1:0] free_first;
    wire [N-1:0] key_match;
    wire [N-1:0] entry_select;
    wire [N-1:0] claim_select;
    wire [N-1:0] issue_first;
    wire [N-1:0] fill_select;
    wire         bypass;
    wire         matched;
    wire         claim;
    wire         allocate;
    wire         issue;

    wire [22:0]  entry_key [0:N-1];
    wire [6:0]   entry_head [0:N-1];
    wire [6:0]   entry_tail [0:N-1];

    reg  [6:0]   append_tail_or;
    reg  [22:0]  issue_key_or;
    reg  [5:0]   issue_index_or;
    reg  [22:0]  fill_key_or;
    reg  [6:0]   fill_head_or;
    reg  [6:0]   fill_tail_or;

    integer e;

    assign live = allocated | issued | filled;
    assign free = ~live;
    assign free_first = free & (~free + {{(N-1){1'b0}}, 1'b1});

    // stage 2 join or allocate. The entry taken by the request just ahead
    // came too late for the stage 1 compare, so a request with the same key
    // follows that request's entry instead.
    assign bypass = s2_same_key && last_valid;
    assign entry_select = bypass ? last_entry : match;
    assign matched = bypass || (match != {N{1'b0}});
    assign append = s2_pmt_valid && matched;
    assign claim = s2_pmt_valid && !matched;
    assign allocate = claim && !hit;
    assign claim_select = claim ? free_first : {N{1'b0}};

    // a request is taken only if stage 2 can still allocate after it
    assign pmt_room = claim ? (free_count > 6'd1) : (free_count != 6'd0);

    // read requests
    assign issue_first = allocated & (~allocated + {{(N-1){1'b0}}, 1'b1});
    assign issue = (allocated != {N{1'b0}}) && (miss_credits != 2'd0);

    // fill lookup
    genvar i;
    genvar j;
    generate
        for (i = 0; i < N; i = i + 1) begin : g_select
            localparam [5:0] INDEX = i;
            assign fill_select[i] = (fill_entry == INDEX);
        end
    endgenerate

    always @(*) begin
        append_tail_or = 7'd0;
        issue_key_or = 23'd0;
        issue_index_or = 6'd0;
        fill_key_or = 23'd0;
        fill_head_or = 7'd0;
        fill_tail_or = 7'd0;
        for (e = 0; e < N; e = e + 1) begin
            append_tail_or = append_tail_or | (entry_tail[e] & {7{entry_select[e]}});
            issue_key_or = issue_key_or | (entry_key[e] & {23{issue_first[e]}});
            issue_index_or = issue_index_or | (e[5:0] & {6{issue_first[e]}});
            fill_key_or = fill_key_or | (entry_key[e] & {23{fill_select[e]}});
            fill_head_or = fill_head_or | (entry_head[e] & {7{fill_select[e]}});
            fill_tail_or = fill_tail_or | (entry_tail[e] & {7{fill_select[e]}});
        end
    end

    assign append_tail = append_tail_or;
    assign fill_issued = (fill_select & issued) != {N{1'b0}};
    assign fill_refetch = (fill_select & refetch) != {N{1'b0}};
    assign fill_key = fill_key_or;
    assign fill_head = fill_head_or;
    assign fill_tail = fill_tail_or;

    // entries
    generate
        for (i = 0; i < N; i = i + 1) begin : g_entry
            wire       key_clk;
            reg [22:0] key;
            reg [6:0]  head;
            reg [6:0]  tail;

            ecmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (claim_select[i] || !rst_n),
                .test_enable (test_enable),
                .gated_clk   (key_clk)
            );

            // The free entry is loaded before the hit result is known, and it
            // stays free on a hit.
            always @(posedge key_clk) begin
                if (!rst_n) begin
                    key <= 23'd0;
                end else begin
                    key <= s2_key;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    head <= 7'd0;
                    tail <= 7'd0;
                end else begin
                    if (claim_select[i]) begin
                        head <= s2_slot;
                    end
                    if (claim_select[i] || (append && entry_select[i])) begin
                        tail <= s2_slot;
                    end
                end
            end

            assign key_match[i] = (key[22:7] == search_key[22:7]) && (search_group_only || key[6:0] == search_key[6:0]);
            assign entry_key[i] = key;
            assign entry_head[i] = head;
            assign entry_tail[i] = tail;
        end
    endgenerate

    // entry states
    always @(posedge clk) begin
        if (!rst_n) begin
            allocated <= {N{1'b0}};
            issued <= {N{1'b0}};
            filled <= {N{1'b0}};
            refetch <= {N{1'b0}};
            match <= {N{1'b0}};
            last_entry <= {N{1'b0}};
            last_valid <= 1'b0;
            free_count <= ENTRY_COUNT;
        end else begin
            for (e = 0; e < N; e = e + 1) begin
                if ((allocate && free_first[e]) || (fill_discard && fill_select[e])) begin
                    allocated[e] <= 1'b1;
                end else if (issue && issue_first[e]) begin
                    allocated[e] <= 1'b0;
                end

                if (issue && issue_first[e]) begin
                    issued[e] <= 1'b1;
                end else if ((fill_discard || fill_install) && fill_select[e]) begin
                    issued[e] <= 1'b0;
                end

                if (fill_install && fill_select[e]) begin
                    filled[e] <= 1'b1;
                end else if (fill_retire && fill_select[e]) begin
                    filled[e] <= 1'b0;
                end

                if (command_flag && issued[e] && (command_all || match[e])) begin
                    refetch[e] <= 1'b1;
                end else if (issue && issue_first[e]) begin
                    refetch[e] <= 1'b0;
                end
            end

            match <= live & key_match;
            last_entry <= matched ? entry_select : free_first;
            last_valid <= append || allocate;
            free_count <= free_count - {5'd0, allocate} + {5'd0, fill_retire};
        end
    end

    // read request port
    always @(posedge clk) begin
        if (!rst_n) begin
            miss_valid <= 1'b0;
            miss_key <= 23'd0;
            miss_entry <= 6'd0;
            miss_credits <= 2'd2;
        end else begin
            miss_valid <= issue;
            miss_key <= issue_key_or;
            miss_entry <= issue_index_or;
            miss_credits <= miss_credits + {1'b0, miss_credit} - {1'b0, issue};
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
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) allocate |-> free != {N{1'b0}});
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) append |-> !hit);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(miss_credit && miss_credits == 2'd2 && !issue));

    generate
        for (i = 0; i < N; i = i + 1) begin : g_unique
            for (j = i + 1; j < N; j = j + 1) begin : g_pair
                assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(live[i] && live[j] && entry_key[i] == entry_key[j]));
            end
        end
    endgenerate

endmodule
