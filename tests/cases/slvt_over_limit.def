# ----------------------------------------------------------------------------
# slvt_over_limit.def  Placement with 30% SLVT among its counted cells
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scrb_subch ;
UNITS DISTANCES MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 17280 4320 ) ;

# Ten logic cells, three of them SLVT. The taps and fill would bring the
# share under the limit if they were counted.
COMPONENTS 16 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_L + PLACED ( 1296 1080 ) FS ;
    - fill_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 1296 2160 ) N ;
    - fill_3 DECAPx1_ASAP7_75t_SL + PLACED ( 1296 3240 ) FS ;
    - u_0 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_1 INVx1_ASAP7_75t_L + PLACED ( 3024 0 ) N ;
    - u_2 NAND2xp5_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
    - u_3 BUFx2_ASAP7_75t_L + PLACED ( 5184 0 ) N ;
    - u_4 AND2x2_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - u_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 3888 1080 ) FS ;
    - u_6 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_7 INVx2_ASAP7_75t_SL + PLACED ( 2160 3240 ) FS ;
    - u_8 XOR2x2_ASAP7_75t_SL + PLACED ( 3024 3240 ) FS ;
    - u_9 NOR2xp33_ASAP7_75t_SL + PLACED ( 5184 3240 ) FS ;
END COMPONENTS

END DESIGN
