VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic_top ;
UNITS DISTANCE MICRONS 1000 ;
PROPERTYDEFINITIONS
    DESIGN FE_CORE_BOX_LL_X REAL 1.080 ;
END PROPERTYDEFINITIONS
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - \u_ring_node.toggle_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2052 1350 ) FS ;
    - _36181_ INVx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - _36182_ AND2x2_ASAP7_75t_R + PLACED ( 3456 1350 ) FS ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
    - output2 BUFx2_ASAP7_75t_L + PLACED ( 4104 1350 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 0 ) N ;
    - ring_out_data + NET ring_out_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18900 1350 ) ;
END SPECIALNETS
NETS 3 ;
    - _000_ ( _36182_ Y ) ( \u_ring_node.toggle_q$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M1 ( 3500 1500 ) ( * 1700 )
      NEW M2 ( 3500 1700 ) ( 2100 * ) ;
    - clk_core ( PIN clk_core ) ( \u_ring_node.toggle_q$_DFF_P_ CLK ) + USE CLOCK ;
    - net1 ( _36181_ Y ) ( output1 A ) + USE SIGNAL ;
END NETS
END DESIGN
