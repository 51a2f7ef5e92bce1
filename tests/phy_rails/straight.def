# Straight PHY supply bars
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN straight ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 1 ;
    - u_phy sensor_rx_phy + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - VDDRX + NET VDDRX + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -75000 -5000 ) ( 75000 5000 )
        + FIXED ( 115000 595000 ) N ;
    - VSSRX + NET VSSRX + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -25000 -5000 ) ( 25000 5000 )
        + FIXED ( 285000 795000 ) N ;
END PINS
# VDDRX is 150 um wide and 90 um long between the pins (0.6 squares), VSSRX 50 um and 290 um (5.8 squares)
SPECIALNETS 2 ;
    - VDDRX ( PIN VDDRX ) ( u_phy VDDRX ) + USE POWER
      + ROUTED Metal5 150000 + SHAPE STRIPE ( 115000 490000 ) ( 115000 600000 ) ;
    - VSSRX ( PIN VSSRX ) ( u_phy VSSRX ) + USE GROUND
      + ROUTED Metal5 50000 + SHAPE STRIPE ( 285000 490000 ) ( 285000 800000 ) ;
END SPECIALNETS
END DESIGN
