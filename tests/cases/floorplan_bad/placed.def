# ==================================================================
# placed.def   Small placement with planted floorplan faults
# ==================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmttx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 187380 118260 ) ;
COMPONENTS 23 ;
    - u_elastic0 fakeregfile_32x46 + FIRM ( 1620 82080 ) N ;
    - u_elastic1 fakeregfile_32x46 + FIRM ( 1620 56160 ) FN ;
    - u_elastic2 fakeregfile_32x46 + FIRM ( 1620 30240 ) FN ;
    - u_elastic3 fakeregfile_32x46 + FIRM ( 1620 4320 ) FN ;
    - u_loading0 fakeram7_64x28 + FIRM ( 83646 99360 ) FN ;
    - u_loading1 fakeram7_64x28 + FIRM ( 83646 90720 ) FN ;
    - u_reorder0 fakeregfile_64x64 + FIRM ( 83646 56160 ) FN ;
    - u_reorder1 fakeregfile_64x64 + FIRM ( 83646 23760 ) FN ;
    - u_prefix0 fakeregfile_64x64 + FIRM ( 177400 64800 ) N ;
    - u_prefix1 fakeregfile_64x64 + FIRM ( 120000 12960 ) N ;
    - dac_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 182000 50000 ) N ;
    - dac_buf0 BUFx2_ASAP7_75t_R + PLACED ( 184000 50000 ) N ;
    - dac_reg1 SDFHx1_ASAP7_75t_R + PLACED ( 125000 51000 ) N ;
    - dac_buf1 BUFx2_ASAP7_75t_R + PLACED ( 184000 51000 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 93000 60000 ) N ;
    - scan_in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 80000 2000 ) N ;
    - core_a SDFHx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - hrx_b SDFHx1_ASAP7_75t_R + PLACED ( 65000 10000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 90000 2000 ) N ;
    - scan_in_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 81000 2000 ) N ;
    - core_c SDFHx1_ASAP7_75t_R + PLACED ( 60000 15000 ) N ;
    - u_sync.stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 65000 15000 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 91000 2000 ) N ;
END COMPONENTS
PINS 13 ;
    - hrx0_clk + NET hrx0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 100000 ) N ;
    - hrx1_clk + NET hrx1_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 74000 ) N ;
    - hrx2_clk + NET hrx2_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 48000 ) N ;
    - hrx3_clk + NET hrx3_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 22000 ) N ;
    - hrx0_valid + NET hrx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 118260 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 82000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 92000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 83000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 93000 0 ) N ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 187380 50000 ) N ;
    - dac_data[1] + NET dac_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 187380 51000 ) N ;
END PINS
NETS 22 ;
    - hrx0_clk ( PIN hrx0_clk ) ( u_elastic0 wclk ) ( hrx_b CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_elastic0 rclk ) ( u_elastic1 rclk ) ( u_elastic2 rclk ) ( u_elastic3 rclk ) ( dac_reg0 CLK ) ( dac_reg1 CLK ) ( core_a CLK ) ( core_c CLK ) ( u_sync.stage1_q CLK ) + USE SIGNAL ;
    - hrx1_clk ( PIN hrx1_clk ) ( u_elastic1 wclk ) + USE SIGNAL ;
    - hrx2_clk ( PIN hrx2_clk ) ( u_elastic2 wclk ) + USE SIGNAL ;
    - hrx3_clk ( PIN hrx3_clk ) ( u_elastic3 wclk ) + USE SIGNAL ;
    - prefix_q0 ( u_prefix0 rdata_out[0] ) ( dac_reg0 D ) + USE SIGNAL ;
    - dac_reg_q0 ( dac_reg0 QN ) ( dac_buf0 A ) + USE SIGNAL ;
    - dac_data\[0\] ( PIN dac_data[0] ) ( dac_buf0 Y ) + USE SIGNAL ;
    - prefix_q1 ( u_prefix1 rdata_out[1] ) ( dac_reg1 D ) + USE SIGNAL ;
    - dac_reg_q1 ( dac_reg1 QN ) ( dac_buf1 A ) + USE SIGNAL ;
    - dac_data\[1\] ( PIN dac_data[1] ) ( dac_buf1 Y ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) + USE SIGNAL ;
    - scan_in_0 ( scan_in_buffer_0 Y ) ( core_a SI ) + USE SIGNAL ;
    - core_a_q ( core_a QN ) ( hrx_b SI ) + USE SIGNAL ;
    - hrx_b_q ( PIN hrx_b_q ) ( hrx_b QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( hrx_b SE ) ( core_c SE ) ( u_sync.stage1_q SE ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( scan_in_buffer_1 A ) + USE SIGNAL ;
    - scan_in_1 ( scan_in_buffer_1 Y ) ( core_c SI ) + USE SIGNAL ;
    - core_c_q ( core_c QN ) ( u_sync.stage1_q SI ) + USE SIGNAL ;
    - u_sync.stage1_q_q ( u_sync.stage1_q QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out\[1\] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
