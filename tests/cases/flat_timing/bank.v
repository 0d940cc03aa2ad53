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

 wire held;

 DFFHQNx1_ASAP7_75t_R in_valid (.CLK(clk), .D(dn_valid), .QN(held));
 DFFHQNx1_ASAP7_75t_R out_valid (.CLK(clk), .D(held), .QN(up_valid));
endmodule
