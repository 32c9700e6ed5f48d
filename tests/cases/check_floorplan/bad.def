# ============================================================================
# bad.def : planted bank floorplan faults for check_floorplan.py
# ============================================================================
# row1 is MY, the timestamp macro has no halo and a row under it, res_valid
# is on the west edge in M4, VDD has an M7 strap, one chain of two scan flops
# and a plain flop on no chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hfe_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120960 79920 ) ;
ROW ROW_0 asap7sc7p5t 104544 0 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 35640 N DO 2240 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 35910 FS DO 2240 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_row0_sram/u_macro fakeregfile_128x64 + FIXED ( 0 0 ) FN + HALO 1080 1080 1080 1080 ;
- u_row1_sram/u_macro fakeregfile_128x64 + FIXED ( 24560 0 ) FN + HALO 1080 1080 1080 1080 ;
- u_row2_sram/u_macro fakeregfile_128x64 + FIXED ( 60048 0 ) FN + HALO 1080 1080 1080 1080 ;
- u_row3_sram/u_macro fakeregfile_128x64 + FIXED ( 84608 0 ) N + HALO 1080 1080 1080 1080 ;
- u_stamp_sram/u_macro fakeregfile_128x64 + FIXED ( 112600 0 ) N ;
- u_queue/entry_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 50220 ) N ;
- u_queue/entry_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 20000 50220 ) N ;
- u_queue/entry_reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 50220 ) N ;
- u_queue/chain_buffer BUFx2_ASAP7_75t_L + PLACED ( 15000 50220 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -200 ) ( 12 200 )
    + FIXED ( 60492 79720 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -200 ) ( 12 200 )
    + FIXED ( 3756 79720 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -200 ) ( 12 200 )
    + FIXED ( 11340 79720 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -200 -12 ) ( 200 12 )
    + FIXED ( 200 40012 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M6 ( -60480 -144 ) ( 60480 144 )
    + FIXED ( 60480 5544 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED M6 288 + SHAPE STRIPE ( 0 5544 ) ( 120960 5544 )
    NEW M7 288 + SHAPE STRIPE ( 6000 0 ) ( 6000 79920 )
  + USE POWER ;
END SPECIALNETS
NETS 5 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_queue/entry_reg_0 SI ) + USE SIGNAL ;
- chain_0 ( u_queue/entry_reg_0 QN ) ( u_queue/chain_buffer A ) + USE SIGNAL ;
- chain_1 ( u_queue/chain_buffer Y ) ( u_queue/entry_reg_1 SI ) + USE SIGNAL ;
- scan_out[0] ( u_queue/entry_reg_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
- clk ( PIN clk ) ( u_queue/entry_reg_0 CLK ) ( u_queue/entry_reg_1 CLK ) ( u_queue/entry_reg_2 CLK ) + USE CLOCK ;
END NETS
END DESIGN
