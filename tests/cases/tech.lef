VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

SITE coreSite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coreSite

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.018 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M4

LAYER V4
  TYPE CUT ;
  WIDTH 0.024 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M5

LAYER V5
  TYPE CUT ;
  WIDTH 0.024 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M6

LAYER V6
  TYPE CUT ;
  WIDTH 0.032 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7

LAYER V7
  TYPE CUT ;
  WIDTH 0.032 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.08 ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M8

LAYER V8
  TYPE CUT ;
  WIDTH 0.04 ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.08 ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M9

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.027 -0.018 0.027 0.018 ;
  LAYER V2 ;
    RECT -0.018 -0.018 0.018 0.018 ;
  LAYER M3 ;
    RECT -0.018 -0.027 0.018 0.027 ;
END VIA23

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
END VIA67

END LIBRARY
