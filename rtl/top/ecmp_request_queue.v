// Arrival-order request queue of 24 entries, written with up to three
// requests a cycle in lane order and read at its three oldest entries. The
// entries form eight rows of three columns, so any three consecutive entries
// lie in different columns and each column needs only a 3:1 write mux and an
// 8:1 read mux. The bank and lane bits are read through their own row
// pointer, and the payload leaves by column with the column of each slot,
// which keeps the wide payload mux off the dispatch loop.
module ecmp_request_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [2:0]   in_valid,
    input  wire [128:0] in_payload,
    input  wire [23:0]  in_bank,

    input  wire [2:0]   advance,
    output wire [2:0]   slot_valid,
    output reg  [128:0] column_payload,
    output wire [8:0]   slot_column,
    output wire [5:0]   slot_lane,
    output wire [23:0]  slot_bank
);

    localparam DEPTH = 24;
    localparam ROWS = 8;
    localparam PAYLOAD = 43;
    localparam WIDTH = 53;

    // Entry word: {bank one-hot, lane, payload}
    reg  [DEPTH-1:0]       write_pointer;
    reg  [2:0]             write_column;
    reg  [DEPTH-1:0]       read_pointer;
    reg  [ROWS-1:0]        read_row;
    reg  [2:0]             read_column;
    reg  [4:0]             count;

    wire [1:0]             in_count;
    wire [1:0]             out_count;
    wire [3*WIDTH-1:0]     lane_word;
    wire [8:0]             lane_column;
    reg  [3*WIDTH-1:0]     column_data;
    wire [DEPTH-1:0]       write_enable;
    wire [DEPTH*WIDTH-1:0] entry_word;
    wire [3*ROWS-1:0]      row_select;
    wire [ROWS-1:0]        next_row;
    wire [3*ROWS-1:0]      control_select;
    reg  [29:0]            column_control;
    reg  [29:0]            slot_control;
    wire                   row_carry;
    wire [DEPTH-1:0]       write_pointer_next;
    wire [DEPTH-1:0]       read_pointer_next;

    integer c;
    integer j;
    integer i;
    integer k;
    genvar e;
    genvar l;

    assign in_count = {1'b0, in_valid[0]} + {1'b0, in_valid[1]} + {1'b0, in_valid[2]};
    assign out_count = {1'b0, advance[0]} + {1'b0, advance[1]} + {1'b0, advance[2]};

    // Columns of the incoming lanes, rotated by the valid lanes below each
    generate
        for (l = 0; l < 3; l = l + 1) begin : g_lane_word
            localparam [1:0] LANE = l;

            assign lane_word[l*WIDTH +: WIDTH] = {in_bank[l*8 +: 8], LANE, in_payload[l*PAYLOAD +: PAYLOAD]};
        end
    endgenerate

    assign lane_column[2:0] = write_column;
    assign lane_column[5:3] = in_valid[0] ? {write_column[1:0], write_column[2]} : write_column;
    assign lane_column[8:6] = (in_valid[0] & in_valid[1]) ? {write_column[0], write_column[2:1]} :
                              (in_valid[0] | in_valid[1]) ? {write_column[1:0], write_column[2]} :
                              write_column;

    always @(*) begin
        column_data = {3*WIDTH{1'b0}};
        for (c = 0; c < 3; c = c + 1) begin
            for (j = 0; j < 3; j = j + 1) begin
                column_data[c*WIDTH +: WIDTH] = column_data[c*WIDTH +: WIDTH] |
                    ({WIDTH{in_valid[j] & lane_column[3*j+c]}} & lane_word[j*WIDTH +: WIDTH]);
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

    // Entries, one clock gate each
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] word;

            assign write_enable[e] = (write_pointer[e] & (in_count != 2'd0)) |
                                     (write_pointer[(e+DEPTH-1)%DEPTH] & in_count[1]) |
                                     (write_pointer[(e+DEPTH-2)%DEPTH] & (in_count == 2'd3));

            ecmp_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable[e]),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= column_data[(e%3)*WIDTH +: WIDTH];
            end

            assign entry_word[e*WIDTH +: WIDTH] = word;

            assign write_pointer_next[e] = (in_count == 2'd3) ? write_pointer[(e+DEPTH-3)%DEPTH] :
                                           (in_count == 2'd2) ? write_pointer[(e+DEPTH-2)%DEPTH] :
                                           (in_count == 2'd1) ? write_pointer[(e+DEPTH-1)%DEPTH] :
                                           write_pointer[e];

            assign read_pointer_next[e] = advance[2] ? read_pointer[(e+DEPTH-3)%DEPTH] :
                                          advance[1] ? read_pointer[(e+DEPTH-2)%DEPTH] :
                                          advance[0] ? read_pointer[(e+DEPTH-1)%DEPTH] :
                                          read_pointer[e];

            assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                read_pointer[e] == (read_row[e/3] & read_column[e%3]));
        end
    endgenerate

    // Payload read: the row of each column that lies in the three oldest
    // entries
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_row_select
            assign row_select[(e%3)*ROWS + e/3] = read_pointer[e] |
                                                  read_pointer[(e+DEPTH-1)%DEPTH] |
                                                  read_pointer[(e+DEPTH-2)%DEPTH];
        end
    endgenerate

    always @(*) begin
        column_payload = {3*PAYLOAD{1'b0}};
        for (c = 0; c < 3; c = c + 1) begin
            for (i = 0; i < ROWS; i = i + 1) begin
                column_payload[c*PAYLOAD +: PAYLOAD] = column_payload[c*PAYLOAD +: PAYLOAD] |
                    ({PAYLOAD{row_select[c*ROWS+i]}} & entry_word[(3*i+c)*WIDTH +: PAYLOAD]);
            end
        end
    end

    // Bank and lane read: columns below the oldest entry's column read the
    // next row
    assign next_row = {read_row[ROWS-2:0], read_row[ROWS-1]};
    assign control_select[ROWS-1:0] = read_column[0] ? read_row : next_row;
    assign control_select[2*ROWS-1:ROWS] = read_column[2] ? next_row : read_row;
    assign control_select[3*ROWS-1:2*ROWS] = read_row;

    always @(*) begin
        column_control = 30'd0;
        for (c = 0; c < 3; c = c + 1) begin
            for (i = 0; i < ROWS; i = i + 1) begin
                column_control[c*10 +: 10] = column_control[c*10 +: 10] |
                    ({10{control_select[c*ROWS+i]}} & entry_word[(3*i+c)*WIDTH+PAYLOAD +: 10]);
            end
        end
    end

    // Age order: slot k sits in column read_column + k
    assign slot_column[2:0] = read_column;
    assign slot_column[5:3] = {read_column[1:0], read_column[2]};
    assign slot_column[8:6] = {read_column[0], read_column[2:1]};

    always @(*) begin
        slot_control = 30'd0;
        for (k = 0; k < 3; k = k + 1) begin
            for (c = 0; c < 3; c = c + 1) begin
                slot_control[k*10 +: 10] = slot_control[k*10 +: 10] |
                    ({10{slot_column[3*k+c]}} & column_control[c*10 +: 10]);
            end
        end
    end

    generate
        for (l = 0; l < 3; l = l + 1) begin : g_slot
            assign slot_lane[l*2 +: 2] = slot_control[l*10 +: 2];
            assign slot_bank[l*8 +: 8] = slot_control[l*10+2 +: 8];
        end
    endgenerate

    assign slot_valid[0] = count != 5'd0;
    assign slot_valid[1] = count > 5'd1;
    assign slot_valid[2] = count > 5'd2;

    // Pointers and occupancy. The row pointer moves on when the oldest entry
    // passes column 2.
    assign row_carry = advance[2] |
                       (advance[1] & !advance[2] & !read_column[0]) |
                       (advance[0] & !advance[1] & read_column[2]);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {{DEPTH-1{1'b0}}, 1'b1};
            write_column <= 3'b001;
            read_pointer <= {{DEPTH-1{1'b0}}, 1'b1};
            read_row <= {{ROWS-1{1'b0}}, 1'b1};
            read_column <= 3'b001;
            count <= 5'd0;
        end else begin
            write_pointer <= write_pointer_next;
            read_pointer <= read_pointer_next;
            if (row_carry) begin
                read_row <= next_row;
            end
            count <= count + {3'b000, in_count} - {3'b000, out_count};
            if (in_count == 2'd1) begin
                write_column <= {write_column[1:0], write_column[2]};
            end else if (in_count == 2'd2) begin
                write_column <= {write_column[0], write_column[2:1]};
            end
            if (advance[1] & !advance[2]) begin
                read_column <= {read_column[0], read_column[2:1]};
            end else if (advance[0] & !advance[1]) begin
                read_column <= {read_column[1:0], read_column[2]};
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) ({1'b0, count} + {4'b0000, in_count}) <= 6'd24);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (advance & ~slot_valid) == 3'b000);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (advance[2] <= advance[1]) && (advance[1] <= advance[0]));

endmodule
