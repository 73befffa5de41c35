VERSION 5.8 ;
DESIGN xcor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3003800 1874080 ) ;
SPECIALNETS 2 ;
    - VGND ( * VGND ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 10120 24480 ) ( 2993680 24480 )
      NEW met5 1600 + SHAPE STRIPE ( 10120 51880 ) ( 2993680 51880 ) ;
    - VPWR ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 10120 38080 ) ( 2993680 38080 ) ;
END SPECIALNETS
END DESIGN
