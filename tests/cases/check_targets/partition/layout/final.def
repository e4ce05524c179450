VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 151200 ) ;
COMPONENTS 29 ;
    - u_inbound.u_ram.u_macro fakeregfile_128x64 + FIXED ( 1093 60480 ) FN ;
    - u_outbound.u_ram.u_macro fakeregfile_128x64 + FIXED ( 43105 51840 ) N ;
    - u_manager_ott.u_table.u_macro fakeregfile_32x46 + FIXED ( 1105 114480 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - FILLER_0_10 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 20000 1080 ) N ;
    - FILLER_0_11 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 20108 1080 ) N ;
    - FILLER_0_12 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 20756 1080 ) N ;
    - _1001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 10000 20000 ) N ;
    - _1002_ NOR2xp33_ASAP7_75t_SL + PLACED ( 10162 20000 ) N ;
    - _1003_ AOI21xp5_ASAP7_75t_SL + PLACED ( 10324 20000 ) N ;
    - _1004_ INVx1_ASAP7_75t_SL + PLACED ( 10540 20000 ) N ;
    - _1005_ BUFx2_ASAP7_75t_SL + PLACED ( 10648 20000 ) N ;
    - _1006_ OAI21xp5_ASAP7_75t_SL + PLACED ( 10864 20000 ) N ;
    - _1007_ XOR2xp5_ASAP7_75t_SL + PLACED ( 11080 20000 ) N ;
    - _1008_ NAND3xp33_ASAP7_75t_SL + PLACED ( 11404 20000 ) N ;
    - _1009_ INVx2_ASAP7_75t_SL + PLACED ( 11620 20000 ) N ;
    - _1010_ BUFx4f_ASAP7_75t_SL + PLACED ( 11782 20000 ) N ;
    - _1011_ AND2x2_ASAP7_75t_SL + PLACED ( 12106 20000 ) N ;
    - _1012_ OR2x2_ASAP7_75t_SL + PLACED ( 12376 20000 ) N ;
    - _1013_ NAND2xp5_ASAP7_75t_R + PLACED ( 12646 20000 ) N ;
    - _1014_ NOR2xp33_ASAP7_75t_R + PLACED ( 12808 20000 ) N ;
    - _1015_ INVx1_ASAP7_75t_R + PLACED ( 12970 20000 ) N ;
    - _1016_ BUFx2_ASAP7_75t_L + PLACED ( 13078 20000 ) N ;
    - _1017_ AOI22xp5_ASAP7_75t_L + PLACED ( 13294 20000 ) N ;
    - _1018_ TIELOx1_ASAP7_75t_R + PLACED ( 13564 20000 ) N ;
    - u_link_tx.phase_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 14000 20270 ) FS ;
    - u_link_tx.phase_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 15188 20270 ) FS ;
    - u_link_tx.valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 16376 20270 ) FS ;
END COMPONENTS
END DESIGN
