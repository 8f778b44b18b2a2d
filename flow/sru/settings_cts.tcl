# clock tree; the clock slew limit at the typical corner is 150 ps, about 0.24 ns at the slow one
set cts_fanout 8
set cts_max_skew 0.15
set cts_max_slew 0.2
set clock_small_buffers {sg13g2_buf_1}
set clock_min_buffer sg13g2_buf_2

# the data macros take their clock before the capture registers at their outputs
# on both clock pins: in BIST the macro runs on A_BIST_CLK, whose inputs missed hold by 0.044 ns at the
# fast corner with the clock on time (release 1.2, A_BIST_ADDR)
set macro_clock_pins {u_bank*.u_strip*.u_sram.u_macro/A_CLK u_bank*.u_strip*.u_sram.u_macro/A_BIST_CLK}
set macro_clock_lead 0.4

# reset trees of at least this many flops are buffered anew behind the tree
set reset_pin RESET_B
set reset_tree_min_loads 32
set reset_buffer sg13g2_buf_8
set reset_inverter sg13g2_inv_2
set reset_fanout 8
# loads of one tie cell where repair had put repeaters behind it
set tie_fanout 8
# an input port whose buffer a repair took out
set port_buffer sg13g2_buf_4

# repair behind the tree
set cts_setup_margin 0.05
set cts_hold_margin 0.05
set macro_hold_margin 0.1
# both clock pins of the macros: the BIST inputs are timed against A_BIST_CLK (release 1.1 missed hold by
# 0.051 ns on A_BIST_ADDR without its margin)
set macro_hold_pins {*.u_macro/A_CLK *.u_macro/A_BIST_CLK}

# the buffers in front of a clock port's loads where it drives more than the fanout limit
set clock_root_buffer sg13g2_buf_8
