# Bad input for check-utilization: the outline lies on its side (1.6 times wider than tall), and two
# inverters fill almost none of its two rows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iowaite_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 274860 171504 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5050 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 5050 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- inverter0 INVx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- inverter1 INVx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
END COMPONENTS
END DESIGN
