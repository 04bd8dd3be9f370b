VERSION 5.8 ;
DESIGN ra_chip ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
