// Bank partition of the resolver. A request waits in the input queue, looks
// its slice up in a two-way cache of 256 sets in three stages, and on a miss
// joins or allocates a pending-miss entry that reads the slice over AXI. A
// fill installs the slice and answers the waiters, and the reorder queue
// sends every result in arrival order.
module ecmp_bank #(
    parameter PMT_ENTRIES = 40
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         req_valid,
    input  wire [15:0]  req_group,
    input  wire [6:0]   req_slice,
    input  wire [2:0]   req_offset,
    input  wire [15:0]  req_tag,
    input  wire         req_bad,
    output wire         req_credit,

    output wire         res_valid,
    output wire [33:0]  res_data,
    input  wire         res_credit,

    output wire         miss_valid,
    output wire [22:0]  miss_key,
    output wire [5:0]   miss_entry,
    input  wire         miss_credit,

    input  wire         fill_valid,
    input  wire [5:0]   fill_entry,
    input  wire         fill_error,
    input  wire [127:0] fill_data,
    output wire         fill_credit,

    input  wire         inv_valid,
    input  wire         inv_all,
    input  wire [15:0]  inv_group,
    output wire         inv_done,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    reg          bank_rst_n;
    wire         test_enable;

    // input queue
    wire         head_valid;
    wire [22:0]  head_key;
    wire [7:0]   head_set;
    wire [2:0]   head_offset;
    wire [15:0]  head_tag;
    wire         head_bad;

    // lookup
    wire         pop;
    wire [22:0]  search_key;
    wire         s2_valid;
    wire         s2_pmt_valid;
    wire [22:0]  s2_key;
    wire [7:0]   s2_set;
    wire [6:0]   s2_slot;
    wire [2:0]   s2_offset;
    wire         s2_same_key;
    wire [1:0]   tag_match;
    wire         hit;
    wire         hit_way;
    wire         s3_write;
    wire [6:0]   s3_slot;
    wire [1:0]   s3_status;
    wire [15:0]  s3_member;

    // cache state
    wire [1:0]   set_valid;
    wire         fill_way;

    // pending-miss table
    wire         pmt_room;
    wire         append;
    wire [6:0]   append_tail;
    wire         entry_issued;
    wire         entry_refetch;
    wire [22:0]  entry_key;
    wire [6:0]   entry_head;
    wire [6:0]   entry_tail;

    // fill
    wire [5:0]   pmt_entry;
    wire         discard;
    wire         install;
    wire         retire;
    wire [6:0]   walk_slot;
    wire [2:0]   walk_offset;
    wire [6:0]   walk_next;
    wire         fill_busy;
    wire         memory_select;
    wire         preread;
    wire         install_write;
    wire [7:0]   install_set;
    wire [22:0]  install_key;
    wire [127:0] install_data;
    wire         answer_write;
    wire [6:0]   answer_slot;
    wire [1:0]   answer_status;
    wire [15:0]  answer_member;

    // command
    wire         command_active;
    wire         command_all;
    wire [15:0]  command_group;
    wire         command_flag;
    wire         clear_all;
    wire         walk_read;
    wire [7:0]   walk_address;
    wire         walk_check;
    wire [7:0]   walk_set;

    // reorder queue
    wire [6:0]   reorder_tail;
    wire         reorder_room;
    wire         result_write;
    wire [6:0]   result_slot;
    wire [1:0]   result_status;
    wire [15:0]  result_member;
    wire         reorder_tag_write;
    wire [6:0]   reorder_tag_address;
    wire [63:0]  reorder_tag_data;
    wire [6:0]   reorder_read_address;
    wire [63:0]  reorder_tag_read;
    wire         reorder_store_write;
    wire [6:0]   reorder_store_address;
    wire [63:0]  reorder_store_data;
    wire [63:0]  reorder_store_read;

    // cache memories
    wire [7:0]   memory_address;
    wire [1:0]   way_write;
    wire [1:0]   tag_enable;
    wire [1:0]   slice_enable;
    wire [31:0]  tag_data0;
    wire [31:0]  tag_data1;
    wire [127:0] slice_data0;
    wire [127:0] slice_data1;

    // reset and test
    always @(posedge clk) begin
        bank_rst_n <= rst_n;
    end

    assign test_enable = scan_en || test_mode;
    assign scan_out = 2'b00;

    ecmp_bank_input_queue u_input_queue (
        .clk         (clk),
        .rst_n       (bank_rst_n),
        .test_enable (test_enable),
        .req_valid   (req_valid),
        .req_group   (req_group),
        .req_slice   (req_slice),
        .req_offset  (req_offset),
        .req_tag     (req_tag),
        .req_bad     (req_bad),
        .req_credit  (req_credit),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_key    (head_key),
        .head_set    (head_set),
        .head_offset (head_offset),
        .head_tag    (head_tag),
        .head_bad    (head_bad)
    );

    ecmp_bank_lookup u_lookup (
        .clk            (clk),
        .rst_n          (bank_rst_n),
        .head_valid     (head_valid),
        .head_key       (head_key),
        .head_set       (head_set),
        .head_offset    (head_offset),
        .head_bad       (head_bad),
        .head_set_valid (set_valid),
        .reorder_tail   (reorder_tail),
        .fill_busy      (fill_busy),
        .reorder_room   (reorder_room),
        .pmt_room       (pmt_room),
        .command_active (command_active),
        .command_group  (command_group),
        .pop            (pop),
        .search_key     (search_key),
        .tag_data0      (tag_data0),
        .tag_data1      (tag_data1),
        .slice_data0    (slice_data0),
        .slice_data1    (slice_data1),
        .s2_valid       (s2_valid),
        .s2_pmt_valid   (s2_pmt_valid),
        .s2_key         (s2_key),
        .s2_set         (s2_set),
        .s2_slot        (s2_slot),
        .s2_offset      (s2_offset),
        .s2_same_key    (s2_same_key),
        .tag_match      (tag_match),
        .hit            (hit),
        .hit_way        (hit_way),
        .s3_write       (s3_write),
        .s3_slot        (s3_slot),
        .s3_status      (s3_status),
        .s3_member      (s3_member)
    );

    ecmp_bank_cache_state u_cache_state (
        .clk            (clk),
        .rst_n          (bank_rst_n),
        .head_set       (head_set),
        .read_valid     (set_valid),
        .fill_select    (memory_select),
        .fill_choose    (preread),
        .fill_set       (install_set),
        .fill_write     (install_write),
        .fill_way       (fill_way),
        .hit            (hit),
        .hit_way        (hit_way),
        .hit_set        (s2_set),
        .walk_check     (walk_check),
        .walk_set       (walk_set),
        .walk_match     (tag_match),
        .clear_all      (clear_all)
    );

    ecmp_bank_pmt #(
        .PMT_ENTRIES (PMT_ENTRIES)
    ) u_pmt (
        .clk               (clk),
        .rst_n             (bank_rst_n),
        .test_enable       (test_enable),
        .search_key        (search_key),
        .search_group_only (command_active),
        .pmt_room          (pmt_room),
        .s2_pmt_valid      (s2_pmt_valid),
        .s2_key            (s2_key),
        .s2_slot           (s2_slot),
        .s2_same_key       (s2_same_key),
        .hit               (hit),
        .append            (append),
        .append_tail       (append_tail),
        .miss_valid        (miss_valid),
        .miss_key          (miss_key),
        .miss_entry        (miss_entry),
        .miss_credit       (miss_credit),
        .fill_entry        (pmt_entry),
        .fill_issued       (entry_issued),
        .fill_refetch      (entry_refetch),
        .fill_key          (entry_key),
        .fill_head         (entry_head),
        .fill_tail         (entry_tail),
        .fill_discard      (discard),
        .fill_install      (install),
        .fill_retire       (retire),
        .command_flag      (command_flag),
        .command_all       (command_all)
    );

    ecmp_bank_waiters u_waiters (
        .clk          (clk),
        .rst_n        (bank_rst_n),
        .offset_write (s2_pmt_valid),
        .offset_slot  (s2_slot),
        .offset_value (s2_offset),
        .link_write   (append),
        .link_slot    (append_tail),
        .link_value   (s2_slot),
        .read_slot    (walk_slot),
        .read_offset  (walk_offset),
        .read_next    (walk_next)
    );

    ecmp_bank_fill u_fill (
        .clk            (clk),
        .rst_n          (bank_rst_n),
        .test_enable    (test_enable),
        .fill_valid     (fill_valid),
        .fill_entry     (fill_entry),
        .fill_error     (fill_error),
        .fill_data      (fill_data),
        .fill_credit    (fill_credit),
        .command_active (command_active),
        .pmt_entry      (pmt_entry),
        .entry_issued   (entry_issued),
        .entry_refetch  (entry_refetch),
        .entry_key      (entry_key),
        .entry_head     (entry_head),
        .entry_tail     (entry_tail),
        .discard        (discard),
        .install        (install),
        .retire         (retire),
        .walk_slot      (walk_slot),
        .walk_offset    (walk_offset),
        .walk_next      (walk_next),
        .busy           (fill_busy),
        .memory_select  (memory_select),
        .preread        (preread),
        .install_write  (install_write),
        .install_set    (install_set),
        .install_key    (install_key),
        .install_data   (install_data),
        .answer_write   (answer_write),
        .answer_slot    (answer_slot),
        .answer_status  (answer_status),
        .answer_member  (answer_member)
    );

    ecmp_bank_command u_command (
        .clk            (clk),
        .rst_n          (bank_rst_n),
        .inv_valid      (inv_valid),
        .inv_all        (inv_all),
        .inv_group      (inv_group),
        .inv_done       (inv_done),
        .pipeline_empty (!s2_valid && !s3_write && !fill_busy),
        .active         (command_active),
        .all            (command_all),
        .group          (command_group),
        .flag           (command_flag),
        .clear_all      (clear_all),
        .walk_read      (walk_read),
        .walk_address   (walk_address),
        .walk_check     (walk_check),
        .walk_set       (walk_set)
    );

    // result write port, stage 3 or the drain
    assign result_write = s3_write || answer_write;
    assign result_slot = answer_write ? answer_slot : s3_slot;
    assign result_status = answer_write ? answer_status : s3_status;
    assign result_member = answer_write ? answer_member : s3_member;

    ecmp_bank_reorder u_reorder (
        .clk                 (clk),
        .rst_n               (bank_rst_n),
        .allocate            (pop),
        .allocate_tag        (head_tag),
        .tail                (reorder_tail),
        .room                (reorder_room),
        .result_write        (result_write),
        .result_slot         (result_slot),
        .result_status       (result_status),
        .result_member       (result_member),
        .tag_write           (reorder_tag_write),
        .tag_write_address   (reorder_tag_address),
        .tag_write_data      (reorder_tag_data),
        .read_address        (reorder_read_address),
        .tag_read_data       (reorder_tag_read),
        .store_write         (reorder_store_write),
        .store_write_address (reorder_store_address),
        .store_write_data    (reorder_store_data),
        .store_read_data     (reorder_store_read),
        .res_valid           (res_valid),
        .res_data            (res_data),
        .res_credit          (res_credit)
    );

    // cache memories
    assign memory_address = walk_read ? walk_address : (memory_select ? install_set : head_set);
    assign way_write = install_write ? {fill_way, !fill_way} : 2'b00;
    assign tag_enable = {2{pop || preread || walk_read}} | way_write;
    assign slice_enable = {2{pop}} | way_write;

    ecmp_sram_256x32 u_tag_way0 (
        .clk        (clk),
        .enable     (tag_enable[0]),
        .write      (way_write[0]),
        .address    (memory_address),
        .write_data ({9'd0, install_key}),
        .read_data  (tag_data0)
    );

    ecmp_sram_256x32 u_tag_way1 (
        .clk        (clk),
        .enable     (tag_enable[1]),
        .write      (way_write[1]),
        .address    (memory_address),
        .write_data ({9'd0, install_key}),
        .read_data  (tag_data1)
    );

    ecmp_sram_256x128 u_slice_way0 (
        .clk        (clk),
        .enable     (slice_enable[0]),
        .write      (way_write[0]),
        .address    (memory_address),
        .write_data (install_data),
        .read_data  (slice_data0)
    );

    ecmp_sram_256x128 u_slice_way1 (
        .clk        (clk),
        .enable     (slice_enable[1]),
        .write      (way_write[1]),
        .address    (memory_address),
        .write_data (install_data),
        .read_data  (slice_data1)
    );

    // reorder memories
    ecmp_regfile_128x64 u_reorder_tag (
        .clk           (clk),
        .read_enable   (1'b1),
        .read_address  (reorder_read_address),
        .read_data     (reorder_tag_read),
        .write_enable  (reorder_tag_write),
        .write_address (reorder_tag_address),
        .write_data    (reorder_tag_data)
    );

    ecmp_regfile_128x64 u_reorder_result (
        .clk           (clk),
        .read_enable   (1'b1),
        .read_address  (reorder_read_address),
        .read_data     (reorder_store_read),
        .write_enable  (reorder_store_write),
        .write_address (reorder_store_address),
        .write_data    (reorder_store_data)
    );

    // The checks start after eight cycles of reset, since the state before a
    // reset is unknown and a short low can come out of random start values
    // after a reset that is still on its way down the pipeline.
    reg [2:0] reset_cycles = 3'd0;
    reg       checks_on = 1'b0;
    always @(posedge clk) begin
        if (bank_rst_n) begin
            reset_cycles <= 3'd0;
        end else if (reset_cycles == 3'd7) begin
            checks_on <= 1'b1;
        end else begin
            reset_cycles <= reset_cycles + 3'd1;
        end
    end

    // one result write per cycle, and a fill never installs a key cached in the other way
    assert property (@(posedge clk) disable iff (!bank_rst_n || !checks_on) !(s3_write && answer_write));
    assert property (@(posedge clk) disable iff (!bank_rst_n || !checks_on) install_write |-> !(set_valid[!fill_way] && (fill_way ? tag_data0[22:0] : tag_data1[22:0]) == install_key));

endmodule
