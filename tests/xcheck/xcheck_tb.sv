module xcheck_tb #(
  parameter real MAIN_RESET_NS = 60.0,
  parameter real BUS_RESET_NS = 45.0,
  parameter int MAIN_CYCLES = 600
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 4;
  localparam int REPORTED = 10;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic enq_ready;
  logic deq_valid;
  logic [10:0] deq_flow;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [3:0] scan_so;

  always #0.5555 clk = ~clk;
  always #5.0 apb_clk = ~apb_clk;
  always #5.0 scan_clk = ~scan_clk;

  // inputs idle, functional mode
  limoges_sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_clk(scan_clk),
    .enq_valid(1'b0),
    .enq_ready(enq_ready),
    .enq_flow(11'd0),
    .enq_length(14'd0),
    .deq_valid(deq_valid),
    .deq_ready(1'b0),
    .deq_flow(deq_flow),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_si(4'd0),
    .scan_so(scan_so)
  );

  // bank link controls, as each bank drives them
  wire [BANKS-1:0] up_valid = {dut.u_bank3.up_valid, dut.u_bank2.up_valid, dut.u_bank1.up_valid, dut.u_bank0.up_valid};
  wire [BANKS-1:0] up_busy = {dut.u_bank3.up_busy, dut.u_bank2.up_busy, dut.u_bank1.up_busy, dut.u_bank0.up_busy};
  wire [BANKS-1:0] up_kind = {dut.u_bank3.up_kind, dut.u_bank2.up_kind, dut.u_bank1.up_kind, dut.u_bank0.up_kind};

  int main_checked = 0;
  int bus_checked = 0;
  int unknown = 0;
  int ready_cycle = -1;
  bit main_running = 1'b0;
  bit bus_running = 1'b0;

  function automatic void report(string name, string value, string domain, int cycle);
    unknown++;
    if (unknown <= REPORTED) begin
      $display("unknown: %s = %s in %s cycle %0d after reset", name, value, domain, cycle);
    end
  endfunction

  // sampled between edges, from the first cycle after the domain's reset ends
  always @(negedge clk) begin
    if (main_running) begin
      main_checked++;
      if ($isunknown(enq_ready)) report("enq_ready", $sformatf("%b", enq_ready), "main", main_checked);
      else if (enq_ready && ready_cycle < 0) ready_cycle = main_checked;
      if ($isunknown(deq_valid)) report("deq_valid", $sformatf("%b", deq_valid), "main", main_checked);
      if ($isunknown(up_valid)) report("up_valid", $sformatf("%b", up_valid), "main", main_checked);
      if ($isunknown(up_busy)) report("up_busy", $sformatf("%b", up_busy), "main", main_checked);
      if ($isunknown(up_kind)) report("up_kind", $sformatf("%b", up_kind), "main", main_checked);
    end
  end

  always @(negedge apb_clk) begin
    if (bus_running) begin
      bus_checked++;
      if ($isunknown(apb_pready)) report("apb_pready", $sformatf("%b", apb_pready), "APB", bus_checked);
      if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr), "APB", bus_checked);
    end
  end

  initial begin
    fork
      begin
        #(MAIN_RESET_NS) rst_n = 1'b1;
        @(posedge clk) main_running = 1'b1;
      end
      begin
        #(BUS_RESET_NS) apb_rst_n = 1'b1;
        @(posedge apb_clk) bus_running = 1'b1;
      end
    join
    repeat (MAIN_CYCLES) @(posedge clk);

    $display("x-check: %0d main and %0d APB cycles checked after reset, %0d unknown control values, enq_ready first high in cycle %0d",
             main_checked, bus_checked, unknown, ready_cycle);
    if (unknown != 0 || main_checked < MAIN_CYCLES || bus_checked == 0) begin
      $error("x-check failed");
    end
    $finish;
  end

endmodule
