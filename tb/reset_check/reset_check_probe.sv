// -----------------------------------------------------------------------------
// reset_check_probe.sv  Counts unknown bits of one output
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_probe #(
    parameter string NAME  = "",
    parameter int    WIDTH = 1,
    parameter int    LSB   = 0
) (
    input logic             clock,
    input logic             armed,
    input logic             qualifier,
    input logic [WIDTH-1:0] value
);

    int  samples         = 0;
    int  unknown_samples = 0;
    real first_ns        = 0.0;
    int  first_bit       = -1;
    bit  unknown_bits [WIDTH];
    bit  seen;
    int  count;
    string list;

    // An unknown qualifier counts as high, so the data of an unknown valid is
    // judged too.
    always @(posedge clock) begin
        if (armed === 1'b1) begin
            seen = 1'b0;
            samples = samples + 1;
            if (qualifier !== 1'b0) begin
                for (int i = 0; i < WIDTH; i++) begin
                    if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                        if (!seen && unknown_samples == 0) begin
                            first_ns  = $realtime;
                            first_bit = i + LSB;
                        end
                        seen = 1'b1;
                        unknown_bits[i] = 1'b1;
                    end
                end
            end
            if (seen) begin
                unknown_samples = unknown_samples + 1;
            end
        end
    end

    final begin
        count = 0;
        list  = "";
        for (int i = 0; i < WIDTH; i++) begin
            if (unknown_bits[i]) begin
                count = count + 1;
                if (count <= 16) begin
                    list = {list, $sformatf(" %s[%0d]", NAME, i + LSB)};
                end
            end
        end
        $display("PROBE %s[%0d:%0d] samples %0d unknown_bits %0d",
                 NAME, WIDTH - 1 + LSB, LSB, samples, count);
        if (count > 16) begin
            list = {list, " ..."};
        end
        if (count > 0) begin
            $display("UNKNOWN %s[%0d] first at %0.3f ns, %0d of %0d bits unknown in %0d samples:%s",
                     NAME, first_bit, first_ns, count, WIDTH, unknown_samples, list);
        end
    end

endmodule
