// Two-chain scan test netlist
module scan_demo (clk,
    rst_n,
    scan_en,
    test_mode,
    enable,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input enable;
 input [2:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire gated_clk;
 wire a0_q;
 wire a1_q;
 wire a1_link;
 wire a2_q;
 wire b0_q;
 wire b1_q;
 wire b2_q;
 wire sum;
 wire reset_stage_q;
 wire tie_high;
 wire tie_low;

 // Buffer the test inputs
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(net2));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(a2_q),
    .Y(scan_out[0]));

 // Chain 0 on the free-running clock, with a hold inverter
 SDFHx1_ASAP7_75t_R a0 (.CLK(clk),
    .D(data_in[0]),
    .SE(net2),
    .SI(net1),
    .QN(a0_q));
 SDFHx1_ASAP7_75t_R a1 (.CLK(clk),
    .D(sum),
    .SE(net2),
    .SI(a0_q),
    .QN(a1_q));
 INVx1_ASAP7_75t_R hold_inverter (.A(a1_q),
    .Y(a1_link));
 SDFHx2_ASAP7_75t_R a2 (.CLK(clk),
    .D(data_in[1]),
    .SE(net2),
    .SI(a1_link),
    .QN(a2_q));
 NAND2xp5_ASAP7_75t_R sum_gate (.A(a0_q),
    .B(b2_q),
    .Y(sum));

 // Chain 1 behind a clock gate
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R b0 (.CLK(gated_clk),
    .D(data_in[2]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_q));
 SDFHx1_ASAP7_75t_R b1 (.CLK(gated_clk),
    .D(b0_q),
    .SE(scan_en),
    .SI(b0_q),
    .QN(b1_q));
 SDFHx1_ASAP7_75t_R b2 (.CLK(gated_clk),
    .D(a2_q),
    .SE(scan_en),
    .SI(b1_q),
    .QN(b2_q));

 // Reset stage, off the chains
 TIEHIx1_ASAP7_75t_R tie_high_cell (.H(tie_high));
 TIELOx1_ASAP7_75t_R tie_low_cell (.L(tie_low));
 DFFASRHQNx1_ASAP7_75t_R reset_stage (.CLK(clk),
    .D(tie_low),
    .RESETN(rst_n),
    .SETN(tie_high),
    .QN(reset_stage_q));
 AND2x2_ASAP7_75t_R data_gate (.A(reset_stage_q),
    .B(test_mode),
    .Y(data_out));

 assign scan_out[1] = b2_q;
endmodule
