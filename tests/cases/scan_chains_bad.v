module sru(clk_core, tck, scan_en, scan_in, scan_out);
  input clk_core;
  input tck;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire clk_cfg;
  wire tck_n;
  wire enable;
  wire test_mode;
  wire head;
  wire core_a;
  wire core_b;
  wire core_f;
  wire cfg_a;
  wire core_c;
  wire core_d;
  wire cfg_b;
  wire tap_state;

  sg13g2_slgcp_1 \u_clocks.u_cfg_gate.u_cell  (.GCLK(clk_cfg), .CLK(clk_core), .GATE(core_a), .SCE(enable));
  sg13g2_and2_1 enable_gate (.X(enable), .A(scan_en), .B(test_mode));
  sg13g2_inv_1 tck_inverter (.Y(tck_n), .A(tck));
  sg13g2_dfrbpq_1 \u_tap.test_mode$_DFF_  (.Q(test_mode), .CLK(tck_n), .D(tap_state), .RESET_B(1'b1));
  sg13g2_sdfrbpq_1 \u_tap.state[0]$_DFF_  (.Q(tap_state), .CLK(tck), .D(test_mode), .RESET_B(1'b1), .SCD(core_d), .SCE(enable));

  wire core_a_inverted;
  sg13g2_buf_2 head_buffer (.X(head), .A(scan_in[0]));
  sg13g2_sdfrbpq_1 \u_core.a$_DFF_  (.Q(core_a), .CLK(clk_core), .D(cfg_b), .RESET_B(1'b1), .SCD(head), .SCE(enable));
  sg13g2_inv_1 odd_inverter (.Y(core_a_inverted), .A(core_a));
  sg13g2_sdfrbpq_1 \u_core.b$_DFF_  (.Q(core_b), .CLK(clk_core), .D(core_a), .RESET_B(1'b1), .SCD(core_a_inverted), .SCE(enable));
  sg13g2_sdfrbpq_1 \u_cfg.a$_DFF_  (.Q(cfg_a), .CLK(clk_cfg), .D(core_b), .RESET_B(1'b1), .SCD(core_b), .SCE(enable));
  sg13g2_and2_1 out_gate_0 (.X(scan_out[0]), .A(cfg_a), .B(test_mode));

  sg13g2_sdfrbpq_1 \u_core.c$_DFF_  (.Q(core_c), .CLK(clk_core), .D(cfg_a), .RESET_B(1'b1), .SCD(scan_in[1]), .SCE(enable));
  sg13g2_sdfrbpq_1 \u_core.d$_DFF_  (.Q(core_d), .CLK(clk_core), .D(core_c), .RESET_B(1'b1), .SCD(core_c), .SCE(1'b0));
  sg13g2_sdfrbpq_1 \u_core.e$_DFF_  (.Q(cfg_b), .CLK(clk_core), .D(core_d), .RESET_B(1'b1), .SCD(tap_state), .SCE(enable));
  sg13g2_dfrbpq_1 \u_core.f$_DFF_  (.Q(core_f), .CLK(clk_core), .D(core_a), .RESET_B(1'b1));
  sg13g2_and2_1 out_gate_1 (.X(scan_out[1]), .A(test_mode), .B(cfg_b));
endmodule
