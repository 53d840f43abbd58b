// ==================================================================
// ifft_commutator.sv   Feed-forward delay commutator for one lane pair
// ==================================================================

`default_nettype none

module ifft_commutator #(
    parameter int DEPTH = 1
) (
    input  wire logic        clk,
    input  wire logic        swap,
    input  wire logic [23:0] upper_in,
    input  wire logic [23:0] lower_in,
    output logic      [23:0] upper_out,
    output logic      [23:0] lower_out
);

    // The switch sits ahead of the registers, so that the multiplier
    // behind lower_out starts from a register. The upper lane is delayed
    // one cycle more to stay paired with it.
    logic [23:0] lower_delay_q [DEPTH];
    logic [23:0] upper_delay_q [DEPTH+1];
    logic [23:0] lower_q;
    logic [23:0] lower_delayed;

    assign lower_delayed = lower_delay_q[DEPTH-1];

    always_ff @(posedge clk) begin
        lower_delay_q[0] <= lower_in;
        upper_delay_q[0] <= swap ? lower_delayed : upper_in;
        lower_q          <= swap ? upper_in : lower_delayed;
        for (int i = 1; i < DEPTH; i++) begin
            lower_delay_q[i] <= lower_delay_q[i-1];
        end
        for (int i = 1; i <= DEPTH; i++) begin
            upper_delay_q[i] <= upper_delay_q[i-1];
        end
    end

    assign upper_out = upper_delay_q[DEPTH];
    assign lower_out = lower_q;

endmodule

`default_nettype wire
