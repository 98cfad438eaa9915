# Outline of the hand-off tests' top
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_top
  CLASS BLOCK ;
  SIZE 50 BY 20 ;
END handoff_top

END LIBRARY
