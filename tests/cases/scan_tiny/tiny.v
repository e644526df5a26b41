module scan_tiny (clk,
    ring_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire zero;
 wire gated_clk;
 wire stopped_clk;
 wire inverted_clk;
 wire a0_q;
 wire a0_n;
 wire a1_q;
 wire a2_q;
 wire b0_q;
 wire b1_q;
 wire c0_q;
 wire c1_q;
 wire d0_q;
 wire d1_q;
 wire e0_q;
 wire f0_q;
 wire g0_q;
 wire p_q;
 wire h0_q;

 TIELOx1_ASAP7_75t_R tie (.L(zero));
 ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk), .ENA(zero), .SE(scan_en), .CLK(clk));
 ICGx1_ASAP7_75t_R dead_gate (.GCLK(stopped_clk), .ENA(zero), .SE(zero), .CLK(clk));
 INVx1_ASAP7_75t_R clock_inverter (.A(clk), .Y(inverted_clk));

 SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(a0_q));
 INVx1_ASAP7_75t_R a0_inverter (.A(a0_q), .Y(a0_n));
 SDFHx1_ASAP7_75t_R a1 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(a0_n), .QN(a1_q));
 SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(a1_q), .QN(a2_q));
 AND2x2_ASAP7_75t_R a_out (.A(a2_q), .B(scan_en), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(b0_q));
 SDFHx1_ASAP7_75t_R b1 (.CLK(clk), .D(b0_q), .SE(scan_en), .SI(), .QN(b1_q));
 SDFHx1_ASAP7_75t_R b2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(b1_q), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_R c0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(c0_q));
 SDFHx1_ASAP7_75t_R c1 (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(c0_q), .QN(c1_q));
 SDFHx1_ASAP7_75t_R c2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c1_q), .QN(scan_out[2]));

 SDFHx1_ASAP7_75t_R d0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(d0_q));
 SDFHx1_ASAP7_75t_R d1 (.CLK(inverted_clk), .D(zero), .SE(scan_en), .SI(d0_q), .QN(d1_q));
 SDFHx1_ASAP7_75t_R d2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(d1_q), .QN(scan_out[3]));

 SDFHx1_ASAP7_75t_R e0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(e0_q));
 SDFHx1_ASAP7_75t_R e1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(e0_q), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(f0_q));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(f0_q), .QN(scan_out[4]));

 SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(g0_q));
 DFFHQNx1_ASAP7_75t_R p (.CLK(clk), .D(g0_q), .QN(p_q));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(p_q), .QN(scan_out[6]));

 SDFHx1_ASAP7_75t_R h0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(h0_q));
 SDFHx1_ASAP7_75t_R h1 (.CLK(stopped_clk), .D(zero), .SE(scan_en), .SI(h0_q), .QN(scan_out[7]));
endmodule
