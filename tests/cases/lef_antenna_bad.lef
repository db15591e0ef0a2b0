# Bad case of scripts/lef_antenna.py annotate: pin c is not in tests/cases/lef_antenna_bad.json.
VERSION 5.8 ;
MACRO bad_case
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1 0 1.2 0.72 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3 0 3.2 0.72 ;
    END
  END b
  PIN c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  5 0 5.2 0.72 ;
    END
  END c
END bad_case
END LIBRARY
