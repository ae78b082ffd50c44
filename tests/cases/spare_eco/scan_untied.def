VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 33 ;
    - spare_i01_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10044 10800 ) N ;
    - spare_i01_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10206 10800 ) N ;
    - spare_i01_inv INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 10368 10800 ) N ;
    - spare_i01_buf BUFx4f_ASAP7_75t_R + SOURCE DIST + PLACED ( 10584 10800 ) N ;
    - spare_i01_nand2 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11016 10800 ) N ;
    - spare_i01_nor2 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11340 10800 ) N ;
    - spare_i01_nor3 NOR3x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11664 10800 ) N ;
    - spare_i01_ao21 AO21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 12258 10800 ) N ;
    - spare_i01_ao31 AO31x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 12582 10800 ) N ;
    - spare_i01_and4 AND4x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 13446 10800 ) N ;
    - spare_i01_xor2 XOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 13824 10800 ) N ;
    - spare_i01_xnor2 XNOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 14472 10800 ) N ;
    - spare_i01_sdff SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 15120 10800 ) N ;
    - spare_i02_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 40014 10800 ) N ;
    - spare_i02_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 40176 10800 ) N ;
    - spare_i02_inv INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 40338 10800 ) N ;
    - spare_i02_buf BUFx4f_ASAP7_75t_R + SOURCE DIST + PLACED ( 40554 10800 ) N ;
    - spare_i02_nand2 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 40986 10800 ) N ;
    - spare_i02_nor2 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 41310 10800 ) N ;
    - spare_i02_nor3 NOR3x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 41634 10800 ) N ;
    - spare_i02_ao21 AO21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 42228 10800 ) N ;
    - spare_i02_ao31 AO31x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 42552 10800 ) N ;
    - spare_i02_and4 AND4x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 43416 10800 ) N ;
    - spare_i02_xor2 XOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 43794 10800 ) N ;
    - spare_i02_xnor2 XNOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 44442 10800 ) N ;
    - spare_i02_sdff SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 45090 10800 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1350 ) FS ;
    - TAP_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1350 ) FS ;
    - u_core/_12_ INVx1_ASAP7_75t_R + PLACED ( 30024 5400 ) N ;
    - u_core/gate ICGx1_ASAP7_75t_SL + PLACED ( 30078 16200 ) N ;
    - u_core/state\[0\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 20034 5400 ) N ;
    - u_core/count_reg DFFHQNx1_ASAP7_75t_R
      + PLACED ( 27054 16200 ) FS ;
    - u_mem/u_macro fakeram_256x128 + FIXED ( 80000 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 16200 ) E ;
    - flag + NET flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120000 16200 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( u_core/gate CLK ) + USE CLOCK ;
    - gclk ( u_core/gate GCLK ) ( u_core/state\[0\]_reg CLK ) ( u_core/count_reg CLK )
      ( spare_i01_sdff CLK ) ( spare_i01_sdff SE ) + USE CLOCK
      + ROUTED M2 ( 30100 16300 ) ( 48100 * )
      NEW M3 ( 30100 16300 ) ( * 5500 ) ;
    - n1 ( u_core/count_reg QN ) ( u_core/_12_ A ) ( spare_i01_and4 A ) ( spare_i01_and4 C ) + USE SIGNAL ;
    - n2 ( u_core/_12_ Y ) ( u_core/state\[0\]_reg D ) ( spare_i01_and4 B ) ( spare_i01_and4 D ) + USE SIGNAL ;
    - flag_d ( spare_i01_and4 Y ) ( spare_i01_sdff D ) + USE SIGNAL
      + ROUTED M2 ( 13500 10900 ) ( 15200 * ) ;
    - flag_q ( spare_i01_sdff QN ) ( spare_i01_inv A ) + USE SIGNAL ;
    - flag ( PIN flag ) ( spare_i01_inv Y ) + USE SIGNAL ;
    - spare_i01_buf_y ( spare_i01_buf Y ) + USE SIGNAL ;
    - spare_i01_tie ( spare_i01_tielo L ) ( spare_i01_buf A ) ( spare_i01_nand2 A ) ( spare_i01_nand2 B ) ( spare_i01_nor2 A )
      ( spare_i01_nor2 B ) ( spare_i01_nor3 A ) ( spare_i01_nor3 B ) ( spare_i01_nor3 C ) ( spare_i01_ao21 A1 ) ( spare_i01_ao21 A2 )
      ( spare_i01_ao21 B ) ( spare_i01_ao31 A1 ) ( spare_i01_ao31 A2 ) ( spare_i01_ao31 A3 ) ( spare_i01_ao31 B )
      ( spare_i01_xor2 A ) ( spare_i01_xor2 B ) ( spare_i01_xnor2 A )
      ( spare_i01_xnor2 B ) ( spare_i01_sdff SI )
      + USE SIGNAL ;
    - spare_i02_tie ( spare_i02_tielo L ) ( spare_i02_inv A ) ( spare_i02_buf A ) ( spare_i02_nand2 A ) ( spare_i02_nand2 B ) ( spare_i02_nor2 A )
      ( spare_i02_nor2 B ) ( spare_i02_nor3 A ) ( spare_i02_nor3 B ) ( spare_i02_nor3 C ) ( spare_i02_ao21 A1 ) ( spare_i02_ao21 A2 )
      ( spare_i02_ao21 B ) ( spare_i02_ao31 A1 ) ( spare_i02_ao31 A2 ) ( spare_i02_ao31 A3 ) ( spare_i02_ao31 B ) ( spare_i02_and4 A )
      ( spare_i02_and4 B ) ( spare_i02_and4 C ) ( spare_i02_and4 D ) ( spare_i02_xor2 A ) ( spare_i02_xor2 B ) ( spare_i02_xnor2 A )
      ( spare_i02_xnor2 B ) ( spare_i02_sdff CLK ) ( spare_i02_sdff D ) ( spare_i02_sdff SE ) ( spare_i02_sdff SI )
      + USE SIGNAL ;
END NETS
END DESIGN
