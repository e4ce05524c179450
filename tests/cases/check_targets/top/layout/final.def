VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN artery_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 324864 357480 ) ;
COMPONENTS 40 ;
    - u_slice0 port_slice + FIXED ( 2160 4320 ) N ;
    - u_slice1 port_slice + FIXED ( 83376 4320 ) N ;
    - u_slice2 port_slice + FIXED ( 164592 4320 ) N ;
    - u_slice3 port_slice + FIXED ( 245808 4320 ) N ;
    - u_slice4 port_slice + FIXED ( 2160 203580 ) FS ;
    - u_slice5 port_slice + FIXED ( 83376 203580 ) FS ;
    - u_slice6 port_slice + FIXED ( 164592 203580 ) FS ;
    - u_slice7 port_slice + FIXED ( 245808 203580 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 158220 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 158490 ) FS ;
    - _2001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 100000 170100 ) N ;
    - _2002_ NOR2xp33_ASAP7_75t_SL + PLACED ( 100324 170100 ) N ;
    - _2003_ INVx1_ASAP7_75t_SL + PLACED ( 100648 170100 ) N ;
    - _2004_ NAND2xp5_ASAP7_75t_R + PLACED ( 100972 170100 ) N ;
    - _2005_ NOR2xp33_ASAP7_75t_R + PLACED ( 101296 170100 ) N ;
    - _2006_ AOI21xp5_ASAP7_75t_R + PLACED ( 101620 170100 ) N ;
    - _2007_ INVx1_ASAP7_75t_R + PLACED ( 101944 170100 ) N ;
    - _2008_ BUFx2_ASAP7_75t_R + PLACED ( 102268 170100 ) N ;
    - _2009_ OAI21xp5_ASAP7_75t_R + PLACED ( 102592 170100 ) N ;
    - _2010_ XOR2xp5_ASAP7_75t_R + PLACED ( 102916 170100 ) N ;
    - _2011_ AND2x2_ASAP7_75t_L + PLACED ( 103240 170100 ) N ;
    - _2012_ OR2x2_ASAP7_75t_L + PLACED ( 103564 170100 ) N ;
    - _2013_ BUFx4f_ASAP7_75t_L + PLACED ( 103888 170100 ) N ;
    - _2014_ SDFHx1_ASAP7_75t_R + PLACED ( 104212 170100 ) N ;
    - _2015_ SDFHx1_ASAP7_75t_R + PLACED ( 104536 170100 ) N ;
    - _2016_ SDFHx1_ASAP7_75t_R + PLACED ( 104860 170100 ) N ;
    - _2017_ NAND3xp33_ASAP7_75t_R + PLACED ( 105184 170100 ) N ;
    - _2018_ AOI22xp5_ASAP7_75t_R + PLACED ( 105508 170100 ) N ;
    - _2019_ INVx2_ASAP7_75t_L + PLACED ( 105832 170100 ) N ;
    - _2020_ BUFx6f_ASAP7_75t_L + PLACED ( 106156 170100 ) N ;
    - _2021_ TIEHIx1_ASAP7_75t_R + PLACED ( 106480 170100 ) N ;
    - _2022_ NAND2xp5_ASAP7_75t_L + PLACED ( 106804 170100 ) N ;
    - _2023_ NOR2xp33_ASAP7_75t_L + PLACED ( 107128 170100 ) N ;
    - _2024_ OAI22xp5_ASAP7_75t_R + PLACED ( 107452 170100 ) N ;
    - _2025_ AO21x1_ASAP7_75t_R + PLACED ( 107776 170100 ) N ;
    - _2026_ INVx3_ASAP7_75t_R + PLACED ( 108100 170100 ) N ;
    - _2027_ BUFx3_ASAP7_75t_R + PLACED ( 108424 170100 ) N ;
    - _2028_ XNOR2xp5_ASAP7_75t_R + PLACED ( 108748 170100 ) N ;
    - _2029_ MAJIxp5_ASAP7_75t_R + PLACED ( 109072 170100 ) N ;
    - _2030_ ICGx1_ASAP7_75t_R + PLACED ( 109396 170100 ) N ;
END COMPONENTS
END DESIGN
