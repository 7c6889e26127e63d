// One scan chain of two clk flops, the lockup latch on clk and two hclk
// flops, as chain 0 of the top ends.
module scan_lockup_hop (clk,
    hclk,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input scan_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire core_0;
 wire core_1;
 wire lockup_q;
 wire fabric_0;
 wire fabric_1;

 SDFHx1_ASAP7_75t_L core_flop_0 (.CLK(clk),
    .D(scan_mode),
    .QN(core_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L core_flop_1 (.CLK(clk),
    .D(scan_mode),
    .QN(core_1),
    .SE(scan_en),
    .SI(core_0));
 DLLx1_ASAP7_75t_L scan_lockup (.CLK(clk),
    .D(core_1),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_L fabric_flop_0 (.CLK(hclk),
    .D(scan_mode),
    .QN(fabric_0),
    .SE(scan_en),
    .SI(lockup_q));
 SDFHx1_ASAP7_75t_L fabric_flop_1 (.CLK(hclk),
    .D(scan_mode),
    .QN(fabric_1),
    .SE(scan_en),
    .SI(fabric_0));
 BUFx2_ASAP7_75t_L fabric_out (.A(fabric_1),
    .Y(scan_out[0]));
endmodule
