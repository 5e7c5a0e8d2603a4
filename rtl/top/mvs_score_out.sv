// -----------------------------------------------------------------------------
// mvs_score_out.sv  Score record queues and score stream port
// -----------------------------------------------------------------------------

module mvs_score_out (
    input  logic           clk,
    input  logic           rst_n,

    // pruned and discarded documents, from the decision register
    input  logic           pruned_valid,
    input  logic [15:0]    pruned_doc_id,
    input  logic [3:0]     pruned_flags,
    input  logic [12:0]    pruned_score,
    output logic           record_leave,

    // survivors, from the merge
    input  logic           survivor_valid,
    input  logic [15:0]    survivor_doc_id,
    input  logic [1:0]     survivor_flags,
    input  logic [31:0]    survivor_score,
    output logic           survivor_take,

    // score stream
    output logic           score_valid,
    input  logic           score_ready,
    output logic [63:0]    score_data
);

    localparam int PRUNED_DEPTH   = 8;
    localparam int SURVIVOR_DEPTH = 2;

    // ---------------------------------------------------------------------------
    // Pruned queue
    // ---------------------------------------------------------------------------

    logic [15:0]    pruned_doc_id_q [PRUNED_DEPTH];
    logic [3:0]     pruned_flags_q  [PRUNED_DEPTH];
    logic [12:0]    pruned_score_q  [PRUNED_DEPTH];
    logic [2:0]     pruned_read_q;
    logic [2:0]     pruned_write_q;
    logic [3:0]     pruned_count_q;
    logic           pruned_push;
    logic           pruned_pop;
    logic           pruned_bypass;

    // ---------------------------------------------------------------------------
    // Survivor queue
    // ---------------------------------------------------------------------------

    logic [15:0]    survivor_doc_id_q [SURVIVOR_DEPTH];
    logic [1:0]     survivor_flags_q  [SURVIVOR_DEPTH];
    logic [31:0]    survivor_score_q  [SURVIVOR_DEPTH];
    logic           survivor_read_q;
    logic           survivor_write_q;
    logic [1:0]     survivor_count_q;
    logic           survivor_pop;

    assign survivor_take = survivor_valid & (survivor_count_q != 2'(SURVIVOR_DEPTH));

    // ---------------------------------------------------------------------------
    // Record select
    // ---------------------------------------------------------------------------

    // Pruned records go ahead of survivors, and a pruned record meets an empty
    // queue straight from the decision register. Once a pruned record leaves
    // while a survivor record waits, the survivor record goes next, so that a
    // steady pruned stream cannot hold it.
    logic           offer_valid;
    logic [63:0]    offer;
    logic           offer_take;
    logic           survivor_turn_q;

    always_comb begin
        pruned_pop    = 1'b0;
        pruned_bypass = 1'b0;
        survivor_pop  = 1'b0;
        offer_valid   = 1'b1;
        offer         = 64'd0;
        if (survivor_turn_q) begin
            survivor_pop = offer_take;
            offer        = {survivor_doc_id_q[survivor_read_q], 12'd0,
                            survivor_flags_q[survivor_read_q], 2'd0,
                            survivor_score_q[survivor_read_q]};
        end else if (pruned_count_q != 4'd0) begin
            pruned_pop = offer_take;
            offer      = {pruned_doc_id_q[pruned_read_q], 12'd0, pruned_flags_q[pruned_read_q],
                          {19{pruned_score_q[pruned_read_q][12]}}, pruned_score_q[pruned_read_q]};
        end else if (pruned_valid) begin
            pruned_bypass = offer_take;
            offer         = {pruned_doc_id, 12'd0, pruned_flags,
                             {19{pruned_score[12]}}, pruned_score};
        end else if (survivor_count_q != 2'd0) begin
            survivor_pop = offer_take;
            offer        = {survivor_doc_id_q[survivor_read_q], 12'd0,
                            survivor_flags_q[survivor_read_q], 2'd0,
                            survivor_score_q[survivor_read_q]};
        end else begin
            offer_valid = 1'b0;
        end
    end

    assign pruned_push  = pruned_valid & ~pruned_bypass;
    assign record_leave = pruned_pop | pruned_bypass;

    // ---------------------------------------------------------------------------
    // Port and skid registers
    // ---------------------------------------------------------------------------

    // Only the port register sees score_ready. A record leaves the queues
    // whenever the skid register is empty and is copied into it as well, so
    // the skid holds it when the port register was not free.
    logic           port_valid_q;
    logic [63:0]    port_q;
    logic           skid_valid_q;
    logic [63:0]    skid_q;
    logic           port_load;

    assign offer_take = offer_valid & ~skid_valid_q;
    assign port_load  = ~port_valid_q | score_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid_q <= 1'b0;
            port_q       <= 64'd0;
            skid_valid_q <= 1'b0;
        end else begin
            if (port_load) begin
                port_valid_q <= skid_valid_q | offer_take;
                if (skid_valid_q) begin
                    port_q <= skid_q;
                end else if (offer_take) begin
                    port_q <= offer;
                end
            end
            skid_valid_q <= ~port_load & (skid_valid_q | offer_take);
        end
    end

    always_ff @(posedge clk) begin
        if (offer_take) begin
            skid_q <= offer;
        end
    end

    assign score_valid = port_valid_q & rst_n;
    assign score_data  = port_q;

    // ---------------------------------------------------------------------------
    // Queue pointers
    // ---------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pruned_read_q    <= 3'd0;
            pruned_write_q   <= 3'd0;
            pruned_count_q   <= 4'd0;
            survivor_read_q  <= 1'b0;
            survivor_write_q <= 1'b0;
            survivor_count_q <= 2'd0;
        end else begin
            if (pruned_push) begin
                pruned_write_q <= pruned_write_q + 3'd1;
            end
            if (pruned_pop) begin
                pruned_read_q <= pruned_read_q + 3'd1;
            end
            pruned_count_q <= pruned_count_q + {3'd0, pruned_push} - {3'd0, pruned_pop};

            if (survivor_take) begin
                survivor_write_q <= ~survivor_write_q;
            end
            if (survivor_pop) begin
                survivor_read_q <= ~survivor_read_q;
            end
            survivor_count_q <= survivor_count_q + {1'b0, survivor_take} - {1'b0, survivor_pop};
        end
    end

    // survivor turn
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            survivor_turn_q <= 1'b0;
        end else if (survivor_pop) begin
            survivor_turn_q <= 1'b0;
        end else if (record_leave && survivor_count_q != 2'd0) begin
            survivor_turn_q <= 1'b1;
        end
    end

    // Turn and queue space against the queue counts
    // A turn offers the survivor queue without looking at its count, and the
    // reservation at each document end keeps the pruned queue from overflow.
    logic           queues_checked = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            queues_checked <= 1'b1;
        end
        if (rst_n && queues_checked) begin
            assert (!survivor_turn_q || survivor_count_q != 2'd0);
            assert (!pruned_push || pruned_count_q != 4'(PRUNED_DEPTH) || pruned_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (pruned_push) begin
            pruned_doc_id_q[pruned_write_q] <= pruned_doc_id;
            pruned_flags_q[pruned_write_q]  <= pruned_flags;
            pruned_score_q[pruned_write_q]  <= pruned_score;
        end
        if (survivor_take) begin
            survivor_doc_id_q[survivor_write_q] <= survivor_doc_id;
            survivor_flags_q[survivor_write_q]  <= survivor_flags;
            survivor_score_q[survivor_write_q]  <= survivor_score;
        end
    end

endmodule
