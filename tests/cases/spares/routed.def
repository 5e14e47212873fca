VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_40 asap7sc7p5t 1026 10800 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_cg_always.u_icg ICGx1_ASAP7_75t_R + PLACED ( 20034 20250 ) N ;
    - u_cg_axi.u_icg ICGx1_ASAP7_75t_R + PLACED ( 4050 24840 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 1026 20520 ) N ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_R + PLACED ( 15012 11340 ) N ;
    - clkbuf_leaf_1 BUFx4_ASAP7_75t_R + PLACED ( 3024 25110 ) FS ;
    - scan_en_inverter0 INVx1_ASAP7_75t_R + PLACED ( 1026 15120 ) N ;
    - scan_en_inverter1 INVx1_ASAP7_75t_R + PLACED ( 1188 15120 ) N ;
    - chain_buffer BUFx4_ASAP7_75t_R + PLACED ( 20034 10800 ) N ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 12042 11070 ) FS ;
    - reg_b SDFHx1_ASAP7_75t_R + PLACED ( 4050 29700 ) N ;
    - reg_c SDFHx1_ASAP7_75t_R + PLACED ( 30024 10800 ) N ;
    - spare_c00_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 10044 10800 ) N ;
    - spare_c00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 11394 10800 ) N ;
    - spare_c00_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 11718 10800 ) N ;
    - spare_c00_tie1 TIELOx1_ASAP7_75t_R + FIXED ( 11880 10800 ) N ;
    - spare_c01_inv0 INVx1_ASAP7_75t_R + FIXED ( 40014 10800 ) N ;
    - spare_c01_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 40176 10800 ) N ;
    - spare_w0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2052 29970 ) FS ;
    - spare_w0_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 3402 29970 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 12042 10800 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) N ;
    - aclk + NET aclk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 25000 ) N ;
    - clock_enable + NET clock_enable + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 21000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 15000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 12000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 11000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 30000 ) N ;
    - q_out + NET scan_a + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 11000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 31000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1026 10800 ) ( 58000 10800 ) ;
END SPECIALNETS
NETS 25 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_cg_always.u_icg CLK ) + USE CLOCK ;
    - aclk ( PIN aclk ) ( u_cg_axi.u_icg CLK ) + USE CLOCK ;
    - gclk_always ( u_cg_always.u_icg GCLK ) ( clkbuf_leaf_0 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_leaf_0 Y ) ( reg_a CLK ) ( spare_c00_flop0 CLK )
      ( reg_c CLK ) + USE CLOCK
      + ROUTED M2 ( 10100 10900 ) ( 30100 * )
      NEW M1 ( 10100 10900 ) VIA12 ;
    - gclk_axi ( u_cg_axi.u_icg GCLK ) ( clkbuf_leaf_1 A ) + USE CLOCK ;
    - clknet_leaf_1 ( clkbuf_leaf_1 Y ) ( reg_b CLK ) ( spare_w0_flop0 CLK ) + USE CLOCK ;
    - clock_enable ( PIN clock_enable ) ( u_cg_always.u_icg ENA ) ( u_cg_axi.u_icg ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_inverter0 A ) + USE SIGNAL ;
    - scan_en_n ( scan_en_inverter0 Y ) ( scan_en_inverter1 A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_inverter1 Y ) ( u_cg_always.u_icg SE ) ( u_cg_axi.u_icg SE ) ( reg_a SE ) ( reg_b SE )
      ( reg_c SE ) ( spare_c00_flop0 SE ) ( spare_w0_flop0 SE ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( reg_a D ) ( reg_b D ) ( reg_c D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( reg_a SI ) + USE SIGNAL ;
    - scan_a ( reg_a QN ) ( spare_c00_flop0 SI ) ( PIN q_out ) + USE SIGNAL
      + ROUTED M2 ( 12100 11000 ) ( 10100 * )
      NEW M1 ( 10100 11000 ) VIA12 ;
    - scan_spare_c00 ( spare_c00_flop0 QN ) ( chain_buffer A ) + USE SIGNAL ;
    - scan_buffered ( chain_buffer Y ) ( reg_c SI ) + USE SIGNAL ;
    - scan_out[0] ( reg_c QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( spare_w0_flop0 SI ) + USE SIGNAL ;
    - scan_spare_w0 ( spare_w0_flop0 QN ) ( reg_b SI ) + USE SIGNAL ;
    - scan_out[1] ( reg_b QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - tie_c00_0 ( spare_c00_tie0 L ) ( spare_c00_flop0 D ) + USE SIGNAL ;
    - tie_c00_1 ( spare_c00_tie1 L ) ( spare_c00_nand0 A ) ( spare_c00_nand0 B ) + USE SIGNAL ;
    - tie_c01_0 ( spare_c01_tie0 L ) ( spare_c01_inv0 A ) + USE SIGNAL ;
    - spare_c01_inv0_y ( spare_c01_inv0 Y ) + USE SIGNAL ;
    - tie_w0_0 ( spare_w0_tie0 L ) ( spare_w0_flop0 D ) + USE SIGNAL ;
END NETS
END DESIGN
