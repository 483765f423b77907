// Test netlist of the scan check, with a broken chain 1 and three flops that neither a chain nor an exclusion covers.
module scan_selftest (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0, a1, a1n, a2, b0, b1, b2, d, low, used, stray, held;

 AND2x2_ASAP7_75t_R data_gate (.A(rst_n), .B(a2), .Y(d));
 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L chain0_middle (.CLK(clk), .D(d), .SE(scan_en), .SI(a0), .QN(a1));
 INVx1_ASAP7_75t_SL chain0_inverter (.A(a1), .Y(a1n));
 SDFHx1_ASAP7_75t_R chain0_last (.CLK(clk), .D(d), .SE(scan_en), .SI(a1n), .QN(a2));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R chain1_middle (.CLK(clk), .D(d), .SE(1'b0), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R chain1_last (.CLK(clk), .D(d), .SE(scan_en), .SI(b1), .QN(b2));
 TIELOx1_ASAP7_75t_R spare_tie (.L(low));
 DFFHQNx1_ASAP7_75t_R spare_probe_flop_0 (.CLK(clk), .D(low));
 DFFHQNx1_ASAP7_75t_R spare_probe_flop_1 (.CLK(clk), .D(low), .QN(used));
 DFFHQNx1_ASAP7_75t_R spare_writer_flop_0 (.CLK(clk), .D(d));
 SDFHx1_ASAP7_75t_R stray_flop (.CLK(clk), .D(used), .SE(scan_en), .SI(1'b0), .QN(stray));
 DHLx1_ASAP7_75t_R stray_latch (.CLK(clk), .D(stray), .Q(held));
 assign scan_out[0] = a2;
 assign scan_out[1] = b2;
endmodule
