module sched_bank (a, b);
 input a;
 input b;

 wire y0;
 wire y1;
 wire y2;
 wire y3;
 wire y4;
 wire y5;
 wire y6;
 wire y7;
 wire y8;
 wire y9;
 wire y10;
 wire y11;

 INVx1_ASAP7_75t_SL cell0 (.A(a), .Y(y0));
 NAND2xp5_ASAP7_75t_R cell1 (.A(a), .B(b), .Y(y1));
 BUFx2_ASAP7_75t_SL cell2 (.A(a), .Y(y2));
 INVx2_ASAP7_75t_L cell3 (.A(a), .Y(y3));
 AND2x2_ASAP7_75t_R cell4 (.A(a), .B(b), .Y(y4));
 NOR2xp33_ASAP7_75t_SL cell5 (.A(a), .B(b), .Y(y5));
 INVx1_ASAP7_75t_R cell6 (.A(a), .Y(y6));
 OR2x2_ASAP7_75t_L cell7 (.A(a), .B(b), .Y(y7));
 BUFx2_ASAP7_75t_R cell8 (.A(a), .Y(y8));
 INVx1_ASAP7_75t_R cell9 (.A(a), .Y(y9));
 TAPCELL_ASAP7_75t_R cell10 ();
 TAPCELL_ASAP7_75t_R cell11 ();
endmodule
