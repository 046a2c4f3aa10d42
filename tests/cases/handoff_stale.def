# Outline of ubc_top from an older floorplan, standing for a sign-off run
# left from another layout
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ubc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3920000 1307000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
