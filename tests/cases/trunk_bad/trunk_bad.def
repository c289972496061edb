VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 80 DO 104 STEP 192 LAYER M7 ;
TRACKS X 144 DO 104 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via6_7_wide + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 32 32  + ENCLOSURE 11 0 0 11  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 5 ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - clkbuf_1_0_clk BUFx12_ASAP7_75t_R + PLACED ( 4000 10260 ) N ;
    - clkbuf_1_1_clk BUFx12_ASAP7_75t_R + PLACED ( 16000 10260 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 3000 12960 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 17000 12960 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 10064 42 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 2064 1000 ) ( 2064 19000 )
      NEW M7 0 + SHAPE STRIPE ( 2064 5008 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 400 5008 ) via6_7_wide ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M7 ( 10064 42 ) ( 10064 1104 ) VIA67
      NEW M6 ( 10064 1104 ) ( 10200 1104 )
      NEW M5 ( 10200 1104 ) VIA56
      NEW M4 ( 10200 1104 ) VIA45
      NEW M3 ( 10200 1104 ) VIA34
      NEW M2 ( 10200 1104 ) VIA23
      NEW M2 ( 10200 1104 ) ( 10260 1104 )
      NEW M1 ( 10200 1104 ) VIA12 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0_clk A ) ( clkbuf_1_1_clk A ) + USE CLOCK
      + ROUTED M1 ( 10300 1200 ) VIA12
      NEW M2 ( 10300 1200 ) VIA23
      NEW M3 ( 10300 1200 ) VIA34
      NEW M4 ( 10300 1200 ) VIA45
      NEW M5 ( 10300 1200 ) VIA56
      NEW M6 ( 10300 1200 ) ( 10320 1200 ) VIA67
      NEW M7 ( 10320 1200 ) ( 10320 10320 ) VIA67
      NEW M4 ( 4000 10320 ) ( 16000 10320 )
      NEW M4 ( 4000 10320 ) VIA34
      NEW M3 ( 4000 10320 ) VIA23
      NEW M2 ( 4000 10320 ) VIA12
      NEW M4 ( 16000 10320 ) VIA34
      NEW M3 ( 16000 10320 ) VIA23
      NEW M2 ( 16000 10320 ) VIA12 ;
    - clknet_1_0_clk ( clkbuf_1_0_clk Y ) ( flop_a CLK ) + USE CLOCK
      + ROUTED M2 ( 4100 10400 ) ( 4100 13000 ) VIA12
      NEW M2 ( 4100 13000 ) ( 3100 13000 ) VIA12 ;
    - clknet_1_1_clk ( clkbuf_1_1_clk Y ) ( flop_b CLK ) + USE CLOCK
      + ROUTED M2 ( 16100 10400 ) ( 16100 13000 ) VIA12
      NEW M3 ( 16100 13000 ) ( 17100 13000 ) VIA23 ;
    - data ( PIN data ) ( flop_a D ) + USE SIGNAL
      + ROUTED M4 ( 42 5008 ) ( 208 5008 ) VIA45
      NEW M5 ( 208 5008 ) VIA56
      NEW M6 ( 208 5008 ) VIA67
      NEW M7 ( 208 5008 ) ( 208 13008 ) VIA67
      NEW M6 ( 208 13008 ) ( 3100 13008 ) ;
END NETS
END DESIGN
