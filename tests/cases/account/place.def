VERSION 5.8 ;
DESIGN tiny ;
COMPONENTS 5 ;
    - input1 BUFx3_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
    - u_core.state\$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_core.idle\$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - rebuffer1 INVx2_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
END COMPONENTS
END DESIGN
