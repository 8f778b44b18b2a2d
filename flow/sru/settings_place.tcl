# placement
set place_density 0.62
set place_routability 0
set slew_margin 50
set setup_margin 0.0

# routing estimates, also those of the placer
set layer_adjustment {Metal2 0.5 Metal3 0.3 Metal4 0.2 Metal5 0.15}

# slice registers held in their rows through global placement: name pattern, zone (the west strip,
# or the channel under bank 0's or bank 1's column), offset in um, and what the captures index (a bit
# of the line, a check bit, or a response place and bit)
set anchor_groups {
  {^u_rsp_queue\.rsp_rdata\[(\d+)\]} west 20.0 bit
  {^u_req_port\.e0_wdata\[(\d+)\]} west 50.0 bit
  {^u_rsp_queue\.entry_data\[(\d+)\]\[(\d+)\]} west 100.0 place
  {^u_encoder\.encoded\[(\d+)\]} west 560.0 bit
  {^u_encoder\.codeword\[(\d+)\]} west 590.0 bit
  {^u_bank0\.u_syndrome\.syndrome\[(\d+)\]} west0 60.0 check
  {^u_bank1\.u_syndrome\.syndrome\[(\d+)\]} west1 60.0 check
  {^u_scrub0\.buffer\[(\d+)\]} 0 40.0 bit
  {^u_scrub1\.buffer\[(\d+)\]} 1 40.0 bit
}

# the gates that pass partial syndromes from strip to strip, held at the west ends of their bands
set anchor_chains 1

# units drawn into a box of the west strip after a first placement (x and y low, x and y high, um),
# which the first placement pulls toward the middle of the collars and strips that they serve: the
# corrector at mid-height beside the middle channel, into the heights of rows 4 and 7, the AXI4-Lite
# registers and event counters under their pins in the north, the BIST sequencer and TAP above their
# pins in the south, and the memory window beside the middle row
set compact_units {
  {^u_corrector_pool\.} {60.0 1150.0 600.0 1750.0}
  {^u_regs\.} {40.0 2780.0 560.0 2920.0}
  {^u_counters\.} {40.0 2620.0 560.0 2780.0}
  {^u_tap\.} {40.0 20.0 300.0 150.0}
  {^u_bist\.} {320.0 20.0 560.0 150.0}
  {^u_window\.} {400.0 1760.0 600.0 1880.0}
}
