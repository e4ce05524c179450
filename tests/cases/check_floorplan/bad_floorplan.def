VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62640 125280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 1080 123930 N DO 1120 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_outbound fakeregfile_128x64 + FIXED ( 20000 50000 ) W ;
    - u_inbound fakeregfile_128x64 + FIXED ( 1080 50220 ) N ;
    - u_mott fakeregfile_32x46 + FIXED ( 1080 5000 ) FN ;
    - u_sott fakeregfile_32x46 + FIXED ( 55458 5000 ) N ;
    - held_reg SDFHx1_ASAP7_75t_R + PLACED ( 10000 60000 ) N ;
    - plain_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 100000 ) N ;
    - filler_one TAPCELL_ASAP7_75t_R + PLACED ( 40000 100000 ) N ;
END COMPONENTS
PINS 7 ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 500 ) + PLACED ( 10000 0 ) N ;
    - m_axi_awready + NET m_axi_awready + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 500 ) + PLACED ( 5000 125280 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -32 0 ) ( 32 500 ) + PLACED ( 20000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 500 ) + PLACED ( 21000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 500 ) + PLACED ( 22000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 500 ) + PLACED ( 23000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M2 ( -9 -500 ) ( 9 500 ) + FIXED ( 30000 62640 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) + USE SIGNAL ;
    - m_axi_awready ( PIN m_axi_awready ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( held_reg SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
