VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 9720 5400 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 9720 10800 ) N ;
    - u_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 12960 10800 ) N ;
    - clkbuf_0_pclk BUFx4_ASAP7_75t_L + PLACED ( 2160 16200 ) N ;
    - u_first\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9720 13500 ) N ;
    - u_gated\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12960 13500 ) FS ;
    - u_apb\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 13500 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 10000 100 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2000 19900 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M5 ( 10000 100 ) ( * 144 )
      NEW M5 ( 10000 144 ) VIA56
      NEW M6 ( 10000 144 ) ( 9746 * )
      NEW M6 ( 9746 144 ) VIA67
      NEW M7 ( 9746 144 ) ( * 5535 )
      NEW M7 ( 9746 5535 ) VIA67
      NEW M6 ( 9746 5535 ) VIA56
      NEW M5 ( 9746 5535 ) VIA45
      NEW M4 ( 9746 5535 ) VIA34
      NEW M3 ( 9746 5535 ) VIA23
      NEW M2 ( 9746 5535 ) VIA12 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( u_gate.u_cell CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M1 ( 10068 5535 ) VIA12
      NEW M2 ( 10068 5535 ) VIA23
      NEW M3 ( 10068 5535 ) VIA34
      NEW M4 ( 10068 5535 ) VIA45
      NEW M5 ( 10068 5535 ) VIA56
      NEW M6 ( 10068 5535 ) VIA67
      NEW M7 TAPER ( 10068 5535 ) ( * 10935 )
      NEW M7 ( 10068 10935 ) VIA67
      NEW M6 ( 9746 10935 ) ( 13580 * )
      NEW M6 ( 9746 10935 ) VIA56
      NEW M5 ( 9746 10935 ) VIA45
      NEW M4 ( 9746 10935 ) VIA34
      NEW M3 ( 9746 10935 ) VIA23
      NEW M2 ( 9746 10935 ) VIA12
      NEW M2 ( 9746 10935 ) RECT ( -20 -9 16 9 )
      NEW M6 ( 13580 10935 ) VIA56
      NEW M5 ( 13580 10935 ) VIA45
      NEW M4 ( 13580 10935 ) VIA34
      NEW M3 ( 13580 10935 ) VIA23
      NEW M2 ( 13580 10935 ) ( 13580 10945 )
      NEW M2 ( 13580 10945 ) VIA12 ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_first\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - gated_clk ( u_gate.u_cell GCLK ) ( u_gated\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( u_first\[0\]$_DFF_P_ QN ) ( u_gate.u_cell ENA ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( clkbuf_0_pclk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M5 ( 2000 19900 ) ( * 19856 )
      NEW M5 ( 2000 19856 ) VIA56
      NEW M6 ( 2000 19856 ) ( 2186 * )
      NEW M6 ( 2186 19856 ) VIA67
      NEW M7 ( 2186 19856 ) ( * 16335 )
      NEW M7 ( 2186 16335 ) VIA67
      NEW M6 ( 2186 16335 ) VIA56
      NEW M5 ( 2186 16335 ) VIA45
      NEW M4 ( 2186 16335 ) VIA34
      NEW M3 ( 2186 16335 ) VIA23
      NEW M2 ( 2186 16335 ) VIA12 ;
    - clknet_0_pclk ( clkbuf_0_pclk Y ) ( u_apb\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
