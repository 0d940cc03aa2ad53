module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [767:0] wd,
  output logic [767:0] rd
);

  fakeram7_64x256 u_ram0 (
    .rd_out (rd[255:0]),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wd[255:0]),
    .clk    (clk),
    .ce_in  (ce)
  );

  fakeram7_64x256 u_ram1 (
    .rd_out (rd[511:256]),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wd[511:256]),
    .clk    (clk),
    .ce_in  (ce)
  );

  fakeram7_64x256 u_ram2 (
    .rd_out (rd[767:512]),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wd[767:512]),
    .clk    (clk),
    .ce_in  (ce)
  );

endmodule
