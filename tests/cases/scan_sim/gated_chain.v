module scan_case (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire gated_clk;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R \chain0.first  (.CLK(core_clk),
    .D(low),
    .QN(a0),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R buffer (.A(a0),
    .Y(a1));
 SDFHx1_ASAP7_75t_R \chain0.last  (.CLK(core_clk),
    .D(low),
    .QN(a2),
    .SE(scan_en),
    .SI(a1));
 // The gate's test enable is tied low in place of scan_en, so chain 1 does not shift.
 ICGx1_ASAP7_75t_R gate (.CLK(core_clk),
    .ENA(low),
    .GCLK(gated_clk),
    .SE(low));
 SDFHx1_ASAP7_75t_R \chain1.first  (.CLK(gated_clk),
    .D(low),
    .QN(b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL \chain1.last  (.CLK(gated_clk),
    .D(low),
    .QN(b1),
    .SE(scan_en),
    .SI(b0));
 INVx1_ASAP7_75t_R inverter (.A(b1),
    .Y(scan_out[1]));
 assign scan_out[0] = a2;
endmodule
