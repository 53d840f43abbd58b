// ==================================================================
// gate_case.v   One kit clock gate and one scan flop behind it
// ==================================================================

module gate_case (clk, enable, scan_en, scan_in, data_in, data_out);
    input  clk, enable, scan_en, scan_in, data_in;
    output data_out;
    wire   gated_clk;

    ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
    SDFHx1_ASAP7_75t_L flop (.CLK(gated_clk), .D(data_in), .SI(scan_in), .SE(scan_en), .QN(data_out));
endmodule
