// Top level of the resolver: request lanes, bucket stages, request queue
// and distributor, the eight bank partitions with their ports, the result
// merge, the AXI read master with fill routing, and the APB registers with
// the command handshake.
module ecmp_resolver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out,

    input  wire [2:0]   req_valid,
    input  wire [47:0]  req_group,
    input  wire [32:0]  req_size,
    input  wire [95:0]  req_hash,
    input  wire [47:0]  req_tag,
    output wire [2:0]   req_credit,

    output wire [2:0]   res_valid,
    output wire [101:0] res_data,
    input  wire [2:0]   res_ready,

    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [39:0]  m_axi_araddr,
    output wire [8:0]   m_axi_arid,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [127:0] m_axi_rdata,
    input  wire [8:0]   m_axi_rid,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr
);

    wire          core_rst_n;
    wire          apb_rst_n;
    wire          test_enable;
    wire          credit_enable;
    wire          unused_signals;

    // Lanes and queue
    wire [2:0]    lane_valid;
    wire [47:0]   lane_group;
    wire [32:0]   lane_size;
    wire [47:0]   lane_hash;
    wire [47:0]   lane_tag;
    wire [5:0]    released;
    wire [2:0]    bucket_valid;
    wire [128:0]  bucket_payload;
    wire [23:0]   bucket_bank;
    wire [2:0]    slot_valid;
    wire [128:0]  column_payload;
    wire [8:0]    slot_column;
    wire [5:0]    slot_lane;
    wire [23:0]   slot_bank;
    wire [2:0]    advance;

    // Request buses, one copy for each row, and their relays to the far ports
    wire [128:0]  upper_payload;
    wire [128:0]  lower_payload;
    wire [23:0]   request_column;
    wire [7:0]    request_valid;
    wire [136:0]  upper_relay;
    wire [140:0]  lower_relay;

    // Bank partitions
    wire [7:0]    bank_rst_n;
    wire [7:0]    bank_req_valid;
    wire [127:0]  bank_req_group;
    wire [55:0]   bank_req_slice;
    wire [23:0]   bank_req_offset;
    wire [127:0]  bank_req_tag;
    wire [7:0]    bank_req_bad;
    wire [7:0]    bank_req_credit;
    wire [7:0]    bank_res_valid;
    wire [271:0]  bank_res_data;
    wire [7:0]    bank_res_credit;
    wire [7:0]    bank_miss_valid;
    wire [183:0]  bank_miss_key;
    wire [47:0]   bank_miss_entry;
    wire [7:0]    bank_miss_credit;
    wire [7:0]    bank_fill_valid;
    wire [47:0]   bank_fill_entry;
    wire [7:0]    bank_fill_error;
    wire [1023:0] bank_fill_data;
    wire [7:0]    bank_fill_credit;
    wire [7:0]    bank_inv_valid;
    wire [7:0]    bank_inv_all;
    wire [127:0]  bank_inv_group;
    wire [7:0]    bank_inv_done;

    // Hub side of the bank ports
    wire [7:0]    port_req_credit;
    wire [7:0]    port_res_valid;
    wire [271:0]  port_res_data;
    wire [7:0]    port_res_credit;
    wire [7:0]    port_fill_credit;
    wire [7:0]    port_inv_done;

    // Fill bus and command, broadcast from the hub to ports 0, 1 and 4, and
    // from ports 1 and 4 on to the far ports of their rows
    wire          fill_valid;
    wire [2:0]    fill_bank;
    wire [5:0]    fill_entry;
    wire          fill_error;
    wire [127:0]  fill_data;
    wire          inv_valid;
    wire          inv_all;
    wire [15:0]   inv_group;
    wire [156:0]  broadcast;
    wire [156:0]  upper_broadcast;
    wire [156:0]  lower_broadcast;

    // Read request chains, one stage per bank
    wire [7:0]    chain_valid;
    wire [255:0]  chain_data;
    wire [7:0]    chain_ready;
    wire [7:0]    chain_in_ready;

    // Commands
    wire          command_request;
    wire [1:0]    command_type;
    wire [15:0]   command_data;
    wire          command_ack;
    wire          command_busy;
    wire [12:0]   table_base;

    // Far banks. Their ports take a spine stage and the buses relayed by
    // ports 1 and 4, as wired below, and the merge holds the other banks'
    // results to match.
    localparam [7:0] SPINE_BANKS = 8'b1110_1100;

    genvar i;

    // Resets and test
    ecmp_reset_sync u_core_reset (
        .clk        (clk),
        .rst_pin_n  (rst_n),
        .rst_sync_n (core_rst_n)
    );

    ecmp_reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_pin_n  (presetn),
        .rst_sync_n (apb_rst_n)
    );

    assign test_enable = scan_en | test_mode;
    assign scan_out[19:16] = 4'd0;

    // Hash bits [15:0], rlast, the top's own scan inputs and the ready of
    // the first stage of each chain are not used
    assign unused_signals = &{1'b0, req_hash[15:0], req_hash[47:32], req_hash[79:64], m_axi_rlast, scan_in[19:16],
                             chain_in_ready[3], chain_in_ready[7]};

    // Request lanes and bucket stages
    ecmp_start_timer u_start_timer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .credit_enable (credit_enable)
    );

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_lane
            ecmp_lane_input u_input (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .credit_enable (credit_enable),
                .released      (released[2*i +: 2]),
                .req_valid     (req_valid[i]),
                .req_group     (req_group[16*i +: 16]),
                .req_size      (req_size[11*i +: 11]),
                .req_hash_high (req_hash[32*i+16 +: 16]),
                .req_tag       (req_tag[16*i +: 16]),
                .req_credit    (req_credit[i]),
                .lane_valid    (lane_valid[i]),
                .lane_group    (lane_group[16*i +: 16]),
                .lane_size     (lane_size[11*i +: 11]),
                .lane_hash     (lane_hash[16*i +: 16]),
                .lane_tag      (lane_tag[16*i +: 16])
            );

            ecmp_bucket u_bucket (
                .clk         (clk),
                .rst_n       (core_rst_n),
                .in_valid    (lane_valid[i]),
                .in_group    (lane_group[16*i +: 16]),
                .in_size     (lane_size[11*i +: 11]),
                .in_hash     (lane_hash[16*i +: 16]),
                .in_tag      (lane_tag[16*i +: 16]),
                .out_valid   (bucket_valid[i]),
                .out_payload (bucket_payload[43*i +: 43]),
                .out_bank    (bucket_bank[8*i +: 8])
            );
        end
    endgenerate

    // Request queue and distributor
    ecmp_request_queue u_request_queue (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (test_enable),
        .in_valid       (bucket_valid),
        .in_payload     (bucket_payload),
        .in_bank        (bucket_bank),
        .advance        (advance),
        .slot_valid     (slot_valid),
        .column_payload (column_payload),
        .slot_column    (slot_column),
        .slot_lane      (slot_lane),
        .slot_bank      (slot_bank)
    );

    ecmp_distributor u_distributor (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .slot_valid      (slot_valid),
        .column_payload  (column_payload),
        .slot_column     (slot_column),
        .slot_lane       (slot_lane),
        .slot_bank       (slot_bank),
        .advance         (advance),
        .bank_credit     (port_req_credit),
        .upper_payload   (upper_payload),
        .lower_payload   (lower_payload),
        .request_column  (request_column),
        .request_valid   (request_valid),
        .released        (released)
    );

    // Bank ports. Banks 2, 3 and 5 to 7 are too far for one register hop to
    // the hub. Their ports take the request buses and the broadcast word from
    // the copies registered in ports 1 and 4, and their results and credits
    // pass a spine stage. Read request chain 0 runs from bank 3 down to bank 0
    // and chain 1 from bank 7 down to bank 4, each into the read master.

    assign broadcast = {inv_valid, inv_all, inv_group, fill_valid, fill_bank, fill_error, fill_entry, fill_data};

    ecmp_bank_port #(
        .BANK  (0),
        .SPINE (SPINE_BANKS[0]),
        .RELAY (0)
    ) u_port0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bank_rst_n       (bank_rst_n[0]),
        .bus_payload      (upper_payload),
        .bus_column       (request_column[2:0]),
        .bus_valid        (request_valid[0]),
        .relay_in         (1'b0),
        .relay_out        (),
        .bank_req_valid   (bank_req_valid[0]),
        .bank_req_group   (bank_req_group[15:0]),
        .bank_req_slice   (bank_req_slice[6:0]),
        .bank_req_offset  (bank_req_offset[2:0]),
        .bank_req_tag     (bank_req_tag[15:0]),
        .bank_req_bad     (bank_req_bad[0]),
        .bank_req_credit  (bank_req_credit[0]),
        .req_credit       (port_req_credit[0]),
        .bank_res_valid   (bank_res_valid[0]),
        .bank_res_data    (bank_res_data[33:0]),
        .bank_res_credit  (bank_res_credit[0]),
        .res_valid        (port_res_valid[0]),
        .res_data         (port_res_data[33:0]),
        .res_credit       (port_res_credit[0]),
        .broadcast_in     (broadcast),
        .broadcast_out    (),
        .bank_fill_valid  (bank_fill_valid[0]),
        .bank_fill_entry  (bank_fill_entry[5:0]),
        .bank_fill_error  (bank_fill_error[0]),
        .bank_fill_data   (bank_fill_data[127:0]),
        .bank_fill_credit (bank_fill_credit[0]),
        .fill_credit      (port_fill_credit[0]),
        .bank_inv_valid   (bank_inv_valid[0]),
        .bank_inv_all     (bank_inv_all[0]),
        .bank_inv_group   (bank_inv_group[15:0]),
        .bank_inv_done    (bank_inv_done[0]),
        .inv_done         (port_inv_done[0]),
        .miss_valid       (bank_miss_valid[0]),
        .miss_key         (bank_miss_key[22:0]),
        .miss_entry       (bank_miss_entry[5:0]),
        .miss_credit      (bank_miss_credit[0]),
        .chain_in_valid   (chain_valid[1]),
        .chain_in_data    (chain_data[63:32]),
        .chain_in_ready   (chain_in_ready[0]),
        .chain_out_valid  (chain_valid[0]),
        .chain_out_data   (chain_data[31:0]),
        .chain_out_ready  (chain_ready[0])
    );

    ecmp_bank_port #(
        .BANK  (1),
        .SPINE (SPINE_BANKS[1]),
        .RELAY (2)
    ) u_port1 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bank_rst_n       (bank_rst_n[1]),
        .bus_payload      (upper_payload),
        .bus_column       (request_column[5:3]),
        .bus_valid        (request_valid[1]),
        .relay_in         ({request_valid[3:2], request_column[11:6], upper_payload}),
        .relay_out        (upper_relay),
        .bank_req_valid   (bank_req_valid[1]),
        .bank_req_group   (bank_req_group[31:16]),
        .bank_req_slice   (bank_req_slice[13:7]),
        .bank_req_offset  (bank_req_offset[5:3]),
        .bank_req_tag     (bank_req_tag[31:16]),
        .bank_req_bad     (bank_req_bad[1]),
        .bank_req_credit  (bank_req_credit[1]),
        .req_credit       (port_req_credit[1]),
        .bank_res_valid   (bank_res_valid[1]),
        .bank_res_data    (bank_res_data[67:34]),
        .bank_res_credit  (bank_res_credit[1]),
        .res_valid        (port_res_valid[1]),
        .res_data         (port_res_data[67:34]),
        .res_credit       (port_res_credit[1]),
        .broadcast_in     (broadcast),
        .broadcast_out    (upper_broadcast),
        .bank_fill_valid  (bank_fill_valid[1]),
        .bank_fill_entry  (bank_fill_entry[11:6]),
        .bank_fill_error  (bank_fill_error[1]),
        .bank_fill_data   (bank_fill_data[255:128]),
        .bank_fill_credit (bank_fill_credit[1]),
        .fill_credit      (port_fill_credit[1]),
        .bank_inv_valid   (bank_inv_valid[1]),
        .bank_inv_all     (bank_inv_all[1]),
        .bank_inv_group   (bank_inv_group[31:16]),
        .bank_inv_done    (bank_inv_done[1]),
        .inv_done         (port_inv_done[1]),
        .miss_valid       (bank_miss_valid[1]),
        .miss_key         (bank_miss_key[45:23]),
        .miss_entry       (bank_miss_entry[11:6]),
        .miss_credit      (bank_miss_credit[1]),
        .chain_in_valid   (chain_valid[2]),
        .chain_in_data    (chain_data[95:64]),
        .chain_in_ready   (chain_in_ready[1]),
        .chain_out_valid  (chain_valid[1]),
        .chain_out_data   (chain_data[63:32]),
        .chain_out_ready  (chain_ready[1])
    );

    ecmp_bank_port #(
        .BANK  (2),
        .SPINE (SPINE_BANKS[2]),
        .RELAY (0)
    ) u_port2 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bank_rst_n       (bank_rst_n[2]),
        .bus_payload      (upper_relay[128:0]),
        .bus_column       (upper_relay[131:129]),
        .bus_valid        (upper_relay[135]),
        .relay_in         (1'b0),
        .relay_out        (),
        .bank_req_valid   (bank_req_valid[2]),
        .bank_req_group   (bank_req_group[47:32]),
        .bank_req_slice   (bank_req_slice[20:14]),
        .bank_req_offset  (bank_req_offset[8:6]),
        .bank_req_tag     (bank_req_tag[47:32]),
        .bank_req_bad     (bank_req_bad[2]),
        .bank_req_credit  (bank_req_credit[2]),
        .req_credit       (port_req_credit[2]),
        .bank_res_valid   (bank_res_valid[2]),
        .bank_res_data    (bank_res_data[101:68]),
        .bank_res_credit  (bank_res_credit[2]),
        .res_valid        (port_res_valid[2]),
        .res_data         (port_res_data[101:68]),
        .res_credit       (port_res_credit[2]),
        .broadcast_in     (upper_broadcast),
        .broadcast_out    (),
        .bank_fill_valid  (bank_fill_valid[2]),
        .bank_fill_entry  (bank_fill_entry[17:12]),
        .bank_fill_error  (bank_fill_error[2]),
        .bank_fill_data   (bank_fill_data[383:256]),
        .bank_fill_credit (bank_fill_credit[2]),
        .fill_credit      (port_fill_credit[2]),
        .bank_inv_valid   (bank_inv_valid[2]),
        .bank_inv_all     (bank_inv_all[2]),
        .bank_inv_group   (bank_inv_group[47:32]),
        .bank_inv_done    (bank_inv_done[2]),
        .inv_done         (port_inv_done[2]),
        .miss_valid       (bank_miss_valid[2]),
        .miss_key         (bank_miss_key[68:46]),
        .miss_entry       (bank_miss_entry[17:12]),
        .miss_credit      (bank_miss_credit[2]),
        .chain_in_valid   (chain_valid[3]),
        .chain_in_data    (chain_data[127:96]),
        .chain_in_ready   (chain_in_ready[2]),
        .chain_out_valid  (chain_valid[2]),
        .chain_out_data   (chain_data[95:64]),
        .chain_out_ready  (chain_ready[2])
    );

    ecmp_bank_port #(
        .BANK  (3),
        .SPINE (SPINE_BANKS[3]),
        .RELAY (0)
    ) u_port3 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bank_rst_n       (bank_rst_n[3]),
        .bus_payload      (upper_relay[128:0]),
        .bus_column       (upper_relay[134:132]),
        .bus_valid        (upper_relay[136]),
        .relay_in         (1'b0),
        .relay_out        (),
        .bank_req_valid   (bank_req_valid[3]),
        .bank_req_group   (bank_req_group[63:48]),
        .bank_req_slice   (bank_req_slice[27:21]),
        .bank_req_offset  (bank_req_offset[11:9]),
        .bank_req_tag     (bank_req_tag[63:48]),
        .bank_req_bad     (bank_req_bad[3]),
        .bank_req_credit  (bank_req_credit[3]),
        .req_credit       (port_req_credit[3]),
        .bank_res_valid   (bank_res_valid[3]),
        .bank_res_data    (bank_res_data[135:102]),
        .bank_res_credit  (bank_res_credit[3]),
        .res_valid        (port_res_valid[3]),
        .res_data         (port_res_data[135:102]),
        .res_credit       (port_res_credit[3]),
        .broadcast_in     (upper_broadcast),
        .broadcast_out    (),
        .bank_fill_valid  (bank_fill_valid[3]),
        .bank_fill_entry  (bank_fill_entry[23:18]),
        .bank_fill_error  (bank_fill_error[3]),
        .bank_fill_data   (bank_fill_data[511:384]),
        .bank_fill_credit (bank_fill_credit[3]),
        .fill_credit      (port_fill_credit[3]),
        .bank_inv_valid   (bank_inv_valid[3]),
        .bank_inv_all     (bank_inv_all[3]),
        .bank_inv_group   (bank_inv_group[63:48]),
        .bank_inv_done    (bank_inv_done[3]),
        .inv_done         (port_inv_done[3]),
        .miss_valid       (bank_miss_valid[3]),
        .miss_key         (bank_miss_key[91:69]),
        .miss_entry       (bank_miss_entry[23:18]),
        .miss_credit      (bank_miss_credit[3]),
        .chain_in_valid   (1'b0),
        .chain_in_data    (32'd0),
        .chain_in_ready   (chain_in_ready[3]),
        .chain_out_valid  (chain_valid[3]),
        .chain_out_data   (chain_data[127:96]),
        .chain_out_ready  (chain_ready[3])
    );

    ecmp_bank_port #(
        .BANK  (4),
        .SPINE (SPINE_BANKS[4]),
        .RELAY (3)
    ) u_port4 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bank_rst_n       (bank_rst_n[4]),
        .bus_payload      (lower_payload),
        .bus_column       (request_column[14:12]),
        .bus_valid        (request_valid[4]),
        .relay_in         ({request_valid[7:5], request_column[23:15], lower_payload}),
        .relay_out        (lower_relay),
        .bank_req_valid   (bank_req_valid[4]),
        .bank_req_group   (bank_req_group[79:64]),
        .bank_req_slice   (bank_req_slice[34:28]),
        .bank_req_offset  (bank_req_offset[14:12]),
        .bank_req_tag     (bank_req_tag[79:64]),
        .bank_req_bad     (bank_req_bad[4]),
        .bank_req_credit  (bank_req_credit[4]),
        .req_credit       (port_req_credit[4]),
        .bank_res_valid   (bank_res_valid[4]),
        .bank_res_data    (bank_res_data[169:136]),
        .bank_res_credit  (bank_res_credit[4]),
        .res_valid        (port_res_valid[4]),
        .res_data         (port_res_data[169:136]),
        .res_credit       (port_res_credit[4]),
        .broadcast_in     (broadcast),
        .broadcast_out    (lower_broadcast),
        .bank_fill_valid  (bank_fill_valid[4]),
        .bank_fill_entry  (bank_fill_entry[29:24]),
        .bank_fill_error  (bank_fill_error[4]),
        .bank_fill_data   (bank_fill_data[639:512]),
        .bank_fill_credit (bank_fill_credit[4]),
        .fill_credit      (port_fill_credit[4]),
        .bank_inv_valid   (bank_inv_valid[4]),
        .bank_inv_all     (bank_inv_all[4]),
        .bank_inv_group   (bank_inv_group[79:64]),
        .bank_inv_done    (bank_inv_done[4]),
        .inv_done         (port_inv_done[4]),
        .miss_valid       (bank_miss_valid[4]),
        .miss_key         (bank_miss_key[114:92]),
        .miss_entry       (bank_miss_entry[29:24]),
        .miss_credit      (bank_miss_credit[4]),
        .chain_in_valid   (chain_valid[5]),
        .chain_in_data    (chain_data[191:160]),
        .chain_in_ready   (chain_in_ready[4]),
        .chain_out_valid  (chain_valid[4]),
        .chain_out_data   (chain_data[159:128]),
        .chain_out_ready  (chain_ready[4])
    );

    ecmp_bank_port #(
        .BANK  (5),
        .SPINE (SPINE_BANKS[5]),
        .RELAY (0)
    ) u_port5 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bank_rst_n       (bank_rst_n[5]),
        .bus_payload      (lower_relay[128:0]),
        .bus_column       (lower_relay[131:129]),
        .bus_valid        (lower_relay[138]),
        .relay_in         (1'b0),
        .relay_out        (),
        .bank_req_valid   (bank_req_valid[5]),
        .bank_req_group   (bank_req_group[95:80]),
        .bank_req_slice   (bank_req_slice[41:35]),
        .bank_req_offset  (bank_req_offset[17:15]),
        .bank_req_tag     (bank_req_tag[95:80]),
        .bank_req_bad     (bank_req_bad[5]),
        .bank_req_credit  (bank_req_credit[5]),
        .req_credit       (port_req_credit[5]),
        .bank_res_valid   (bank_res_valid[5]),
        .bank_res_data    (bank_res_data[203:170]),
        .bank_res_credit  (bank_res_credit[5]),
        .res_valid        (port_res_valid[5]),
        .res_data         (port_res_data[203:170]),
        .res_credit       (port_res_credit[5]),
        .broadcast_in     (lower_broadcast),
        .broadcast_out    (),
        .bank_fill_valid  (bank_fill_valid[5]),
        .bank_fill_entry  (bank_fill_entry[35:30]),
        .bank_fill_error  (bank_fill_error[5]),
        .bank_fill_data   (bank_fill_data[767:640]),
        .bank_fill_credit (bank_fill_credit[5]),
        .fill_credit      (port_fill_credit[5]),
        .bank_inv_valid   (bank_inv_valid[5]),
        .bank_inv_all     (bank_inv_all[5]),
        .bank_inv_group   (bank_inv_group[95:80]),
        .bank_inv_done    (bank_inv_done[5]),
        .inv_done         (port_inv_done[5]),
        .miss_valid       (bank_miss_valid[5]),
        .miss_key         (bank_miss_key[137:115]),
        .miss_entry       (bank_miss_entry[35:30]),
        .miss_credit      (bank_miss_credit[5]),
        .chain_in_valid   (chain_valid[6]),
        .chain_in_data    (chain_data[223:192]),
        .chain_in_ready   (chain_in_ready[5]),
        .chain_out_valid  (chain_valid[5]),
        .chain_out_data   (chain_data[191:160]),
        .chain_out_ready  (chain_ready[5])
    );

    ecmp_bank_port #(
        .BANK  (6),
        .SPINE (SPINE_BANKS[6]),
        .RELAY (0)
    ) u_port6 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bank_rst_n       (bank_rst_n[6]),
        .bus_payload      (lower_relay[128:0]),
        .bus_column       (lower_relay[134:132]),
        .bus_valid        (lower_relay[139]),
        .relay_in         (1'b0),
        .relay_out        (),
        .bank_req_valid   (bank_req_valid[6]),
        .bank_req_group   (bank_req_group[111:96]),
        .bank_req_slice   (bank_req_slice[48:42]),
        .bank_req_offset  (bank_req_offset[20:18]),
        .bank_req_tag     (bank_req_tag[111:96]),
        .bank_req_bad     (bank_req_bad[6]),
        .bank_req_credit  (bank_req_credit[6]),
        .req_credit       (port_req_credit[6]),
        .bank_res_valid   (bank_res_valid[6]),
        .bank_res_data    (bank_res_data[237:204]),
        .bank_res_credit  (bank_res_credit[6]),
        .res_valid        (port_res_valid[6]),
        .res_data         (port_res_data[237:204]),
        .res_credit       (port_res_credit[6]),
        .broadcast_in     (lower_broadcast),
        .broadcast_out    (),
        .bank_fill_valid  (bank_fill_valid[6]),
        .bank_fill_entry  (bank_fill_entry[41:36]),
        .bank_fill_error  (bank_fill_error[6]),
        .bank_fill_data   (bank_fill_data[895:768]),
        .bank_fill_credit (bank_fill_credit[6]),
        .fill_credit      (port_fill_credit[6]),
        .bank_inv_valid   (bank_inv_valid[6]),
        .bank_inv_all     (bank_inv_all[6]),
        .bank_inv_group   (bank_inv_group[111:96]),
        .bank_inv_done    (bank_inv_done[6]),
        .inv_done         (port_inv_done[6]),
        .miss_valid       (bank_miss_valid[6]),
        .miss_key         (bank_miss_key[160:138]),
        .miss_entry       (bank_miss_entry[41:36]),
        .miss_credit      (bank_miss_credit[6]),
        .chain_in_valid   (chain_valid[7]),
        .chain_in_data    (chain_data[255:224]),
        .chain_in_ready   (chain_in_ready[6]),
        .chain_out_valid  (chain_valid[6]),
        .chain_out_data   (chain_data[223:192]),
        .chain_out_ready  (chain_ready[6])
    );

    ecmp_bank_port #(
        .BANK  (7),
        .SPINE (SPINE_BANKS[7]),
        .RELAY (0)
    ) u_port7 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .bank_rst_n       (bank_rst_n[7]),
        .bus_payload      (lower_relay[128:0]),
        .bus_column       (lower_relay[137:135]),
        .bus_valid        (lower_relay[140]),
        .relay_in         (1'b0),
        .relay_out        (),
        .bank_req_valid   (bank_req_valid[7]),
        .bank_req_group   (bank_req_group[127:112]),
        .bank_req_slice   (bank_req_slice[55:49]),
        .bank_req_offset  (bank_req_offset[23:21]),
        .bank_req_tag     (bank_req_tag[127:112]),
        .bank_req_bad     (bank_req_bad[7]),
        .bank_req_credit  (bank_req_credit[7]),
        .req_credit       (port_req_credit[7]),
        .bank_res_valid   (bank_res_valid[7]),
        .bank_res_data    (bank_res_data[271:238]),
        .bank_res_credit  (bank_res_credit[7]),
        .res_valid        (port_res_valid[7]),
        .res_data         (port_res_data[271:238]),
        .res_credit       (port_res_credit[7]),
        .broadcast_in     (lower_broadcast),
        .broadcast_out    (),
        .bank_fill_valid  (bank_fill_valid[7]),
        .bank_fill_entry  (bank_fill_entry[47:42]),
        .bank_fill_error  (bank_fill_error[7]),
        .bank_fill_data   (bank_fill_data[1023:896]),
        .bank_fill_credit (bank_fill_credit[7]),
        .fill_credit      (port_fill_credit[7]),
        .bank_inv_valid   (bank_inv_valid[7]),
        .bank_inv_all     (bank_inv_all[7]),
        .bank_inv_group   (bank_inv_group[127:112]),
        .bank_inv_done    (bank_inv_done[7]),
        .inv_done         (port_inv_done[7]),
        .miss_valid       (bank_miss_valid[7]),
        .miss_key         (bank_miss_key[183:161]),
        .miss_entry       (bank_miss_entry[47:42]),
        .miss_credit      (bank_miss_credit[7]),
        .chain_in_valid   (1'b0),
        .chain_in_data    (32'd0),
        .chain_in_ready   (chain_in_ready[7]),
        .chain_out_valid  (chain_valid[7]),
        .chain_out_data   (chain_data[255:224]),
        .chain_out_ready  (chain_ready[7])
    );

    assign chain_ready[1] = chain_in_ready[0];
    assign chain_ready[2] = chain_in_ready[1];
    assign chain_ready[3] = chain_in_ready[2];
    assign chain_ready[5] = chain_in_ready[4];
    assign chain_ready[6] = chain_in_ready[5];
    assign chain_ready[7] = chain_in_ready[6];

    // Bank partitions

    ecmp_bank u_bank0 (
        .clk         (clk),
        .rst_n       (bank_rst_n[0]),
        .req_valid   (bank_req_valid[0]),
        .req_group   (bank_req_group[15:0]),
        .req_slice   (bank_req_slice[6:0]),
        .req_offset  (bank_req_offset[2:0]),
        .req_tag     (bank_req_tag[15:0]),
        .req_bad     (bank_req_bad[0]),
        .req_credit  (bank_req_credit[0]),
        .res_valid   (bank_res_valid[0]),
        .res_data    (bank_res_data[33:0]),
        .res_credit  (bank_res_credit[0]),
        .miss_valid  (bank_miss_valid[0]),
        .miss_key    (bank_miss_key[22:0]),
        .miss_entry  (bank_miss_entry[5:0]),
        .miss_credit (bank_miss_credit[0]),
        .fill_valid  (bank_fill_valid[0]),
        .fill_entry  (bank_fill_entry[5:0]),
        .fill_error  (bank_fill_error[0]),
        .fill_data   (bank_fill_data[127:0]),
        .fill_credit (bank_fill_credit[0]),
        .inv_valid   (bank_inv_valid[0]),
        .inv_all     (bank_inv_all[0]),
        .inv_group   (bank_inv_group[15:0]),
        .inv_done    (bank_inv_done[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0])
    );

    ecmp_bank u_bank1 (
        .clk         (clk),
        .rst_n       (bank_rst_n[1]),
        .req_valid   (bank_req_valid[1]),
        .req_group   (bank_req_group[31:16]),
        .req_slice   (bank_req_slice[13:7]),
        .req_offset  (bank_req_offset[5:3]),
        .req_tag     (bank_req_tag[31:16]),
        .req_bad     (bank_req_bad[1]),
        .req_credit  (bank_req_credit[1]),
        .res_valid   (bank_res_valid[1]),
        .res_data    (bank_res_data[67:34]),
        .res_credit  (bank_res_credit[1]),
        .miss_valid  (bank_miss_valid[1]),
        .miss_key    (bank_miss_key[45:23]),
        .miss_entry  (bank_miss_entry[11:6]),
        .miss_credit (bank_miss_credit[1]),
        .fill_valid  (bank_fill_valid[1]),
        .fill_entry  (bank_fill_entry[11:6]),
        .fill_error  (bank_fill_error[1]),
        .fill_data   (bank_fill_data[255:128]),
        .fill_credit (bank_fill_credit[1]),
        .inv_valid   (bank_inv_valid[1]),
        .inv_all     (bank_inv_all[1]),
        .inv_group   (bank_inv_group[31:16]),
        .inv_done    (bank_inv_done[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2])
    );

    ecmp_bank u_bank2 (
        .clk         (clk),
        .rst_n       (bank_rst_n[2]),
        .req_valid   (bank_req_valid[2]),
        .req_group   (bank_req_group[47:32]),
        .req_slice   (bank_req_slice[20:14]),
        .req_offset  (bank_req_offset[8:6]),
        .req_tag     (bank_req_tag[47:32]),
        .req_bad     (bank_req_bad[2]),
        .req_credit  (bank_req_credit[2]),
        .res_valid   (bank_res_valid[2]),
        .res_data    (bank_res_data[101:68]),
        .res_credit  (bank_res_credit[2]),
        .miss_valid  (bank_miss_valid[2]),
        .miss_key    (bank_miss_key[68:46]),
        .miss_entry  (bank_miss_entry[17:12]),
        .miss_credit (bank_miss_credit[2]),
        .fill_valid  (bank_fill_valid[2]),
        .fill_entry  (bank_fill_entry[17:12]),
        .fill_error  (bank_fill_error[2]),
        .fill_data   (bank_fill_data[383:256]),
        .fill_credit (bank_fill_credit[2]),
        .inv_valid   (bank_inv_valid[2]),
        .inv_all     (bank_inv_all[2]),
        .inv_group   (bank_inv_group[47:32]),
        .inv_done    (bank_inv_done[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4])
    );

    ecmp_bank u_bank3 (
        .clk         (clk),
        .rst_n       (bank_rst_n[3]),
        .req_valid   (bank_req_valid[3]),
        .req_group   (bank_req_group[63:48]),
        .req_slice   (bank_req_slice[27:21]),
        .req_offset  (bank_req_offset[11:9]),
        .req_tag     (bank_req_tag[63:48]),
        .req_bad     (bank_req_bad[3]),
        .req_credit  (bank_req_credit[3]),
        .res_valid   (bank_res_valid[3]),
        .res_data    (bank_res_data[135:102]),
        .res_credit  (bank_res_credit[3]),
        .miss_valid  (bank_miss_valid[3]),
        .miss_key    (bank_miss_key[91:69]),
        .miss_entry  (bank_miss_entry[23:18]),
        .miss_credit (bank_miss_credit[3]),
        .fill_valid  (bank_fill_valid[3]),
        .fill_entry  (bank_fill_entry[23:18]),
        .fill_error  (bank_fill_error[3]),
        .fill_data   (bank_fill_data[511:384]),
        .fill_credit (bank_fill_credit[3]),
        .inv_valid   (bank_inv_valid[3]),
        .inv_all     (bank_inv_all[3]),
        .inv_group   (bank_inv_group[63:48]),
        .inv_done    (bank_inv_done[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6])
    );

    ecmp_bank u_bank4 (
        .clk         (clk),
        .rst_n       (bank_rst_n[4]),
        .req_valid   (bank_req_valid[4]),
        .req_group   (bank_req_group[79:64]),
        .req_slice   (bank_req_slice[34:28]),
        .req_offset  (bank_req_offset[14:12]),
        .req_tag     (bank_req_tag[79:64]),
        .req_bad     (bank_req_bad[4]),
        .req_credit  (bank_req_credit[4]),
        .res_valid   (bank_res_valid[4]),
        .res_data    (bank_res_data[169:136]),
        .res_credit  (bank_res_credit[4]),
        .miss_valid  (bank_miss_valid[4]),
        .miss_key    (bank_miss_key[114:92]),
        .miss_entry  (bank_miss_entry[29:24]),
        .miss_credit (bank_miss_credit[4]),
        .fill_valid  (bank_fill_valid[4]),
        .fill_entry  (bank_fill_entry[29:24]),
        .fill_error  (bank_fill_error[4]),
        .fill_data   (bank_fill_data[639:512]),
        .fill_credit (bank_fill_credit[4]),
        .inv_valid   (bank_inv_valid[4]),
        .inv_all     (bank_inv_all[4]),
        .inv_group   (bank_inv_group[79:64]),
        .inv_done    (bank_inv_done[4]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[9:8]),
        .scan_out    (scan_out[9:8])
    );

    ecmp_bank u_bank5 (
        .clk         (clk),
        .rst_n       (bank_rst_n[5]),
        .req_valid   (bank_req_valid[5]),
        .req_group   (bank_req_group[95:80]),
        .req_slice   (bank_req_slice[41:35]),
        .req_offset  (bank_req_offset[17:15]),
        .req_tag     (bank_req_tag[95:80]),
        .req_bad     (bank_req_bad[5]),
        .req_credit  (bank_req_credit[5]),
        .res_valid   (bank_res_valid[5]),
        .res_data    (bank_res_data[203:170]),
        .res_credit  (bank_res_credit[5]),
        .miss_valid  (bank_miss_valid[5]),
        .miss_key    (bank_miss_key[137:115]),
        .miss_entry  (bank_miss_entry[35:30]),
        .miss_credit (bank_miss_credit[5]),
        .fill_valid  (bank_fill_valid[5]),
        .fill_entry  (bank_fill_entry[35:30]),
        .fill_error  (bank_fill_error[5]),
        .fill_data   (bank_fill_data[767:640]),
        .fill_credit (bank_fill_credit[5]),
        .inv_valid   (bank_inv_valid[5]),
        .inv_all     (bank_inv_all[5]),
        .inv_group   (bank_inv_group[95:80]),
        .inv_done    (bank_inv_done[5]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:10]),
        .scan_out    (scan_out[11:10])
    );

    ecmp_bank u_bank6 (
        .clk         (clk),
        .rst_n       (bank_rst_n[6]),
        .req_valid   (bank_req_valid[6]),
        .req_group   (bank_req_group[111:96]),
        .req_slice   (bank_req_slice[48:42]),
        .req_offset  (bank_req_offset[20:18]),
        .req_tag     (bank_req_tag[111:96]),
        .req_bad     (bank_req_bad[6]),
        .req_credit  (bank_req_credit[6]),
        .res_valid   (bank_res_valid[6]),
        .res_data    (bank_res_data[237:204]),
        .res_credit  (bank_res_credit[6]),
        .miss_valid  (bank_miss_valid[6]),
        .miss_key    (bank_miss_key[160:138]),
        .miss_entry  (bank_miss_entry[41:36]),
        .miss_credit (bank_miss_credit[6]),
        .fill_valid  (bank_fill_valid[6]),
        .fill_entry  (bank_fill_entry[41:36]),
        .fill_error  (bank_fill_error[6]),
        .fill_data   (bank_fill_data[895:768]),
        .fill_credit (bank_fill_credit[6]),
        .inv_valid   (bank_inv_valid[6]),
        .inv_all     (bank_inv_all[6]),
        .inv_group   (bank_inv_group[111:96]),
        .inv_done    (bank_inv_done[6]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[13:12]),
        .scan_out    (scan_out[13:12])
    );

    ecmp_bank u_bank7 (
        .clk         (clk),
        .rst_n       (bank_rst_n[7]),
        .req_valid   (bank_req_valid[7]),
        .req_group   (bank_req_group[127:112]),
        .req_slice   (bank_req_slice[55:49]),
        .req_offset  (bank_req_offset[23:21]),
        .req_tag     (bank_req_tag[127:112]),
        .req_bad     (bank_req_bad[7]),
        .req_credit  (bank_req_credit[7]),
        .res_valid   (bank_res_valid[7]),
        .res_data    (bank_res_data[271:238]),
        .res_credit  (bank_res_credit[7]),
        .miss_valid  (bank_miss_valid[7]),
        .miss_key    (bank_miss_key[183:161]),
        .miss_entry  (bank_miss_entry[47:42]),
        .miss_credit (bank_miss_credit[7]),
        .fill_valid  (bank_fill_valid[7]),
        .fill_entry  (bank_fill_entry[47:42]),
        .fill_error  (bank_fill_error[7]),
        .fill_data   (bank_fill_data[1023:896]),
        .fill_credit (bank_fill_credit[7]),
        .inv_valid   (bank_inv_valid[7]),
        .inv_all     (bank_inv_all[7]),
        .inv_group   (bank_inv_group[127:112]),
        .inv_done    (bank_inv_done[7]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:14]),
        .scan_out    (scan_out[15:14])
    );

    // Result merge. The near banks' results wait two cycles in their queues,
    // so that every bank's hits reach the lanes after the same time.
    ecmp_merge #(
        .HOLD_BANKS (~SPINE_BANKS)
    ) u_merge (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_enable     (test_enable),
        .bank_res_valid  (port_res_valid),
        .bank_res_data   (port_res_data),
        .bank_res_credit (port_res_credit),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_ready       (res_ready)
    );

    // AXI read master and fill routing
    ecmp_axi_read_master u_axi_read (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .table_base    (table_base),
        .chain0_valid  (chain_valid[0]),
        .chain0_data   (chain_data[31:0]),
        .chain0_ready  (chain_ready[0]),
        .chain1_valid  (chain_valid[4]),
        .chain1_data   (chain_data[159:128]),
        .chain1_ready  (chain_ready[4]),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arid    (m_axi_arid),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst)
    );

    ecmp_fill_router u_fill_router (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .m_axi_rvalid     (m_axi_rvalid),
        .m_axi_rready     (m_axi_rready),
        .m_axi_rdata      (m_axi_rdata),
        .m_axi_rid        (m_axi_rid),
        .m_axi_rresp      (m_axi_rresp),
        .bank_fill_credit (port_fill_credit),
        .fill_valid       (fill_valid),
        .fill_bank        (fill_bank),
        .fill_entry       (fill_entry),
        .fill_error       (fill_error),
        .fill_data        (fill_data)
    );

    // APB registers and commands
    ecmp_apb_regs u_apb_regs (
        .pclk            (pclk),
        .rst_n           (apb_rst_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .command_request (command_request),
        .command_type    (command_type),
        .command_data    (command_data),
        .command_ack     (command_ack),
        .command_busy    (command_busy)
    );

    ecmp_command_core u_command_core (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .command_request (command_request),
        .command_type    (command_type),
        .command_data    (command_data),
        .command_ack     (command_ack),
        .command_busy    (command_busy),
        .inv_valid       (inv_valid),
        .inv_all         (inv_all),
        .inv_group       (inv_group),
        .inv_done        (port_inv_done),
        .table_base      (table_base)
    );

endmodule
