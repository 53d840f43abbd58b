// ==================================================================
// tb_clock_gate.sv   Clock-gate model against the Liberty statetable
// ==================================================================
`timescale 1ns/1ps

module tb_clock_gate;

  logic clk = 1'b0;
  logic ena = 1'b0;
  logic se  = 1'b0;
  wire  gclk_x1;
  wire  gclk_x8;

  ICGx1_ASAP7_75t_R   u_gate_x1 (.GCLK(gclk_x1), .ENA(ena), .SE(se), .CLK(clk));
  ICGx8DC_ASAP7_75t_SL u_gate_x8 (.GCLK(gclk_x8), .ENA(ena), .SE(se), .CLK(clk));

  int errors = 0;
  int checks = 0;

  task automatic expect_gclk(input logic value, input string where);
    checks++;
    if (gclk_x1 !== value || gclk_x8 !== value) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %s: ENA %b SE %b CLK %b, GCLK %b and %b, expected %b", where, ena, se, clk,
                 gclk_x1, gclk_x8, value);
    end
  endtask

  // IQ follows ENA | SE while CLK is low and holds while it is high, and
  // GCLK = CLK & IQ. Inputs change twice in each half period.
  initial begin
    logic held;
    logic [31:0] state = 32'h1D87_2B41;
    for (int cycle = 0; cycle < 400; cycle++) begin
      for (int step = 0; step < 2; step++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        {ena, se} = state[1:0];
        #1;
        expect_gclk(1'b0, "clock low");
      end
      held = ena | se;
      clk = 1'b1;
      #1;
      expect_gclk(held, "rising edge");
      for (int step = 0; step < 2; step++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        {ena, se} = state[1:0];
        #1;
        expect_gclk(held, "clock high");
      end
      clk = 1'b0;
      #1;
      expect_gclk(1'b0, "falling edge");
    end
    if (errors != 0) $display("FAIL clock_gate_model: %0d of %0d checks", errors, checks);
    else $display("PASS clock_gate_model: %0d checks", checks);
    $finish;
  end

endmodule
