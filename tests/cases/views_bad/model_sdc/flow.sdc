set sru_mode flow
create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name tck -period 50.0 [get_ports tck]
set_load 0.020 [get_ports rsp_valid]
