# Imaging PLL abstract from the clock team's description
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO imaging_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN imaging_pll 0 0 ;
  SIZE 28.000 BY 20.000 ;
  SYMMETRY X Y ;

  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 3.408 0.000 3.432 0.240 ;
    END
  END ref_clk
  PIN pd
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.368 0.000 4.392 0.240 ;
    END
  END pd
  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.328 0.000 5.352 0.240 ;
    END
  END fb_div[0]
  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.288 0.000 6.312 0.240 ;
    END
  END fb_div[1]
  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.248 0.000 7.272 0.240 ;
    END
  END fb_div[2]
  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.208 0.000 8.232 0.240 ;
    END
  END fb_div[3]
  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.168 0.000 9.192 0.240 ;
    END
  END fb_div[4]
  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.128 0.000 10.152 0.240 ;
    END
  END fb_div[5]
  PIN fb_div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.088 0.000 11.112 0.240 ;
    END
  END fb_div[6]
  PIN fb_div[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.048 0.000 12.072 0.240 ;
    END
  END fb_div[7]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 13.968 0.000 13.992 0.240 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.888 0.000 15.912 0.240 ;
    END
  END lock
  PIN ref_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.848 0.000 16.872 0.240 ;
    END
  END ref_div[0]
  PIN ref_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.808 0.000 17.832 0.240 ;
    END
  END ref_div[1]
  PIN ref_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.768 0.000 18.792 0.240 ;
    END
  END ref_div[2]
  PIN ref_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.728 0.000 19.752 0.240 ;
    END
  END ref_div[3]
  PIN out_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.688 0.000 20.712 0.240 ;
    END
  END out_div[0]
  PIN out_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.648 0.000 21.672 0.240 ;
    END
  END out_div[1]
  PIN out_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.608 0.000 22.632 0.240 ;
    END
  END out_div[2]
  PIN out_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.568 0.000 23.592 0.240 ;
    END
  END out_div[3]

  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.000 7.728 27.000 8.272 ;
        RECT 1.000 15.728 27.000 16.272 ;
    END
  END VDDPLL

  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.000 3.728 27.000 4.272 ;
        RECT 1.000 11.728 27.000 12.272 ;
    END
  END VSSPLL

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 28.000 20.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 28.000 20.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 28.000 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 28.000 20.000 ;
  END
END imaging_pll

END LIBRARY
