module sched_bank (clk, dn_valid, dn_op, up_valid, up_kind);
 input clk;
 input dn_valid;
 input dn_op;
 output up_valid;
 output up_kind;

 wire clk_tree;
 wire valid_in;
 wire op_in;
 wire valid_held;
 wire op_held;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_tree));
 BUFx4_ASAP7_75t_R input_valid (.A(dn_valid), .Y(valid_in));
 BUFx4_ASAP7_75t_R input_op (.A(dn_op), .Y(op_in));
 DFFHQNx1_ASAP7_75t_R link_valid (.CLK(clk_tree), .D(valid_in), .QN(valid_held));
 DFFHQNx1_ASAP7_75t_R link_op (.CLK(clk_tree), .D(op_in), .QN(op_held));
 BUFx4_ASAP7_75t_R output_valid (.A(valid_held), .Y(up_valid));
 BUFx4_ASAP7_75t_R output_kind (.A(op_held), .Y(up_kind));
endmodule
