VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 819072 151200 ) ;
ROW ROW_HUB_1 asap7sc7p5t 0 270 FS DO 2900 BY 1 STEP 54 0 ;
ROW ROW_HUB_2 asap7sc7p5t 0 540 N DO 2900 BY 1 STEP 54 0 ;
ROW ROW_CHANNEL_1 asap7sc7p5t 317808 20250 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_BAND_1 asap7sc7p5t 0 142560 N DO 15000 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
  - u_tag llc_tag + FIXED ( 0 69120 ) N ;
  - u_bank0 llc_bank + FIXED ( 169344 0 ) N ;
  - u_bank1 llc_bank + FIXED ( 330048 0 ) N ;
  - u_bank2 llc_bank + FIXED ( 487296 0 ) FN ;
  - u_bank3 llc_bank + FIXED ( 644544 0 ) N ;
  - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
  - u_fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
  - u_fast_1 INVx1_ASAP7_75t_SL + PLACED ( 2376 540 ) N ;
  - u_fast_2 INVx1_ASAP7_75t_SL + PLACED ( 2592 540 ) N ;
  - u_fast_3 INVx1_ASAP7_75t_SL + PLACED ( 2808 540 ) N ;
  - spare_axi_0 NAND2x1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
  - spare_axi_1 NAND2x1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
  - spare_axi_2 NAND2x1_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
  - tie_spare_axi_0 TIELOx1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
  - u_load NAND2x1_ASAP7_75t_R + PLACED ( 7560 540 ) N ;
END COMPONENTS
PINS 5 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK
    + PORT
      + LAYER M6 ( -16 -16 ) ( 16 16 )
      + PLACED ( 0 146000 ) N ;
  - mesh_req_valid + NET mesh_req_valid + DIRECTION INPUT + USE SIGNAL
    + PORT
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 100020 ) N ;
  - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
    + PORT
      + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 400020 151200 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + PORT
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 819072 120012 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 819072 121020 ) N ;
END PINS
NETS 7 ;
  - clk ( PIN clk ) ( u_flop CLK ) ( u_tag clk ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) ( u_bank3 clk ) ;
  - mesh_req_valid ( PIN mesh_req_valid ) ( u_flop D )
    + ROUTED M4 ( 0 100020 ) ( 20000 * )
      NEW M8 ( 20000 100020 ) ( 60000 * ) ;
  - axi_awvalid ( PIN axi_awvalid ) ;
  - scan_in[0] ( PIN scan_in[0] ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) ;
  - tie_spare_axi_0 ( tie_spare_axi_0 L ) ( spare_axi_0 A ) ( spare_axi_0 B ) ( spare_axi_1 A ) ( spare_axi_2 B ) ;
  - spare_used ( spare_axi_0 Y ) ( u_load A ) ;
END NETS
END DESIGN
