// Slice netlist with one clock gate cut off from scan_en

module wdb_slice (core_clk, rst_n, scan_en, scan_in, scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire gated_clk;
 wire stopped_clk;
 wire tied_low;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_q2;
 wire chain5_q0;
 wire chain5_q1;
 wire chain5_q2;
 wire chain6_q0;
 wire chain6_q1;
 wire chain6_q2;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_q2;

 // Chain 5 has its test enable tied low, as if the gate had lost scan_en
 ICGx1_ASAP7_75t_R gate_open (.CLK(core_clk), .ENA(rst_n), .SE(scan_en), .GCLK(gated_clk));
 ICGx1_ASAP7_75t_R gate_cut (.CLK(core_clk), .ENA(tied_low), .SE(tied_low), .GCLK(stopped_clk));
 TIELOx1_ASAP7_75t_R tie (.L(tied_low));

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer0 (.A(chain0_q2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer1 (.A(chain1_q2), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer2 (.A(chain2_q2), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer3 (.A(chain3_q2), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
 SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer4 (.A(chain4_q2), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(stopped_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(stopped_clk), .D(rst_n), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
 SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(stopped_clk), .D(rst_n), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer5 (.A(chain5_q2), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
 SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer6 (.A(chain6_q2), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
 SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
 BUFx2_ASAP7_75t_R scan_out_buffer7 (.A(chain7_q2), .Y(scan_out[7]));
endmodule
