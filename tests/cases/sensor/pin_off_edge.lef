# Written by make_cases.py from views/tsense.lef: VALID lies 0.48 um inside the west edge
# Thermal sensor abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tsense
  CLASS BLOCK ;
  FOREIGN tsense 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 10.000 ;
  SYMMETRY X Y ;

  # Signal pins sit on the west edge, eight M4 tracks apart, at y = 0.012 + k * 0.048.
  # That is the technology's M4 pitch at the offset that the flow's track set-up
  # and the fakeram pins use; the technology LEF's own OFFSET 0.003 is not used
  PIN TRIM[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.152 0.096 1.176 ;
    END
  END TRIM[0]
  PIN TRIM[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.536 0.096 1.560 ;
    END
  END TRIM[1]
  PIN TRIM[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.920 0.096 1.944 ;
    END
  END TRIM[2]
  PIN TRIM[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.304 0.096 2.328 ;
    END
  END TRIM[3]
  PIN TRIM[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.688 0.096 2.712 ;
    END
  END TRIM[4]
  PIN TRIM[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.072 0.096 3.096 ;
    END
  END TRIM[5]
  PIN TRIM[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.456 0.096 3.480 ;
    END
  END TRIM[6]
  PIN TRIM[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.840 0.096 3.864 ;
    END
  END TRIM[7]
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.224 0.096 4.248 ;
    END
  END CLK
  PIN VALID
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.480 4.608 0.576 4.632 ;
    END
  END VALID
  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.992 0.096 5.016 ;
    END
  END CODE[0]
  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.376 0.096 5.400 ;
    END
  END CODE[1]
  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.760 0.096 5.784 ;
    END
  END CODE[2]
  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.144 0.096 6.168 ;
    END
  END CODE[3]
  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.528 0.096 6.552 ;
    END
  END CODE[4]
  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.912 0.096 6.936 ;
    END
  END CODE[5]
  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.296 0.096 7.320 ;
    END
  END CODE[6]
  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.680 0.096 7.704 ;
    END
  END CODE[7]
  PIN CODE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.064 0.096 8.088 ;
    END
  END CODE[8]
  PIN CODE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.448 0.096 8.472 ;
    END
  END CODE[9]

  # Supply pins are full-height M5 stripes, 0.216 wide, so M6 straps drop
  # vias onto them from above; VDDTS is kept off the core grid
  PIN VDDTS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 3.888 0.048 4.104 9.952 ;
        RECT 9.888 0.048 10.104 9.952 ;
    END
  END VDDTS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 1.872 0.048 2.088 9.952 ;
        RECT 7.872 0.048 8.088 9.952 ;
    END
  END VSS

  # Leave the pin strip open on M4 and the supply stripes open on M5
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M4 ;
      RECT 0.240 0.000 12.000 10.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 1.776 10.000 ;
      RECT 2.184 0.000 3.792 10.000 ;
      RECT 4.200 0.000 7.776 10.000 ;
      RECT 8.184 0.000 9.792 10.000 ;
      RECT 10.200 0.000 12.000 10.000 ;
  END
END tsense

END LIBRARY
