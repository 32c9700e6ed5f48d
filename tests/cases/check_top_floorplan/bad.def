# ============================================================================
# bad.def : planted top floorplan faults for check_top_floorplan.py
# ============================================================================
# The lower banks are R0 with their pins facing the upper banks across a
# 60 um band, the stream inputs are packed on 60 um of the west edge, one
# result port stands on the south edge and the outline is 1.2:1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 405000 337500 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 7500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 130000 N DO 7500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 320000 N DO 7500 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_bank0 hfe_bank + FIRM ( 60048 203000 ) N ;
- u_bank1 hfe_bank + FIRM ( 210816 203000 ) N ;
- u_bank2 hfe_bank + FIRM ( 60048 47000 ) N ;
- u_bank3 hfe_bank + FIRM ( 210816 47000 ) N ;
END COMPONENTS
PINS 6 ;
- s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 42 150012 ) N ;
- s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 42 210012 ) N ;
- m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 404958 4012 ) N ;
- m_axis_tdata[1] + NET m_axis_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -42 -12 ) ( 42 12 )
    + PLACED ( 404958 330012 ) N ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -200 ) ( 12 200 )
    + PLACED ( 200012 200 ) N ;
- s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -200 ) ( 12 200 )
    + PLACED ( 20012 337300 ) N ;
END PINS
END DESIGN
