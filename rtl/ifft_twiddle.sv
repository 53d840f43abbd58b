// ==================================================================
// ifft_twiddle.sv   Twiddle factor table of the 128-point IFFT
// ==================================================================

`default_nettype none

module ifft_twiddle (
    input  wire logic        [5:0]  index,
    output logic signed      [11:0] twiddle_re,
    output logic signed      [11:0] twiddle_im
);

    // 1024 exp(j 2 pi i / 128), rounded half up
    always_comb begin
        case (index)
            6'd0  : twiddle_re =  12'sd1024;
            6'd1  : twiddle_re =  12'sd1023;
            6'd2  : twiddle_re =  12'sd1019;
            6'd3  : twiddle_re =  12'sd1013;
            6'd4  : twiddle_re =  12'sd1004;
            6'd5  : twiddle_re =  12'sd993;
            6'd6  : twiddle_re =  12'sd980;
            6'd7  : twiddle_re =  12'sd964;
            6'd8  : twiddle_re =  12'sd946;
            6'd9  : twiddle_re =  12'sd926;
            6'd10 : twiddle_re =  12'sd903;
            6'd11 : twiddle_re =  12'sd878;
            6'd12 : twiddle_re =  12'sd851;
            6'd13 : twiddle_re =  12'sd822;
            6'd14 : twiddle_re =  12'sd792;
            6'd15 : twiddle_re =  12'sd759;
            6'd16 : twiddle_re =  12'sd724;
            6'd17 : twiddle_re =  12'sd688;
            6'd18 : twiddle_re =  12'sd650;
            6'd19 : twiddle_re =  12'sd610;
            6'd20 : twiddle_re =  12'sd569;
            6'd21 : twiddle_re =  12'sd526;
            6'd22 : twiddle_re =  12'sd483;
            6'd23 : twiddle_re =  12'sd438;
            6'd24 : twiddle_re =  12'sd392;
            6'd25 : twiddle_re =  12'sd345;
            6'd26 : twiddle_re =  12'sd297;
            6'd27 : twiddle_re =  12'sd249;
            6'd28 : twiddle_re =  12'sd200;
            6'd29 : twiddle_re =  12'sd150;
            6'd30 : twiddle_re =  12'sd100;
            6'd31 : twiddle_re =  12'sd50;
            6'd32 : twiddle_re =  12'sd0;
            6'd33 : twiddle_re = -12'sd50;
            6'd34 : twiddle_re = -12'sd100;
            6'd35 : twiddle_re = -12'sd150;
            6'd36 : twiddle_re = -12'sd200;
            6'd37 : twiddle_re = -12'sd249;
            6'd38 : twiddle_re = -12'sd297;
            6'd39 : twiddle_re = -12'sd345;
            6'd40 : twiddle_re = -12'sd392;
            6'd41 : twiddle_re = -12'sd438;
            6'd42 : twiddle_re = -12'sd483;
            6'd43 : twiddle_re = -12'sd526;
            6'd44 : twiddle_re = -12'sd569;
            6'd45 : twiddle_re = -12'sd610;
            6'd46 : twiddle_re = -12'sd650;
            6'd47 : twiddle_re = -12'sd688;
            6'd48 : twiddle_re = -12'sd724;
            6'd49 : twiddle_re = -12'sd759;
            6'd50 : twiddle_re = -12'sd792;
            6'd51 : twiddle_re = -12'sd822;
            6'd52 : twiddle_re = -12'sd851;
            6'd53 : twiddle_re = -12'sd878;
            6'd54 : twiddle_re = -12'sd903;
            6'd55 : twiddle_re = -12'sd926;
            6'd56 : twiddle_re = -12'sd946;
            6'd57 : twiddle_re = -12'sd964;
            6'd58 : twiddle_re = -12'sd980;
            6'd59 : twiddle_re = -12'sd993;
            6'd60 : twiddle_re = -12'sd1004;
            6'd61 : twiddle_re = -12'sd1013;
            6'd62 : twiddle_re = -12'sd1019;
            6'd63 : twiddle_re = -12'sd1023;
        endcase
    end

    always_comb begin
        case (index)
            6'd0  : twiddle_im =  12'sd0;
            6'd1  : twiddle_im =  12'sd50;
            6'd2  : twiddle_im =  12'sd100;
            6'd3  : twiddle_im =  12'sd150;
            6'd4  : twiddle_im =  12'sd200;
            6'd5  : twiddle_im =  12'sd249;
            6'd6  : twiddle_im =  12'sd297;
            6'd7  : twiddle_im =  12'sd345;
            6'd8  : twiddle_im =  12'sd392;
            6'd9  : twiddle_im =  12'sd438;
            6'd10 : twiddle_im =  12'sd483;
            6'd11 : twiddle_im =  12'sd526;
            6'd12 : twiddle_im =  12'sd569;
            6'd13 : twiddle_im =  12'sd610;
            6'd14 : twiddle_im =  12'sd650;
            6'd15 : twiddle_im =  12'sd688;
            6'd16 : twiddle_im =  12'sd724;
            6'd17 : twiddle_im =  12'sd759;
            6'd18 : twiddle_im =  12'sd792;
            6'd19 : twiddle_im =  12'sd822;
            6'd20 : twiddle_im =  12'sd851;
            6'd21 : twiddle_im =  12'sd878;
            6'd22 : twiddle_im =  12'sd903;
            6'd23 : twiddle_im =  12'sd926;
            6'd24 : twiddle_im =  12'sd946;
            6'd25 : twiddle_im =  12'sd964;
            6'd26 : twiddle_im =  12'sd980;
            6'd27 : twiddle_im =  12'sd993;
            6'd28 : twiddle_im =  12'sd1004;
            6'd29 : twiddle_im =  12'sd1013;
            6'd30 : twiddle_im =  12'sd1019;
            6'd31 : twiddle_im =  12'sd1023;
            6'd32 : twiddle_im =  12'sd1024;
            6'd33 : twiddle_im =  12'sd1023;
            6'd34 : twiddle_im =  12'sd1019;
            6'd35 : twiddle_im =  12'sd1013;
            6'd36 : twiddle_im =  12'sd1004;
            6'd37 : twiddle_im =  12'sd993;
            6'd38 : twiddle_im =  12'sd980;
            6'd39 : twiddle_im =  12'sd964;
            6'd40 : twiddle_im =  12'sd946;
            6'd41 : twiddle_im =  12'sd926;
            6'd42 : twiddle_im =  12'sd903;
            6'd43 : twiddle_im =  12'sd878;
            6'd44 : twiddle_im =  12'sd851;
            6'd45 : twiddle_im =  12'sd822;
            6'd46 : twiddle_im =  12'sd792;
            6'd47 : twiddle_im =  12'sd759;
            6'd48 : twiddle_im =  12'sd724;
            6'd49 : twiddle_im =  12'sd688;
            6'd50 : twiddle_im =  12'sd650;
            6'd51 : twiddle_im =  12'sd610;
            6'd52 : twiddle_im =  12'sd569;
            6'd53 : twiddle_im =  12'sd526;
            6'd54 : twiddle_im =  12'sd483;
            6'd55 : twiddle_im =  12'sd438;
            6'd56 : twiddle_im =  12'sd392;
            6'd57 : twiddle_im =  12'sd345;
            6'd58 : twiddle_im =  12'sd297;
            6'd59 : twiddle_im =  12'sd249;
            6'd60 : twiddle_im =  12'sd200;
            6'd61 : twiddle_im =  12'sd150;
            6'd62 : twiddle_im =  12'sd100;
            6'd63 : twiddle_im =  12'sd50;
        endcase
    end

endmodule

`default_nettype wire
