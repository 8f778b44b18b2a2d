# clock tree; the clock slew limit at the typical corner is 150 ps, about 0.24 ns at the slow one
set cts_fanout 8
set cts_max_skew 0.15
set cts_max_slew 0.2

# the data macros take their clock before the capture registers at their outputs
set macro_clock_pins {u_bank*.u_strip*.u_sram.u_macro/A_CLK}
set macro_clock_lead 0.4

# repair behind the tree
set cts_setup_margin 0.05
set cts_hold_margin 0.05
set macro_hold_margin 0.1

# the buffers in front of a clock port's loads where it drives more than the fanout limit
set clock_root_buffer sg13g2_buf_8
