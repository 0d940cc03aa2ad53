module early_reset_tb;

  xcheck_tb #(
    .MAIN_RESET_NS(0.0),
    .BUS_RESET_NS(0.0)
  ) bench ();

endmodule
