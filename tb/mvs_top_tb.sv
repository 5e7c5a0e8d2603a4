// -----------------------------------------------------------------------------
// mvs_top_tb.sv  Self-checking top-level testbench
// -----------------------------------------------------------------------------

module mvs_top_tb;

    // -------------------------------------------------------------------------
    // Script format
    // -------------------------------------------------------------------------

    localparam logic [7:0] OP_END       = 8'h00;
    localparam logic [7:0] OP_BEAT      = 8'h01;
    localparam logic [7:0] OP_RING      = 8'h02;
    localparam logic [7:0] OP_POLL      = 8'h03;
    localparam logic [7:0] OP_DRAIN     = 8'h04;
    localparam logic [7:0] OP_IDLE      = 8'h05;
    localparam logic [7:0] OP_RESET     = 8'h06;
    localparam logic [7:0] OP_SYNC      = 8'h07;
    localparam logic [7:0] OP_MARK      = 8'h08;
    localparam logic [7:0] OP_READY     = 8'h09;
    localparam logic [7:0] OP_VALID     = 8'h0A;
    localparam logic [7:0] OP_PASS      = 8'h0B;
    localparam logic [7:0] OP_WAIT_RING = 8'h0C;
    localparam logic [7:0] OP_CONFIG    = 8'h0D;

    localparam int RING_ASYNC       = 0;
    localparam int RING_NO_RESPONSE = 1;
    localparam int RING_AFTER_RESET = 2;
    localparam int RING_NO_WAIT     = 3;
    localparam int RING_AFTER_CORE  = 4;

    localparam int MARK_SURVIVORS    = 1;
    localparam int MARK_PRUNE_START  = 2;
    localparam int MARK_PRUNE_STOP   = 3;
    localparam int MARK_DECISION_ON  = 4;
    localparam int MARK_DECISION_OFF = 5;

    localparam int SCRIPT_DEPTH  = 32768;
    localparam int EXPECT_DEPTH  = 16384;
    localparam int DOCUMENTS     = 65536;
    localparam int EXPECTATIONS  = 4;

    localparam logic [15:0] FLAG_PRUNED   = 16'h0001;
    localparam logic [15:0] FLAG_NO_QUERY = 16'h0002;
    localparam logic [15:0] FLAG_OVERLONG = 16'h0004;

    localparam int RING_SILENCE  = 40;
    localparam int RING_TIMEOUT  = 800;

    // Survivor record wait
    // The allowance covers the latencies around the lanes' token time
    // (decision, dispatch, down link, lane pipeline, FINISHED, PULL, MAXIMA and
    // merge), for which no total is given. Two token times hold them with room.
    // Once due, a record may still wait one score_ready cycle for each record
    // ahead of it and one more in which it is loaded into the port register.
    localparam int LANES                 = 4;
    localparam int LANE_TOKEN_CYCLES     = 128;
    localparam int QUERY_ROW_CYCLES      = 2;
    localparam int SURVIVOR_ALLOWANCE    = 256;
    localparam int RECORDS_AHEAD         = 3;
    localparam int SURVIVOR_READY_CYCLES = RECORDS_AHEAD + 1;

    localparam logic [7:0] ADDRESS_STATUS = 8'h08;
    localparam logic [1:0] PHASE_SETUP    = 2'd1;

    // -------------------------------------------------------------------------
    // Ports
    // -------------------------------------------------------------------------

    logic           clk       = 1'b0;
    logic           rst_n     = 1'b1;
    logic           doc_valid = 1'b0;
    logic           doc_ready;
    logic [287:0]   doc_data = '0;
    logic           score_valid;
    logic           score_ready = 1'b0;
    logic [63:0]    score_data;
    logic           ring_clk      = 1'b0;
    logic           ring_rst_n    = 1'b1;
    logic           ring_in_valid = 1'b0;
    logic           ring_in_first = 1'b0;
    logic [15:0]    ring_in_data  = '0;
    logic           ring_out_valid;
    logic           ring_out_first;
    logic [15:0]    ring_out_data;
    logic           pt_clk   = 1'b0;
    logic           pt_rst_n = 1'b1;
    logic [511:0]   pt_in    = '0;
    logic [511:0]   pt_out;
    logic           scan_en = 1'b0;
    logic [9:0]     scan_in = '0;
    logic [9:0]     scan_out;
    logic [7:0]     lane_scan_in = '0;
    logic [7:0]     lane_scan_out;

    mvs_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .doc_valid      (doc_valid),
        .doc_ready      (doc_ready),
        .doc_data       (doc_data),
        .score_valid    (score_valid),
        .score_ready    (score_ready),
        .score_data     (score_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_first  (ring_in_first),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_first (ring_out_first),
        .ring_out_data  (ring_out_data),
        .pt_clk         (pt_clk),
        .pt_rst_n       (pt_rst_n),
        .pt_in          (pt_in),
        .pt_out         (pt_out),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .lane_scan_in   (lane_scan_in),
        .lane_scan_out  (lane_scan_out)
    );

    // -------------------------------------------------------------------------
    // Failure and watchdog
    // -------------------------------------------------------------------------

    string test_name;

    bit failed = '0;

    task automatic fail(input string reason);
        if (!failed) $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
        failed = 1'b1;
        $finish;
    endtask

    real watchdog_us     = 1000.0;
    int  program_counter = '0;

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    real core_period = 0.909;
    real core_high;
    real core_rise   = 0.0;
    real pass_period = 1.0;
    real pass_rise   = 0.0;
    real ring_period = 10.0;
    real ring_rise   = 0.0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 0.909;
        end
        core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
        #0.3;
        forever begin
            clk = 1'b1;
            core_rise = $realtime;
            #(core_high);
            clk = 1'b0;
            #(core_period - core_high);
        end
    end

    initial begin
        #0.137;
        forever begin
            pt_clk = 1'b1;
            pass_rise = $realtime;
            #(pass_period / 2.0);
            pt_clk = 1'b0;
            #(pass_period / 2.0);
        end
    end

    initial begin
        #3.71;
        forever begin
            ring_clk = 1'b1;
            ring_rise = $realtime;
            #(ring_period / 2.0);
            ring_clk = 1'b0;
            #(ring_period / 2.0);
        end
    end

    // Keep a reset edge at least a few ps from its own clock's rising edge, so
    // the bench's view of the synchronizer cannot race the design's.
    function automatic bit near_edge(input real rise, input real period);
        real phase;
        phase = $realtime - rise;
        while (phase >= period) phase = phase - period;
        return phase < 0.006 || period - phase < 0.006;
    endfunction

    // -------------------------------------------------------------------------
    // Script and expected records
    // -------------------------------------------------------------------------

    logic [319:0] script [SCRIPT_DEPTH];
    logic [71:0]  expected_lines [EXPECT_DEPTH];

    logic [63:0]  expected_record [DOCUMENTS];
    logic [7:0]   expected_epoch  [DOCUMENTS];
    bit           expected_known  [DOCUMENTS];

    task automatic load_case();
        string script_file;
        string expect_file;
        logic [15:0] doc_id;

        script_file = {"tests/cases/", test_name, ".script.hex"};
        expect_file = {"tests/cases/", test_name, ".expect.hex"};
        for (int i = 0; i < DOCUMENTS; i++) begin
            expected_known[i] = 1'b0;
            doc_complete[i]   = 1'b0;
            doc_received[i]   = 1'b0;
            doc_measured[i]   = 1'b0;
        end
        for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
        for (int i = 0; i < EXPECT_DEPTH; i++) expected_lines[i] = '1;
        $readmemh(script_file, script);
        $readmemh(expect_file, expected_lines);
        if (script[0][319:312] != OP_CONFIG) fail({"no script in ", script_file});

        for (int i = 0; i < EXPECT_DEPTH; i++) begin
            if (expected_lines[i] == '1) break;
            doc_id = expected_lines[i][63:48];
            if (expected_known[doc_id]) fail($sformatf("case repeats doc_id %0d", doc_id));
            expected_known[doc_id]  = 1'b1;
            expected_record[doc_id] = expected_lines[i][63:0];
            expected_epoch[doc_id]  = expected_lines[i][71:64];
        end
    endtask

    // -------------------------------------------------------------------------
    // Core domain state
    // -------------------------------------------------------------------------

    bit         core_armed      = '0;
    bit         core_sync_stage = '0;
    bit         core_sync_out   = '0;
    int         core_epoch      = '0;
    longint     cycle           = '0;
    int         accepted_count  = '0;
    int         outstanding     = '0;

    bit         in_document    = '0;
    bit         skipping       = '0;
    logic [15:0] current_doc   = '0;
    int         current_tokens = '0;

    bit         doc_complete      [DOCUMENTS];
    bit         doc_received      [DOCUMENTS];
    bit         doc_measured      [DOCUMENTS];
    int         doc_first_epoch   [DOCUMENTS];
    int         doc_last_epoch    [DOCUMENTS];
    longint     doc_complete_cycle[DOCUMENTS];
    longint     doc_record_cycle  [DOCUMENTS];
    longint     doc_order         [DOCUMENTS];
    int         doc_tokens        [DOCUMENTS];
    longint     completions   = '0;
    longint     last_decided  = '0;
    longint     last_survivor = '0;

    bit         score_pending   = '0;
    logic [63:0] score_previous = '0;

    int         ready_mode    = '0;
    int         ready_value   = '0;
    int         valid_mode    = '0;
    int         valid_percent = '0;

    bit         prune_active    = '0;
    longint     prune_first     = '0;
    longint     prune_last      = '0;
    int         prune_tokens    = '0;
    int         prune_worst     = -1;
    bit         decision_active = '0;
    int         decision_worst  = -1;
    int         survivors_first = -1;
    int         survivors_last  = -1;
    int         records_total   = '0;
    int         beats_held      = '0;

    // survivor record wait
    logic [15:0] survivor_queue [$];
    longint      lane_free [LANES]    = '{default: '0};
    int          lane_next            = '0;
    longint      survivor_due         = -1;
    longint      survivor_left        = '0;
    int          records_past_due     = '0;
    int          records_past_worst   = '0;
    int          ready_past_due       = '0;
    int          ready_past_worst     = '0;
    longint      survivor_late_worst  = -1;

    function automatic bit survivor_expected(input logic [15:0] doc_id);
        return expected_known[doc_id]
            && doc_first_epoch[doc_id] == doc_last_epoch[doc_id]
            && doc_last_epoch[doc_id] == int'(expected_epoch[doc_id])
            && (expected_record[doc_id][47:32] & (FLAG_PRUNED | FLAG_NO_QUERY)) == 0;
    endfunction

    // Lanes take survivor tokens in rotation, LANE_TOKEN_CYCLES each, from the
    // last token on. A lane also holds at a document's end until the set before
    // it is pulled, which is done before that survivor's record leaves the port.
    // Each token also pays for one query row, the most that an entry waits
    // behind on the links, so streamed query rows do not move the due point.
    task automatic plan_survivor();
        logic [15:0] doc_id;
        longint      start;
        longint      through;

        doc_id = survivor_queue[0];
        start  = doc_complete_cycle[doc_id];
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_free[lane] < start) lane_free[lane] = start;
        end
        for (int token = 0; token < doc_tokens[doc_id]; token++) begin
            lane_free[(lane_next + token) % LANES] += LANE_TOKEN_CYCLES + QUERY_ROW_CYCLES;
        end
        lane_next = (lane_next + doc_tokens[doc_id]) % LANES;

        through = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_free[lane] < survivor_left) lane_free[lane] = survivor_left;
            if (lane_free[lane] > through) through = lane_free[lane];
        end
        survivor_due     = through + SURVIVOR_ALLOWANCE;
        records_past_due = 0;
        ready_past_due   = 0;
    endtask

    // Once a survivor record is due, the port and skid registers may still
    // hold a record each, and one pruned or NO_QUERY record may go ahead of it.
    task automatic check_survivor_wait(input logic [15:0] doc_id, input bit survivor);
        logic [15:0] head;

        if (survivor) begin
            if (survivor_queue.size() == 0 || survivor_queue[0] != doc_id) begin
                fail($sformatf("survivor record of doc_id %0d, which the bench does not hold as the oldest survivor", doc_id));
            end
            void'(survivor_queue.pop_front());
            if (cycle - (survivor_due - SURVIVOR_ALLOWANCE) > survivor_late_worst) begin
                survivor_late_worst = cycle - (survivor_due - SURVIVOR_ALLOWANCE);
            end
            survivor_left = cycle;
            survivor_due  = -1;
            if (survivor_queue.size() != 0) plan_survivor();
        end else if (survivor_due >= 0 && cycle > survivor_due) begin
            records_past_due++;
            if (records_past_due > records_past_worst) records_past_worst = records_past_due;
            if (records_past_due > RECORDS_AHEAD) begin
                head = survivor_queue[0];
                fail($sformatf("survivor record of doc_id %0d (%0d tokens) still waits %0d cycles after its last token: %0d other records left since it was due at cycle %0d, at most %0d may",
                               head, doc_tokens[head], cycle - doc_complete_cycle[head], records_past_due,
                               survivor_due, RECORDS_AHEAD));
            end
        end
    endtask

    // Count the score_ready cycles since the record was due as well, because
    // a host that sends only query rows makes no other record that could pass.
    task automatic check_survivor_time();
        logic [15:0] head;

        if (survivor_due < 0 || cycle <= survivor_due || !score_ready) return;
        ready_past_due++;
        if (ready_past_due > ready_past_worst) ready_past_worst = ready_past_due;
        if (ready_past_due > SURVIVOR_READY_CYCLES) begin
            head = survivor_queue[0];
            fail($sformatf("survivor record of doc_id %0d (%0d tokens) still waits %0d cycles after its last token: not sent in %0d cycles with score_ready high since it was due at cycle %0d, at most %0d may pass",
                           head, doc_tokens[head], cycle - doc_complete_cycle[head], ready_past_due,
                           survivor_due, SURVIVOR_READY_CYCLES));
        end
    endtask

    // Stream rules of the document port, replayed on every accepted beat
    task automatic accept_beat(input logic [287:0] beat);
        logic [1:0]  kind;
        logic        last;
        logic [15:0] doc_id;

        kind   = beat[269:268];
        last   = beat[270];
        doc_id = beat[286:271];
        accepted_count++;

        if (kind != 2'd0) return;

        if (prune_active) begin
            if (prune_tokens == 0) prune_first = cycle;
            prune_last = cycle;
            prune_tokens++;
        end

        if (skipping) begin
            if (last) skipping = 1'b0;
            return;
        end
        if (!in_document) begin
            in_document    = 1'b1;
            current_doc    = doc_id;
            current_tokens = 0;
            if (doc_complete[doc_id] && doc_last_epoch[doc_id] == core_epoch) begin
                fail($sformatf("doc_id %0d sent twice", doc_id));
            end
            doc_complete[doc_id]    = 1'b0;
            doc_first_epoch[doc_id] = core_epoch;
        end
        current_tokens++;
        // Only a scored document ends at its 256th token; the case says which
        // ones are, through the OVERLONG flag of the expected record.
        if (last || (current_tokens == 256 && (expected_record[current_doc][47:32] & FLAG_OVERLONG) != 0
                     && doc_first_epoch[current_doc] == int'(expected_epoch[current_doc]))) begin
            completions++;
            doc_order[current_doc]          = completions;
            doc_complete[current_doc]       = 1'b1;
            doc_last_epoch[current_doc]     = core_epoch;
            doc_complete_cycle[current_doc] = cycle;
            doc_measured[current_doc]       = decision_active;
            doc_tokens[current_doc]         = current_tokens;
            in_document = 1'b0;
            skipping    = !last;
            outstanding++;
            if (survivor_expected(current_doc)) begin
                survivor_queue.push_back(current_doc);
                if (survivor_queue.size() == 1) plan_survivor();
            end
        end
    endtask

    task automatic take_record(input logic [63:0] data);
        logic [15:0] doc_id;
        logic [63:0] expected;

        doc_id = data[63:48];
        records_total++;
        if (!expected_known[doc_id]) begin
            fail($sformatf("record %016h for doc_id %0d, which the case does not hold", data, doc_id));
        end
        if (doc_received[doc_id]) fail($sformatf("second record %016h for doc_id %0d", data, doc_id));
        if (!doc_complete[doc_id]) begin
            fail($sformatf("record %016h for doc_id %0d before its last token", data, doc_id));
        end
        if (doc_last_epoch[doc_id] != core_epoch) begin
            fail($sformatf("record %016h for doc_id %0d, which a core reset cleared", data, doc_id));
        end

        if (doc_first_epoch[doc_id] != doc_last_epoch[doc_id] || doc_last_epoch[doc_id] > expected_epoch[doc_id]) begin
            expected = {doc_id, FLAG_NO_QUERY, 32'd0};
        end else if (doc_last_epoch[doc_id] < expected_epoch[doc_id]) begin
            fail($sformatf("doc_id %0d completed before the core reset that the case places ahead of it", doc_id));
        end else begin
            expected = expected_record[doc_id];
        end
        if (data !== expected) begin
            fail($sformatf("doc_id %0d record %016h (flags %04h score %0d), expected %016h (flags %04h score %0d)",
                           doc_id, data, data[47:32], $signed(data[31:0]),
                           expected, expected[47:32], $signed(expected[31:0])));
        end

        // each kind of record in document order
        if ((data[47:32] & (FLAG_PRUNED | FLAG_NO_QUERY)) != 0) begin
            if (doc_order[doc_id] < last_decided) fail($sformatf("pruned record of doc_id %0d overtakes another", doc_id));
            last_decided = doc_order[doc_id];
        end else begin
            if (doc_order[doc_id] < last_survivor) fail($sformatf("survivor record of doc_id %0d overtakes another", doc_id));
            last_survivor = doc_order[doc_id];
        end

        check_survivor_wait(doc_id, (data[47:32] & (FLAG_PRUNED | FLAG_NO_QUERY)) == 0);

        doc_received[doc_id]     = 1'b1;
        doc_record_cycle[doc_id] = cycle;
        outstanding--;
        if (doc_measured[doc_id] && data[32]) begin
            if (cycle - doc_complete_cycle[doc_id] > decision_worst) begin
                decision_worst = int'(cycle - doc_complete_cycle[doc_id]);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Core domain monitor
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle++;
        if (core_armed) begin

            // port rules in reset
            if (!core_sync_out && doc_ready) fail("doc_ready high while the core is in reset");
            if (!core_sync_out && score_valid) fail("score_valid high while the core is in reset");

            // score stream holds an offered record
            if (score_pending && core_sync_out) begin
                if (!score_valid) fail("score_valid fell before its handshake");
                if (score_data !== score_previous) fail("score_data changed before its handshake");
            end
            score_pending  = score_valid && !score_ready;
            score_previous = score_data;

            if (doc_valid && doc_ready) accept_beat(doc_data);
            if (score_valid && score_ready) take_record(score_data);
            check_survivor_time();
        end

        // synchronizer view
        if (rst_n) begin
            core_sync_out   = core_sync_stage;
            core_sync_stage = 1'b1;
        end

    end

    // score_ready pattern, changed while clk is low
    always @(negedge clk) begin
        case (ready_mode)
            0: score_ready <= 1'b1;
            1: score_ready <= ($urandom % 100) < ready_value;
            default: begin
                score_ready <= 1'b0;
                ready_value--;
                if (ready_value <= 0) ready_mode = 0;
            end
        endcase
    end

    always @(negedge rst_n) begin
        core_armed      = 1'b1;
        core_sync_stage = 1'b0;
        core_sync_out   = 1'b0;
        core_epoch++;
        beats_held     += int'(doc_valid);
        in_document     = 1'b0;
        skipping        = 1'b0;
        outstanding     = 0;
        score_pending   = 1'b0;
        survivor_queue.delete();
        for (int lane = 0; lane < LANES; lane++) lane_free[lane] = '0;
        lane_next       = 0;
        survivor_due    = -1;
        survivor_left   = '0;
        ready_past_due  = 0;
        #0.001;
        if (doc_ready) fail("doc_ready still high after rst_n fell");
        if (score_valid) fail("score_valid still high after rst_n fell");
    end

    // -------------------------------------------------------------------------
    // Pass-through
    // -------------------------------------------------------------------------

    bit           pass_armed      = '0;
    bit           pass_checking   = '0;
    bit           pass_traffic    = '0;
    bit           pass_sync_stage = '0;
    bit           pass_sync_out   = '0;
    logic [511:0] pass_stage1     = '0;
    logic [511:0] pass_stage2     = '0;

    always @(posedge pt_clk) begin
        if (pass_checking && pt_out !== pass_stage2) begin
            fail($sformatf("pt_out %0h differs from pt_in two edges earlier %0h", pt_out[63:0], pass_stage2[63:0]));
        end
        if (pass_sync_out) begin
            pass_stage2 = pass_stage1;
            pass_stage1 = pt_in;
        end else begin
            pass_stage2 = '0;
            pass_stage1 = '0;
            pass_checking = pass_armed;
        end
        if (pt_rst_n) begin
            pass_sync_out   = pass_sync_stage;
            pass_sync_stage = 1'b1;
        end
        if (pass_traffic) begin
            for (int i = 0; i < 16; i++) pt_in[32 * i +: 32] <= $urandom;
        end
    end

    always @(negedge pt_rst_n) begin
        pass_armed      = 1'b1;
        pass_sync_stage = 1'b0;
        pass_sync_out   = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------------------

    bit          ring_armed      = '0;
    bit          ring_sync_stage = '0;
    bit          ring_sync_out   = '0;
    longint      ring_edge       = '0;

    // input framing
    bit          frame_open    = '0;
    bit          frame_forward = '0;
    int          frame_index   = '0;

    // forwarded flits due on ring_out, by edge
    bit          forward_due   [4] = '{default: '0};
    bit          forward_first [4];
    logic [15:0] forward_data  [4];

    // response collection
    int          response_index = '0;
    logic [63:0] response_flits = '0;

    // expectations
    bit          expect_valid [EXPECTATIONS] = '{default: '0};
    bit          expect_poll  [EXPECTATIONS] = '{default: '0};
    logic [63:0] expect_flits [EXPECTATIONS];
    logic [63:0] expect_mask  [EXPECTATIONS];
    logic [31:0] poll_data     = '0;
    bit          poll_answered = '0;

    // transmitter
    logic [15:0] send_flit  [8];
    bit          send_valid [8];
    bit          send_first [8];
    int          send_count  = '0;
    int          send_index  = '0;
    bit          send_active = '0;
    logic [15:0] send_tag    = '0;
    bit          send_tagged = '0;

    function automatic int expectations_open();
        int count = 0;
        for (int i = 0; i < EXPECTATIONS; i++) count += int'(expect_valid[i]);
        return count;
    endfunction

    task automatic open_expectation(input logic [63:0] flits, input logic [63:0] mask, input bit poll);
        for (int i = 0; i < EXPECTATIONS; i++) begin
            if (!expect_valid[i]) begin
                expect_valid[i] = 1'b1;
                expect_poll[i]  = poll;
                expect_flits[i] = flits;
                expect_mask[i]  = mask;
                return;
            end
        end
        fail("more ring requests open than the bench holds");
    endtask

    task automatic drop_expectation(input logic [15:0] tag);
        for (int i = 0; i < EXPECTATIONS; i++) begin
            if (expect_valid[i] && expect_flits[i][63:48] == tag) expect_valid[i] = 1'b0;
        end
    endtask

    // A first centroid row that meets SETUP is dropped at once, so a STATUS
    // read showing both can only be a mix of two core reports.
    task automatic check_status(input logic [63:0] flits);
        if (flits[15:14] == 2'd2 && flits[9:8] == 2'd0 && flits[7:0] == ADDRESS_STATUS
            && flits[20:19] == PHASE_SETUP && flits[18]) begin
            fail($sformatf("STATUS %02h shows swap_pending in SETUP", flits[20:16]));
        end
    endtask

    task automatic take_response(input logic [63:0] flits);
        check_status(flits);
        for (int i = 0; i < EXPECTATIONS; i++) begin
            if (expect_valid[i] && expect_flits[i][63:48] == flits[63:48]) begin
                expect_valid[i] = 1'b0;
                if (expect_poll[i]) begin
                    if (flits[15:14] != 2'd2 || flits[9:0] != expect_flits[i][9:0]) begin
                        fail($sformatf("poll response %016h, expected status OK for %016h", flits, expect_flits[i]));
                    end
                    poll_data     = flits[47:16];
                    poll_answered = 1'b1;
                end else if (((flits ^ expect_flits[i]) & expect_mask[i]) != 0) begin
                    fail($sformatf("ring response %016h (status %0d data %08h), expected %016h (status %0d data %08h) under mask %016h",
                                   flits, flits[9:8], flits[47:16], expect_flits[i], expect_flits[i][9:8],
                                   expect_flits[i][47:16], expect_mask[i]));
                end
                return;
            end
        end
        fail($sformatf("ring response %016h answers no open request", flits));
    endtask

    always @(posedge ring_clk) begin
        int slot;
        logic [15:0] flit;

        ring_edge++;
        slot = int'(ring_edge % 4);
        if (ring_armed) begin

            // output rules in reset
            if (!ring_sync_out && ring_out_valid) fail("ring_out_valid high while the ring is in reset");

            // forwarded flits one ring cycle after the input register
            if (forward_due[slot]) begin
                if (!ring_out_valid || ring_out_first !== forward_first[slot] || ring_out_data !== forward_data[slot]) begin
                    fail($sformatf("forwarded flit %04h (first %0d) missing, ring_out valid %0d first %0d data %04h",
                                   forward_data[slot], forward_first[slot], ring_out_valid, ring_out_first, ring_out_data));
                end
                if (response_index != 0) fail("a forwarded flit interrupts a response");
            end else if (ring_out_valid) begin
                if (ring_out_first) begin
                    if (response_index != 0) fail("response cut by a new first flit");
                    if (ring_out_data[15:14] < 2'd2) fail($sformatf("ring_out carries a request %04h that was not forwarded", ring_out_data));
                    response_flits = {48'd0, ring_out_data};
                    response_index = 1;
                end else begin
                    if (response_index == 0) fail($sformatf("ring_out flit %04h outside a packet", ring_out_data));
                    response_flits[16 * response_index +: 16] = ring_out_data;
                    response_index++;
                    if (response_index == 4) begin
                        response_index = 0;
                        take_response(response_flits);
                    end
                end
            end else if (response_index != 0) begin
                fail("response flits are not consecutive");
            end
            forward_due[slot] = 1'b0;

            // input framing as the node sees it
            if (!ring_sync_out) begin
                frame_open = 1'b0;
                if (ring_in_valid && send_active && send_tagged) drop_expectation(send_tag);
            end else if (ring_in_valid) begin
                flit = ring_in_data;
                if (ring_in_first) begin
                    frame_open    = 1'b1;
                    frame_index   = 0;
                    frame_forward = flit[15:14] >= 2'd2 || flit[13:10] != 4'd0;
                    if (frame_forward && flit[15:14] < 2'd2) flit[13:10] = flit[13:10] - 4'd1;
                end else if (frame_open) begin
                    frame_index++;
                end
                if (frame_open && frame_forward) begin
                    forward_due[int'((ring_edge + 2) % 4)]   = 1'b1;
                    forward_first[int'((ring_edge + 2) % 4)] = ring_in_first;
                    forward_data[int'((ring_edge + 2) % 4)]  = flit;
                end
                if (frame_open && frame_index == 3) frame_open = 1'b0;
            end
        end

        // synchronizer view
        if (ring_rst_n) begin
            ring_sync_out   = ring_sync_stage;
            ring_sync_stage = 1'b1;
        end

        // transmitter
        if (send_active) begin
            send_index++;
            if (send_index < send_count) begin
                ring_in_valid <= send_valid[send_index];
                ring_in_first <= send_first[send_index];
                ring_in_data  <= send_flit[send_index];
            end else begin
                ring_in_valid <= 1'b0;
                ring_in_first <= 1'b0;
                ring_in_data  <= '0;
                send_active = 1'b0;
            end
        end
    end

    always @(negedge ring_rst_n) begin
        ring_armed      = 1'b1;
        ring_sync_stage = 1'b0;
        ring_sync_out   = 1'b0;
        frame_open      = 1'b0;
        response_index  = 0;
        for (int i = 0; i < 4; i++) forward_due[i] = 1'b0;
        for (int i = 0; i < EXPECTATIONS; i++) expect_valid[i] = 1'b0;
        #0.001;
        if (ring_out_valid) fail("ring_out_valid still high after ring_rst_n fell");
    end

    // -------------------------------------------------------------------------
    // Ring host
    // -------------------------------------------------------------------------

    logic [319:0] ring_queue [$] = '{default: '0};
    bit           ring_busy      = '0;
    int           poll_tag       = 16'hE000;

    // Flit 0 goes out away from a rising edge (or as a reset ends), so the
    // transmitter in the monitor takes over from the next edge without a race.
    task automatic start_packet(input bit after_reset, input bit after_core, input int edges,
                                input bit respond, input logic [63:0] flits, input logic [63:0] mask,
                                input bit poll);
        if (after_reset) begin
            if (after_core) @(posedge rst_n);
            else @(posedge ring_rst_n);
            if (edges > 1) begin
                repeat (edges - 1) @(posedge ring_clk);
                @(negedge ring_clk);
            end
        end else begin
            @(negedge ring_clk);
        end
        if (respond) open_expectation(flits, mask, poll);
        ring_in_valid <= send_valid[0];
        ring_in_first <= send_first[0];
        ring_in_data  <= send_flit[0];
        send_index  = 0;
        send_active = 1'b1;
    endtask

    task automatic wait_answers();
        int waited = 0;
        while (send_active || expectations_open() != 0) begin
            @(posedge ring_clk);
            waited++;
            if (waited > RING_TIMEOUT) fail($sformatf("no ring response for tag %04h", send_tag));
        end
    endtask

    task automatic ring_request(input logic [319:0] line);
        logic [23:0]  arg;
        logic [287:0] payload;
        bit           respond;

        arg     = line[311:288];
        payload = line[287:0];
        respond = !arg[RING_NO_RESPONSE];
        repeat (int'(arg[23:16])) @(posedge ring_clk);

        wait (!send_active);
        send_count = int'(payload[275:272]);
        for (int i = 0; i < 8; i++) begin
            send_flit[i]  = payload[16 * i +: 16];
            send_valid[i] = payload[128 + i];
            send_first[i] = payload[136 + i];
        end
        send_tag    = payload[207:192];
        send_tagged = respond;
        start_packet(arg[RING_AFTER_RESET], arg[RING_AFTER_CORE], int'(arg[11:8]),
                     respond, payload[207:144], payload[271:208], 1'b0);

        if (arg[RING_NO_WAIT]) return;
        if (respond) begin
            wait_answers();
        end else begin
            wait (!send_active);
            repeat (RING_SILENCE) @(posedge ring_clk);
        end
    endtask

    task automatic ring_poll(input logic [319:0] line);
        logic [7:0]  address;
        logic [31:0] value;
        logic [31:0] mask;
        int          limit;
        logic [15:0] head;

        address = line[7:0];
        value   = line[63:32];
        mask    = line[95:64];
        limit   = int'(line[311:288]);
        head    = {2'd0, 4'd0, 2'd0, address};
        for (int attempt = 0; attempt < limit; attempt++) begin
            poll_tag      = (poll_tag + 1) & 16'hFFFF;
            poll_answered = 1'b0;
            wait (!send_active);
            send_count = 4;
            send_flit[0] = head;
            send_flit[1] = '0;
            send_flit[2] = '0;
            send_flit[3] = poll_tag[15:0];
            for (int i = 0; i < 8; i++) begin
                send_valid[i] = i < 4;
                send_first[i] = i == 0;
            end
            send_tag    = poll_tag[15:0];
            send_tagged = 1'b1;
            start_packet(1'b0, 1'b0, 0, 1'b1, {poll_tag[15:0], 16'd0, 16'd0, 2'd2, 4'd0, 2'd0, address}, '1, 1'b1);
            wait_answers();
            if (poll_answered && (poll_data & mask) == (value & mask)) return;
            repeat (8) @(posedge ring_clk);
        end
        fail($sformatf("register %02h never read %08h under mask %08h (last %08h)", address, value, mask, poll_data));
    endtask

    initial begin
        logic [319:0] line;
        forever begin
            wait (ring_queue.size() != 0);
            ring_busy = 1'b1;
            line = ring_queue.pop_front();
            if (line[319:312] == OP_POLL) ring_poll(line);
            else ring_request(line);
            if (ring_queue.size() == 0) wait_answers();
            ring_busy = 1'b0;
        end
    end

    task automatic wait_ring();
        wait (ring_queue.size() == 0 && !ring_busy);
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    int resets_running = '0;

    task automatic pulse_core(input real offset, input real length);
        #(offset);
        if (near_edge(core_rise, core_period)) #0.013;
        rst_n = 1'b0;
        #(length);
        if (near_edge(core_rise, core_period)) #0.013;
        rst_n = 1'b1;
    endtask

    task automatic pulse_ring(input real offset, input real length);
        #(offset);
        if (near_edge(ring_rise, ring_period)) #0.013;
        ring_rst_n = 1'b0;
        #(length);
        if (near_edge(ring_rise, ring_period)) #0.013;
        ring_rst_n = 1'b1;
    endtask

    task automatic pulse_pass(input real offset, input real length);
        #(offset);
        if (near_edge(pass_rise, pass_period)) #0.013;
        pt_rst_n = 1'b0;
        #(length);
        if (near_edge(pass_rise, pass_period)) #0.013;
        pt_rst_n = 1'b1;
    endtask

    task automatic reset_sequence(input logic [319:0] line);
        logic [23:0]  arg;
        logic [287:0] payload;
        real          delay;

        arg     = line[311:288];
        payload = line[287:0];
        delay   = real'(payload[31:0]);
        if (payload[255:224] != 0) delay = delay + real'($urandom % payload[255:224]);
        case (arg[5:4])
            2'd1: @(posedge clk);
            2'd2: @(negedge ring_clk);
            2'd3: @(posedge pt_clk);
            default: ;
        endcase
        #(delay / 1000.0);
        fork
            if (arg[0]) pulse_core(real'(payload[159:128]) / 1000.0, real'(payload[63:32]) / 1000.0);
            if (arg[1]) pulse_ring(real'(payload[191:160]) / 1000.0, real'(payload[95:64]) / 1000.0);
            if (arg[2]) pulse_pass(real'(payload[223:192]) / 1000.0, real'(payload[127:96]) / 1000.0);
        join
        resets_running--;
    endtask

    // -------------------------------------------------------------------------
    // Document driver
    // -------------------------------------------------------------------------

    // The stream inputs change only while clk is low, so that the design and
    // the monitor see the same values at the sampling edge.
    task automatic send_beat(input logic [287:0] beat, input int idle);
        int target;

        if (clk) @(negedge clk);
        if (idle > 0) begin
            doc_valid <= 1'b0;
            repeat (idle) @(negedge clk);
        end
        if (valid_mode != 0) begin
            while (($urandom % 100) >= valid_percent) begin
                doc_valid <= 1'b0;
                @(negedge clk);
            end
        end
        doc_data  <= beat;
        doc_valid <= 1'b1;
        target = accepted_count + 1;
        wait (accepted_count >= target);
        @(negedge clk);
        doc_valid <= 1'b0;
    endtask

    task automatic drain();
        wait (outstanding == 0);
        repeat (4) @(posedge clk);
        wait (outstanding == 0);
    endtask

    task automatic mark(input int kind, input logic [287:0] payload);
        case (kind)
            MARK_SURVIVORS: begin
                survivors_first = int'(payload[15:0]);
                survivors_last  = int'(payload[31:16]);
            end
            MARK_PRUNE_START: begin
                prune_active = 1'b1;
                prune_tokens = 0;
            end
            MARK_PRUNE_STOP: begin
                prune_active = 1'b0;
                if (prune_tokens > 0) begin
                    if (int'((1000 * (prune_last - prune_first + 1) + prune_tokens - 1) / prune_tokens) > prune_worst) begin
                        prune_worst = int'((1000 * (prune_last - prune_first + 1) + prune_tokens - 1) / prune_tokens);
                    end
                end
            end
            MARK_DECISION_ON:  decision_active = 1'b1;
            MARK_DECISION_OFF: decision_active = 1'b0;
            default: fail($sformatf("unknown mark %0d", kind));
        endcase
    endtask

    task automatic finish_run();
        longint span;
        int     lost;

        drain();
        wait_ring();
        lost = 0;
        for (int i = 0; i < DOCUMENTS; i++) begin
            if (expected_known[i] && !doc_received[i]) begin
                if (doc_complete[i] && doc_last_epoch[i] < core_epoch) lost++;
                else fail($sformatf("no record for doc_id %0d", i));
            end
        end
        $display("%0d records checked, %0d documents lost to resets, %0d beats held through a core reset",
                 records_total, lost, beats_held);
        if (survivor_late_worst >= 0) begin
            $display("survivor records: worst %0d cycles after the lanes, at most %0d other records and %0d score_ready cycles after one was due",
                     survivor_late_worst, records_past_worst, ready_past_worst);
        end

        if (survivors_first >= 0) begin
            span = doc_record_cycle[survivors_last] - doc_record_cycle[survivors_first];
            $display("FIGURE survivor_cycles %0d",
                     (span + survivors_last - survivors_first - 1) / (survivors_last - survivors_first));
        end
        if (prune_worst >= 0) $display("FIGURE prune_cycles_per_ktoken %0d", prune_worst);
        if (decision_worst >= 0) $display("FIGURE decision_cycles %0d", decision_worst);
        $display("BENCH PASS");
        $finish;
    endtask

    // watchdog
    initial begin
        #1;
        wait (watchdog_us > 0.0);
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired at script line %0d (operation %02h), %0d records open, ring queue %0d busy %0d",
                       program_counter, script[program_counter][319:312], outstanding, ring_queue.size(), ring_busy));
    end

    initial begin
        int           seed;
        logic [319:0] line;
        logic [7:0]   op;
        logic [23:0]  arg;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
            fail("no +test=NAME given");
        end
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        load_case();

        for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
            program_counter = pc;
            line = script[pc];
            op   = line[319:312];
            arg  = line[311:288];
            case (op)
                OP_END:    finish_run();
                OP_BEAT:   send_beat(line[287:0], int'(arg));
                OP_RING, OP_POLL: begin
                    ring_queue.push_back(line);
                    if (op == OP_POLL || !arg[RING_ASYNC]) begin
                        #0.001;
                        wait_ring();
                    end
                end
                OP_DRAIN:  drain();
                OP_IDLE: begin
                    doc_valid <= 1'b0;
                    repeat (int'(arg)) @(posedge clk);
                end
                OP_RESET: begin
                    resets_running++;
                    fork
                        automatic logic [319:0] reset_line = line;
                        reset_sequence(reset_line);
                    join_none
                    if (arg[8]) wait (resets_running == 0);
                end
                OP_SYNC: begin
                    wait (resets_running == 0);
                    #0.001;
                    wait_ring();
                    repeat (int'(arg)) @(posedge ring_clk);
                end
                OP_MARK:   mark(int'(arg), line[287:0]);
                OP_READY: begin
                    ready_mode  = int'(arg);
                    ready_value = int'(line[31:0]);
                end
                OP_VALID: begin
                    valid_mode    = int'(arg);
                    valid_percent = int'(line[7:0]);
                end
                OP_PASS:      pass_traffic = arg[0];
                OP_WAIT_RING: begin
                    #0.001;
                    wait_ring();
                end
                OP_CONFIG:    watchdog_us = real'(arg);
                default:      fail($sformatf("unknown script operation %02h at line %0d", op, pc));
            endcase
        end
        fail("script ran past its end");
    end

endmodule
