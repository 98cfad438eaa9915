VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 9 ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - scan_gate AND2x2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - capture DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - launch DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - output_buffer BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - synchronizer DFFASRHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - release_inverter INVx1_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
    - ready_gate AND2x2_ASAP7_75t_L + PLACED ( 6480 1620 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2700 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 3240 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 3780 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2160 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 10758 2160 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 10758 2700 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M5 ( -48 -2700 ) ( 48 2700 ) + FIXED ( 4000 2700 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M5 ( -48 -2700 ) ( 48 2700 ) + FIXED ( 6000 2700 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( clock_buffer A ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( synchronizer RESETN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_gate B ) + USE SIGNAL ;
    - d ( PIN d ) ( scan_gate A ) + USE SIGNAL ;
    - q ( PIN q ) ( output_buffer Y ) + USE SIGNAL ;
    - ready ( PIN ready ) ( ready_gate Y ) + USE SIGNAL ;
END NETS
END DESIGN
