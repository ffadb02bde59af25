# A layout that breaks the floorplan and scan targets: bank 0 memories unmirrored,
# descriptor memories in the south, a cell in a halo, a port on the wrong edge, a
# chain across domains, a chain ending on a first stage, no spares and no grid.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drongo_ce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5845 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 197570 FS DO 5845 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- u_rob.u_ram_b0_l0.u_macro fakeram_256x128 + FIXED ( 2160 12150 ) N ;
- u_rob.u_ram_b1_l0.u_macro fakeram_256x128 + FIXED ( 34880 12150 ) N ;
- u_rob.u_ram_b0_l1.u_macro fakeram_256x128 + FIXED ( 51600 12150 ) N ;
- u_rob.u_ram_b1_l1.u_macro fakeram_256x128 + FIXED ( 84320 12150 ) N ;
- u_rob.u_ram_b0_l2.u_macro fakeram_256x128 + FIXED ( 171600 12150 ) FN ;
- u_rob.u_ram_b1_l2.u_macro fakeram_256x128 + FIXED ( 204320 12150 ) N ;
- u_rob.u_ram_b0_l3.u_macro fakeram_256x128 + FIXED ( 221040 12150 ) FN ;
- u_rob.u_ram_b1_l3.u_macro fakeram_256x128 + FIXED ( 253760 12150 ) N ;
- u_stage.u_stage_ram_lo.u_macro fakeram7_64x256 + FIXED ( 110000 12150 ) N ;
- u_stage.u_stage_ram_hi.u_macro fakeram7_64x256 + FIXED ( 143250 12150 ) FN ;
- u_intake.u_desc_ram_lo.u_macro fakeram_256x128 + FIXED ( 2160 100000 ) FN ;
- u_intake.u_desc_ram_hi.u_macro fakeram_256x128 + FIXED ( 34880 100000 ) N ;
- u_chunk.u_req_ram.u_macro fakeram_256x64 + FIXED ( 90000 155840 ) FN ;
- u_chunk.u_wr_ram.u_macro fakeram_256x64 + FIXED ( 122720 155840 ) N ;
- u_fault.u_fault_ram_lo.u_macro fakeram_256x64 + FIXED ( 190000 155840 ) FN ;
- u_fault.u_fault_ram_hi.u_macro fakeram_256x64 + FIXED ( 222720 155840 ) N ;
- chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 200000 120000 ) N ;
- chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 205000 120000 ) N ;
- u_ring.u_sync.stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 210000 121080 ) N ;
- stray_in_halo INVx1_ASAP7_75t_R + PLACED ( 19000 50000 ) N ;
END COMPONENTS
PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 160008 200000 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( 0 -16 ) ( 200 16 ) + PLACED ( 0 120000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -200 -16 ) ( 0 16 ) + PLACED ( 320000 110000 ) N ;
- scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -200 -16 ) ( 0 16 ) + PLACED ( 320000 111000 ) N ;
- scan_in[1] + NET scan_in_1 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -200 -16 ) ( 0 16 ) + PLACED ( 320000 112000 ) N ;
- scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -200 -16 ) ( 0 16 ) + PLACED ( 320000 113000 ) N ;
- scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -200 -16 ) ( 0 16 ) + PLACED ( 320000 114000 ) N ;
- axi_rdata[0] + NET axi_rdata_0 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 5016 200000 ) N ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( chain0_a CLK ) ( u_ring.u_sync.stage1_q CLK ) ;
- ring_clk ( PIN ring_clk ) ( chain0_b CLK ) ;
- scan_en ( PIN scan_en ) ( chain0_a SE ) ( chain0_b SE ) ( u_ring.u_sync.stage1_q SE ) ;
- scan_in_0 ( PIN scan_in[0] ) ( chain0_a SI ) ;
- chain0_link ( chain0_a QN ) ( chain0_b SI ) ;
- scan_out_0 ( PIN scan_out[0] ) ( chain0_b QN ) ;
- scan_in_1 ( PIN scan_in[1] ) ( u_ring.u_sync.stage1_q SI ) ;
- scan_out_1 ( PIN scan_out[1] ) ( u_ring.u_sync.stage1_q QN ) ;
- axi_rdata_0 ( PIN axi_rdata[0] ) ( stray_in_halo A ) ;
END NETS
END DESIGN
