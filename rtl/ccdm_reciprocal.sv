// ==================================================================
// ccdm_reciprocal.sv   Reciprocal table of the remaining amplitude count
// ==================================================================

`default_nettype none

module ccdm_reciprocal (
    input  wire logic [5:0]  remaining,
    output logic      [23:0] reciprocal
);

    // Entries 0 and 1 read as zero. With one amplitude left the boundary
    // product is never used, because only one letter still has a count.
    function automatic logic [23:0] entry(input int divisor);
        if (divisor < 2) begin
            return 24'd0;
        end
        return 24'((32'd1 << 24) / divisor);
    endfunction

    always_comb begin
        reciprocal = '0;
        for (int r = 0; r < 64; r++) begin
            if (remaining == 6'(r)) begin
                reciprocal = entry(r);
            end
        end
    end

endmodule

`default_nettype wire
