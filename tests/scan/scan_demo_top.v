// Hierarchical scan test netlist
module scan_demo_top (clk,
    link_clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input link_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire [1:0] block0_scan_out;
 wire [1:0] block1_scan_out;
 wire block0_data;
 wire block1_data;
 wire tail0_q;
 wire tail1_q;
 wire link0_q;
 wire link1_q;
 wire net1;

 // Each block's chains in series, then a tail flop
 scan_demo block0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enable(1'b0),
    .data_in({block1_data, 1'b0, 1'b1}),
    .data_out(block0_data),
    .scan_in({block0_scan_out[0], scan_in[0]}),
    .scan_out(block0_scan_out));
 SDFHx1_ASAP7_75t_R tail0 (.CLK(clk),
    .D(block0_data),
    .SE(scan_en),
    .SI(block0_scan_out[1]),
    .QN(tail0_q));
 scan_demo block1 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enable(tail0_q),
    .data_in({block0_data, 1'b1, 1'b0}),
    .data_out(block1_data),
    .scan_in({block1_scan_out[0], scan_in[1]}),
    .scan_out(block1_scan_out));
 SDFHx1_ASAP7_75t_R tail1 (.CLK(clk),
    .D(block1_data),
    .SE(scan_en),
    .SI(block1_scan_out[1]),
    .QN(tail1_q));

 // Link clock chain
 BUFx2_ASAP7_75t_R link_buffer (.A(scan_in[2]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R link0 (.CLK(link_clk),
    .D(tail1_q),
    .SE(scan_en),
    .SI(net1),
    .QN(link0_q));
 SDFHx1_ASAP7_75t_R link1 (.CLK(link_clk),
    .D(link0_q),
    .SE(scan_en),
    .SI(link0_q),
    .QN(link1_q));

 assign scan_out[0] = tail0_q;
 assign scan_out[1] = tail1_q;
 assign scan_out[2] = link1_q;
endmodule
