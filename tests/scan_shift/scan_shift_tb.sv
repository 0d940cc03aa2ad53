`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA = 200;
  localparam int MAX_LENGTH = 16384;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_si = '0;
  wire [CHAINS-1:0] scan_so;

  // shift mode with the functional inputs idle
`ifdef SCAN_SHIFT_TOP
  // scan_clk through both clock muxes, with the functional clocks held low
  limoges_sched dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .apb_clk(1'b0),
    .apb_rst_n(1'b1),
    .scan_clk(clk),
    .enq_valid(1'b0),
    .enq_ready(),
    .enq_flow(11'd0),
    .enq_length(14'd0),
    .deq_valid(),
    .deq_ready(1'b0),
    .deq_flow(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_si(scan_si),
    .scan_so(scan_so)
  );
`else
  sched_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_si(scan_si),
    .scan_so(scan_so),
    .dn_valid(1'b0),
    .dn_op(1'b0),
    .dn_late(1'b0),
    .dn_payload(48'd0),
    .dn_outcome_valid(1'b0),
    .dn_outcome_taken(1'b0),
    .up_kind(),
    .up_valid(),
    .up_rank(),
    .up_flow(),
    .up_busy(),
    .up_split(),
    .up_merge()
  );
`endif

  int length [CHAINS];
  bit invert [CHAINS];
  logic [CHAINS-1:0] sent [MAX_LENGTH + EXTRA];
  logic [CHAINS-1:0] seen [MAX_LENGTH + EXTRA];

  // the delay and polarity at which a chain's output follows its input, if any
  function automatic string follows(int chain, int cycles);
    int delay, k;
    bit flip, same;
    for (delay = 0; delay < cycles - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        flip = polarity != 0;
        same = 1'b1;
        k = delay;
        while (same && k < cycles) begin
          same = seen[k][chain] === (sent[k - delay][chain] ^ flip);
          k++;
        end
        if (same && flip) begin
          return $sformatf("follows its input inverted after %0d flops", delay + 1);
        end else if (same) begin
          return $sformatf("follows its input after %0d flops", delay + 1);
        end
      end
    end
    return "matches its input at no delay";
  endfunction

  initial begin
    int cycles, shortest, window;
    cycles = 0;
    shortest = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops, flip;
      flops = 0;
      flip = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), flip)
          || flops < 1 || flops > MAX_LENGTH) begin
        $display("scan shift: no length or polarity for chain %0d", chain);
        $finish;
      end
      length[chain] = flops;
      invert[chain] = flip != 0;
      cycles = length[chain] > cycles ? length[chain] : cycles;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end
    cycles += EXTRA;

    // New bits before each rising edge, outputs read after it. Only the first bits reach an
    // output within the run, so the rest are held at 0, which keeps the flops behind them still
    // and the gate-level run short.
    window = cycles - shortest + 1;
    for (int k = 0; k < cycles; k++) begin
      scan_si = k < window ? CHAINS'($urandom()) : '0;
      sent[k] = scan_si;
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD - 1.0);
      seen[k] = scan_so;
      #1.0 clk = 1'b0;
    end

    // after edge k the last flop holds the bit sent before edge k - length + 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong, unknown, first;
      logic expected, out;
      string polarity, detail;
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int k = length[chain] - 1; k < cycles; k++) begin
        expected = sent[k - length[chain] + 1][chain] ^ invert[chain];
        out = seen[k][chain];
        if (out !== 1'b0 && out !== 1'b1) unknown++;
        else if (out !== expected) wrong++;
        if (first < 0 && out !== expected) first = k;
      end
      polarity = "";
      if (invert[chain]) polarity = " inverting";
      detail = "";
      if (wrong + unknown > 0) detail = $sformatf(", first at cycle %0d, output %s", first, follows(chain, cycles));
      $display("chain %0d: %0d flops%s, %0d bits compared, %0d wrong, %0d unknown%s", chain, length[chain],
               polarity, cycles - length[chain] + 1, wrong, unknown, detail);
    end
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
