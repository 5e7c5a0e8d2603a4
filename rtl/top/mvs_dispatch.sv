// -----------------------------------------------------------------------------
// mvs_dispatch.sv  Down-link beats, lane rotation and credits
// -----------------------------------------------------------------------------

module mvs_dispatch (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // beat in the port register
    input  logic [255:0]   beat_payload,
    input  logic [9:0]     beat_index,
    input  logic [1:0]     beat_quarter,
    input  logic           beat_last,
    input  logic           query_request,
    output logic           query_take,
    input  logic           centroid_request,
    output logic           centroid_take,
    input  logic           swap_request,
    output logic           swap_take,
    input  logic [3:0]     standby_sim_shift,
    input  logic [31:0]    standby_bucket,

    // survivors in staging
    input  logic           survivor_valid,
    input  logic [9:0]     survivor_start,
    input  logic [9:0]     survivor_end,
    input  logic [1:0]     survivor_flags,
    output logic           survivor_release,
    output logic           read_request,
    output logic [8:0]     read_entry,
    input  logic           read_grant,
    input  logic [255:0]   read_codes,
    input  logic [26:0]    read_info,

    // score table
    output logic           table_request,
    output logic [9:0]     table_index,
    input  logic           table_grant,
    input  logic [255:0]   table_row,

    // merge
    input  logic           pull_request,
    input  logic [1:0]     pull_lane,
    output logic           pull_take,
    input  logic           merge_space,
    output logic           merge_push,
    output logic [15:0]    merge_doc_id,
    output logic [1:0]     merge_flags,

    // lane links
    input  logic [3:0]     up_credit,
    output logic [3:0]     dn_valid,
    output logic [11:0]    dn_tag,
    output logic [127:0]   dn_data,

    output logic           idle
);

    localparam logic [2:0]  DN_ENTRY      = 3'd0;
    localparam logic [2:0]  DN_QUERY      = 3'd1;
    localparam logic [2:0]  DN_SWAP       = 3'd2;
    localparam logic [2:0]  DN_PULL       = 3'd3;

    localparam logic [1:0]  ENTRY_EMPTY   = 2'd0;
    localparam logic [1:0]  ENTRY_HALF    = 2'd1;
    localparam logic [1:0]  ENTRY_FULL    = 2'd2;

    localparam logic [2:0]  FILL_IDLE     = 3'd0;
    localparam logic [2:0]  FILL_READ     = 3'd1;
    localparam logic [2:0]  FILL_INFO     = 3'd2;
    localparam logic [2:0]  FILL_TABLE    = 3'd3;
    localparam logic [2:0]  FILL_ROW      = 3'd4;

    localparam logic [6:0]  CREDITS       = 7'd64;

    // ---------------------------------------------------------------------------
    // State
    // ---------------------------------------------------------------------------

    // entry buffer, shifted out as four consecutive beats
    logic [3:0][127:0]  entry_q;
    logic [3:0]         word_valid_q;
    logic [1:0]         entry_state_q;
    logic [1:0]         entry_lane_q;
    logic               entry_first_q;
    logic               entry_last_q;
    logic               entry_centroid_q;
    logic               entry_token_q;
    logic               entry_pad_q;

    // bus
    logic               sending_q;
    logic [1:0]         send_beat_q;
    logic               query_high_q;
    logic [3:0][6:0]    credit_q;

    // survivor document
    logic [2:0]         fill_state_q;
    logic               doc_active_q;
    logic [8:0]         doc_length_q;
    logic [7:0]         doc_position_q;
    logic [8:0]         read_pointer_q;
    logic [1:0]         rotation_q;
    logic [9:0]         index_q;
    logic [1:0]         empty_count_q;
    logic [1:0]         empty_lane_q;

    // ---------------------------------------------------------------------------
    // Bus
    // ---------------------------------------------------------------------------

    logic               query_start;
    logic               entry_start;
    logic               empty_start;
    logic               entry_done;
    logic [3:0]         entry_lane_mask;
    logic [3:0]         empty_lane_mask;
    logic [3:0]         pull_lane_mask;
    logic [11:0]        entry_tag;
    logic [127:0]       entry_word;

    assign entry_lane_mask = 4'b0001 << entry_lane_q;
    assign empty_lane_mask = 4'b0001 << empty_lane_q;
    assign pull_lane_mask  = 4'b0001 << pull_lane;
    assign entry_tag       = {DN_ENTRY, 3'd0, entry_centroid_q, 1'b0, entry_last_q, entry_first_q, 2'd0};
    assign entry_word      = word_valid_q[0] ? entry_q[0] : 128'd0;
    assign entry_done      = sending_q & (send_beat_q == 2'd3);

    // An entry and a query row hold the bus to their last beat, and a pull
    // goes first so that the lanes are not kept at a document end. Once a
    // query row goes while an entry waits, the entry goes next, so that a
    // steady run of query rows cannot hold survivor tokens.
    logic               entry_waiting;
    logic               entry_turn_q;

    assign entry_waiting = ((entry_state_q == ENTRY_FULL) && (credit_q[entry_lane_q] != 7'd0))
                         | ((empty_count_q != 2'd0) && (credit_q[empty_lane_q] != 7'd0));

    always_comb begin
        dn_valid    = 4'd0;
        dn_tag      = 12'd0;
        dn_data     = 128'd0;
        query_take  = 1'b0;
        pull_take   = 1'b0;
        swap_take   = 1'b0;
        query_start = 1'b0;
        entry_start = 1'b0;
        empty_start = 1'b0;

        if (query_high_q) begin
            dn_valid   = 4'b1111;
            dn_tag     = {DN_QUERY, 1'b0, 1'b1, beat_quarter, beat_index[4:0]};
            dn_data    = beat_payload[255:128];
            query_take = 1'b1;
        end else if (sending_q) begin
            dn_valid = entry_lane_mask;
            dn_tag   = entry_tag | {10'd0, send_beat_q};
            dn_data  = entry_word;
        end else if (pull_request) begin
            dn_valid  = pull_lane_mask;
            dn_tag    = {DN_PULL, 9'd0};
            pull_take = 1'b1;
        end else if (swap_request) begin
            dn_valid  = 4'b1111;
            dn_tag    = {DN_SWAP, 9'd0};
            dn_data   = {92'd0, standby_sim_shift, standby_bucket};
            swap_take = 1'b1;
        end else if (query_request && !entry_turn_q) begin
            dn_valid    = 4'b1111;
            dn_tag      = {DN_QUERY, 1'b0, 1'b0, beat_quarter, beat_index[4:0]};
            dn_data     = beat_payload[127:0];
            query_start = 1'b1;
        end else if ((entry_state_q == ENTRY_FULL) && (credit_q[entry_lane_q] != 7'd0)) begin
            dn_valid    = entry_lane_mask;
            dn_tag      = entry_tag;
            dn_data     = entry_word;
            entry_start = 1'b1;
        end else if ((empty_count_q != 2'd0) && (credit_q[empty_lane_q] != 7'd0)) begin
            dn_valid    = empty_lane_mask;
            dn_tag      = {DN_ENTRY, 3'd0, 1'b0, 1'b1, 1'b1, 1'b1, 2'd3};
            empty_start = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            query_high_q <= 1'b0;
            sending_q    <= 1'b0;
            send_beat_q  <= 2'd0;
        end else begin
            query_high_q <= query_start;
            if (entry_start) begin
                sending_q   <= 1'b1;
                send_beat_q <= 2'd1;
            end else if (sending_q) begin
                sending_q   <= (send_beat_q != 2'd3);
                send_beat_q <= send_beat_q + 2'd1;
            end
        end
    end

    // entry turn
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_turn_q <= 1'b0;
        end else if (entry_start || empty_start) begin
            entry_turn_q <= 1'b0;
        end else if (query_start && entry_waiting) begin
            entry_turn_q <= 1'b1;
        end
    end

    // Turn against the waiting entry
    // A waiting entry keeps its credit and its state until it starts, so a
    // turn never blocks query rows with nothing to send.
    logic               turn_checked = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            turn_checked <= 1'b1;
        end
        if (rst_n && turn_checked) begin
            assert (!entry_turn_q || entry_waiting);
        end
    end

    // ---------------------------------------------------------------------------
    // Credits
    // ---------------------------------------------------------------------------

    logic [3:0]         credit_use;
    logic               credits_full;

    always_comb begin
        credits_full = 1'b1;
        for (int l = 0; l < 4; l++) begin
            credit_use[l] = (entry_start & (entry_lane_q == 2'(l)))
                          | (empty_start & (empty_lane_q == 2'(l)));
            credits_full  = credits_full & (credit_q[l] == CREDITS);
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            if (!rst_n) begin
                credit_q[l] <= CREDITS;
            end else begin
                credit_q[l] <= credit_q[l] - {6'd0, credit_use[l]} + {6'd0, up_credit[l]};
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Centroid rows
    // ---------------------------------------------------------------------------

    // A centroid is two entries, quarters 0 and 1, then 2 and 3. The setup's
    // last row completes its centroid with zero quarters, sent as words
    // without their valid bit.
    assign centroid_take = centroid_request
                         & (beat_quarter[0] ? (entry_state_q == ENTRY_HALF)
                                            : (entry_state_q == ENTRY_EMPTY));

    // ---------------------------------------------------------------------------
    // Survivor tokens
    // ---------------------------------------------------------------------------

    logic               doc_start;
    logic               token_sent;
    logic               doc_finished;
    logic [8:0]         position_wide;
    logic [8:0]         survivor_length;

    assign survivor_length = survivor_end[8:0] - survivor_start[8:0];
    assign doc_start       = (fill_state_q == FILL_IDLE) & ~doc_active_q & survivor_valid & merge_space
                           & (empty_count_q == 2'd0) & (entry_state_q == ENTRY_EMPTY);
    assign token_sent      = entry_done & entry_token_q;
    assign position_wide   = {1'b0, doc_position_q};
    assign doc_finished    = token_sent & (position_wide + 9'd1 == doc_length_q);

    assign read_request     = (fill_state_q == FILL_READ);
    assign read_entry       = read_pointer_q;
    assign table_request    = (fill_state_q == FILL_TABLE);
    assign table_index      = index_q;
    assign merge_push       = (fill_state_q == FILL_INFO) & (doc_position_q == 8'd0);
    assign merge_doc_id     = read_info[26:11];
    assign merge_flags      = survivor_flags;
    assign survivor_release = (fill_state_q == FILL_INFO) & (position_wide + 9'd1 == doc_length_q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_state_q   <= FILL_IDLE;
            doc_active_q   <= 1'b0;
            doc_length_q   <= 9'd0;
            doc_position_q <= 8'd0;
            read_pointer_q <= 9'd0;
            rotation_q     <= 2'd0;
            empty_count_q  <= 2'd0;
            empty_lane_q   <= 2'd0;
        end else begin
            case (fill_state_q)
                FILL_IDLE: begin
                    if (doc_start) begin
                        doc_active_q   <= 1'b1;
                        doc_length_q   <= survivor_length;
                        doc_position_q <= 8'd0;
                        read_pointer_q <= survivor_start[8:0];
                        fill_state_q   <= FILL_READ;
                    end else if (doc_active_q && (entry_state_q == ENTRY_EMPTY) && !token_sent) begin
                        fill_state_q <= FILL_READ;
                    end
                end
                FILL_READ: begin
                    if (read_grant) begin
                        fill_state_q <= FILL_INFO;
                    end
                end
                FILL_INFO: begin
                    fill_state_q <= FILL_TABLE;
                end
                FILL_TABLE: begin
                    if (table_grant) begin
                        fill_state_q <= FILL_ROW;
                    end
                end
                default: begin
                    fill_state_q <= FILL_IDLE;
                end
            endcase

            if (token_sent) begin
                doc_position_q <= doc_position_q + 8'd1;
                read_pointer_q <= read_pointer_q + 9'd1;
            end

            // lanes that got no token of the document take an empty entry
            if (doc_finished) begin
                doc_active_q <= 1'b0;
                rotation_q   <= rotation_q + doc_length_q[1:0];
                empty_lane_q <= rotation_q + doc_length_q[1:0];
                if (doc_length_q < 9'd4) begin
                    empty_count_q <= 2'(3'd4 - doc_length_q[2:0]);
                end
            end else if (empty_start) begin
                empty_count_q <= empty_count_q - 2'd1;
                empty_lane_q  <= empty_lane_q + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fill_state_q == FILL_INFO) begin
            index_q <= read_info[9:0];
        end
    end

    // ---------------------------------------------------------------------------
    // Entry buffer
    // ---------------------------------------------------------------------------

    logic               entry_shift;
    logic               entry_low_load;
    logic               entry_high_load;
    logic               entry_clock;
    logic [1:0]         token_lane;

    assign entry_shift     = entry_start | sending_q;
    assign entry_low_load  = (centroid_take & ~beat_quarter[0]) | (fill_state_q == FILL_INFO);
    assign entry_high_load = (centroid_take & beat_quarter[0]) | (fill_state_q == FILL_ROW);
    assign token_lane      = rotation_q + doc_position_q[1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_state_q <= ENTRY_EMPTY;
            entry_pad_q   <= 1'b0;
        end else if (entry_done) begin
            entry_state_q <= entry_pad_q ? ENTRY_FULL : ENTRY_EMPTY;
            entry_pad_q   <= 1'b0;
        end else if (centroid_take) begin
            if (beat_quarter[0]) begin
                entry_state_q <= ENTRY_FULL;
                entry_pad_q   <= beat_last & (beat_quarter == 2'd1);
            end else if (beat_last) begin
                entry_state_q <= ENTRY_FULL;
                entry_pad_q   <= (beat_quarter == 2'd0);
            end else begin
                entry_state_q <= ENTRY_HALF;
            end
        end else if (fill_state_q == FILL_ROW) begin
            entry_state_q <= ENTRY_FULL;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid_q <= 4'd0;
        end else if (entry_shift) begin
            word_valid_q <= {1'b0, word_valid_q[3:1]};
        end else begin
            if (entry_low_load) begin
                word_valid_q[1:0] <= 2'b11;
                word_valid_q[3:2] <= {2{~(centroid_take & beat_last)}} & word_valid_q[3:2];
            end
            if (entry_high_load) begin
                word_valid_q[3:2] <= 2'b11;
            end
        end
    end

    mvs_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_shift | entry_low_load | entry_high_load),
        .test_enable (scan_en),
        .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        if (entry_shift) begin
            entry_q[0] <= entry_q[1];
            entry_q[1] <= entry_q[2];
            entry_q[2] <= entry_q[3];
        end else if (centroid_take) begin
            if (beat_quarter[0]) begin
                entry_q[2] <= beat_payload[127:0];
                entry_q[3] <= beat_payload[255:128];
            end else begin
                entry_q[0] <= beat_payload[127:0];
                entry_q[1] <= beat_payload[255:128];
            end
        end else if (fill_state_q == FILL_INFO) begin
            entry_q[0] <= read_codes[127:0];
            entry_q[1] <= read_codes[255:128];
        end else begin
            entry_q[2] <= table_row[127:0];
            entry_q[3] <= table_row[255:128];
        end
    end

    always_ff @(posedge clk) begin
        if (centroid_take && !beat_quarter[0]) begin
            entry_lane_q     <= beat_index[1:0];
            entry_first_q    <= 1'b0;
            entry_last_q     <= 1'b0;
            entry_centroid_q <= 1'b1;
            entry_token_q    <= 1'b0;
        end else if (fill_state_q == FILL_ROW) begin
            entry_lane_q     <= token_lane;
            entry_first_q    <= (doc_position_q < 8'd4);
            entry_last_q     <= (position_wide + 9'd4 >= doc_length_q);
            entry_centroid_q <= 1'b0;
            entry_token_q    <= 1'b1;
        end
    end

    assign idle = (fill_state_q == FILL_IDLE) & ~doc_active_q & (entry_state_q == ENTRY_EMPTY)
                & ~sending_q & ~query_high_q & (empty_count_q == 2'd0) & credits_full;

endmodule
