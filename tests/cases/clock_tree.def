VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1300000 ) ;
COMPONENTS 17 ;
    - u_bank0.u_strip0.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 200000 1000000 ) N ;
    - u_bank0.u_strip1.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 200000 700000 ) N ;
    - u_remap0.u_table.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 200000 400000 ) N ;
    - u_bank0.u_strip0.captured\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 300000 980000 ) N ;
    - u_bank0.u_strip0.captured\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 310000 980000 ) N ;
    - u_bank0.u_strip1.captured\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 300000 680000 ) N ;
    - u_bank0.u_strip1.captured\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 310000 680000 ) N ;
    - u_remap0.entry_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 300000 380000 ) N ;
    - u_req_port.e0_valid$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20000 650000 ) N ;
    - u_rsp_queue.rsp_valid$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20000 640000 ) N ;
    - u_regs.irq$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 1250000 ) N ;
    - scan_lockup_0 sg13g2_dllrq_1 + PLACED ( 600000 600000 ) N ;
    - rebuffer12 sg13g2_buf_1 + PLACED ( 305000 980000 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 25000 640000 ) N ;
    - clkbuf_0_clk_core sg13g2_buf_8 + SOURCE TIMING + PLACED ( 100000 650000 ) N ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_8 + SOURCE TIMING + PLACED ( 250000 800000 ) N ;
    - FILLER_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 30000 650000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 650000 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 660000 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 640000 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 1299640 ) N ;
END PINS
NETS 12 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK
      + ROUTED Metal3 ( 360 650000 ) ( 100000 * ) ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_leaf_0_clk_core A ) ( u_req_port.e0_valid$_DFF_P_ CLK )
      ( u_rsp_queue.rsp_valid$_DFF_P_ CLK ) ( u_regs.irq$_DFF_P_ CLK ) ( scan_lockup_0 GATE_N ) + USE CLOCK
      + ROUTED Metal2 ( 100000 650000 ) ( * 660000 )
      NEW Metal3 ( 100000 660000 ) ( 20000 * ) ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( u_bank0.u_strip0.u_sram.u_macro A_CLK )
      ( u_bank0.u_strip1.u_sram.u_macro A_CLK ) ( u_remap0.u_table.u_sram.u_macro A_CLK )
      ( u_bank0.u_strip0.captured\[0\]$_DFF_P_ CLK ) ( u_bank0.u_strip0.captured\[1\]$_DFF_P_ CLK )
      ( u_bank0.u_strip1.captured\[0\]$_DFF_P_ CLK ) ( u_bank0.u_strip1.captured\[1\]$_DFF_P_ CLK )
      ( u_remap0.entry_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - u_bank0.u_strip0.dout\[0\] ( u_bank0.u_strip0.u_sram.u_macro A_DOUT[0] ) ( u_bank0.u_strip0.captured\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _000657_ ( u_bank0.u_strip0.u_sram.u_macro A_DOUT[1] ) ( rebuffer12 A ) + USE SIGNAL
      + ROUTED Metal2 ( 305000 980000 ) ( * 1000000 ) ;
    - net12 ( rebuffer12 X ) ( u_bank0.u_strip0.captured\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_bank0.u_strip1.dout\[0\] ( u_bank0.u_strip1.u_sram.u_macro A_DOUT[0] ) ( u_bank0.u_strip1.captured\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_bank0.u_strip1.dout\[1\] ( u_bank0.u_strip1.u_sram.u_macro A_DOUT[1] ) ( u_bank0.u_strip1.captured\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_remap0.dout\[0\] ( u_remap0.u_table.u_sram.u_macro A_DOUT[0] ) ( u_remap0.entry_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( u_req_port.e0_valid$_DFF_P_ D ) + USE SIGNAL ;
    - u_rsp_queue.rsp_valid ( u_rsp_queue.rsp_valid$_DFF_P_ Q ) ( hold3 A ) + USE SIGNAL ;
    - rsp_valid ( hold3 X ) ( PIN rsp_valid ) + USE SIGNAL ;
    - irq ( u_regs.irq$_DFF_P_ Q ) ( PIN irq ) + USE SIGNAL ;
END NETS
END DESIGN
