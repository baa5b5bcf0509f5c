VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iowaite_ime ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - u_mac_unit.acc_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - _000010_ INVx1_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - _000011_ NAND2x2_ASAP7_75t_L + PLACED ( 4752 2160 ) N ;
    - u_write_buffer.line_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - split3 BUFx2_ASAP7_75t_L + PLACED ( 9072 2160 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_L + PLACED ( 9504 2160 ) N ;
END COMPONENTS
END DESIGN
