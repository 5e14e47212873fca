VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - input1 BUFx3_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - _001_ INVx1_ASAP7_75t_SL + PLACED ( 1500 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_core.state\$_DFF_P_ SDFHx1_ASAP7_75t_R
      + PLACED ( 0 270 ) N ;
    - u_core.idle\$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - rebuffer1 INVx2_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
END COMPONENTS
END DESIGN
