# Pin off the edge
# smp_valid sits 5 um inside the west edge of the xcor outline; every other pin is where the layout has it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xcor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3003800 1874080 ) ;
PINS 7 ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -1491780 -800 ) ( 1491780 800 )
        + FIXED ( 1501900 1860480 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 2968380 1873680 ) N ;
    - clk_host + NET clk_host + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 3003400 936020 ) N ;
    - host_out_valid + NET host_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 3003400 1078820 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 1499140 400 ) N ;
    - smp_trigger + NET smp_trigger + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 993140 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 5400 997220 ) N ;
END PINS
END DESIGN
