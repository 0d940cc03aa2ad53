module mini (clk, scan_en, scan_si, scan_so);
  input clk;
  input scan_en;
  input [1:0] scan_si;
  output [1:0] scan_so;

  DFFHQNx1_ASAP7_75t_R chain0_stage0 (
    .QN(chain0_stage0_q),
    .CLK(clk),
    .D(chain0_stage0_q)
  );
  DFFHQNx1_ASAP7_75t_R chain0_stage1 (
    .QN(chain0_stage1_q),
    .CLK(clk),
    .D(chain0_stage1_q)
  );
  DFFHQNx1_ASAP7_75t_R chain0_stage2 (
    .QN(chain0_stage2_q),
    .CLK(clk),
    .D(chain0_stage2_q)
  );
  DFFHQNx1_ASAP7_75t_R chain0_stage3 (
    .QN(chain0_stage3_q),
    .CLK(clk),
    .D(chain0_stage3_q)
  );
  DFFHQNx1_ASAP7_75t_R chain1_stage0 (
    .QN(chain1_stage0_q),
    .CLK(clk),
    .D(chain1_stage0_q)
  );
  DFFHQNx1_ASAP7_75t_R chain1_stage1 (
    .QN(chain1_stage1_q),
    .CLK(clk),
    .D(chain1_stage1_q)
  );
  DFFHQNx1_ASAP7_75t_R chain1_stage2 (
    .QN(chain1_stage2_q),
    .CLK(clk),
    .D(chain1_stage2_q)
  );
  DFFHQNx1_ASAP7_75t_R chain1_stage3 (
    .QN(chain1_stage3_q),
    .CLK(clk),
    .D(chain1_stage3_q)
  );
  TIELOx1_ASAP7_75t_R tie (
    .L(low)
  );
  BUFx2_ASAP7_75t_R out0 (
    .Y(scan_so[0]),
    .A(low)
  );
  BUFx2_ASAP7_75t_R out1 (
    .Y(scan_so[1]),
    .A(low)
  );
endmodule
