# scan chains
set scan_chains 8
set scan_cfg_gate *u_cfg_gate*

# a synchronizer's first stage ends no chain and no clock domain's section of one
set chain_end_exclude {*.stage1$*}

# cells
set lockup_latch sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_2
set scan_port_buffer sg13g2_buf_4

# a hop that is long or leaves a loaded output gets a buffer, so that the scan
# wire does not slow a functional path; at the library's fanout limit of 8 the
# nearest functional load moves behind that buffer too
set scan_hop_limit 50.0
set scan_hop_buffer sg13g2_buf_2
set fanout_limit 8

# scan enable tree, cells by level from the flops up
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
