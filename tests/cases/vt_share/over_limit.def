# ============================================================================
# over_limit.def : planted fault, SLVT at 40% of the cells
# ============================================================================
# Four of ten logic cells are SLVT. The tap is left out of the shares.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hfe_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_logic_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_logic_1 NAND2xp33_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
- u_logic_2 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
- u_logic_3 BUFx2_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
- u_logic_4 NAND2xp33_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_logic_5 NAND2xp33_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
- u_logic_6 INVx1_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
- u_logic_7 BUFx2_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
- u_logic_8 INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- u_logic_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
- u_tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
