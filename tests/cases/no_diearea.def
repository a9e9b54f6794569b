VERSION 5.8 ;
DESIGN sbd ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
