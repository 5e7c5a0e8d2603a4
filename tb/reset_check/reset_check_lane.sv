// -----------------------------------------------------------------------------
// reset_check_lane.sv  Four-state reset bench of mvs_lane
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_lane;

    localparam real CORE_PERIOD = 0.909;
    localparam real CORE_HIGH   = 0.455;
    localparam int  RESET_EDGES = 4;
    localparam int  TOKENS      = 32;
    localparam real WATCHDOG_NS = 20000.0;

    localparam logic [2:0] DN_ENTRY = 3'd0;
    localparam logic [2:0] DN_QUERY = 3'd1;
    localparam logic [2:0] DN_SWAP  = 3'd2;
    localparam logic [2:0] DN_PULL  = 3'd3;

    localparam logic [2:0] UP_SCORE_ROW = 3'd0;
    localparam logic [2:0] UP_FINISHED  = 3'd1;
    localparam logic [2:0] UP_MAXIMA    = 3'd2;

    // -------------------------------------------------------------------------
    // Ports, all unknown until driven
    // -------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         dn_valid;
    logic [11:0]  dn_tag;
    logic [127:0] dn_data;
    logic         up_valid;
    logic [11:0]  up_tag;
    logic [127:0] up_data;
    logic         up_credit;
    logic         scan_en;
    logic [1:0]   scan_in;
    logic [1:0]   scan_out;

    mvs_lane dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .dn_valid  (dn_valid),
        .dn_tag    (dn_tag),
        .dn_data   (dn_data),
        .up_valid  (up_valid),
        .up_tag    (up_tag),
        .up_data   (up_data),
        .up_credit (up_credit),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // -------------------------------------------------------------------------
    // Clock and reset
    // -------------------------------------------------------------------------

    initial begin
        #0.1;
        forever begin
            clk = 1'b0;
            #(CORE_PERIOD - CORE_HIGH);
            clk = 1'b1;
            #(CORE_HIGH);
        end
    end

    // The lane reset is synchronous, so it changes between edges like the
    // register in the top that drives it.
    logic armed = 1'b0;

    initial begin
        repeat (2) @(negedge clk);
        rst_n    = 1'b0;
        scan_en  = 1'b0;
        dn_valid = 1'b0;
        repeat (RESET_EDGES) @(negedge clk);
        rst_n = 1'b1;
        armed = 1'b1;
    end

    // -------------------------------------------------------------------------
    // Probes
    // -------------------------------------------------------------------------

    reset_check_probe #(.NAME("up_valid"))               p_up_valid  (clk, armed, 1'b1,     up_valid);
    reset_check_probe #(.NAME("up_credit"))              p_up_credit (clk, armed, 1'b1,     up_credit);
    reset_check_probe #(.NAME("up_tag"), .WIDTH(12))     p_up_tag    (clk, armed, up_valid, up_tag);
    reset_check_probe #(.NAME("up_data"), .WIDTH(128))   p_up_data   (clk, armed, up_valid, up_data);
    reset_check_probe #(.NAME("scan_out"), .WIDTH(2))    p_scan_out  (clk, armed, 1'b1,     scan_out);

    // -------------------------------------------------------------------------
    // Down beats
    // -------------------------------------------------------------------------

    int beats = 0;

    function automatic logic [127:0] random_half();
        logic [127:0] word;
        for (int i = 0; i < 4; i++) begin
            word[32*i +: 32] = $urandom;
        end
        return word;
    endfunction

    task automatic send(input logic [11:0] tag, input logic [127:0] data);
        dn_valid = 1'b1;
        dn_tag   = tag;
        dn_data  = data;
        beats++;
        @(negedge clk);
        dn_valid = 1'b0;
        dn_tag   = 'x;
        dn_data  = 'x;
    endtask

    task automatic entry(input logic centroid, input logic first, input logic last);
        for (int b = 0; b < 4; b++) begin
            send({DN_ENTRY, 3'd0, centroid, 1'b0, last, first, 2'(b)}, random_half());
        end
    endtask

    // -------------------------------------------------------------------------
    // Up beats
    // -------------------------------------------------------------------------

    int score_beats    = 0;
    int finished_beats = 0;
    int maxima_beats   = 0;
    int credits        = 0;

    always @(posedge clk) begin
        if (armed) begin
            if (up_credit === 1'b1) begin
                credits++;
            end
            if (up_valid === 1'b1) begin
                case (up_tag[11:9])
                    UP_SCORE_ROW: score_beats++;
                    UP_FINISHED:  finished_beats++;
                    UP_MAXIMA:    maxima_beats++;
                    default:      ;
                endcase
            end
        end
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        wait (armed);

        // The first beat is sent in the first cycle after the release.
        for (int token = 0; token < TOKENS; token++) begin
            for (int quarter = 0; quarter < 4; quarter++) begin
                send({DN_QUERY, 1'b0, 1'b0, 2'(quarter), 5'(token)}, random_half());
                send({DN_QUERY, 1'b0, 1'b1, 2'(quarter), 5'(token)}, random_half());
            end
        end
        send({DN_SWAP, 9'd0}, {92'd0, 4'd7, 32'h0301_FFFD});

        repeat (2) begin
            entry(1'b1, 1'b0, 1'b0);
            entry(1'b1, 1'b0, 1'b0);
        end
        entry(1'b0, 1'b1, 1'b0);
        entry(1'b0, 1'b0, 1'b1);

        wait (finished_beats == 1);
        @(negedge clk);
        send({DN_PULL, 9'd0}, random_half());
        wait (maxima_beats == 8 && score_beats == 4);
        repeat (100) @(posedge clk);
        $display("RESET_CHECK DONE core_cycles %0d beats %0d up_beats %0d credits %0d",
                 p_up_valid.samples, beats, score_beats + finished_beats + maxima_beats, credits);
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("RESET_CHECK TIMEOUT at %0.1f ns: beats %0d, score %0d, finished %0d, maxima %0d",
                 $realtime, beats, score_beats, finished_beats, maxima_beats);
        $finish;
    end

endmodule
