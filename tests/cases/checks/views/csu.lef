# Hand-written case for check_views.py: a three-pin block at the outline
VERSION 5.8 ;
MACRO csu
  CLASS BLOCK ;
  SIZE 356.4 BY 179.28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN rec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
  END rec_ready
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END csu
END LIBRARY
