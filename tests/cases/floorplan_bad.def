# Hand-written layout with planted misses for the floorplan check (make floorplan-check-bad):
# bank 0 of lane 1 unmirrored, an AXI pin on the north edge, a pin on M8, a buffer inside
# a macro keep-out, a core far too large and too square, chain 0 broken by a plain flop
# and chains 1 to 15 missing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN replay_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 254016 198720 ) ;
COMPONENTS 14 ;
    - g_lane\[0\].u_ram_bank0.u_macro fakeram_256x128 + FIXED ( 20000 2160 ) FN ;
    - g_lane\[0\].u_ram_bank1.u_macro fakeram_256x128 + FIXED ( 50760 2160 ) N ;
    - g_lane\[1\].u_ram_bank0.u_macro fakeram_256x128 + FIXED ( 67480 2160 ) N ;
    - g_lane\[1\].u_ram_bank1.u_macro fakeram_256x128 + FIXED ( 98240 2160 ) N ;
    - g_lane\[2\].u_ram_bank0.u_macro fakeram_256x128 + FIXED ( 114960 2160 ) FN ;
    - g_lane\[2\].u_ram_bank1.u_macro fakeram_256x128 + FIXED ( 145720 2160 ) N ;
    - g_lane\[3\].u_ram_bank0.u_macro fakeram_256x128 + FIXED ( 162440 2160 ) FN ;
    - g_lane\[3\].u_ram_bank1.u_macro fakeram_256x128 + FIXED ( 193200 2160 ) N ;
    - u_extent_queue.u_macro fakeram_256x64 + FIXED ( 34560 154560 ) N ;
    - u_walker.window\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 120000 120000 ) N ;
    - u_walker.window\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 121350 120000 ) N ;
    - u_walker.window\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 122700 120000 ) N ;
    - keepout_buffer BUFx2_ASAP7_75t_R + PLACED ( 37000 86400 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 124000 120000 ) N ;
END COMPONENTS
PINS 6 ;
    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 10000 198672 ) S ;
    - mac_tx_valid + NET mac_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( 0 -20 ) ( 80 20 ) + PLACED ( 253936 150000 ) W ;
    - clk400 + NET clk400 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 127008 198672 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 120000 198672 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 121000 198672 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 122000 198672 ) S ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_walker.window\[0\] SI ) + USE SIGNAL ;
    - window_0_n ( u_walker.window\[0\] QN ) ( u_walker.window\[1\] D ) + USE SIGNAL ;
    - window_1_n ( u_walker.window\[1\] QN ) ( u_walker.window\[2\] D ) + USE SIGNAL ;
    - window_2_n ( u_walker.window\[2\] QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_walker.window\[0\] SE ) ( u_walker.window\[1\] SE ) + USE SIGNAL ;
    - clk400 ( PIN clk400 ) ( u_walker.window\[0\] CLK ) ( u_walker.window\[1\] CLK ) ( u_walker.window\[2\] CLK ) + USE SIGNAL ;
END NETS
END DESIGN
