VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 14 ;
    - clkbuf_root BUFx4f_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - u_invert INVx1_ASAP7_75t_R + PLACED ( 4000 20000 ) N ;
    - u_cg_work.u_icg ICGx1_ASAP7_75t_R + PLACED ( 16000 30000 ) N ;
    - u_cg_always.u_icg ICGx1_ASAP7_75t_R + PLACED ( 16000 20000 ) N ;
    - work_leaf BUFx4f_ASAP7_75t_R + PLACED ( 24000 30000 ) N ;
    - u_flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 28000 32000 ) N ;
    - u_flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 28000 28000 ) N ;
    - u_mem fakeram7_256x32 + PLACED ( 44000 4000 ) N ;
    - u_flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 20000 ) N ;
    - u_cg_axi.u_icg ICGx1_ASAP7_75t_R + PLACED ( 8000 10000 ) N ;
    - u_flop_d DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - sens_buffer BUFx4f_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - u_tsense tsense + PLACED ( 20000 45000 ) N ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 34000 32000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - aclk + NET aclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
    - sens_clk + NET sens_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 19000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 26000 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 33000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 40000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 47000 ) N ;
END PINS
NETS 18 ;
    - aclk ( PIN aclk ) ( u_cg_axi.u_icg CLK ) + USE SIGNAL ;
    - always_clock ( u_cg_always.u_icg GCLK ) ( u_flop_c CLK ) + USE SIGNAL ;
    - always_enable ( u_invert Y ) ( u_cg_always.u_icg ENA ) ( u_cg_axi.u_icg ENA ) + USE SIGNAL ;
    - axi_clock ( u_cg_axi.u_icg GCLK ) ( u_flop_d CLK ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE SIGNAL ;
    - clk_root ( clkbuf_root Y ) ( u_cg_work.u_icg CLK ) ( u_cg_always.u_icg CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( u_flop_a D ) ( u_flop_b D ) ( u_flop_c D ) ( u_flop_d D ) + USE SIGNAL ;
    - en ( PIN en ) ( u_cg_work.u_icg ENA ) + USE SIGNAL ;
    - q ( PIN q ) ( u_out Y ) + USE SIGNAL ;
    - q_a ( u_flop_a QN ) ( u_out A ) + USE SIGNAL ;
    - q_b ( u_flop_b QN ) + USE SIGNAL ;
    - q_c ( u_flop_c QN ) + USE SIGNAL ;
    - q_d ( u_flop_d QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_invert A ) ( u_cg_work.u_icg SE ) ( u_cg_always.u_icg SE ) ( u_cg_axi.u_icg SE ) + USE SIGNAL ;
    - sens_clk ( PIN sens_clk ) ( sens_buffer A ) + USE SIGNAL ;
    - sens_clock ( sens_buffer Y ) + USE SIGNAL ;
    - work_clock ( u_cg_work.u_icg GCLK ) ( work_leaf A ) + USE SIGNAL ;
    - work_leaf_clock ( work_leaf Y ) ( u_flop_a CLK ) ( u_flop_b CLK ) ( u_mem clk ) + USE SIGNAL ;
END NETS
END DESIGN
