# Abstract of the tv_sensor macro.
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tv_sensor
  CLASS BLOCK ;
  FOREIGN tv_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 11.904 23.760 11.928 24.000 ;
    END
  END CLK
  PIN RST_N
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 12.288 23.760 12.312 24.000 ;
    END
  END RST_N
  PIN START
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 12.672 23.760 12.696 24.000 ;
    END
  END START
  PIN SEL
    DIRECTION INPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 13.056 23.760 13.080 24.000 ;
    END
  END SEL
  PIN DONE
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 13.440 23.760 13.464 24.000 ;
    END
  END DONE
  PIN VALUE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 13.824 23.760 13.848 24.000 ;
    END
  END VALUE[0]
  PIN VALUE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 14.208 23.760 14.232 24.000 ;
    END
  END VALUE[1]
  PIN VALUE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 14.592 23.760 14.616 24.000 ;
    END
  END VALUE[2]
  PIN VALUE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 14.976 23.760 15.000 24.000 ;
    END
  END VALUE[3]
  PIN VALUE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 15.360 23.760 15.384 24.000 ;
    END
  END VALUE[4]
  PIN VALUE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 15.744 23.760 15.768 24.000 ;
    END
  END VALUE[5]
  PIN VALUE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 16.128 23.760 16.152 24.000 ;
    END
  END VALUE[6]
  PIN VALUE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 16.512 23.760 16.536 24.000 ;
    END
  END VALUE[7]
  PIN VALUE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 16.896 23.760 16.920 24.000 ;
    END
  END VALUE[8]
  PIN VALUE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 17.280 23.760 17.304 24.000 ;
    END
  END VALUE[9]
  PIN VALUE[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 17.664 23.760 17.688 24.000 ;
    END
  END VALUE[10]
  PIN VALUE[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M5 ;
      RECT 18.048 23.760 18.072 24.000 ;
    END
  END VALUE[11]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
      RECT 0.064 1.344 29.936 1.888 ;
      RECT 0.064 5.952 29.936 6.496 ;
      RECT 0.064 10.560 29.936 11.104 ;
      RECT 0.064 15.168 29.936 15.712 ;
      RECT 0.064 19.776 29.936 20.320 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
      RECT 0.064 3.648 29.936 4.192 ;
      RECT 0.064 8.256 29.936 8.800 ;
      RECT 0.064 12.864 29.936 13.408 ;
      RECT 0.064 17.472 29.936 18.016 ;
      RECT 0.064 22.080 29.936 22.624 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
    RECT 0.000 0.000 30.000 24.000 ;
    LAYER M2 ;
    RECT 0.000 0.000 30.000 24.000 ;
    LAYER M3 ;
    RECT 0.000 0.000 30.000 24.000 ;
    LAYER M4 ;
    RECT 0.000 0.000 30.000 24.000 ;
    LAYER M5 ;
    RECT 0.000 0.000 30.000 24.000 ;
  END
END tv_sensor

END LIBRARY
