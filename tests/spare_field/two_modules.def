# Two spare modules beside a small scan-stitched block, for the spare-field tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 41 ;
    - spare_000_nand2_0 NAND2xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 10000 10800 ) N ;
    - spare_000_nand2_1 NAND2xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 10216 10800 ) N ;
    - spare_000_nor2_0 NOR2xp33_ASAP7_75t_L + SOURCE USER + PLACED ( 10432 10800 ) N ;
    - spare_000_nor2_1 NOR2xp33_ASAP7_75t_L + SOURCE USER + PLACED ( 10648 10800 ) N ;
    - spare_000_inv_0 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 10864 10800 ) N ;
    - spare_000_inv_1 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 11080 10800 ) N ;
    - spare_000_buf_0 BUFx2_ASAP7_75t_L + SOURCE USER + PLACED ( 11296 10800 ) N ;
    - spare_000_aoi22_0 AOI22xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 11566 10800 ) N ;
    - spare_000_oai22_0 OAI22xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 11890 10800 ) N ;
    - spare_000_xor2_0 XOR2xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 12214 10800 ) N ;
    - spare_000_tie_0 TIELOx1_ASAP7_75t_L + SOURCE USER + PLACED ( 12700 10800 ) N ;
    - spare_000_dff_0 SDFHx1_ASAP7_75t_L + SOURCE USER + PLACED ( 10000 11070 ) FS ;
    - spare_000_dff_1 SDFHx1_ASAP7_75t_L + SOURCE USER + PLACED ( 11350 11070 ) FS ;
    - spare_001_nand2_0 NAND2xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 40000 25920 ) N ;
    - spare_001_nand2_1 NAND2xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 40216 25920 ) N ;
    - spare_001_nor2_0 NOR2xp33_ASAP7_75t_L + SOURCE USER + PLACED ( 40432 25920 ) N ;
    - spare_001_nor2_1 NOR2xp33_ASAP7_75t_L + SOURCE USER + PLACED ( 40648 25920 ) N ;
    - spare_001_inv_0 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 40864 25920 ) N ;
    - spare_001_inv_1 INVx2_ASAP7_75t_L + SOURCE USER + PLACED ( 41080 25920 ) N ;
    - spare_001_buf_0 BUFx2_ASAP7_75t_L + SOURCE USER + PLACED ( 41296 25920 ) N ;
    - spare_001_aoi22_0 AOI22xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 41566 25920 ) N ;
    - spare_001_oai22_0 OAI22xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 41890 25920 ) N ;
    - spare_001_xor2_0 XOR2xp5_ASAP7_75t_L + SOURCE USER + PLACED ( 42214 25920 ) N ;
    - spare_001_tie_0 TIELOx1_ASAP7_75t_L + SOURCE USER + PLACED ( 42700 25920 ) N ;
    - spare_001_dff_0 SDFHx1_ASAP7_75t_L + SOURCE USER + PLACED ( 40000 26190 ) FS ;
    - spare_001_dff_1 SDFHx1_ASAP7_75t_L + SOURCE USER + PLACED ( 41350 26190 ) FS ;
    - r_0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 12960 ) N ;
    - r_1 SDFHx1_ASAP7_75t_L + PLACED ( 35000 24300 ) N ;
    - clkbuf BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 25000 18900 ) N ;
    - clkbuf_1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 43000 26190 ) FS ;
    - se_inv_0 INVx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 37000 27000 ) N ;
    - se_inv_1 INVx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 38000 27000 ) N ;
    - chain_hold HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 47000 27270 ) FS ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 22000 14040 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 30000 20250 ) FS ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 52000 29970 ) FS ;
    - u_far INVx1_ASAP7_75t_L + PLACED ( 56000 32130 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 95000 45090 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 95500 45090 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 96000 45090 ) FS ;
    - u_regfile fakeregfile_128x64 + FIXED ( 85000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 0 18900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 20000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 22000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 100000 22000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 24000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 100000 24000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 10800 ) ( 100000 10800 ) ;
END SPECIALNETS
NETS 21 ;
    - clk ( PIN clk ) ( clkbuf A ) ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M2 ( 0 18900 ) ( 25100 * )
      NEW M1 ( 25100 18900 ) VIA12 ;
    - clk_leaf ( clkbuf Y ) ( r_0 CLK ) ( r_1 CLK )
      ( spare_000_dff_0 CLK ) ( spare_000_dff_1 CLK ) + USE CLOCK
      + ROUTED M4 ( 25300 11200 ) ( * 24400 )
      NEW M3 ( 10400 11200 ) ( 25300 * )
      NEW M3 ( 25300 24400 ) ( 35200 * ) ;
    - clk_leaf_1 ( clkbuf_1 Y ) ( spare_001_dff_0 CLK ) ( spare_001_dff_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( r_0 SE ) ( r_1 SE ) ( spare_000_dff_0 SE ) ( spare_000_dff_1 SE ) ( se_inv_0 A ) + USE SIGNAL ;
    - scan_en_n ( se_inv_0 Y ) ( se_inv_1 A ) + USE SIGNAL ;
    - scan_en_b ( se_inv_1 Y ) ( spare_001_dff_0 SE ) ( spare_001_dff_1 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( r_0 SI ) + USE SIGNAL ;
    - n_q0 ( r_0 QN ) ( spare_000_dff_0 SI ) ( u_inv A ) + USE SIGNAL ;
    - spare_000_q0 ( spare_000_dff_0 QN ) ( spare_000_dff_1 SI ) + USE SIGNAL ;
    - spare_000_q1 ( spare_000_dff_1 QN ) ( spare_001_dff_0 SI ) + USE SIGNAL ;
    - spare_001_q0 ( spare_001_dff_0 QN ) ( spare_001_dff_1 SI ) + USE SIGNAL ;
    - spare_001_q1 ( spare_001_dff_1 QN ) ( chain_hold A ) + USE SIGNAL ;
    - n_chain ( chain_hold Y ) ( r_1 SI ) + USE SIGNAL ;
    - n_q1 ( r_1 QN ) ( PIN scan_out ) ( u_nand B ) ( u_and A ) ( u_far A ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_nand A ) ( u_and B ) + USE SIGNAL ;
    - n_d0 ( u_nand Y ) ( r_0 D ) + USE SIGNAL ;
    - n_d1 ( u_inv Y ) ( r_1 D ) + USE SIGNAL ;
    - data_out ( u_and Y ) ( PIN data_out ) + USE SIGNAL ;
    - spare_000_lo ( spare_000_tie_0 L ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B ) ( spare_000_nand2_1 A ) ( spare_000_nand2_1 B )
      ( spare_000_nor2_0 A ) ( spare_000_nor2_0 B ) ( spare_000_nor2_1 A ) ( spare_000_nor2_1 B ) ( spare_000_inv_0 A ) ( spare_000_inv_1 A )
      ( spare_000_buf_0 A ) ( spare_000_aoi22_0 A1 ) ( spare_000_aoi22_0 A2 ) ( spare_000_aoi22_0 B1 ) ( spare_000_aoi22_0 B2 )
      ( spare_000_oai22_0 A1 ) ( spare_000_oai22_0 A2 ) ( spare_000_oai22_0 B1 ) ( spare_000_oai22_0 B2 ) ( spare_000_xor2_0 A ) ( spare_000_xor2_0 B )
      ( spare_000_dff_0 D ) ( spare_000_dff_1 D ) + USE SIGNAL
      + ROUTED M1 ( 10108 10935 ) ( 12781 * ) ;
    - spare_001_lo ( spare_001_tie_0 L ) ( spare_001_nand2_0 A ) ( spare_001_nand2_0 B ) ( spare_001_nand2_1 A ) ( spare_001_nand2_1 B )
      ( spare_001_nor2_0 A ) ( spare_001_nor2_0 B ) ( spare_001_nor2_1 A ) ( spare_001_nor2_1 B ) ( spare_001_inv_0 A ) ( spare_001_inv_1 A )
      ( spare_001_buf_0 A ) ( spare_001_aoi22_0 A1 ) ( spare_001_aoi22_0 A2 ) ( spare_001_aoi22_0 B1 ) ( spare_001_aoi22_0 B2 )
      ( spare_001_oai22_0 A1 ) ( spare_001_oai22_0 A2 ) ( spare_001_oai22_0 B1 ) ( spare_001_oai22_0 B2 ) ( spare_001_xor2_0 A ) ( spare_001_xor2_0 B )
      ( spare_001_dff_0 D ) ( spare_001_dff_1 D ) + USE SIGNAL ;
    - spare_000_inv_0_y ( spare_000_inv_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
