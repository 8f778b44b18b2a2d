module sru (VDD, clk_core, tck, tms, tdi, trst_n, tdo, scan_en, scan_in, scan_out, req_valid, rsp_valid);
  inout VDD;
  input clk_core;
  input tck;
  input tms;
  input tdi;
  input trst_n;
  output tdo;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input req_valid;
  output rsp_valid;

  wire q0;
  wire q1;
  wire q2;
  wire latch_q;
  wire [3:0] instruction;
  wire [2:0] shift;

  sg13g2_sdfrbpq_1 f0 (.CLK(clk_core), .D(req_valid), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(trst_n), .Q(q0));
  sg13g2_dllrq_1 scan_lockup_0_0 (.D(q0), .GATE_N(clk_core), .RESET_B(trst_n), .Q(latch_q));
  sg13g2_sdfrbpq_1 f1 (.CLK(clk_core), .D(q0), .SCD(latch_q), .SCE(scan_en), .RESET_B(trst_n), .Q(q1));
  sg13g2_and2_2 scan_out_gate_0 (.A(q1), .B(scan_en), .X(scan_out[0]));
  sg13g2_sdfrbpq_1 f2 (.CLK(clk_core), .D(q1), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(trst_n), .Q(q2));
  sg13g2_and2_2 scan_out_gate_1 (.A(q2), .B(scan_en), .X(scan_out[1]));
  sg13g2_buf_2 rsp_buffer (.A(q2), .X(rsp_valid));

  sg13g2_dfrbpq_1 \u_tap.instruction[0]$_DFF_P_  (.CLK(tck), .D(tdi), .RESET_B(trst_n), .Q(instruction[0]));
  sg13g2_dfrbpq_1 \u_tap.instruction[1]$_DFF_P_  (.CLK(tck), .D(instruction[0]), .RESET_B(trst_n), .Q(instruction[1]));
  sg13g2_dfrbpq_1 \u_tap.instruction[2]$_DFF_P_  (.CLK(tck), .D(instruction[1]), .RESET_B(trst_n), .Q(instruction[2]));
  sg13g2_dfrbpq_1 \u_tap.instruction[3]$_DFF_P_  (.CLK(tck), .D(instruction[2]), .RESET_B(trst_n), .Q(instruction[3]));
  sg13g2_dfrbpq_1 \u_tap.shift[0]$_DFF_P_  (.CLK(tck), .D(tms), .RESET_B(trst_n), .Q(shift[0]));
  sg13g2_dfrbpq_1 \u_tap.shift[1]$_DFF_P_  (.CLK(tck), .D(shift[0]), .RESET_B(trst_n), .Q(shift[1]));
  sg13g2_dfrbpq_1 \u_tap.shift[2]$_DFF_P_  (.CLK(tck), .D(shift[1]), .RESET_B(trst_n), .Q(shift[2]));
  sg13g2_dfrbpq_1 \u_tap.tdo$_DFF_N_  (.CLK(tck), .D(shift[2]), .RESET_B(trst_n), .Q(tdo));
endmodule
