// -----------------------------------------------------------------------------
// mvs_doc_in.sv  Document stream port, beat decode and query phases
// -----------------------------------------------------------------------------

module mvs_doc_in (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,
    input  logic           lane_rst_n,

    // document stream
    input  logic           doc_valid,
    output logic           doc_ready,
    input  logic [287:0]   doc_data,

    // standby settings
    input  logic [15:0]    standby_threshold,
    input  logic [5:0]     standby_query_tokens,
    input  logic [10:0]    standby_centroids,
    input  logic           settings_valid,

    // active settings
    output logic [15:0]    threshold,
    output logic [31:0]    slot_active,

    // status
    output logic [1:0]     phase,
    output logic           swap_pending,
    output logic [15:0]    swap_count,
    output logic [5:0]     error_events,

    // beat in the port register
    output logic [255:0]   beat_payload,
    output logic [9:0]     beat_index,
    output logic [1:0]     beat_quarter,
    output logic           beat_last,

    // token into the prune pipeline
    input  logic           bank_free,
    input  logic           write_free,
    input  logic           decision_valid,
    input  logic           decision_survivor,
    input  logic           survivor_release,
    input  logic           record_leave,
    output logic           token_request,
    output logic           token_write,
    output logic           token_advance,
    output logic           token_first,
    output logic           token_end,
    output logic           token_scored,
    output logic [15:0]    token_doc_id,
    output logic [2:0]     token_flags,

    // dispatch
    output logic           query_request,
    input  logic           query_take,
    output logic           centroid_request,
    input  logic           centroid_take,
    output logic           swap_request,
    input  logic           swap_take,
    input  logic           drained,
    input  logic           row_written
);

    localparam logic [1:0]  PHASE_NO_QUERY = 2'd0;
    localparam logic [1:0]  PHASE_SETUP    = 2'd1;
    localparam logic [1:0]  PHASE_DOCS     = 2'd2;

    localparam logic [1:0]  KIND_TOKEN     = 2'd0;
    localparam logic [1:0]  KIND_QUERY     = 2'd1;
    localparam logic [1:0]  KIND_CENTROID  = 2'd2;
    localparam logic [1:0]  KIND_RESERVED  = 2'd3;

    localparam logic [1:0]  MODE_SCORED    = 2'd0;
    localparam logic [1:0]  MODE_DISCARD   = 2'd1;
    localparam logic [1:0]  MODE_TAIL      = 2'd2;

    // ---------------------------------------------------------------------------
    // Port and skid registers
    // ---------------------------------------------------------------------------

    // doc_ready is a register, so a beat offered while the port register is
    // held goes into the skid register and the ready falls one cycle later.
    logic           port_valid_q;
    logic [286:0]   port_q;
    logic           skid_valid_q;
    logic [127:0]   skid_north_q;
    logic [30:0]    skid_mid_q;
    logic [127:0]   skid_south_q;
    logic           ready_q;
    logic [1:0]     awake_q;
    logic           take;
    logic           consume;
    logic           port_load;
    logic           port_valid_next;
    logic           skid_valid_next;
    logic           ready_next;
    logic           hold_next;

    assign take      = doc_valid & ready_q;
    assign doc_ready = ready_q & rst_n;
    assign port_load = ~port_valid_q | consume;

    always_comb begin
        if (port_load) begin
            port_valid_next = skid_valid_q | take;
            skid_valid_next = 1'b0;
        end else begin
            port_valid_next = port_valid_q;
            skid_valid_next = skid_valid_q | take;
        end
    end

    assign ready_next = awake_q[1] & ~skid_valid_next & ~hold_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
            ready_q      <= 1'b0;
            awake_q      <= 2'b00;
        end else begin
            awake_q      <= {awake_q[0], lane_rst_n};
            port_valid_q <= port_valid_next;
            skid_valid_q <= skid_valid_next;
            ready_q      <= ready_next;
        end
    end

    // Port register
    // port_load follows the beat decode and the dispatch handshakes, so it
    // settles too late for a clock gate, whose enable is timed against the
    // gate's early clock. The register holds through its data input instead.
    // The word to load is chosen beside the pins, where the pins and the skid
    // registers lie, and keep holds that choice as a net of its own: without
    // it synthesis folded port_load into the muxes at the pins, and the load
    // enable ran 330 um out to the west pins and its result back to the port
    // register (the setup paths of top repair 2). Now port_load ends at the
    // hold mux beside each port register.
    // Each window's word is chosen by its own copy of skid_valid_q, placed
    // beside the logic that computes it, so that each copy drives one
    // window's muxes: with one register for all three windows, its 287 loads
    // spread over the whole west side and the placed select took 680 ps to
    // reach the muxes (top run 23b at placement).
    (* keep *) logic [286:0] port_word;
    logic           skid_select_north_q;
    logic           skid_select_mid_q;
    logic           skid_select_south_q;

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_select_north_q <= 1'b0;
            skid_select_mid_q   <= 1'b0;
            skid_select_south_q <= 1'b0;
        end else begin
            skid_select_north_q <= skid_valid_next;
            skid_select_mid_q   <= skid_valid_next;
            skid_select_south_q <= skid_valid_next;
        end
    end

    assign port_word = {skid_select_mid_q   ? skid_mid_q   : doc_data[286:256],
                        skid_select_south_q ? skid_south_q : doc_data[255:128],
                        skid_select_north_q ? skid_north_q : doc_data[127:0]};

    always_ff @(posedge clk) begin
        if (port_load) begin
            port_q <= port_word;
        end
    end

    // Skid registers, one clock gate for each west pin window
    // A beat can enter the skid register only in a cycle with ready_q and
    // port_valid_q high, so the gates open in exactly those cycles. The skid
    // register then also loads when the port register moves on, but
    // skid_valid_q stays low and nothing reads that word. Each window has its
    // own copy of the enable register, and keep stops synthesis from merging
    // the three.
    logic           skid_enable_north_q;
    logic           skid_enable_mid_q;
    logic           skid_enable_south_q;
    logic           skid_clock_north;
    logic           skid_clock_mid;
    logic           skid_clock_south;

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_enable_north_q <= 1'b0;
            skid_enable_mid_q   <= 1'b0;
            skid_enable_south_q <= 1'b0;
        end else begin
            skid_enable_north_q <= ready_next & port_valid_next;
            skid_enable_mid_q   <= ready_next & port_valid_next;
            skid_enable_south_q <= ready_next & port_valid_next;
        end
    end

    // doc_data[127:0] enter in the north margin
    mvs_clock_gate u_skid_gate_north (
        .clk         (clk),
        .enable      (skid_enable_north_q),
        .test_enable (scan_en),
        .gclk        (skid_clock_north)
    );

    always_ff @(posedge skid_clock_north) begin
        skid_north_q <= doc_data[127:0];
    end

    // doc_data[286:256] enter in the channel between the west lanes
    mvs_clock_gate u_skid_gate_mid (
        .clk         (clk),
        .enable      (skid_enable_mid_q),
        .test_enable (scan_en),
        .gclk        (skid_clock_mid)
    );

    always_ff @(posedge skid_clock_mid) begin
        skid_mid_q <= doc_data[286:256];
    end

    // doc_data[255:128] enter in the south margin
    mvs_clock_gate u_skid_gate_south (
        .clk         (clk),
        .enable      (skid_enable_south_q),
        .test_enable (scan_en),
        .gclk        (skid_clock_south)
    );

    always_ff @(posedge skid_clock_south) begin
        skid_south_q <= doc_data[255:128];
    end

    // Window enables and selects against the signals that they stand for
    // The check starts at the first reset, and it sits in a plain always
    // block because Icarus warns of an assertion inside always_ff.
    logic           enable_checked = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_checked <= 1'b1;
        end
        if (rst_n && enable_checked) begin
            assert (skid_enable_north_q == (ready_q & port_valid_q));
            assert (skid_enable_mid_q == (ready_q & port_valid_q));
            assert (skid_enable_south_q == (ready_q & port_valid_q));
            assert (skid_select_north_q == skid_valid_q);
            assert (skid_select_mid_q == skid_valid_q);
            assert (skid_select_south_q == skid_valid_q);
        end
    end

    // beat fields
    logic [1:0]     beat_kind;
    logic [15:0]    beat_doc_id;

    assign beat_payload = port_q[255:0];
    assign beat_index   = port_q[265:256];
    assign beat_quarter = port_q[267:266];
    assign beat_kind    = port_q[269:268];
    assign beat_last    = port_q[270];
    assign beat_doc_id  = port_q[286:271];

    logic           is_token;
    logic           is_query;
    logic           is_centroid;
    logic           is_reserved;

    assign is_token    = port_valid_q & (beat_kind == KIND_TOKEN);
    assign is_query    = port_valid_q & (beat_kind == KIND_QUERY);
    assign is_centroid = port_valid_q & (beat_kind == KIND_CENTROID);
    assign is_reserved = port_valid_q & (beat_kind == KIND_RESERVED);

    // ---------------------------------------------------------------------------
    // Phase and active settings
    // ---------------------------------------------------------------------------

    logic [1:0]     phase_q;
    logic [15:0]    threshold_q;
    logic [31:0]    slot_active_q;
    logic [10:0]    centroids_q;
    logic [15:0]    swap_count_q;
    logic [10:0]    expected_centroid_q;
    logic [1:0]     expected_quarter_q;
    logic           setup_closed_q;
    logic [10:0]    outstanding_q;

    assign phase        = phase_q;
    assign threshold    = threshold_q;
    assign slot_active  = slot_active_q;
    assign swap_count   = swap_count_q;

    // ---------------------------------------------------------------------------
    // Document tokens
    // ---------------------------------------------------------------------------

    logic           doc_open_q;
    logic [1:0]     doc_mode_q;
    logic [7:0]     doc_count_q;
    logic [15:0]    doc_id_q;
    logic           doc_range_q;

    logic [1:0]     mode_now;
    logic [7:0]     count_now;
    logic           end_now;
    logic           overlong_now;
    logic           range_now;
    logic           slot_free;
    logic           token_go;

    assign mode_now     = doc_open_q ? doc_mode_q
                        : ((phase_q == PHASE_DOCS) ? MODE_SCORED : MODE_DISCARD);
    assign count_now    = doc_open_q ? doc_count_q : 8'd0;
    assign overlong_now = (mode_now == MODE_SCORED) & ~beat_last & (count_now == 8'd255);
    assign end_now      = (mode_now != MODE_TAIL) & (beat_last | overlong_now);
    assign range_now    = (mode_now == MODE_SCORED) & ({1'b0, beat_index} >= centroids_q);

    // Every document end reserves a place in both the survivor queue and the
    // record queue, because its outcome is known only six cycles later. The
    // place it does not need is given back at the decision.
    localparam logic [3:0] QUEUE_DEPTH = 4'd8;

    logic [3:0]     survivor_reserved_q;
    logic [3:0]     record_reserved_q;
    logic           reserve;
    logic           survivor_back;
    logic           record_back;

    assign slot_free     = (survivor_reserved_q != QUEUE_DEPTH) & (record_reserved_q != QUEUE_DEPTH);
    assign reserve       = token_advance & end_now;
    assign survivor_back = (decision_valid & ~decision_survivor) | survivor_release;
    assign record_back   = (decision_valid & decision_survivor) | record_leave;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            survivor_reserved_q <= 4'd0;
            record_reserved_q   <= 4'd0;
        end else begin
            survivor_reserved_q <= survivor_reserved_q + {3'd0, reserve} - {3'd0, survivor_back};
            record_reserved_q   <= record_reserved_q + {3'd0, reserve} - {3'd0, record_back};
        end
    end

    always_comb begin
        case (mode_now)
            MODE_SCORED:  token_go = bank_free & write_free & (~end_now | slot_free);
            MODE_DISCARD: token_go = ~end_now | slot_free;
            default:      token_go = 1'b1;
        endcase
    end

    assign token_request = is_token & (mode_now == MODE_SCORED);
    assign token_write   = token_request & token_go;
    assign token_advance = is_token & token_go
                         & ((mode_now == MODE_SCORED) | ((mode_now == MODE_DISCARD) & end_now));
    assign token_first   = ~doc_open_q;
    assign token_end     = end_now;
    assign token_scored  = (mode_now == MODE_SCORED);
    assign token_doc_id  = doc_open_q ? doc_id_q : beat_doc_id;
    assign token_flags   = {range_now | (doc_open_q & doc_range_q),
                            overlong_now,
                            mode_now == MODE_DISCARD};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            doc_open_q  <= 1'b0;
            doc_mode_q  <= MODE_SCORED;
            doc_count_q <= 8'd0;
            doc_id_q    <= 16'd0;
            doc_range_q <= 1'b0;
        end else if (is_token && token_go) begin
            doc_count_q <= count_now + 8'd1;
            doc_range_q <= range_now | (doc_open_q & doc_range_q);
            doc_open_q  <= ~beat_last;
            if (!doc_open_q) begin
                doc_id_q <= beat_doc_id;
            end
            if (end_now) begin
                doc_mode_q <= MODE_TAIL;
            end else begin
                doc_mode_q <= mode_now;
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Query and centroid rows
    // ---------------------------------------------------------------------------

    logic           first_row;
    logic           expected_row;
    logic           swap_wait;
    logic           final_row;

    assign first_row    = (beat_index == 10'd0) & (beat_quarter == 2'd0);
    assign expected_row = (phase_q == PHASE_SETUP) & ~setup_closed_q
                        & ({1'b0, beat_index} == expected_centroid_q)
                        & (beat_quarter == expected_quarter_q);
    assign final_row    = ({1'b0, beat_index} == centroids_q - 11'd1) & (beat_quarter == 2'd3);

    // A setup never starts inside an open document of any mode, because a
    // scored one would never drain.
    assign swap_wait = is_centroid & first_row & ~doc_open_q
                     & ((phase_q == PHASE_NO_QUERY) | (phase_q == PHASE_DOCS));

    assign query_request    = is_query;
    assign centroid_request = is_centroid & expected_row;
    assign swap_request     = swap_wait & settings_valid & drained;
    assign swap_pending     = swap_wait;

    always_comb begin
        consume = 1'b0;
        if (is_reserved) begin
            consume = 1'b1;
        end else if (is_query) begin
            consume = query_take;
        end else if (is_centroid) begin
            consume = expected_row ? centroid_take : ~swap_wait;
        end else if (is_token) begin
            consume = token_go;
        end
    end

    // phase and setup progress
    logic           centroid_done;
    logic [10:0]    outstanding_next;

    assign centroid_done    = centroid_request & centroid_take & ((beat_quarter == 2'd3) | beat_last);
    assign outstanding_next = outstanding_q + {10'd0, centroid_done} - {10'd0, row_written};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q             <= PHASE_NO_QUERY;
            threshold_q         <= 16'h8000;
            slot_active_q       <= '1;
            centroids_q         <= 11'd1024;
            swap_count_q        <= 16'd0;
            expected_centroid_q <= 11'd0;
            expected_quarter_q  <= 2'd0;
            setup_closed_q      <= 1'b0;
            outstanding_q       <= 11'd0;
        end else begin
            outstanding_q <= outstanding_next;

            if (swap_take) begin
                phase_q             <= PHASE_SETUP;
                threshold_q         <= standby_threshold;
                for (int q = 0; q < 32; q++) begin
                    slot_active_q[q] <= (6'(q) < standby_query_tokens);
                end
                centroids_q         <= standby_centroids;
                swap_count_q        <= swap_count_q + 16'd1;
                expected_centroid_q <= 11'd0;
                expected_quarter_q  <= 2'd0;
                setup_closed_q      <= 1'b0;
            end else if (centroid_request && centroid_take) begin
                expected_quarter_q <= expected_quarter_q + 2'd1;
                if (expected_quarter_q == 2'd3) begin
                    expected_centroid_q <= expected_centroid_q + 11'd1;
                end
                if (beat_last) begin
                    setup_closed_q <= 1'b1;
                end
            end else if ((phase_q == PHASE_SETUP) && setup_closed_q && (outstanding_q == 11'd0)) begin
                phase_q <= PHASE_DOCS;
            end
        end
    end

    // Port hold after the last row
    //
    // The ready falls on the edge that takes a centroid row with last, so no
    // document token is taken before its table rows are written back. It
    // rises once the row has left the port and the phase is not SETUP after
    // its last row.
    logic           last_row_taken;
    logic           hold_release;
    logic           hold_q;

    assign last_row_taken = take & (doc_data[269:268] == KIND_CENTROID) & doc_data[270];
    assign hold_release   = ~port_valid_q & ~skid_valid_q
                          & ~((phase_q == PHASE_SETUP) & setup_closed_q);
    assign hold_next      = last_row_taken | (hold_q & ~hold_release);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_q <= 1'b0;
        end else begin
            hold_q <= hold_next;
        end
    end

    // ---------------------------------------------------------------------------
    // Error events
    // ---------------------------------------------------------------------------

    logic [5:0]     events;
    logic [5:0]     error_events_q;

    assign events[0] = is_reserved;
    assign events[1] = is_centroid & ~expected_row & ~swap_wait;
    assign events[2] = centroid_request & centroid_take & beat_last & ~final_row;
    assign events[3] = is_token & token_go & end_now & (mode_now == MODE_DISCARD);
    assign events[4] = is_token & token_go & overlong_now;
    assign events[5] = is_token & token_go & range_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_events_q <= 6'd0;
        end else begin
            error_events_q <= events;
        end
    end

    assign error_events = error_events_q;

endmodule
