# Keep-out case: a patch of the sensor's own net in its pin access strip, away from the pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 2 ;
    - u_thermal/u_tsense tsense + FIXED ( 20000 10080 ) N ;
    - u_far BUFx2_ASAP7_75t_R + PLACED ( 5022 4860 ) N ;
END COMPONENTS
PINS 2 ;
    - code[0] + NET code[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19116 29958 ) N ;
    - far_in + NET far_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5004 ) N ;
END PINS
NETS 2 ;
    - code[0] ( PIN code[0] ) ( u_thermal/u_tsense CODE[0] ) + USE SIGNAL
      + ROUTED M4 ( 19116 15084 ) ( 20028 * 0 )
      NEW M5 ( 19116 15084 ) ( * 29968 0 )
      NEW M4 ( 19116 15084 ) VIA45
      NEW M4 ( 19990 13000 ) RECT ( 10 -12 50 12 ) ;
    - far_in ( PIN far_in ) ( u_far A ) + USE SIGNAL
      + ROUTED M4 ( 42 5004 ) ( 5100 * ) ;
END NETS
END DESIGN
