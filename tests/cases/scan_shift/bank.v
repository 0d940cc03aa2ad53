module sched_bank (clk, rst_n, dn_valid, dn_op, dn_late, dn_payload, dn_outcome_valid, dn_outcome_taken,
    up_kind, up_valid, up_rank, up_flow, up_busy, up_split, up_merge, scan_en, scan_si, scan_so);
 input clk;
 input rst_n;
 input dn_valid;
 input dn_op;
 input dn_late;
 input [47:0] dn_payload;
 input dn_outcome_valid;
 input dn_outcome_taken;
 output up_kind;
 output up_valid;
 output [17:0] up_rank;
 output [10:0] up_flow;
 output up_busy;
 output up_split;
 output up_merge;
 input scan_en;
 input [3:0] scan_si;
 output [3:0] scan_so;

 wire gated_clk;
 wire q00;
 wire q10;
 wire q11;
 wire q12;
 wire q20;
 wire q30;
 wire q30_n;
 wire q31;

 ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk),
    .ENA(dn_valid),
    .SE(scan_en),
    .CLK(clk));

 // chain 0
 SDFHx1_ASAP7_75t_R f00 (.CLK(clk),
    .QN(q00),
    .D(dn_payload[0]),
    .SE(scan_en),
    .SI(scan_si[0]));
 BUFx2_ASAP7_75t_R out0 (.A(q00),
    .Y(scan_so[0]));

 // chain 1
 SDFHx1_ASAP7_75t_R f10 (.CLK(clk),
    .QN(q10),
    .D(dn_payload[1]),
    .SE(scan_en),
    .SI(scan_si[1]));
 SDFHx1_ASAP7_75t_L f11 (.CLK(clk),
    .QN(q11),
    .D(dn_payload[2]),
    .SE(scan_en),
    .SI(q10));
 SDFHx2_ASAP7_75t_R f12 (.CLK(clk),
    .QN(q12),
    .D(dn_payload[3]),
    .SE(scan_en),
    .SI(q11));
 HB1xp67_ASAP7_75t_R out1 (.A(q12),
    .Y(scan_so[1]));

 // chain 2, behind the clock gate
 SDFHx1_ASAP7_75t_SL f20 (.CLK(gated_clk),
    .QN(q20),
    .D(dn_payload[4]),
    .SE(scan_en),
    .SI(scan_si[2]));
 BUFx4f_ASAP7_75t_R out2 (.A(q20),
    .Y(scan_so[2]));

 // chain 3
 SDFHx1_ASAP7_75t_R f30 (.CLK(clk),
    .QN(q30),
    .D(dn_payload[5]),
    .SE(scan_en),
    .SI(scan_si[3]));
 INVx1_ASAP7_75t_R link3 (.A(q30),
    .Y(q30_n));
 SDFHx1_ASAP7_75t_R f31 (.CLK(clk),
    .QN(q31),
    .D(dn_payload[6]),
    .SE(scan_en),
    .SI(q30_n));
 BUFx2_ASAP7_75t_R out3 (.A(q31),
    .Y(scan_so[3]));
endmodule
