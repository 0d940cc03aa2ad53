module sched_bank (clk,
    dn_late,
    dn_op,
    dn_outcome_taken,
    dn_outcome_valid,
    dn_valid,
    rst_n,
    scan_en,
    up_busy,
    up_kind,
    up_merge,
    up_split,
    up_valid,
    dn_payload,
    scan_si,
    scan_so,
    up_flow,
    up_rank);
 input clk;
 input dn_late;
 input dn_op;
 input dn_outcome_taken;
 input dn_outcome_valid;
 input dn_valid;
 input rst_n;
 input scan_en;
 output up_busy;
 output up_kind;
 output up_merge;
 output up_split;
 output up_valid;
 input [47:0] dn_payload;
 input [3:0] scan_si;
 output [3:0] scan_so;
 output [10:0] up_flow;
 output [17:0] up_rank;

 wire gated_clk;
 wire q00;
 wire q01;
 wire q02;
 wire q10;
 wire q10_n;
 wire q10_p;
 wire q11;
 wire q12;
 wire q20;
 wire q21;
 wire q22;
 wire cut;
 wire q30;
 wire q31;
 wire q32;
 wire q33;

 ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk),
    .ENA(dn_valid),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_R f00 (.CLK(clk),
    .QN(q00),
    .D(dn_payload[0]),
    .SE(scan_en),
    .SI(scan_si[0]));
 SDFHx1_ASAP7_75t_R f01 (.CLK(clk),
    .QN(q01),
    .D(dn_payload[1]),
    .SE(scan_en),
    .SI(q00));
 SDFHx2_ASAP7_75t_L f02 (.CLK(clk),
    .QN(q02),
    .D(dn_payload[2]),
    .SE(scan_en),
    .SI(q01));
 BUFx2_ASAP7_75t_R out0 (.A(q02),
    .Y(scan_so[0]));
 SDFHx1_ASAP7_75t_R f10 (.CLK(clk),
    .QN(q10),
    .D(dn_payload[3]),
    .SE(scan_en),
    .SI(scan_si[1]));
 INVx1_ASAP7_75t_SL pair0 (.A(q10),
    .Y(q10_n));
 INVx2_ASAP7_75t_L pair1 (.A(q10_n),
    .Y(q10_p));
 SDFHx1_ASAP7_75t_R f11 (.CLK(clk),
    .QN(q11),
    .D(dn_payload[4]),
    .SE(scan_en),
    .SI(q10_p));
 SDFHx1_ASAP7_75t_R f12 (.CLK(clk),
    .QN(q12),
    .D(dn_payload[5]),
    .SE(scan_en),
    .SI(q11));
 INVx1_ASAP7_75t_R out1 (.A(q12),
    .Y(scan_so[1]));
 SDFHx1_ASAP7_75t_SL f20 (.CLK(gated_clk),
    .QN(q20),
    .D(dn_payload[6]),
    .SE(scan_en),
    .SI(scan_si[2]));
 SDFHx1_ASAP7_75t_SL f21 (.CLK(gated_clk),
    .QN(q21),
    .D(dn_payload[7]),
    .SE(scan_en),
    .SI(cut));
 SDFHx4_ASAP7_75t_SL f22 (.CLK(gated_clk),
    .QN(q22),
    .D(dn_payload[8]),
    .SE(scan_en),
    .SI(q21));
 BUFx4f_ASAP7_75t_L out2 (.A(q22),
    .Y(scan_so[2]));
 SDFHx1_ASAP7_75t_R f30 (.CLK(clk),
    .QN(q30),
    .D(dn_payload[9]),
    .SE(scan_en),
    .SI(scan_si[3]));
 SDFHx1_ASAP7_75t_R f31 (.CLK(clk),
    .QN(q31),
    .D(dn_payload[10]),
    .SE(scan_en),
    .SI(q30));
 SDFHx1_ASAP7_75t_R f32 (.CLK(clk),
    .QN(q32),
    .D(dn_payload[11]),
    .SE(scan_en),
    .SI(q31));
 SDFHx1_ASAP7_75t_R f33 (.CLK(clk),
    .QN(scan_so[3]),
    .D(dn_payload[12]),
    .SE(scan_en),
    .SI(q32));
endmodule
