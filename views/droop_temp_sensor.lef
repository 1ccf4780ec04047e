# ----------------------------------------------------------------------------
# droop_temp_sensor.lef: sensor abstract, written by scripts/sensor_views.tcl
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_temp_sensor
  CLASS BLOCK ;
  FOREIGN droop_temp_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.034 BY 14.040 ;
  SYMMETRY X Y ;
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.472 0.240 5.496 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.664 0.240 5.688 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.856 0.240 5.880 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.048 0.240 6.072 ;
    END
  END trim[3]
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.240 0.240 6.264 ;
    END
  END en
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.432 0.240 6.456 ;
    END
  END clk
  PIN droop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.624 0.240 6.648 ;
    END
  END droop
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.816 0.240 6.840 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.008 0.240 7.032 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.200 0.240 7.224 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.392 0.240 7.416 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.584 0.240 7.608 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.776 0.240 7.800 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.968 0.240 7.992 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.160 0.240 8.184 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.352 0.240 8.376 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.544 0.240 8.568 ;
    END
  END temp_code[9]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.224 0.432 4.440 ;
        RECT 0.000 9.600 0.432 9.816 ;
    END
  END VSS
  PIN VDDS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.704 0.432 4.920 ;
        RECT 0.000 9.120 0.432 9.336 ;
    END
  END VDDS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.034 14.040 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.034 14.040 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.034 14.040 ;
    LAYER M4 ;
      RECT 0.540 0.000 20.034 14.040 ;
    LAYER M5 ;
      RECT 0.540 0.000 20.034 14.040 ;
  END
END droop_temp_sensor

END LIBRARY
