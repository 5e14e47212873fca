VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iwan_wpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 370000 185000 ) ;
COMPONENTS 1 ;
    - u_thermal.u_tsense tsense + FIXED ( 111000 131000 ) N ;
END COMPONENTS
END DESIGN
