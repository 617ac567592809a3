# Two 10 um TopMetal2 straps 4 um apart over 200 um, and a second pair 4 um
# apart whose 40 um lines are offset end to end, which the rule allows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 50000 100000 ) ( 250000 100000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 50000 300000 ) ( 90000 300000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 50000 114000 ) ( 250000 114000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 90000 314000 ) ( 130000 314000 ) ;
END SPECIALNETS
END DESIGN
