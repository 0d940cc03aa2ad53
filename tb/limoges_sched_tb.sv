module limoges_sched_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import limoges_model_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_FLOW_INDEX = 12'h010;
  localparam logic [11:0] ADDR_FLOW_WEIGHT = 12'h014;
  localparam logic [11:0] ADDR_FLOW_RATE = 12'h018;
  localparam logic [11:0] ADDR_FLOW_FINISH = 12'h01C;
  localparam logic [11:0] ADDR_FLOW_STATE = 12'h020;
  localparam logic [11:0] ADDR_ENQ_COUNT = 12'h040;
  localparam logic [11:0] ADDR_DEQ_COUNT = 12'h044;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h048;
  localparam logic [11:0] ADDR_SPLIT_COUNT = 12'h04C;
  localparam logic [11:0] ADDR_MERGE_COUNT = 12'h050;
  localparam logic [11:0] ADDR_BANK_OCCUPANCY = 12'h060;
  localparam logic [11:0] ADDR_TIME = 12'h070;
  localparam logic [11:0] ADDR_VTIME = 12'h074;
  localparam logic [31:0] ID_VALUE = 32'h4C53_0100;

  // bench timing
  localparam real APB_HALF_NS = 5.0;
  localparam real APB_START_NS = 3.7;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real APB_SAMPLE_NS = 9.5;
  localparam real RESET_MIN_NS = 40.0;
  localparam real INIT_NS = 300.0;
  localparam int APB_TIMEOUT = 64;
  localparam int WAIT_TIMEOUT = 400000;
  localparam int SPARE_FIRST = 1200;
  localparam int IDLE_WAIT_LIMIT = 2000;
  localparam int ACCEPT_LIMIT = 8;
  localparam int SHAPED_WINDOW = 100000;
  localparam int SHAPED_SPAN = 20000;
  localparam real RATE_GOAL_MOPS = 225.0;
  localparam int ONEBANK_SETTLE = 2000;
  localparam int ONEBANK_WINDOW = 16000;
  localparam int ONEBANK_WINDOWS = 4;

  typedef struct {
    int flow;
    int length;
  } offer_t;

  typedef enum int {
    DEQ_LOW,
    DEQ_HIGH,
    DEQ_RANDOM,
    DEQ_PHASE,
    DEQ_SCRIPT,
    DEQ_BACKLOG
  } deq_mode_t;

  // ports
  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic scan_clk;
  logic enq_valid;
  logic enq_ready;
  logic [10:0] enq_flow;
  logic [13:0] enq_length;
  logic deq_valid;
  logic deq_ready;
  logic [10:0] deq_flow;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_si;
  logic [3:0] scan_so;

  limoges_sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_clk(scan_clk),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_flow(enq_flow),
    .enq_length(enq_length),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_flow(deq_flow),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_si(scan_si),
    .scan_so(scan_so)
  );

  // bench state
  scheduler_model model;
  bench_random rng;
  string test_name;
  int seed;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real drive_ns;
  realtime apb_rise_ns;
  longint cycle;
  longint watchdog_cycles;
  bit clocks_running;
  bit clocks_held;
  bit random_inputs;

  // enqueue source
  offer_t offers[$];
  bit offers_paused;
  int offer_percent;
  bit enq_fire_seen;
  bit flow_locked[FLOWS];
  bit feeding;

  // dequeue sink
  deq_mode_t deq_mode;
  int deq_percent;
  longint phase_rise;
  int phase_next;
  int phase_longest;
  int backlog_floor;

  // directed sequences
  bit script_ready[longint];
  int request_log[longint];
  bit steering;
  int steer_bank;
  int next_spare;
  offer_t steer_offers[$];
  offer_t filler_offers[$];
  longint steer_finish[int];
  longint placed_ranks[$];
  int placed_flow;

  // release tracking
  int winning_bank;
  int winning_run;
  int longest_run[BANKS];

  // measurement window
  bit measuring;
  longint window_cycles;
  longint window_enqueues;
  longint window_transfers;

  // lowest rates over the measured phases
  bit rates_measured;
  real enq_rate_low;
  real deq_rate_low;

  // entries held per flow, and busy stalls as the model saw them
  int flow_held[FLOWS];
  longint busy_runs;
  int shaped_pool[$];

  // APB side
  bit apb_busy;
  logic [10:0] flow_index_model;
  longint main_release_time_ps;
  longint apb_last_start;
  longint apb_last_end;

  // failure
  function automatic void fail(string message);
    $display("BENCH FAIL: %s: %s", test_name, message);
    $display("  cycle %0d, T %0d, V %0d, held %0d", cycle, model.initialized ? model.now() : -1, model.vtime,
             model.held_entries());
    foreach (model.history[i]) begin
      $display("  %s", model.history[i]);
    end
    $error("%s", message);
    $finish;
  endfunction

  // clocks
  initial begin : main_clock
    clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(clk_low_ns);
      wait (!clocks_held);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    apb_clk = 1'b0;
    wait (clocks_running);
    #(APB_START_NS);
    forever begin
      wait (!clocks_held);
      apb_rise_ns = $realtime;
      apb_clk = 1'b1;
      #(APB_HALF_NS);
      apb_clk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  // cycle loop
  // Every time step costs a full evaluation of the design, so the inputs are driven and the outputs
  // judged in one step late in the cycle. The outputs come from flops and keep their values within
  // that step. Inputs must not change with the falling edge, where they race the clock-gate latches.
  initial begin : cycle_loop
    wait (clocks_running);
    forever begin
      @(posedge clk);
      cycle++;
      #(drive_ns);
      drive_cycle();
      judge_cycle();
    end
  end

  function automatic bit deq_policy();
    case (deq_mode)
      DEQ_LOW: return 1'b0;
      DEQ_HIGH: return 1'b1;
      DEQ_RANDOM: return rng.chance(deq_percent);
      DEQ_SCRIPT: return script_ready.exists(cycle);
      DEQ_BACKLOG: return model.held_entries() >= backlog_floor;
      default: return cycle >= phase_rise;
    endcase
  endfunction

  function automatic void drive_cycle();
    if (enq_valid && enq_fire_seen) begin
      enq_valid = 1'b0;
    end
    enq_fire_seen = 1'b0;

    // entries for one bank while it is the fewest-held, fillers otherwise
    if (!enq_valid && !offers_paused && steering) begin
      offer_t offer;
      bit chosen = 1'b0;
      if (model.choose_bank() == steer_bank && steer_offers.size() > 0) begin
        offer = steer_offers.pop_front();
        chosen = 1'b1;
      end else if (model.choose_bank() != steer_bank && filler_offers.size() > 0) begin
        offer = filler_offers.pop_front();
        chosen = 1'b1;
      end
      if (chosen) begin
        enq_valid = 1'b1;
        enq_flow = 11'(offer.flow);
        enq_length = 14'(offer.length);
      end
    end

    // An entry for a given rank takes its length when offered. It is accepted at the next free
    // enqueue slot unless a bank is busy, and what it sees then is already judged.
    if (!enq_valid && !offers_paused && placed_ranks.size() > 0) begin
      longint slot = model.last_enqueue_edge + longint'(ENQUEUE_SPACING);
      longint step;
      if (slot < cycle) begin
        slot = cycle;
      end
      step = placed_ranks.pop_front() - model.rank_start(placed_flow, slot);
      if (step * 64 % model.flows[placed_flow].weight != 0 || step * 64 / model.flows[placed_flow].weight < 1 ||
          step * 64 / model.flows[placed_flow].weight > 16383) begin
        fail($sformatf("cycle %0d: no length of flow %0d gives a step of %0d units", cycle, placed_flow, step));
      end
      enq_valid = 1'b1;
      enq_flow = 11'(placed_flow);
      enq_length = 14'(step * 64 / model.flows[placed_flow].weight);
    end
    if (!enq_valid && !offers_paused && offers.size() > 0) begin
      if (!flow_locked[offers[0].flow] && rng.chance(offer_percent)) begin
        offer_t offer = offers.pop_front();
        enq_valid = 1'b1;
        enq_flow = 11'(offer.flow);
        enq_length = 14'(offer.length);
      end
    end
    if (!enq_valid) begin
      enq_flow = 11'(rng.below(FLOWS));
      enq_length = 14'(rng.next());
    end
    deq_ready = deq_policy();
    if (random_inputs) begin
      enq_valid = rng.chance(50);
      deq_ready = rng.chance(50);
    end
  endfunction

  function automatic void judge_cycle();
    string mismatch;
    bit was_initialized = model.initialized;
    mismatch = model.step(cycle, rst_n, enq_valid, int'(enq_flow), int'(enq_length), deq_ready, enq_ready,
                          deq_valid, int'(deq_flow));
    if (mismatch != "") begin
      fail($sformatf("cycle %0d: %s", cycle, mismatch));
    end
    enq_fire_seen = enq_valid && enq_ready;

    // entries per flow and busy stalls
    if (!rst_n) begin
      flow_held = '{default: 0};
      busy_runs = 0;
    end
    if (model.enq_fire) begin
      flow_held[int'(enq_flow)]++;
    end
    if (model.request_fire && model.last_request_released) begin
      flow_held[model.last_released_entry.flow]--;
    end
    if (model.busy_run == 1) begin
      busy_runs++;
    end

    if (model.request_fire) begin
      request_log[cycle] = model.last_request_released ? model.last_released_entry.flow : -1;
    end

    // latency bound per bank
    if (model.last_latency >= 0) begin
      assert (model.last_latency <= LATENCY_LIMIT)
      else fail($sformatf("cycle %0d: flow %0d from bank %0d reached deq_valid %0d cycles after its request",
                          cycle, model.output_queue[0].entry.flow, model.output_queue[0].entry.bank,
                          model.last_latency));
    end

    // consecutive wins of one bank
    if (model.request_fire && model.last_request_released) begin
      int bank = model.last_released_entry.bank;
      if (bank == winning_bank) begin
        winning_run++;
      end else begin
        winning_bank = bank;
        winning_run = 1;
      end
      if (winning_run > longest_run[bank]) begin
        longest_run[bank] = winning_run;
      end
    end

    // phase of the next rise
    if (model.request_fire && deq_mode == DEQ_PHASE) begin
      int gap = phase_next;
      phase_next = (phase_next >= phase_longest) ? 1 : phase_next + 1;
      if (rng.chance(20)) begin
        gap = rng.range(1, 3 * phase_longest);
      end
      phase_rise = cycle + longint'(gap);
    end

    if (measuring) begin
      window_cycles++;
      if (model.enq_fire) begin
        window_enqueues++;
      end
      if (model.deq_fire) begin
        window_transfers++;
      end
    end

    if (!was_initialized && model.initialized) begin
      $display("note: %s: initialization took %0d cycles after rst_n rose", test_name, model.init_cycles);
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
    end
  endfunction

  // pready must drop with the APB reset
  // It is sampled late in each APB cycle while apb_rst_n is not high, so that the watch adds no
  // time step while the bus runs.
  initial begin : apb_reset_watch
    wait (clocks_running);
    forever begin
      wait (apb_rst_n !== 1'b1);
      if (apb_rise_ns >= 0.0 && $realtime - apb_rise_ns < APB_SAMPLE_NS) begin
        #(apb_rise_ns + APB_SAMPLE_NS - $realtime);
      end else begin
        @(posedge apb_clk);
        #(APB_SAMPLE_NS);
      end
      while (apb_rst_n !== 1'b1) begin
        if (apb_rst_n === 1'b0 && apb_pready === 1'b1) begin
          fail("apb_pready is high while apb_rst_n is low");
        end
        @(posedge apb_clk);
        #(APB_SAMPLE_NS);
      end
    end
  end

  // the bus is driven by one process so that the transfer is built once
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;

  initial begin : apb_master
    int waited;
    forever begin
      wait (apb_request);
      apb_result_data = '0;
      apb_result_error = 1'b0;
      apb_result_aborted = 1'b0;
      waited = 0;

      // setup
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      if (apb_rst_n !== 1'b1) begin
        apb_result_aborted = 1'b1;
        apb_request = 1'b0;
        continue;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      apb_last_start = cycle;

      // access
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      forever begin
        #(APB_SAMPLE_NS - APB_DRIVE_NS);
        if (apb_rst_n !== 1'b1) begin
          apb_result_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB access to 0x%03h got no apb_pready in %0d cycles", apb_request_address,
                         APB_TIMEOUT));
        end
        @(posedge apb_clk);
        #(APB_DRIVE_NS);
      end

      // back to idle
      if (!apb_result_aborted) begin
        @(posedge apb_clk);
        #(APB_DRIVE_NS);
      end
      apb_last_end = cycle;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = rng.chance(50);
      apb_paddr = 12'(rng.next());
      apb_pwdata = 32'(rng.next());
      apb_request = 1'b0;
    end
  end

  // timed tasks live in a class so that the simulator builds each of them once
  class bench_steps;

    // waits
    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_initialized();
      int waited = 0;
      while (!model.initialized) begin
        @(posedge clk);
        waited++;
        if (waited > 2 * INIT_MAX_CYCLES + 100) begin
          fail("the scheduler did not finish initialization");
        end
      end
    endtask

    task automatic wait_accepted(longint total);
      int waited = 0;
      while (model.enq_total < total) begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("only %0d of %0d enqueues were accepted", model.enq_total, total));
        end
      end
    endtask

    task automatic wait_offers_taken();
      int waited = 0;
      while (offers.size() > 0 || enq_valid) begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("%0d offers were never taken", offers.size()));
        end
      end
    endtask

    // full drain
    task automatic drain();
      int waited = 0;
      deq_mode = DEQ_HIGH;
      while (offers.size() > 0 || enq_valid || model.held_entries() > 0 || model.releases_in_flight() > 0 ||
             model.output_queue.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("the scheduler did not drain, %0d entries held", model.held_entries()));
        end
      end
    endtask

    // quiet scheduler
    task automatic quiesce();
      int waited = 0;
      offers_paused = 1'b1;
      deq_mode = DEQ_LOW;
      while (!model.quiet() || (enq_valid && model.held_entries() < model.capacity)) begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail("the scheduler did not go quiet");
        end
      end
    endtask

    function automatic void resume(deq_mode_t mode);
      offers_paused = 1'b0;
      deq_mode = mode;
    endfunction

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output bit aborted);
      while (apb_busy) begin
        @(posedge apb_clk);
      end
      apb_busy = 1'b1;
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_request = 1'b1;
      wait (!apb_request);
      read_data = apb_result_data;
      error = apb_result_error;
      aborted = apb_result_aborted;
      apb_busy = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
      bit aborted;
      apb_transfer(1'b0, address, '0, value, error, aborted);
      if (aborted) begin
        fail($sformatf("APB read of 0x%03h was cut by an APB reset", address));
      end
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
      bit aborted;
      logic [31:0] ignored;
      apb_transfer(1'b1, address, value, ignored, error, aborted);
      if (aborted) begin
        fail($sformatf("APB write of 0x%03h was cut by an APB reset", address));
      end
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string name);
      logic [31:0] value;
      bit error;
      apb_read(address, value, error);
      if (error) begin
        fail($sformatf("read of %s ended with apb_pslverr", name));
      end
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value & mask, expected & mask));
      end
    endtask

    task automatic expect_error(input bit write, input logic [11:0] address, input string name);
      logic [31:0] value;
      bit error;
      bit aborted;
      apb_transfer(write, address, 32'(rng.next()), value, error, aborted);
      if (!aborted && !error) begin
        fail($sformatf("%s of %s ended without apb_pslverr", write ? "write" : "read", name));
      end
    endtask

    task automatic write_index(int flow);
      bit error;
      apb_write(ADDR_FLOW_INDEX, 32'(flow), error);
      if (error) begin
        fail("write of FLOW_INDEX ended with apb_pslverr");
      end
      flow_index_model = 11'(flow);
    endtask

    // weight and rate writes hold back enqueues of the flow from before apb_psel rises
    // until the access completes, which orders the two as the model does
    task automatic lock_flow(int flow);
      flow_locked[flow] = 1'b1;
      while (enq_valid && int'(enq_flow) == flow) begin
        @(posedge clk);
      end
    endtask

    task automatic configure_flow(int flow, int weight, int rate);
      bit error;
      lock_flow(flow);
      write_index(flow);
      apb_write(ADDR_FLOW_WEIGHT, 32'(weight), error);
      if (error) begin
        fail($sformatf("write of FLOW_WEIGHT for flow %0d ended with apb_pslverr", flow));
      end
      model.set_weight(flow, weight);
      apb_write(ADDR_FLOW_RATE, 32'(rate), error);
      if (error) begin
        fail($sformatf("write of FLOW_RATE for flow %0d ended with apb_pslverr", flow));
      end
      model.set_rate(flow, rate);
      flow_locked[flow] = 1'b0;
    endtask

    task automatic set_weight(int flow, int weight);
      bit error;
      lock_flow(flow);
      write_index(flow);
      apb_write(ADDR_FLOW_WEIGHT, 32'(weight), error);
      if (error) begin
        fail($sformatf("write of FLOW_WEIGHT for flow %0d ended with apb_pslverr", flow));
      end
      model.set_weight(flow, weight);
      flow_locked[flow] = 1'b0;
    endtask

    task automatic set_rate(int flow, int rate);
      bit error;
      lock_flow(flow);
      write_index(flow);
      apb_write(ADDR_FLOW_RATE, 32'(rate), error);
      if (error) begin
        fail($sformatf("write of FLOW_RATE for flow %0d ended with apb_pslverr", flow));
      end
      model.set_rate(flow, rate);
      flow_locked[flow] = 1'b0;
    endtask

    // flow record readback
    task automatic check_flow(int flow);
      flow_record_t record = model.flows[flow];
      logic [31:0] state;
      state = {10'd0, record.valid, 2'(record.bank), 19'(record.elig)};
      write_index(flow);
      expect_read(ADDR_FLOW_WEIGHT, 32'(record.weight), 32'h0000_00FF, $sformatf("FLOW_WEIGHT of flow %0d", flow));
      expect_read(ADDR_FLOW_RATE, 32'(record.rate), 32'h0000_FFFF, $sformatf("FLOW_RATE of flow %0d", flow));
      expect_read(ADDR_FLOW_FINISH, 32'(record.finish % RANK_MODULUS), 32'h0003_FFFF,
                  $sformatf("FLOW_FINISH of flow %0d", flow));
      if (!record.valid) begin
        state = '0;
      end
      expect_read(ADDR_FLOW_STATE, state, 32'h003F_FFFF, $sformatf("FLOW_STATE of flow %0d", flow));
    endtask

    // time within the access
    task automatic check_time();
      logic [31:0] value;
      bit error;
      longint first;
      longint span;
      longint offset;
      apb_read(ADDR_TIME, value, error);
      if (error) begin
        fail("read of TIME ended with apb_pslverr");
      end
      first = apb_last_start - model.time_zero;
      span = apb_last_end - apb_last_start;
      offset = (longint'(value[18:0]) - first) % TIME_MODULUS;
      if (offset < 0) begin
        offset += TIME_MODULUS;
      end
      if (offset > span) begin
        fail($sformatf("TIME reads %0d during an access that spanned T %0d to %0d", value[18:0],
                       first % TIME_MODULUS, (first + span) % TIME_MODULUS));
      end
    endtask

    // traffic registers while quiet
    task automatic check_counters(bit expect_no_stall);
      logic [31:0] status;
      bit full = (model.held_entries() >= model.capacity);
      expect_read(ADDR_ENQ_COUNT, 32'(model.enq_total), '1, "ENQ_COUNT");
      expect_read(ADDR_DEQ_COUNT, 32'(model.release_total), '1, "DEQ_COUNT");
      for (int b = 0; b < BANKS; b++) begin
        expect_read(ADDR_BANK_OCCUPANCY + 12'(4 * b), 32'(model.live[b].size()), 32'h0000_07FF,
                    $sformatf("BANK_OCCUPANCY%0d", b));
      end
      expect_read(ADDR_VTIME, 32'(model.vtime % RANK_MODULUS), 32'h0003_FFFF, "VTIME");
      status = {26'd0, full, 4'd0, 1'b1};
      expect_read(ADDR_STATUS, status, 32'h0000_003F, "STATUS");
      if (expect_no_stall) begin
        expect_read(ADDR_STALL_COUNT, 32'd0, '1, "STALL_COUNT");
      end
      check_time();
    endtask

    // enqueue count during traffic
    task automatic check_enq_count_moving(input string name);
      logic [31:0] value;
      bit error;
      longint count_before = model.enq_total;
      apb_read(ADDR_ENQ_COUNT, value, error);
      if (error) begin
        fail($sformatf("read of %s ended with apb_pslverr", name));
      end
      if (longint'(value) < count_before || longint'(value) > model.enq_total) begin
        fail($sformatf("%s reads %0d, outside the %0d to %0d accepted during the access", name, value, count_before,
                       model.enq_total));
      end
    endtask

    // busy stalls against STALL_COUNT
    task automatic check_stalls();
      longint stalls;
      read_counter(ADDR_STALL_COUNT, stalls);
      $display("note: %s: STALL_COUNT %0d, %0d cycles with an offered enqueue held by a busy bank", test_name,
               stalls, model.busy_held_cycles);
      if (stalls < model.busy_held_cycles) begin
        fail($sformatf("STALL_COUNT is %0d after %0d cycles in which a busy bank held an enqueue", stalls,
                       model.busy_held_cycles));
      end
    endtask

    task automatic read_counter(input logic [11:0] address, output longint value);
      logic [31:0] data;
      bit error;
      apb_read(address, data, error);
      if (error) begin
        fail($sformatf("read of 0x%03h ended with apb_pslverr", address));
      end
      value = longint'(data);
    endtask

    // fixed registers and error responses
    task automatic check_register_map();
      logic [31:0] value;
      bit error;
      expect_read(ADDR_ID, ID_VALUE, '1, "ID");
      expect_read(ADDR_ID | 12'h003, ID_VALUE, '1, "ID with address bits [1:0] set");
      expect_error(1'b0, 12'h008, "unlisted 0x008");
      expect_error(1'b1, 12'h00C, "unlisted 0x00C");
      expect_error(1'b0, 12'h024, "unlisted 0x024");
      expect_error(1'b0, 12'h054, "unlisted 0x054");
      expect_error(1'b1, 12'h078, "unlisted 0x078");
      expect_error(1'b0, 12'hFFC, "unlisted 0xFFC");
      expect_error(1'b1, ADDR_ID, "ID");
      expect_error(1'b1, ADDR_STATUS, "STATUS");
      expect_error(1'b1, ADDR_FLOW_FINISH, "FLOW_FINISH");
      expect_error(1'b1, ADDR_FLOW_STATE, "FLOW_STATE");
      expect_error(1'b1, ADDR_ENQ_COUNT, "ENQ_COUNT");
      expect_error(1'b1, ADDR_DEQ_COUNT, "DEQ_COUNT");
      expect_error(1'b1, ADDR_STALL_COUNT, "STALL_COUNT");
      expect_error(1'b1, ADDR_SPLIT_COUNT, "SPLIT_COUNT");
      expect_error(1'b1, ADDR_MERGE_COUNT, "MERGE_COUNT");
      expect_error(1'b1, ADDR_BANK_OCCUPANCY + 12'h008, "BANK_OCCUPANCY2");
      expect_error(1'b1, ADDR_TIME, "TIME");
      expect_error(1'b1, ADDR_VTIME, "VTIME");
      apb_write(ADDR_FLOW_INDEX | 12'h002, 32'hFFFF_F800 | 32'(flow_index_model ^ 11'h5A5), error);
      if (error) begin
        fail("write of FLOW_INDEX with address bits [1:0] set ended with apb_pslverr");
      end
      flow_index_model = flow_index_model ^ 11'h5A5;
      expect_read(ADDR_FLOW_INDEX, 32'(flow_index_model), 32'h0000_07FF, "FLOW_INDEX");
      apb_read(ADDR_MERGE_COUNT, value, error);
      if (error) begin
        fail("read of MERGE_COUNT ended with apb_pslverr");
      end
      apb_read(ADDR_SPLIT_COUNT, value, error);
      if (error) begin
        fail("read of SPLIT_COUNT ended with apb_pslverr");
      end
    endtask

    // stimulus helpers
    function automatic void offer(int flow, int length);
      offer_t item;
      item.flow = flow;
      item.length = length;
      offers.push_back(item);
    endfunction

    function automatic int mean_256_length();
      return rng.range(1, 511);
    endfunction

    // reset sequences
    task automatic start_run(bit random_start);
      rst_n = 1'b1;
      apb_rst_n = 1'b1;
      clocks_running = 1'b1;
      if (random_start) begin
        random_inputs = 1'b1;
        apb_psel = rng.chance(50);
        apb_penable = rng.chance(50);
        wait_cycles(rng.range(3, 60));
        random_inputs = 1'b0;
        enq_valid = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end else begin
        #(0.2);
      end
      rst_n = 1'b0;
      apb_rst_n = 1'b0;
      #(RESET_MIN_NS + 5.0);
      wait_cycles(rng.range(0, 20));
      #(rng.range(0, 1000) * 0.001);
      apb_rst_n = 1'b1;
      #(rng.range(0, 15000) * 0.001);
      rst_n = 1'b1;
      main_release_time_ps = longint'($realtime * 1000.0);
      flow_index_model = '0;
      wait_initialized();
    endtask

    // main reset inside a cycle
    task automatic assert_main_reset();
      @(posedge clk);
      #(period_ns * (0.25 + 0.5 * rng.range(0, 100) / 100.0));
      rst_n = 1'b0;
    endtask

    task automatic release_main_reset();
      rst_n = 1'b1;
      main_release_time_ps = longint'($realtime * 1000.0);
    endtask

    // main-domain access during initialization
    task automatic expect_main_error_during_init(input logic [11:0] address, input string name);
      logic [31:0] value;
      bit error;
      bit aborted;
      apb_transfer(1'b0, address, '0, value, error, aborted);
      if (aborted) begin
        fail($sformatf("read of %s was cut by an APB reset", name));
      end
      if (!error && (rst_n !== 1'b1 ||
                     longint'($realtime * 1000.0) - main_release_time_ps < longint'(INIT_NS * 1000.0 * 0.85))) begin
        fail($sformatf("read of %s ended without apb_pslverr while the main domain was initializing", name));
      end
    endtask

    // figures
    // latency counts only releases into an empty output queue
    function automatic void print_figures();
      $display("FIGURE deq_latency_cycles %0d", model.worst_latency_all());
      for (int b = 0; b < BANKS; b++) begin
        if (model.timed_releases[b] > 0) begin
          $display("latency bank %0d: %0d cycles", b, model.worst_latency[b]);
        end else if (model.bank_releases[b] > 0) begin
          $display("note: bank %0d released %0d entries, none into an empty output queue", b,
                   model.bank_releases[b]);
        end
        $display("note: bank %0d: %0d releases, %0d into an empty queue, longest run of wins %0d", b,
                 model.bank_releases[b], model.timed_releases[b], longest_run[b]);
      end
    endfunction

    function automatic void record_rates(real enq_rate, real deq_rate);
      if (!rates_measured || enq_rate < enq_rate_low) begin
        enq_rate_low = enq_rate;
      end
      if (!rates_measured || deq_rate < deq_rate_low) begin
        deq_rate_low = deq_rate;
      end
      rates_measured = 1'b1;
    endfunction

    function automatic void finish_run();
      assert (model.worst_latency_all() <= LATENCY_LIMIT)
      else fail($sformatf("dequeue latency reached %0d cycles", model.worst_latency_all()));
      if (rates_measured) begin
        $display("FIGURE enq_rate_mops %0.2f", enq_rate_low);
        $display("FIGURE deq_rate_mops %0.2f", deq_rate_low);
      end
      print_figures();
      $display("note: %s: %0d cycles, %0d enqueues, %0d releases, %0d requests without release", test_name, cycle,
               model.enq_total, model.release_total, model.empty_request_total);
      $display("BENCH PASS");
      $finish;
    endfunction

    // workload
    task automatic run_workload();
      int configured[$];
      real enq_rate;
      real deq_rate;
      start_run(1'b0);

      // flow set
      for (int i = 0; i < 16; i++) begin
        int flow;
        do begin
          flow = rng.below(FLOWS);
        end while (flow inside {configured});
        configured.push_back(flow);
        configure_flow(flow, rng.chance(10) ? 0 : rng.range(1, 64), rng.chance(65) ? 0 : rng.range(1, 32));
      end
      check_flow(configured[0]);

      // backlog
      offer_percent = 100;
      deq_mode = DEQ_LOW;
      for (int i = 0; i < 320; i++) begin
        offer(rng.chance(60) ? configured[rng.below(16)] : rng.below(FLOWS), mean_256_length());
      end
      wait_accepted(320);

      // steady state with deq_ready high
      deq_mode = DEQ_HIGH;
      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            @(posedge clk);
            while (offers.size() < 16) begin
              offer(rng.chance(60) ? configured[rng.below(16)] : rng.below(FLOWS), mean_256_length());
            end
          end
        end
        begin
          wait_cycles(1000);
          window_cycles = 0;
          window_enqueues = 0;
          window_transfers = 0;
          measuring = 1'b1;
          wait_cycles(6000);
          measuring = 1'b0;
          enq_rate = 1000.0 * window_enqueues / (window_cycles * period_ns);
          deq_rate = 1000.0 * window_transfers / (window_cycles * period_ns);

          // deq_ready mostly high
          deq_mode = DEQ_RANDOM;
          deq_percent = 92;
          offer_percent = 90;
          wait_cycles(2000);
          feeding = 1'b0;
        end
      join

      offers.delete();
      drain();
      quiesce();
      check_counters(1'b1);
      for (int i = 0; i < 3; i++) begin
        check_flow(configured[i]);
      end
      $display("note: %s: %0d enqueues and %0d transfers in a window of %0d cycles, %0.2f and %0.2f M/s", test_name,
               window_enqueues, window_transfers, window_cycles, enq_rate, deq_rate);
      record_rates(enq_rate, deq_rate);
    endtask

    // deq_ready rise at each phase
    task automatic run_phases();
      int flows[$];
      start_run(1'b0);
      for (int i = 0; i < 12; i++) begin
        flows.push_back(rng.below(FLOWS));
        configure_flow(flows[i], rng.range(0, 40), (i % 3 == 0) ? rng.range(4, 40) : 0);
      end
      offer_percent = 100;
      deq_mode = DEQ_LOW;
      for (int i = 0; i < 60; i++) begin
        offer(flows[rng.below(12)], mean_256_length());
      end
      wait_accepted(60);
      phase_longest = 14;
      phase_next = 1;
      phase_rise = 0;
      deq_mode = DEQ_PHASE;
      for (int round = 0; round < 16; round++) begin
        offer_percent = rng.range(10, 100);
        for (int i = 0; i < 40; i++) begin
          offer(rng.chance(70) ? flows[rng.below(12)] : rng.below(FLOWS), mean_256_length());
        end
        wait_cycles(rng.range(150, 400));
        if (round % 4 == 3) begin
          // full output queue, then each phase
          deq_mode = DEQ_LOW;
          wait_cycles(rng.range(20, 60));
          deq_mode = DEQ_PHASE;
        end
      end
      offer_percent = 100;
      drain();
      quiesce();
      check_counters(1'b0);
    endtask

    // one bank wins every request
    task automatic run_one_bank();
      int low_flows[$];
      int high_flows[$];
      int per_bank = 32;
      start_run(1'b0);
      for (int i = 0; i < 4; i++) begin
        low_flows.push_back(i);
        configure_flow(i, (i < 2) ? 0 : 1, 0);
        high_flows.push_back(1024 + i);
        configure_flow(1024 + i, 255, 0);
      end
      offer_percent = 100;
      for (int round = 0; round < 5; round++) begin
        int winner = (round + 1) % BANKS;
        deq_mode = DEQ_LOW;

        // an empty scheduler hands entries to the banks in turn
        for (int i = 0; i < per_bank * BANKS; i++) begin
          if (i % BANKS == winner) begin
            offer(low_flows[rng.below(4)], rng.range(1, 3000));
          end else begin
            offer(high_flows[rng.below(4)], 502);
          end
        end
        wait_offers_taken();
        wait_cycles(20);
        winning_bank = -1;
        winning_run = 0;
        longest_run[winner] = 0;
        drain();
        if (longest_run[winner] < per_bank) begin
          fail($sformatf("bank %0d won only %0d requests in a row, the stimulus meant %0d", winner,
                         longest_run[winner], per_bank));
        end
        wait_cycles(rng.range(0, 8));
      end
      quiesce();
      check_counters(1'b0);
    endtask

    // a full scheduler
    task automatic run_full();
      int flows[$];
      longint splits;
      bit spread = $test$plusargs("spread");
      int share = spread ? 100 : 25;
      start_run(1'b0);
      model.allow_busy = 1'b1;

      // spread ranks land inside the sublists and leave them in every shape
      for (int i = 0; i < (spread ? 16 : 4); i++) begin
        flows.push_back(rng.below(FLOWS));
        if (spread) begin
          configure_flow(flows[i], rng.range(8, 64), rng.chance(70) ? 0 : rng.range(1, 4));
        end else begin
          configure_flow(flows[i], rng.range(1, 8), 0);
        end
      end
      offer_percent = 100;
      deq_mode = DEQ_LOW;
      for (int i = 0; i < model.capacity + 24; i++) begin
        offer(rng.chance(share) ? flows[rng.below(flows.size())] : rng.below(FLOWS), mean_256_length());
      end
      wait_accepted(longint'(model.capacity));
      wait_cycles(400);
      quiesce();
      check_counters(1'b0);
      read_counter(ADDR_SPLIT_COUNT, splits);
      if (splits < longint'(BANKS) * (longint'(model.capacity) / longint'(BANKS) / 16 - 1)) begin
        fail($sformatf("SPLIT_COUNT is %0d with %0d entries held", splits, model.capacity));
      end

      // limit under traffic
      resume(DEQ_HIGH);
      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            @(posedge clk);
            while (offers.size() < 8) begin
              offer(rng.chance(share) ? flows[rng.below(flows.size())] : rng.below(FLOWS), mean_256_length());
            end
          end
        end
        begin
          wait_cycles(900);
          deq_mode = DEQ_RANDOM;
          deq_percent = 50;
          wait_cycles(500);
          feeding = 1'b0;
        end
      join
      offers.delete();
      drain();
      quiesce();
      check_counters(1'b0);
      check_stalls();
    endtask

    // rank window rounds, with no release shortly before a clamp
    task automatic rank_rounds(int flows[$], int rounds);
      for (int round = 0; round < rounds; round++) begin
        deq_mode = DEQ_LOW;
        wait_cycles(QUIET_AFTER_RELEASE + 8);
        foreach (flows[i]) begin
          offer(flows[i], 16383);
        end
        for (int i = 0; i < 24; i++) begin
          offer(flows[rng.below(flows.size())], rng.range(1, 16383));
        end
        wait_offers_taken();
        wait_cycles(16);
        drain();
      end
    endtask

    // tag windows and a long stall
    task automatic run_windows();
      int rank_flows[$];
      longint stall = 24576;
      longint clamped;
      int next_flow = 64;
      void'($value$plusargs("stall_cycles=%d", stall));
      start_run(1'b0);

      // rank edge and wrap
      for (int i = 0; i < 4; i++) begin
        rank_flows.push_back(i);
        configure_flow(i, 255, 0);
      end
      rank_rounds(rank_flows, 5);

      // entries held through the stall
      for (int i = 0; i < 8; i++) begin
        configure_flow(next_flow + i, rng.range(0, 255), (i < 3) ? 0 : (i < 6 ? rng.range(100, 3000) : 65535));
      end
      deq_mode = DEQ_LOW;
      offer_percent = 100;
      for (int i = 0; i < 160; i++) begin
        offer(next_flow + rng.below(8), rng.range(1, 16383));
      end
      wait_offers_taken();
      next_flow += 8;

      // stall with a trickle
      for (int i = 0; i < 4; i++) begin
        configure_flow(next_flow + i, rng.range(0, 64), rng.range(1, 40));
      end
      for (longint waited = 0; waited < stall; waited += 1024) begin
        wait_cycles(1024);
        if (rng.chance(70)) begin
          offer(next_flow + rng.below(4), rng.range(1, 16383));
        end
      end
      next_flow += 4;
      $display("note: %s: deq_ready was low for at least %0d cycles, up to T %0d", test_name, stall, model.now());

      // release the eligible entries
      deq_mode = DEQ_HIGH;
      wait_cycles(1200);
      deq_mode = DEQ_RANDOM;
      deq_percent = 50;
      wait_cycles(400);

      // eligibility clamped at the window
      configure_flow(next_flow, 0, 65535);
      deq_mode = DEQ_LOW;
      offer(next_flow, 16383);
      offer(next_flow + 1, 20);
      wait_offers_taken();
      quiesce();
      check_flow(next_flow);

      // repeated enqueues of one flow push E toward half range, and the record ahead of T stays the base
      clamped = model.clamped_elig_total;
      configure_flow(next_flow + 2, 0, 625);
      for (int i = 0; i < 5; i++) begin
        offer(next_flow + 2, 16383);
      end
      take_offers();
      quiesce();
      check_flow(next_flow + 2);
      wait_cycles(200);
      offer(next_flow + 2, 100);
      take_offers();
      quiesce();
      check_flow(next_flow + 2);
      if (model.clamped_elig_total - clamped != 2) begin
        fail($sformatf("%0d eligibility times reached the window edge, the sequence needs 2",
                       model.clamped_elig_total - clamped));
      end

      large_rates(next_flow + 4);
      resume(DEQ_HIGH);
      wait_cycles(400);
      quiesce();
      for (int i = 0; i < 8; i++) begin
        if (live_entries(next_flow + 4 + i) != 1) begin
          fail($sformatf("flow %0d of a large rate left before its eligibility time", next_flow + 4 + i));
        end
      end
      check_counters(1'b0);
      $display("note: %s: %0d entries left held, eligible up to T %0d", test_name, model.held_entries(),
               model.now() + TIME_SPAN);
    endtask

    function automatic int live_entries(int flow);
      int count = 0;
      foreach (model.live[b]) begin
        foreach (model.live[b][i]) begin
          if (model.live[b][i].flow == flow) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // Rates from 2,048 up give steps of 2^16 to over 2^21 cycles. Each must be held to the
    // eligibility window on the exact sum, since a step taken modulo 2^19 can land just behind T.
    task automatic large_rates(int first_flow);
      int rates[4] = '{2048, 8192, 16384, 65535};
      int lengths[2] = '{8192, 16383};
      longint clamped = model.clamped_elig_total;
      for (int i = 0; i < 8; i++) begin
        configure_flow(first_flow + i, 0, rates[i / 2]);
      end
      deq_mode = DEQ_LOW;
      offer_percent = 100;
      for (int i = 0; i < 8; i++) begin
        offer(first_flow + i, lengths[i % 2]);
      end
      take_offers();
      wait_cycles(VISIBLE_AFTER);
      if (model.clamped_elig_total - clamped != 6) begin
        fail($sformatf("%0d of the large rates reached the eligibility window, the sequence needs 6",
                       model.clamped_elig_total - clamped));
      end
      for (int i = 0; i < 8; i++) begin
        if (model.flows[first_flow + i].elig <= model.now()) begin
          fail($sformatf("flow %0d of rate %0d is eligible at once", first_flow + i, rates[i / 2]));
        end
        check_flow(first_flow + i);
      end
    endtask

    // one flow-state word with writes between
    task automatic run_pairs();
      int touched[$];
      start_run(1'b0);
      for (int pair = 0; pair < 6; pair++) begin
        configure_flow(2 * pair, rng.range(0, 255), rng.range(0, 64));
        configure_flow(2 * pair + 1, rng.range(0, 255), rng.range(0, 64));
      end
      offer_percent = 100;
      deq_mode = DEQ_RANDOM;
      deq_percent = 60;
      for (int round = 0; round < 24; round++) begin
        int pair = (round < 18) ? rng.below(6) : rng.below(FLOWS / 2);
        int even = 2 * pair;
        int written = even + rng.below(2);
        fork
          begin
            wait_cycles(rng.range(0, 70));
            offer(even, rng.range(1, 2000));
            offer(even + 1, rng.range(1, 2000));
            offer(even, rng.range(1, 2000));
            offer(even + 1, rng.range(1, 2000));
          end
          begin
            if (rng.chance(50)) begin
              set_weight(written, rng.range(0, 255));
            end else begin
              set_rate(written, rng.range(0, 64));
            end
          end
        join
        wait_offers_taken();
        if (!(even inside {touched})) begin
          touched.push_back(even);
        end
        if (round % 8 == 7) begin
          int pick = touched[rng.below(touched.size())];
          drain();
          quiesce();
          check_flow(pick);
          check_flow(pick + 1);
          resume(DEQ_RANDOM);
        end
      end
      drain();
      quiesce();
      check_counters(1'b0);
    endtask

    // several enqueues of one flow
    task automatic run_duplicates();
      int flows[$];
      start_run(1'b0);
      for (int i = 0; i < 8; i++) begin
        flows.push_back(100 + 3 * i);
        configure_flow(flows[i], (i < 2) ? 0 : rng.range(1, 32), (i % 2 == 0) ? 0 : rng.range(1, 16));
      end
      offer_percent = 100;
      for (int round = 0; round < 16; round++) begin
        int flow = flows[round % 8];
        int count = rng.range(4, 24);
        deq_mode = (round % 3 == 0) ? DEQ_LOW : DEQ_RANDOM;
        deq_percent = rng.range(30, 100);

        // every flow once, so that no record falls behind V
        foreach (flows[i]) begin
          offer(flows[i], rng.range(1, 64));
        end
        for (int i = 0; i < count; i++) begin
          offer(flow, rng.chance(30) ? 64 : rng.range(1, 4000));
          if (rng.chance(15)) begin
            offer(flows[rng.below(8)], rng.range(1, 4000));
          end
        end
        wait_offers_taken();
        if (round % 4 == 3) begin
          drain();
          quiesce();
          check_flow(flow);
          resume(DEQ_RANDOM);
        end
      end
      drain();
      quiesce();
      check_counters(1'b0);
    endtask

    // traffic for the resets
    task automatic background_traffic(int flows[$]);
      offer_percent = 100;
      offers_paused = 1'b0;
      deq_mode = DEQ_RANDOM;
      deq_percent = 80;
      while (offers.size() < 64) begin
        offer(flows[rng.below(flows.size())], mean_256_length());
      end
    endtask

    // the main reset alone in mid-traffic
    task automatic main_reset_alone(int flows[$], real length_ns, bit check_effects);
      logic [10:0] kept_index;
      background_traffic(flows);
      wait_cycles(rng.range(300, 900));
      kept_index = flow_index_model;

      // a released flow waiting at the reset
      background_traffic(flows);
      deq_mode = DEQ_HIGH;
      for (int waited = 0; model.releases_in_flight() == 0 && waited < 2000; waited++) begin
        @(posedge clk);
      end
      deq_mode = DEQ_LOW;
      wait_cycles(12);
      if (model.output_queue.size() == 0) begin
        fail("no released flow was waiting when the main reset was due");
      end
      assert_main_reset();
      fork
        begin
          #(length_ns);
          release_main_reset();
        end
        begin
          // accesses during the reset
          expect_main_error_during_init(ADDR_ENQ_COUNT, "ENQ_COUNT");
          expect_read(ADDR_FLOW_INDEX, 32'(kept_index), 32'h0000_07FF, "FLOW_INDEX during main reset");
        end
      join
      while (offers.size() < 64) begin
        offer(flows[rng.below(flows.size())], mean_256_length());
      end

      // access right after the release
      expect_main_error_during_init(ADDR_DEQ_COUNT, "DEQ_COUNT");
      wait_initialized();
      if (check_effects) begin
        quiesce();
        expect_read(ADDR_FLOW_INDEX, 32'(kept_index), 32'h0000_07FF, "FLOW_INDEX after main reset");
        check_counters(1'b1);
        for (int i = 0; i < 2; i++) begin
          check_flow(flows[i]);
        end
        for (int i = 0; i < 3; i++) begin
          configure_flow(flows[i], rng.range(0, 60), rng.chance(50) ? 0 : rng.range(1, 200));
        end
        resume(DEQ_RANDOM);
      end
    endtask

    // the APB reset alone, with a main-domain write in flight
    task automatic apb_reset_alone(int flows[$], real length_ns);
      int flow = flows[rng.below(flows.size())];
      int first_weight = rng.range(0, 255);
      int second_weight = rng.range(0, 255);
      logic [31:0] value;
      bit error;
      bit aborted;
      background_traffic(flows);
      wait_cycles(rng.range(200, 600));
      lock_flow(flow);
      write_index(flow);
      fork
        begin
          apb_transfer(1'b1, ADDR_FLOW_WEIGHT, 32'(first_weight), value, error, aborted);
        end
        begin
          @(posedge apb_clk);
          #(APB_HALF_NS * rng.range(2, 9) + 0.3);
          apb_rst_n = 1'b0;
        end
      join
      #(length_ns);
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      flow_index_model = '0;

      // access right after the release
      check_enq_count_moving("ENQ_COUNT after APB reset");
      expect_read(ADDR_FLOW_INDEX, 32'd0, 32'h0000_07FF, "FLOW_INDEX after APB reset");

      // cut write done once or never
      write_index(flow);
      apb_read(ADDR_FLOW_WEIGHT, value, error);
      if (error || !(int'(value[7:0]) inside {first_weight, model.flows[flow].weight})) begin
        fail($sformatf("FLOW_WEIGHT of flow %0d reads %0d after a cut write of %0d over %0d", flow, value[7:0],
                       first_weight, model.flows[flow].weight));
      end
      apb_write(ADDR_FLOW_WEIGHT, 32'(second_weight), error);
      if (error) begin
        fail("write of FLOW_WEIGHT after an APB reset ended with apb_pslverr");
      end
      model.set_weight(flow, second_weight);
      wait_cycles(200);
      expect_read(ADDR_FLOW_WEIGHT, 32'(second_weight), 32'h0000_00FF, "FLOW_WEIGHT written after an APB reset");
      flow_locked[flow] = 1'b0;
      offer(flow, mean_256_length());
    endtask

    // both resets, together
    task automatic both_resets(int flows[$], real length_ns);
      real skew = rng.range(0, 100) * 0.01;
      background_traffic(flows);
      wait_cycles(rng.range(200, 600));
      assert_main_reset();
      #(skew);
      apb_rst_n = 1'b0;
      #(length_ns - skew);
      release_main_reset();
      #(skew);
      apb_rst_n = 1'b1;
      flow_index_model = '0;

      // accesses right after the releases
      expect_main_error_during_init(ADDR_VTIME, "VTIME");
      expect_read(ADDR_FLOW_INDEX, 32'd0, 32'h0000_07FF, "FLOW_INDEX after both resets");
      wait_initialized();
    endtask

    // reset in an accepting cycle
    task automatic reset_on_ready(int flows[$]);
      background_traffic(flows);
      deq_mode = DEQ_HIGH;
      wait_cycles(rng.range(100, 300));
      background_traffic(flows);
      do begin
        @(posedge clk);
        #(drive_ns + 0.01);
      end while (!(enq_valid && cycle - model.last_enqueue_edge == longint'(ENQUEUE_SPACING) - 1));

      // enq_ready due in this cycle, with the enqueue still offered from the last one
      @(posedge clk);
      #(period_ns * 0.4);
      if (!enq_valid) begin
        fail("the held enqueue went away before the reset");
      end
      rst_n = 1'b0;
      #(RESET_MIN_NS);
      release_main_reset();
      wait_initialized();
    endtask

    task automatic run_resets();
      int flows[$];
      start_run(1'b0);
      for (int i = 0; i < 5; i++) begin
        flows.push_back(rng.below(FLOWS));
        configure_flow(flows[i], rng.range(0, 60), rng.chance(50) ? 0 : rng.range(1, 200));
      end
      main_reset_alone(flows, 60.0, 1'b1);
      main_reset_alone(flows, RESET_MIN_NS, 1'b1);
      apb_reset_alone(flows, 55.0);
      apb_reset_alone(flows, RESET_MIN_NS);
      quiesce();
      check_counters(1'b1);
      check_register_map();
      both_resets(flows, RESET_MIN_NS);
      quiesce();
      check_counters(1'b1);
      background_traffic(flows);
      wait_cycles(800);
      drain();
      quiesce();
      check_counters(1'b1);
    endtask

    task automatic run_reset_start();
      int flows[$];
      start_run(1'b1);
      for (int i = 0; i < 6; i++) begin
        flows.push_back(rng.below(FLOWS));
      end
      both_resets(flows, RESET_MIN_NS);
      reset_on_ready(flows);
      reset_on_ready(flows);
      both_resets(flows, 45.0 + rng.range(0, 40));
      main_reset_alone(flows, 40.0 + rng.range(0, 60), 1'b0);
      background_traffic(flows);
      wait_cycles(1000);
      drain();
      quiesce();
      check_counters(1'b1);
    endtask

    // random mixed traffic
    task automatic run_mixed();
      int flows[$];
      start_run(1'b0);
      for (int i = 0; i < 10; i++) begin
        flows.push_back(rng.below(FLOWS));
        configure_flow(flows[i], rng.range(0, 24), rng.chance(60) ? 0 : rng.range(1, 64));
      end
      for (int round = 0; round < 12; round++) begin
        offer_percent = rng.range(5, 100);
        deq_mode = deq_mode_t'(rng.range(0, 2));
        deq_percent = rng.range(5, 100);
        for (int i = 0; i < 80; i++) begin
          offer(rng.chance(60) ? flows[rng.below(10)] : rng.below(FLOWS), rng.chance(2) ? rng.range(1, 16383) :
                mean_256_length());
        end
        wait_cycles(rng.range(100, 600));
        if (rng.chance(30)) begin
          int flow = flows[rng.below(10)];
          configure_flow(flow, rng.range(0, 24), rng.chance(60) ? 0 : rng.range(1, 64));
        end
        if (round % 4 == 3) begin
          quiesce();
          check_counters(1'b0);
          resume(deq_mode);
        end
      end
      offers.delete();
      drain();
      quiesce();
      check_counters(1'b0);
    endtask

    // rank edge held by an ineligible entry of one bank
    task automatic edge_round(int bank, int low_flow, int step_flow, int big_flow);
      longint released;
      longint clamped = model.clamped_rank_total;
      deq_mode = DEQ_LOW;
      for (int b = 0; b < BANKS; b++) begin
        offer((b == bank) ? low_flow : step_flow, (b == bank) ? 1000 : 100);
      end
      wait_offers_taken();
      wait_cycles(VISIBLE_AFTER + 4);

      // V passes the held rank
      released = model.release_total + longint'(BANKS) - 1;
      deq_mode = DEQ_HIGH;
      for (int waited = 0; model.release_total < released; waited++) begin
        if (waited > 400) begin
          fail($sformatf("the entries around bank %0d were not released", bank));
        end
        @(posedge clk);
      end
      quiesce();
      resume(DEQ_LOW);

      // two more banks report higher minimums, the later bank the lower one
      offer(step_flow, 100);
      offer(spare_flow(), 64);
      wait_offers_taken();
      quiesce();
      resume(DEQ_LOW);
      for (int i = 0; i < 3; i++) begin
        offer(big_flow, 16383);
      end
      wait_offers_taken();
      quiesce();
      if (model.clamped_rank_total == clamped) begin
        fail($sformatf("no rank reached the edge held by bank %0d", bank));
      end
      check_flow(big_flow);

      // the held entry leaves first, so that V ends at the top
      while (model.now() < model.flows[low_flow].elig) begin
        @(posedge clk);
      end
      drain();
      quiesce();
      resume(DEQ_LOW);
    endtask

    // every bank's first sublists hold only entries due within a few thousand cycles
    task automatic shaped_front(int shaped[$], int ranked[$]);
      deq_mode = DEQ_LOW;
      while (model.now() % 8192 >= 1024) begin
        @(posedge clk);
      end
      for (int round = 0; round < 11; round++) begin
        foreach (shaped[i]) begin
          offer(shaped[i], (round == 0) ? rng.range(1500, 2000) : rng.range(1, 60));
        end
      end
      for (int i = 0; i < 8 * BANKS; i++) begin
        offer(ranked[i % ranked.size()], rng.range(1, 400));
      end
      wait_offers_taken();
      wait_cycles(VISIBLE_AFTER + 4);
      deq_mode = DEQ_RANDOM;
      deq_percent = 40;
      wait_cycles(300);
      drain();
      quiesce();
      check_counters(1'b0);
      resume(DEQ_LOW);
    endtask

    // an APB access on the scan clock with the functional clocks stopped
    task automatic scan_clock_read(input logic [11:0] address, input logic [31:0] expected, input string name);
      bit done = 1'b0;
      bit error = 1'b0;
      logic [31:0] value = '0;
      repeat (2) begin
        #5.0 scan_clk = 1'b1;
        #5.0 scan_clk = 1'b0;
      end
      #1.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      #4.0 scan_clk = 1'b1;
      #1.0 apb_penable = 1'b1;
      for (int waited = 0; waited < APB_TIMEOUT && !done; waited++) begin
        #4.0 scan_clk = 1'b0;
        #4.5;
        if (apb_pready === 1'b1) begin
          done = 1'b1;
          value = apb_prdata;
          error = apb_pslverr;
        end
        #0.5 scan_clk = 1'b1;
        #1.0;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      #4.0 scan_clk = 1'b0;
      if (!done) begin
        fail($sformatf("APB read of %s on the scan clock got no apb_pready", name));
      end
      if (error || value !== expected) begin
        fail($sformatf("%s reads 0x%08h on the scan clock, expected 0x%08h", name, value, expected));
      end
    endtask

    task automatic scan_clock_reads();
      quiesce();
      while (apb_busy || apb_psel) begin
        @(posedge apb_clk);
      end
      @(posedge clk);
      #(period_ns * 0.1);
      enq_valid = 1'b0;
      deq_ready = 1'b0;
      clocks_held = 1'b1;
      #(APB_HALF_NS * 3);
      test_mode = 1'b1;
      #(APB_HALF_NS);
      scan_clock_read(ADDR_ID, ID_VALUE, "ID");
      scan_clock_read(ADDR_ENQ_COUNT, 32'(model.enq_total), "ENQ_COUNT");
      scan_clock_read(ADDR_DEQ_COUNT, 32'(model.release_total), "DEQ_COUNT");
    endtask

    task automatic run_edges();
      int shaped[$];
      int ranked[$];
      int low_flow = 300;
      int step_flow = 301;
      int big_flow = 302;
      start_run(1'b0);
      configure_flow(low_flow, 0, 256);
      configure_flow(step_flow, 64, 0);
      configure_flow(big_flow, 255, 0);
      offer_percent = 100;
      for (int bank = 0; bank < BANKS; bank++) begin
        edge_round(bank, low_flow, step_flow, big_flow);
      end

      // Each round leaves V near a multiple of 2^17 - 1, so bank 1's held rank had bit 16 set.
      // V is moved until that bit is clear, and bank 1 holds the edge once more.
      while (model.vtime[16]) begin
        offer(big_flow, 10000);
        take_offers();
        drain();
        quiesce();
        resume(DEQ_LOW);
      end
      edge_round(1, low_flow, step_flow, big_flow);

      for (int i = 0; i < 12; i++) begin
        shaped.push_back(400 + i);
        configure_flow(400 + i, 0, 256);
      end
      for (int i = 0; i < 4; i++) begin
        ranked.push_back(500 + i);
        configure_flow(500 + i, rng.range(16, 64), 0);
      end
      shaped_front(shaped, ranked);
      check_counters(1'b1);
      run_ordering_cases();
      check_counters(1'b1);

      // the rank edge on both sides of the release rule's boundary
      run_window_edge(15);
      run_window_edge(16);
      run_flight_edge();
      scan_clock_reads();
    endtask


    // directed sequences
    task automatic next_drive();
      @(posedge clk);
      #(drive_ns * 0.5);
    endtask

    task automatic wait_judged(longint at);
      while (model.cycle < at) begin
        @(posedge clk);
      end
    endtask

    // a flow that no enqueue has used, so its record starts from V and T
    function automatic int spare_flow();
      int flow;
      do begin
        flow = next_spare;
        next_spare = (next_spare >= FLOWS - 1) ? SPARE_FIRST : next_spare + 1;
      end while (model.flows[flow].valid);
      return flow;
    endfunction

    // an offer ahead of all others, and the edge at which it was taken
    task automatic enqueue_one(int flow, int length, output longint accepted);
      longint taken = model.enq_total;
      int waited = 0;
      offer_t item;
      item.flow = flow;
      item.length = length;
      offers.push_front(item);
      offers_paused = 1'b0;
      offer_percent = 100;
      while (model.enq_total == taken) begin
        @(posedge clk);
        waited++;
        if (waited > 2 * BUSY_LIMIT) begin
          fail($sformatf("the enqueue of flow %0d was not taken", flow));
        end
      end
      accepted = model.last_enqueue_edge;
    endtask

    task automatic enqueue_at(longint at, int flow, int length);
      longint accepted;
      wait_judged(at - 1);
      enqueue_one(flow, length, accepted);
      if (accepted != at) begin
        fail($sformatf("flow %0d was taken at edge %0d, the sequence needs %0d", flow, accepted, at));
      end
    endtask

    // deq_ready stays high for the three cycles after a request, in which no other request can
    // be issued, so that the output queue drains between scripted requests
    function automatic void request_at(longint at);
      deq_mode = DEQ_SCRIPT;

      // a full output queue left by earlier requests gives up its head one cycle ahead
      if (script_ready.size() == 0 && model.pending.size() == 0 && model.output_queue.size() >= QUEUE_DEPTH) begin
        script_ready[at - 1] = 1'b1;
      end
      for (longint ready = at; ready < at + longint'(REQUEST_SPACING); ready++) begin
        script_ready[ready] = 1'b1;
      end
    endfunction

    function automatic void request_run(longint first, int count);
      for (int i = 0; i < count; i++) begin
        request_at(first + REQUEST_SPACING * i);
      end
    endfunction

    task automatic take_offers();
      offers_paused = 1'b0;
      wait_offers_taken();
    endtask

    // the model's release for a scripted request, -1 for none
    task automatic expect_request(longint at, int flow, input string name);
      wait_judged(at);
      if (!request_log.exists(at)) begin
        fail($sformatf("%s: no request was issued at edge %0d", name, at));
      end
      if (request_log[at] != flow) begin
        fail($sformatf("%s: the request at edge %0d releases flow %0d, the sequence needs %0d", name, at,
                       request_log[at], flow));
      end
    endtask

    task automatic expect_bank(int flow, int bank, input string name);
      if (model.flows[flow].bank != bank) begin
        fail($sformatf("%s: flow %0d went to bank %0d, the sequence needs bank %0d", name, flow,
                       model.flows[flow].bank, bank));
      end
    endtask

    task automatic end_case();
      wait_cycles(QUEUE_WRITE_AFTER + 4);
      script_ready.delete();
      drain();
      quiesce();
    endtask

    // With every bank equally held, each round of four enqueues gives each bank one entry in index
    // order. The target's entries rank lowest and leave, so the other banks end up depth entries ahead.
    task automatic hold_others(int target, int depth, int high_flow);
      longint first;
      for (int b = 0; b < BANKS; b++) begin
        if (model.live[b].size() != model.live[0].size()) begin
          fail("hold_others needs every bank equally held");
        end
      end
      deq_mode = DEQ_LOW;
      for (int round = 0; round < depth; round++) begin
        for (int b = 0; b < BANKS; b++) begin
          offer((b == target) ? spare_flow() : high_flow, (b == target) ? 1 : 400);
        end
      end
      take_offers();
      wait_cycles(VISIBLE_AFTER);
      script_ready.delete();
      deq_mode = DEQ_SCRIPT;
      first = cycle + 2;
      request_run(first, depth);
      wait_judged(first + REQUEST_SPACING * depth);
      quiesce();
      script_ready.delete();
      for (int b = 0; b < BANKS; b++) begin
        if (b != target && model.live[b].size() < model.live[target].size() + depth) begin
          fail($sformatf("bank %0d holds %0d entries, bank %0d holds %0d", b, model.live[b].size(), target,
                         model.live[target].size()));
        end
      end
      deq_mode = DEQ_SCRIPT;
    endtask

    // extract seen too late
    task automatic case_extract_bypass();
      int flow = spare_flow();
      longint a;
      deq_mode = DEQ_SCRIPT;
      next_drive();
      enqueue_one(flow, 100, a);
      request_at(a + 13);
      request_at(a + 17);
      request_at(a + 21);
      expect_request(a + 13, flow, "extract bypass");
      expect_request(a + 17, -1, "extract bypass");
      expect_request(a + 21, -1, "extract bypass");
      end_case();
    endtask

    // held entry moved under a select
    task automatic case_track_held(int step_flow, int high_flow);
      int low = spare_flow();
      longint a;
      hold_others(0, 2, high_flow);
      next_drive();
      enqueue_one(step_flow, 50, a);
      enqueue_at(a + 6, low, 100);
      expect_bank(step_flow, 0, "track held");
      expect_bank(low, 0, "track held");
      request_at(a + 13);
      request_at(a + 18);
      request_at(a + 22);
      expect_request(a + 13, step_flow, "track held");
      wait_judged(a + 18);
      if (request_log[a + 18] == low || request_log[a + 18] == step_flow) begin
        fail("track held: the request at a + 18 released an entry it cannot see or one already taken");
      end
      expect_request(a + 22, low, "track held");
      end_case();
    endtask

    // minimum-rank report after an extract
    // The report, and with it the lower rank edge, must move to the rest of the sublist, which shows
    // in the rank that the upper edge gives a new entry.
    task automatic case_record_min_rank(int middle_flow, int upper_flow, int big_flow, int high_flow);
      int low = spare_flow();
      longint first;
      next_drive();
      offer(low, 100);
      offer(middle_flow, 100);
      offer(high_flow, 4000);
      offer(high_flow, 4000);
      offer(upper_flow, 300);
      take_offers();
      expect_bank(low, 0, "min-rank report");
      expect_bank(middle_flow, 1, "min-rank report");
      expect_bank(upper_flow, 0, "min-rank report");
      wait_cycles(VISIBLE_AFTER);
      deq_mode = DEQ_SCRIPT;
      first = cycle + 2;
      request_at(first);
      request_at(first + longint'(REQUEST_SPACING));
      expect_request(first, low, "min-rank report");
      expect_request(first + longint'(REQUEST_SPACING), middle_flow, "min-rank report");
      quiesce();
      script_ready.delete();
      for (int i = 0; i < 3; i++) begin
        offer(big_flow, 16383);
      end
      take_offers();
      quiesce();
      check_flow(big_flow);
      end_case();
    endtask

    // insert search older than the previous insert
    task automatic case_late_insert_search(int high_flow);
      int flows[$];
      hold_others(0, 18, high_flow);
      for (int i = 0; i < 18; i++) begin
        flows.push_back(spare_flow());
        offer(flows[i], 64);
      end
      take_offers();
      foreach (flows[i]) begin
        expect_bank(flows[i], 0, "late insert search");
      end
      end_case();
    endtask

    // insert and request on one link in the same edge
    task automatic case_link_collision(int high_flow, bit early);
      int first = spare_flow();
      int second = spare_flow();
      longint a;
      hold_others(0, 2, high_flow);
      next_drive();
      enqueue_one(first, 64, a);
      enqueue_at(a + 4, second, 64);
      expect_bank(first, 0, "link collision");
      expect_bank(second, 0, "link collision");
      request_at(a + 6);
      if (early) begin
        request_at(a + 12);
        request_at(a + 16);
        request_at(a + 20);
      end else begin
        request_at(a + 13);
        request_at(a + 17);
      end
      wait_judged(a + 6);
      if (!request_log.exists(a + 6)) begin
        fail("link collision: no request was issued in the edge of the insert");
      end
      if (early) begin
        wait_judged(a + 12);
        if (request_log[a + 12] == first) begin
          fail("link collision: the model releases the insert before its visibility");
        end
        expect_request(a + 16, first, "link collision");
        expect_request(a + 20, second, "link collision");
      end else begin
        expect_request(a + 13, first, "link collision");
        expect_request(a + 17, second, "link collision");
      end
      end_case();
    endtask

    // new rank between V and the oldest live rank
    // V falls below the live ranks when a low entry that was not yet eligible leaves after higher ones.
    task automatic case_rank_below(int shaped_flow, int chain_flow, int between_flow, int big_flow);
      longint first;
      longint base = model.vtime;
      next_drive();
      offer(shaped_flow, 1500);
      offer(chain_flow, 1000);
      for (int i = 0; i < 7; i++) begin
        offer(chain_flow, 100);
      end
      take_offers();
      wait_cycles(VISIBLE_AFTER);
      deq_mode = DEQ_SCRIPT;
      first = cycle + 2;
      request_run(first, 4);
      for (int i = 0; i < 4; i++) begin
        expect_request(first + REQUEST_SPACING * i, chain_flow, "rank below the oldest");
      end
      if (model.vtime != base + 1300) begin
        fail($sformatf("rank below the oldest: V is %0d, the sequence needs %0d", model.vtime, base + 1300));
      end
      while (model.now() < model.flows[shaped_flow].elig + 2) begin
        @(posedge clk);
      end
      first = cycle + 2;
      request_at(first);
      expect_request(first, shaped_flow, "rank below the oldest");
      quiesce();
      script_ready.delete();
      offer(between_flow, 700);
      for (int i = 0; i < 3; i++) begin
        offer(big_flow, 16383);
      end
      take_offers();
      quiesce();
      if (model.flows[between_flow].finish != base + 700) begin
        fail("rank below the oldest: the new rank does not fall between V and the oldest live rank");
      end
      check_flow(between_flow);
      check_flow(big_flow);
      end_case();
    endtask

    // equal ranks across banks at the upper edge and below it
    task automatic case_clamped_ties(int big_flows[$]);
      longint clamped = model.clamped_rank_total;
      next_drive();
      for (int round = 0; round < 4; round++) begin
        foreach (big_flows[i]) begin
          offer(big_flows[i], 16383);
        end
      end
      offer(big_flows[0], 16383);
      take_offers();
      quiesce();
      if (model.clamped_rank_total - clamped != 2 * big_flows.size() + 1) begin
        fail($sformatf("clamped ties: %0d ranks reached the edge", model.clamped_rank_total - clamped));
      end
      end_case();
    endtask

    // equal ranks across banks at the full rate of both ports
    // The bank that just released is the least held and takes the next entry, so only rotation
    // serves the other banks.
    task automatic case_equal_ties();
      longint served[BANKS];
      longint total = 0;
      for (int i = 0; i < 2 * BANKS; i++) begin
        offer(spare_flow(), rng.range(1, 2000));
      end
      take_offers();
      wait_cycles(VISIBLE_AFTER);
      for (int b = 0; b < BANKS; b++) begin
        served[b] = model.bank_releases[b];
      end
      deq_mode = DEQ_HIGH;
      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            @(posedge clk);
            while (offers.size() < 4) begin
              offer(spare_flow(), rng.range(1, 2000));
            end
          end
        end
        begin
          wait_cycles(400);
          feeding = 1'b0;
        end
      join
      offers.delete();
      for (int b = 0; b < BANKS; b++) begin
        served[b] = model.bank_releases[b] - served[b];
        total += served[b];
      end
      $display("note: %s: equal ranks served %0d, %0d, %0d and %0d times by banks 0 to 3", test_name, served[0],
               served[1], served[2], served[3]);
      for (int b = 1; b < BANKS; b++) begin
        if (served[b] * 2 * BANKS < total) begin
          fail($sformatf("equal ranks: bank %0d served %0d of %0d releases", b, served[b], total));
        end
      end
      end_case();
    endtask

    // A duplicate after a release of its flow by the request at a - lead. The release is counted
    // for this enqueue up to a - 5, so the new rank starts from V (base + 300), and from a - 4 it is
    // left to the next one and the rank follows the held duplicate (base + 700). The other flow's
    // entry at base + 600 then leaves third in the first case and second in the other.
    task automatic case_release_before(int flow, int other, int lead);
      longint base = model.vtime;
      longint first;
      longint released;
      longint accepted;
      string name = $sformatf("release at a - %0d", lead);
      next_drive();
      enqueue_one(flow, 100, first);
      enqueue_at(first + 4, flow, 400);
      enqueue_at(first + 8, other, 600);
      released = first + 21;
      request_at(released);
      expect_request(released, flow, name);
      accepted = released + longint'(lead);
      enqueue_at(accepted, flow, 200);
      request_run(accepted + VISIBLE_AFTER, 3);
      end_case();
      check_flow(flow);
      if (model.flows[flow].finish != base + ((lead >= OLD_RECORD_LAG) ? 300 : 700)) begin
        fail($sformatf("%s: the last rank of flow %0d is V + %0d", name, flow, model.flows[flow].finish - base));
      end
    endtask

    // A release by the request at a' - lead, between two enqueues of the flow at a' and a' + spacing.
    // From a' - 4 up to a' + spacing - 5 it counts for the second enqueue, whose record is then old
    // (base + 300), even with the first entry still held. At a' - 5 it was counted by the enqueue at
    // a' itself, and from a' + spacing - 4 it is left to the next one, so the second enqueue is a
    // duplicate (base + 700).
    task automatic case_release_between(int flow, int other, int lead, int spacing);
      longint base = model.vtime;
      longint first;
      longint released;
      longint previous;
      bit old = (lead <= STATE_VIEW_LAG) && (lead >= OLD_RECORD_LAG - spacing);
      string name = $sformatf("release at a' - %0d, enqueues %0d apart", lead, spacing);
      next_drive();
      enqueue_one(flow, 100, first);
      enqueue_at(first + 4, other, 600);
      released = first + 17;
      request_at(released);
      previous = released + longint'(lead);
      enqueue_at(previous, flow, 400);
      enqueue_at(previous + spacing, flow, 200);
      expect_request(released, flow, name);
      request_run(previous + spacing + VISIBLE_AFTER, 3);
      end_case();
      check_flow(flow);
      if (model.flows[flow].finish != base + (old ? 300 : 700)) begin
        fail($sformatf("%s: the last rank of flow %0d is V + %0d", name, flow, model.flows[flow].finish - base));
      end
    endtask

    // A request at a - lead releases a high entry, so that V jumps past the stored F of a duplicate
    // enqueued at a, or past the V that an old record takes. The jump counts from a - 4 (base + 5200)
    // and not at a - 3 (base + 300). Another flow's entry at base + 1000, enqueued at a - 8 so that it
    // sees neither, leaves second or third.
    task automatic case_vtime_lead(int flow, int other, int high, int lead, bit old);
      longint base = model.vtime;
      longint first;
      longint accepted;
      longint jump;
      string name = $sformatf("V at a - %0d for %s", lead, old ? "an old record" : "a duplicate");
      next_drive();
      if (old) begin
        enqueue_one(flow, 100, first);
        enqueue_at(first + 4, high, 5000);
        request_at(first + 17);
        expect_request(first + 17, flow, name);
        accepted = first + 29;
        jump = accepted - longint'(lead);
        request_at(jump);
        enqueue_at(accepted - 8, other, 900);
      end else begin
        enqueue_one(high, 5000, first);
        accepted = first + 24;
        jump = accepted - longint'(lead);
        request_at(jump);
        enqueue_at(accepted - 12, flow, 100);
        enqueue_at(accepted - 8, other, 1000);
      end
      enqueue_at(accepted, flow, 200);
      expect_request(jump, high, name);
      if (model.flows[flow].finish != base + ((lead >= STATE_VIEW_LAG) ? 5200 : 300)) begin
        fail($sformatf("%s: the model ranks flow %0d at V + %0d", name, flow, model.flows[flow].finish - base));
      end
      request_run(accepted + VISIBLE_AFTER, old ? 2 : 3);
      end_case();
      check_flow(flow);
    endtask

    // The last entry of a sublist leaves in the edge of an insert into the next sublist, so the
    // emptied descriptor takes its tags a cycle late. A request whose search starts in that cycle
    // must pass over it to the next sublist. Shaped entries of one rank fill the sublists below,
    // sixteen to each, so that the emptied descriptor stands at the given position.
    task automatic case_deferred_empty(int bank, int position, int shaped_flow, int chain_flow, int late_flow,
                                       int high_flow, int lead, int gap);
      longint first;
      longint released;
      string name = $sformatf("deferred empty sublist at %0d, insert at r - %0d, request at r + %0d", position,
                              lead, gap);
      hold_others(bank, 16 * position + 19, high_flow);
      deq_mode = DEQ_LOW;
      for (int i = 0; i < 16 * position; i++) begin
        offer(shaped_flow, (i == 0) ? 16383 : 1);
      end
      for (int i = 0; i < 17; i++) begin
        offer(chain_flow, 1);
      end
      take_offers();
      expect_bank(chain_flow, bank, name);
      wait_cycles(VISIBLE_AFTER);

      // fifteen leave, so the sublist holds one entry
      script_ready.delete();
      first = cycle + 2;
      request_run(first, 15);
      released = first + 16 * REQUEST_SPACING;
      request_at(released);
      request_at(released + longint'(gap));
      enqueue_at(released - longint'(lead), late_flow, 30);
      expect_bank(late_flow, bank, name);
      expect_request(released, chain_flow, name);
      expect_request(released + longint'(gap), chain_flow, name);
      if (position > 0 && model.flows[shaped_flow].elig <= model.now() + 100) begin
        fail($sformatf("%s: the shaped entries are due too soon", name));
      end
      end_case();
    endtask

    // A held entry in the second sublist leaves in the edge in which an insert splits the full
    // first sublist, which moves the second one up a place. The held entry's mask bit must be
    // cleared in its new place. The first sublist's entries and the rest of the second are shaped.
    task automatic case_split_extract(int bank, int shaped_flow, int rest_flow, int held_flow, int high_flow,
                                      int lead);
      longint first;
      string name = $sformatf("extract in a split, insert at r - %0d", lead);
      hold_others(bank, 27, high_flow);
      deq_mode = DEQ_LOW;
      offer(shaped_flow, 16383);
      for (int i = 0; i < 15; i++) begin
        offer(shaped_flow, 1);
      end
      offer(rest_flow, 600);
      for (int i = 0; i < 7; i++) begin
        offer(rest_flow, 1);
      end
      offer(held_flow, 20);
      take_offers();
      expect_bank(held_flow, bank, name);
      expect_bank(shaped_flow, bank, name);
      wait_cycles(VISIBLE_AFTER);

      script_ready.delete();
      first = cycle + 12;
      request_run(first, 3);
      enqueue_at(first - longint'(lead), shaped_flow, 1);
      expect_bank(shaped_flow, bank, name);
      expect_request(first, held_flow, name);
      if (model.flows[shaped_flow].elig <= model.now() + 100 || model.flows[rest_flow].elig <= model.now() + 100) begin
        fail($sformatf("%s: the shaped entries are due too soon", name));
      end
      end_case();
    endtask

    task automatic run_ordering_cases();
      int step_flow = 610;
      int middle_flow = 612;
      int upper_flow = 614;
      int big_flow = 616;
      int high_flow = 618;
      int shaped_flow = 620;
      int chain_flow = 622;
      int between_flow = 624;
      int window_big = 626;
      int tie_flows[$] = '{630, 632, 634, 636};
      int released_flow = 640;
      int other_flow = 642;
      int high_group_flow = 1759;
      int sweep_flow = 644;
      int sweep_high = 646;
      int near_leads[$] = '{0, 1, 3, 4, 5};
      int split_shaped = 650;
      int split_rest = 652;
      int split_held = 654;
      set_weight(step_flow, 64);
      set_weight(middle_flow, 64);
      set_weight(upper_flow, 64);
      set_weight(big_flow, 255);
      set_weight(high_flow, 64);
      set_rate(shaped_flow, 256);
      set_weight(chain_flow, 64);
      set_weight(between_flow, 64);
      set_weight(window_big, 255);
      foreach (tie_flows[i]) begin
        set_weight(tie_flows[i], 255);
      end
      set_weight(released_flow, 64);
      set_weight(other_flow, 64);
      set_weight(high_group_flow, 64);
      set_weight(sweep_flow, 64);
      set_weight(sweep_high, 64);
      configure_flow(split_shaped, 0, 20);
      configure_flow(split_rest, 1, 256);
      set_weight(split_held, 64);
      drain();
      quiesce();
      case_extract_bypass();
      case_track_held(step_flow, high_flow);
      case_record_min_rank(middle_flow, upper_flow, big_flow, high_flow);
      case_late_insert_search(high_flow);
      case_link_collision(high_flow, 1'b0);
      case_link_collision(high_flow, 1'b1);
      case_rank_below(shaped_flow, chain_flow, between_flow, window_big);
      case_equal_ties();
      case_clamped_ties(tie_flows);
      case_release_before(released_flow, other_flow, 5);
      case_release_before(released_flow, other_flow, 4);
      case_release_between(released_flow, other_flow, 4, 8);
      case_release_between(released_flow, other_flow, 5, 8);

      // a release between two enqueues four cycles apart
      foreach (near_leads[i]) begin
        case_release_between(released_flow, other_flow, near_leads[i], 4);
      end

      // V seen by the rank, swept around a - 4
      for (int lead = 2; lead <= 8; lead++) begin
        case_vtime_lead(sweep_flow, other_flow, sweep_high, lead, 1'b0);
        case_vtime_lead(sweep_flow, other_flow, sweep_high, lead, 1'b1);
      end

      // An insert accepted at r - 4 commits in the edge in which the outcome of the request at r
      // reaches the bank, and a request at r + 9 starts its search one edge later.
      case_deferred_empty(2, 7, split_shaped, chain_flow, between_flow, high_flow, 4, 9);
      case_split_extract(3, split_shaped, split_rest, split_held, high_flow, 4);

      // old record in a high group of the release map
      // The release is 12 cycles ahead of the enqueue, past the bypass of the latest pick, so that
      // only the flow's bit in the map can make the record old.
      case_release_before(high_group_flow, other_flow, 12);
      deq_mode = DEQ_LOW;
    endtask

    // splits of a bank whose inserts all rise in rank and whose last sublist never loses an entry
    // Every insert past a full last sublist opens a new one and leaves the sixteen where they are.
    function automatic longint tail_splits(longint inserts);
      return (inserts <= 16) ? 0 : (inserts - 1) / 16;
    endfunction

    // the latest entry of a bank ranks at or above every other one that it holds
    function automatic bit newest_ranks_highest(int bank);
      foreach (model.live[bank][i]) begin
        if (model.live[bank][i].rank > model.live[bank][$].rank) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // rising ranks at the full rate of both ports, with a backlog that keeps every tail sublist
    // out of reach of the requests
    task automatic rising_splits(int flow);
      longint splits_before;
      longint merges_before;
      longint splits;
      longint merges;
      longint inserts[BANKS];
      longint expected = 0;
      set_weight(flow, 1);
      drain();
      quiesce();
      read_counter(ADDR_SPLIT_COUNT, splits_before);
      read_counter(ADDR_MERGE_COUNT, merges_before);
      for (int b = 0; b < BANKS; b++) begin
        inserts[b] = model.bank_inserts[b];
      end
      offer_percent = 100;
      deq_mode = DEQ_LOW;
      for (int i = 0; i < 160; i++) begin
        offer(flow, 64);
      end
      take_offers();

      // The flow is released while it is fed, so its records are old and their ranks start from V.
      // The longest segment adds 255 units, more than the backlog spans, so every new rank is still
      // the highest. Requests start two slots ahead of the feed, because a duplicate would add its
      // segment to the last rank and the next old record would land below it.
      deq_mode = DEQ_HIGH;
      wait_cycles(2 * REQUEST_SPACING);
      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            @(posedge clk);
            if (model.enq_fire && !newest_ranks_highest(model.flows[flow].bank)) begin
              fail($sformatf("rising ranks: an entry of flow %0d ranks below the tail of bank %0d", flow,
                             model.flows[flow].bank));
            end
            while (offers.size() < 8) begin
              offer(flow, 16383);
            end
          end
        end
        begin
          wait_cycles(1600);
          feeding = 1'b0;
        end
      join
      offers.delete();
      drain();
      quiesce();
      for (int b = 0; b < BANKS; b++) begin
        expected += tail_splits(model.bank_inserts[b] - inserts[b]);
      end
      read_counter(ADDR_SPLIT_COUNT, splits);
      read_counter(ADDR_MERGE_COUNT, merges);
      $display("note: %s: rising ranks gave %0d splits and %0d merges, %0d splits expected", test_name,
               splits - splits_before, merges - merges_before, expected);
      if (splits - splits_before != expected) begin
        fail($sformatf("SPLIT_COUNT rose by %0d under rising ranks, the sublist rule gives %0d",
                       splits - splits_before, expected));
      end
      if (merges != merges_before) begin
        fail($sformatf("MERGE_COUNT rose by %0d with no bank near its sublist limit", merges - merges_before));
      end
    endtask

    // offers for one bank while it is the least held, with fillers in the others
    task automatic steer(int bank);
      int waited = 0;
      steer_bank = bank;
      steering = 1'b1;
      offers_paused = 1'b0;
      while (steer_offers.size() > 0 || enq_valid) begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("%0d entries for bank %0d were never placed", steer_offers.size(), bank));
        end
      end
      steering = 1'b0;
    endtask

    // release the entries of one flow that requests can reach now, one request each
    task automatic release_flow(int flow, input string name);
      int count = 0;
      longint first;
      foreach (model.live[b]) begin
        foreach (model.live[b][i]) begin
          if (model.live[b][i].flow == flow) begin
            count++;
          end
        end
      end
      wait_cycles(VISIBLE_AFTER);
      script_ready.delete();
      deq_mode = DEQ_SCRIPT;
      first = cycle + 2;
      request_run(first, count);
      for (int i = 0; i < count; i++) begin
        expect_request(first + REQUEST_SPACING * i, flow, name);
      end
      quiesce();
      script_ready.delete();
    endtask

    // a steered entry at a given rank, for a flow of weight 64 and no release before it is taken
    function automatic void steer_rank(int flow, longint rank);
      longint start = steer_finish.exists(flow) ? steer_finish[flow] : model.rank_start(flow, model.cycle);
      if (rank - start < 1 || rank - start > 16383) begin
        fail($sformatf("no length of flow %0d takes it from rank %0d to %0d", flow, start, rank));
      end
      steer_offers.push_back('{flow: flow, length: int'(rank - start)});
      steer_finish[flow] = rank;
    endfunction

    // One bank takes 16 low entries, eight sublists that keep one chain d entry each once chain c
    // has left, and 22 full sublists of chains a and b. The eight one-entry sublists merge into one,
    // and the low entries leave once the other banks hold more. Inserts four cycles apart then
    // split every full sublist, each joining its lower half, while requests run. Each new entry
    // ranks lowest of the eligible ones, so the model expects it from the first request that can see it.
    task automatic crowded_bank(int crowded);
      int full_count = 22;
      int single_count = 8;
      int filler = 710;
      int low = 712;
      int chain_a = 714;
      int chain_b = 716;
      int chain_c = 718;
      int chain_d = 720;
      int probe = 722;
      longint first;
      longint full_first;
      longint splits_before;
      longint merges_before;
      longint splits;
      longint merges;
      longint merges_built;
      longint stalls_before;
      longint stalls;
      longint busy_before;
      longint inserts[BANKS];
      longint expected = 0;
      int waited = 0;
      set_rate(filler, 255);
      configure_flow(low, 64, 80);
      configure_flow(chain_a, 64, 255);
      configure_flow(chain_b, 64, 255);
      set_weight(chain_c, 64);
      configure_flow(chain_d, 64, 255);
      set_weight(probe, 128);
      drain();
      quiesce();
      read_counter(ADDR_SPLIT_COUNT, splits_before);
      read_counter(ADDR_MERGE_COUNT, merges_before);
      for (int b = 0; b < BANKS; b++) begin
        inserts[b] = model.bank_inserts[b];
      end
      filler_offers.delete();
      filler_offers.push_back('{flow: filler, length: 16383});
      for (int i = 0; i < 1400; i++) begin
        filler_offers.push_back('{flow: filler, length: 1});
      end

      // low entries, then chain d with chain c above each entry
      first = model.vtime + 16000;
      full_first = first + 16 + 16 * single_count;
      steer_finish.delete();
      for (int i = 0; i < 16; i++) begin
        steer_rank(low, first + i);
      end
      for (int k = 0; k < single_count; k++) begin
        steer_rank(chain_d, first + 16 + 16 * k);
        for (int j = 1; j < 16; j++) begin
          steer_rank(chain_c, first + 16 + 16 * k + j);
        end
      end

      // full sublists, chains a and b in equal pairs
      // Chain c leaves once the first full sublist closes the last chain d sublist, because an
      // entry above a sublist that is not full would join it.
      for (int k = 0; k < full_count; k++) begin
        if (k == 1) begin
          steer(crowded);
          quiesce();
          if (model.flows[low].elig < model.now() + 400) begin
            fail("crowded bank: the low entries become eligible before chain c leaves");
          end
          release_flow(chain_c, "one-entry sublists");
          steer_finish.delete();
        end
        for (int i = 0; i < 8; i++) begin
          steer_rank(chain_a, full_first + 16 * k + 2 * i);
          steer_rank(chain_b, full_first + 16 * k + 2 * i);
        end
      end
      steer(crowded);
      steer_finish.delete();
      quiesce();
      for (int b = 0; b < BANKS; b++) begin
        expected += tail_splits(model.bank_inserts[b] - inserts[b]);
      end
      read_counter(ADDR_SPLIT_COUNT, splits);
      if (splits - splits_before != expected) begin
        fail($sformatf("crowded bank: the build took %0d splits, it needs %0d", splits - splits_before, expected));
      end

      // the low entries leave
      while (model.now() < model.flows[low].elig + 2) begin
        @(posedge clk);
      end
      release_flow(low, "low entries");
      read_counter(ADDR_MERGE_COUNT, merges_built);
      $display("note: %s: bank %0d is crowded, the banks hold %0d, %0d, %0d and %0d entries", test_name, crowded,
               model.live[0].size(), model.live[1].size(), model.live[2].size(), model.live[3].size());
      if (model.live[crowded].size() != 16 * full_count + single_count) begin
        fail($sformatf("crowded bank: bank %0d holds %0d entries, the layout needs %0d", crowded,
                       model.live[crowded].size(), 16 * full_count + single_count));
      end
      for (int b = 0; b < BANKS; b++) begin
        if (b != crowded && model.live[b].size() < model.live[crowded].size() + 8) begin
          fail($sformatf("crowded bank: bank %0d holds %0d entries against %0d", b, model.live[b].size(),
                         model.live[crowded].size()));
        end
      end
      if (model.flows[chain_a].elig < model.now() + 400 || model.flows[chain_b].elig < model.now() + 400 ||
          model.flows[chain_d].elig < model.now() + 400 || model.flows[filler].elig < model.now() + 400) begin
        fail("crowded bank: the full sublists become eligible before the splits");
      end

      // splits with requests running
      // With the one-entry sublists merged, the bank holds 360 entries in 23 sublists and reaches 45,
      // so more than two sublists beyond the inserts held stay free with no merge during the run.
      // Had the one-entry sublists stayed apart, the bank would turn busy.
      read_counter(ADDR_STALL_COUNT, stalls_before);
      read_counter(ADDR_SPLIT_COUNT, splits_before);
      busy_before = model.busy_cycles;
      // Each probe entry is released while later ones are offered, so its record is often old, and
      // its length is fitted to the start it will see.
      deq_mode = DEQ_HIGH;
      placed_flow = probe;
      for (int k = 0; k < full_count; k++) begin
        placed_ranks.push_back(full_first + 16 * k + 5);
      end
      offers_paused = 1'b0;
      while (placed_ranks.size() > 0 || enq_valid || waited < VISIBLE_AFTER + QUEUE_WRITE_AFTER + 8) begin
        @(posedge clk);
        if (placed_ranks.size() == 0 && !enq_valid) begin
          waited++;
        end
        if (model.busy_cycles != busy_before) begin
          fail($sformatf("crowded bank: bank %0d turned busy at %0d entries with %0d splits to go", crowded,
                         model.live[crowded].size(), placed_ranks.size() + int'(enq_valid)));
        end
      end
      if (model.flows[probe].bank != crowded) begin
        fail("crowded bank: the splitting entries left the crowded bank");
      end
      deq_mode = DEQ_LOW;
      quiesce();
      read_counter(ADDR_STALL_COUNT, stalls);
      read_counter(ADDR_SPLIT_COUNT, splits);
      $display("note: %s: %0d splits into bank %0d after %0d merges, STALL_COUNT rose by %0d", test_name,
               splits - splits_before, crowded, merges_built - merges_before, stalls - stalls_before);
      if (stalls != stalls_before || model.busy_cycles != busy_before) begin
        fail($sformatf("crowded bank: STALL_COUNT rose by %0d over the splits", stalls - stalls_before));
      end
      if (splits - splits_before != full_count) begin
        fail($sformatf("crowded bank: SPLIT_COUNT rose by %0d over %0d inserts into full sublists",
                       splits - splits_before, full_count));
      end
      if (merges_built - merges_before != single_count - 1) begin
        fail($sformatf("crowded bank: %0d merges before the splits, the one-entry sublists need %0d",
                       merges_built - merges_before, single_count - 1));
      end

      // everything leaves once eligible
      while (model.now() < model.flows[filler].elig + 2 || model.now() < model.flows[chain_a].elig + 2 ||
             model.now() < model.flows[chain_b].elig + 2 || model.now() < model.flows[chain_d].elig + 2) begin
        @(posedge clk);
      end
      filler_offers.delete();
      drain();
      quiesce();
      read_counter(ADDR_MERGE_COUNT, merges);
      $display("note: %s: %0d merges after the splits", test_name, merges - merges_built);
      if (merges == merges_built) begin
        fail("crowded bank: no merge after the splits");
      end
    endtask

    // Bank 0 takes 22 full sublists of rising ranks, then inserts offered back to back with deq_ready
    // low, one inside each full sublist where it joins the lower half, and eight more above them.
    // The splits leave 44 sublists of 9 and 8 entries in turn, 374 entries with no pair to merge,
    // and the bank is busy while two of the later inserts are held (specification, Free sublists
    // and busy). Two sublists of early entries below the chain let the other banks reach 383.
    task automatic unavoidable_busy();
      int full_count = (limoges_pkg::SUBLISTS - 4) / 2;
      int later = 8;
      int filler = 740;
      int early = 742;
      int chain = 744;
      int probe = 746;
      longint first;
      longint splits_before;
      longint merges_before;
      longint stalls_before;
      longint splits;
      longint merges;
      longint stalls;
      longint held_before;
      longint busy_before;
      longint accepted[$];
      int waited = 0;
      set_rate(filler, 160);
      configure_flow(chain, 64, 160);
      set_weight(early, 64);
      set_weight(probe, 64);
      drain();
      quiesce();

      // fill, with fillers for three other banks of 383
      first = model.vtime + 16000;
      steer_finish.delete();
      for (int i = 0; i < 32; i++) begin
        steer_rank(early, first + i);
      end
      for (int i = 0; i < 16 * full_count; i++) begin
        steer_rank(chain, first + 32 + i);
      end
      filler_offers.delete();
      filler_offers.push_back('{flow: filler, length: 16383});
      for (int i = 1; i < (BANKS - 1) * (steer_offers.size() - 1); i++) begin
        filler_offers.push_back('{flow: filler, length: 1});
      end
      steer(0);
      steer_finish.delete();
      quiesce();
      release_flow(early, "early entries");
      $display("note: %s: bank 0 holds %0d entries in full sublists, the others %0d, %0d and %0d", test_name,
               model.live[0].size(), model.live[1].size(), model.live[2].size(), model.live[3].size());
      if (model.live[0].size() != 16 * full_count || model.live[1].size() < 17 * full_count + later) begin
        fail($sformatf("unavoidable busy: banks 0 and 1 hold %0d and %0d entries", model.live[0].size(),
                       model.live[1].size()));
      end
      if (model.flows[chain].elig < model.now() + 1000 || model.flows[filler].elig < model.now() + 1000) begin
        fail("unavoidable busy: the held entries become eligible before the splits");
      end

      // splits, then later inserts above every entry
      read_counter(ADDR_SPLIT_COUNT, splits_before);
      read_counter(ADDR_MERGE_COUNT, merges_before);
      read_counter(ADDR_STALL_COUNT, stalls_before);
      held_before = model.busy_held_cycles;
      busy_before = model.busy_cycles;
      offer(probe, 4);
      for (int k = 1; k < full_count; k++) begin
        offer(probe, 16);
      end
      offer(probe, 13);
      for (int i = 1; i < later; i++) begin
        offer(probe, 1);
      end
      offers_paused = 1'b0;
      while (offers.size() > 0 || enq_valid) begin
        @(posedge clk);
        if (model.enq_fire) begin
          accepted.push_back(model.cycle);
        end
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("unavoidable busy: %0d of %0d inserts were accepted", accepted.size(), full_count + later));
        end
      end
      quiesce();
      read_counter(ADDR_SPLIT_COUNT, splits);
      read_counter(ADDR_MERGE_COUNT, merges);
      read_counter(ADDR_STALL_COUNT, stalls);
      $display("note: %s: bank 0 holds %0d entries after %0d splits and %0d merges, STALL_COUNT rose by %0d, %s",
               test_name, model.live[0].size(), splits - splits_before, merges - merges_before, stalls - stalls_before,
               $sformatf("enq_ready held low by the busy bank in %0d cycles, %0d of them with an enqueue offered",
                         model.busy_cycles - busy_before, model.busy_held_cycles - held_before));
      if (splits - splits_before != full_count || merges != merges_before) begin
        fail($sformatf("unavoidable busy: %0d splits and %0d merges, the inserts give %0d splits and no merge",
                       splits - splits_before, merges - merges_before, full_count));
      end
      expect_read(ADDR_BANK_OCCUPANCY, 32'(17 * full_count + later), 32'h0000_07FF, "BANK_OCCUPANCY0");
      expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_003F, "STATUS after the inserts");

      // busy only once 44 sublists are used and two inserts are held
      // The 24th insert reaches the input register seven or eight cycles after its acceptance, and
      // enq_ready falls three edges after the cycle that the bank judges busy, so the 25th and 26th
      // enqueues keep their spacing.
      for (int i = 1; i < full_count + 4 && i < accepted.size(); i++) begin
        if (accepted[i] != accepted[i - 1] + longint'(ENQUEUE_SPACING)) begin
          fail($sformatf("unavoidable busy: enqueue %0d was accepted %0d cycles after the one before", i + 1,
                         accepted[i] - accepted[i - 1]));
        end
      end
      if (model.busy_held_cycles == held_before) begin
        fail("unavoidable busy: no enqueue waited for the busy bank");
      end

      // held enqueues taken once the older insert in flight completes
      // It completes at most 14 cycles after its acceptance, and busy then falls at the bank, the
      // top's copy follows and enq_ready rises, so the held enqueue is accepted four edges later.
      for (int i = 2; i < accepted.size(); i++) begin
        if (accepted[i] - accepted[i - 2] > 18) begin
          fail($sformatf("unavoidable busy: enqueue %0d was accepted %0d cycles after the one two before", i + 1,
                         accepted[i] - accepted[i - 2]));
        end
      end

      // STALL_COUNT against the busy cycles seen at the port
      // A busy cycle holds enq_ready low in the next one, which the model sees unless the spacing
      // after an accepted enqueue holds it anyway, for at most three cycles after each later insert.
      if (stalls - stalls_before < model.busy_cycles - busy_before ||
          stalls - stalls_before > model.busy_cycles - busy_before + 3 * later) begin
        fail($sformatf("unavoidable busy: STALL_COUNT rose by %0d with enq_ready held low by busy in %0d cycles",
                       stalls - stalls_before, model.busy_cycles - busy_before));
      end

      // everything leaves once eligible
      while (model.now() < model.flows[filler].elig + 2 || model.now() < model.flows[chain].elig + 2) begin
        @(posedge clk);
      end
      drain();
      quiesce();
    endtask

    // about three quarters of the capacity at one rank from a shaped flow whose times grow along the
    // arrival order, then two chains on the same higher ranks that fill their sublists to 16. A high
    // entry placed first in each bank keeps every later insert off the tail, so that the full
    // sublists split into halves instead of tail splits. Every shaped sublist then holds eight
    // entries after its split, so no bank gets past its free-sublist reserve without merges, and
    // once requests start the first eligible sublist of each bank moves from deep in the bank to
    // its front while the full sublists leave in the gaps.
    task automatic equal_fill();
      int shaped = 730;
      int lower = 732;
      int upper = 734;
      int high = 736;
      int shaped_count = model.capacity * 35 / 48;
      int chain_count = (model.capacity - shaped_count - BANKS) / 2;
      longint merges_before;
      longint merges;
      set_rate(shaped, 128);
      set_weight(lower, 64);
      set_weight(upper, 64);
      set_weight(high, 64);
      read_counter(ADDR_MERGE_COUNT, merges_before);
      deq_mode = DEQ_LOW;
      offer_percent = 100;
      for (int b = 0; b < BANKS; b++) begin
        offer(high, 16383);
      end
      for (int i = 0; i < shaped_count; i++) begin
        offer(shaped, (i == 0) ? 16383 : 12);
      end
      for (int i = 0; i < chain_count; i++) begin
        offer(lower, 1);
      end
      for (int i = 0; i < chain_count; i++) begin
        offer(upper, 1);
      end
      take_offers();
      quiesce();
      expect_read(ADDR_STATUS, 32'h0000_0021, 32'h0000_0021, "STATUS with the scheduler full");
      for (int b = 0; b < BANKS; b++) begin
        expect_read(ADDR_BANK_OCCUPANCY + 12'(4 * b), 32'(model.live[b].size()), 32'h0000_07FF,
                    $sformatf("BANK_OCCUPANCY%0d", b));
      end
      read_counter(ADDR_MERGE_COUNT, merges);
      $display("note: %s: the fill to capacity took %0d merges", test_name, merges - merges_before);
      if (merges - merges_before < longint'(BANKS)) begin
        fail($sformatf("MERGE_COUNT rose by %0d while every bank passed its sublist reserve", merges - merges_before));
      end
      foreach (model.live[b]) begin
        foreach (model.live[b][i]) begin
          if (model.live[b][i].flow == shaped && model.live[b][i].elig <= model.now()) begin
            fail("fill to capacity: shaped entries became eligible during the fill");
          end
        end
      end

      // requests start with the first shaped entry, so that the ready entries leave only in the
      // gaps that the shaped ones leave, all through the sweep
      while (model.now() + 16 < model.flows[shaped].elig - 6 * (longint'(shaped_count) - 1)) begin
        @(posedge clk);
      end
      drain();
      quiesce();
    endtask

    task automatic run_crowd();
      start_run(1'b0);
      model.allow_busy = 1'b1;
      rising_splits(700);
      crowded_bank(0);
      crowded_bank(1);
      unavoidable_busy();
      equal_fill();
      check_counters(1'b0);
      check_stalls();
    endtask

    // Bank 0 takes a full sublist of low entries, then pairs of a full sublist of chains a and b and a
    // sublist of one chain d entry under 15 chain c entries. Chain c leaves four pairs at a time, which
    // keeps the bank under its limit, and the bank ends with 16 full sublists, each followed by one of
    // a single entry. The low entries leave last, which brings V back below the full sublists. Inserts
    // four cycles apart then split the first split_count full sublists, each joining the lower half,
    // while requests release each new entry. Each split leaves an upper half of 8 that could merge with
    // the single entry above it. The bank judges busy a few cycles after an insert is taken, so later
    // inserts of one unit keep the source offering after the splits.
    task automatic run_split_pairs();
      int pairs = 16;
      int group = 4;
      int split_count = pairs;
      int later = 8;
      int settle = 2000;
      int filler = 760;
      int low = 762;
      int chain_a = 764;
      int chain_b = 766;
      int chain_d = 768;
      int chain_c[4] = '{770, 772, 774, 776};
      int probe = 778;
      longint first;
      longint full_first;
      longint splits_before;
      longint merges_before;
      longint stalls_before;
      longint splits;
      longint merges;
      longint stalls;
      longint inserts[BANKS];
      longint expected = 0;
      longint busy_before;
      longint held_before;
      int accepted = 0;
      longint last_accepted = -1;
      longint busy_first = -1;
      int busy_entries = 0;
      int busy_inserts = 0;
      longint busy_splits = 0;
      longint busy_merges = 0;
      longint busy_read = -1;
      bit split_held = 1'b0;
      int dropped = 0;
      longint run_merges = 0;
      longint run_read = -1;
      bit running;
      int waited = 0;
      void'($value$plusargs("split_count=%d", split_count));
      void'($value$plusargs("later=%d", later));
      if (split_count < 1 || split_count > pairs || later < 0 || later > 8) begin
        fail($sformatf("split_count %0d and later %0d, the layout takes 1 to %0d and 0 to 8", split_count, later,
                       pairs));
      end
      start_run(1'b0);
      model.allow_busy = 1'b1;
      set_rate(filler, 255);
      configure_flow(low, 64, 160);
      configure_flow(chain_a, 64, 255);
      configure_flow(chain_b, 64, 255);
      configure_flow(chain_d, 64, 255);
      foreach (chain_c[g]) begin
        set_weight(chain_c[g], 64);
      end
      set_weight(probe, 128);
      read_counter(ADDR_SPLIT_COUNT, splits_before);
      read_counter(ADDR_MERGE_COUNT, merges_before);
      for (int b = 0; b < BANKS; b++) begin
        inserts[b] = model.bank_inserts[b];
      end
      filler_offers.delete();
      filler_offers.push_back('{flow: filler, length: 16383});
      for (int i = 0; i < 1200; i++) begin
        filler_offers.push_back('{flow: filler, length: 1});
      end

      // low entries, then full sublists and the sublists that chain c leaves
      // A group of chain c leaves once the next full sublist has closed its last sublist, because an
      // entry above a sublist that is not full would join it.
      first = model.vtime + 16000;
      full_first = first + 16;
      steer_finish.delete();
      for (int i = 0; i < 16; i++) begin
        steer_rank(low, first + i);
      end
      for (int k = 0; k <= pairs; k++) begin
        if (k < pairs) begin
          for (int i = 0; i < 8; i++) begin
            steer_rank(chain_a, full_first + 32 * k + 2 * i);
            steer_rank(chain_b, full_first + 32 * k + 2 * i);
          end
        end
        if (k > 0 && k % group == 0) begin
          steer(0);
          quiesce();
          if (model.flows[low].elig < model.now() + 400) begin
            fail("split pairs: the low entries become eligible before chain c leaves");
          end
          release_flow(chain_c[k / group - 1], "one-entry sublists");
          steer_finish.delete();
        end
        if (k < pairs) begin
          steer_rank(chain_d, full_first + 32 * k + 16);
          for (int j = 1; j < 16; j++) begin
            steer_rank(chain_c[k / group], full_first + 32 * k + 16 + j);
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        expected += tail_splits(model.bank_inserts[b] - inserts[b]);
      end
      read_counter(ADDR_SPLIT_COUNT, splits);
      if (splits - splits_before != expected) begin
        fail($sformatf("split pairs: the build took %0d splits, it needs %0d", splits - splits_before, expected));
      end

      // the low entries leave
      while (model.now() < model.flows[low].elig + 2) begin
        @(posedge clk);
      end
      release_flow(low, "low entries");
      read_counter(ADDR_MERGE_COUNT, merges);
      $display("note: %s: bank 0 holds %0d entries in %0d sublists, the others %0d, %0d and %0d, %0d merges",
               test_name, model.live[0].size(), 2 * pairs, model.live[1].size(), model.live[2].size(),
               model.live[3].size(), merges - merges_before);
      if (model.live[0].size() != 17 * pairs || merges != merges_before) begin
        fail($sformatf("split pairs: bank 0 holds %0d entries after %0d merges, the layout needs %0d and none",
                       model.live[0].size(), merges - merges_before, 17 * pairs));
      end
      for (int b = 1; b < BANKS; b++) begin
        if (model.live[b].size() < model.live[0].size() + split_count + later) begin
          fail($sformatf("split pairs: bank %0d holds %0d entries against %0d", b, model.live[b].size(),
                         model.live[0].size()));
        end
      end
      if (model.flows[chain_a].elig < model.now() + 1000 || model.flows[chain_b].elig < model.now() + 1000 ||
          model.flows[chain_d].elig < model.now() + 1000 || model.flows[filler].elig < model.now() + 1000) begin
        fail("split pairs: the full sublists become eligible before the splits");
      end

      // splits with requests running
      read_counter(ADDR_STALL_COUNT, stalls_before);
      read_counter(ADDR_SPLIT_COUNT, splits_before);
      read_counter(ADDR_MERGE_COUNT, merges_before);
      busy_before = model.busy_cycles;
      held_before = model.busy_held_cycles;
      deq_mode = DEQ_HIGH;
      placed_flow = probe;
      for (int k = 0; k < split_count; k++) begin
        placed_ranks.push_back(full_first + 32 * k + 5);
      end
      for (int i = 0; i < later; i++) begin
        offer(probe, 1);
      end
      offer_percent = 100;
      running = 1'b1;
      offers_paused = 1'b0;
      fork
        begin
          while (placed_ranks.size() > 0 || offers.size() > 0 || enq_valid ||
                 cycle < last_accepted + VISIBLE_AFTER + QUEUE_WRITE_AFTER + 8) begin
            @(posedge clk);

            // A held entry keeps the length fitted to the start it would have seen, so the splits
            // still to come can no longer be placed and are dropped.
            if (model.busy_held_cycles != held_before && !split_held && accepted < split_count) begin
              split_held = 1'b1;
              dropped = placed_ranks.size();
              placed_ranks.delete();
            end
            if (model.enq_fire) begin
              accepted++;
              last_accepted = model.cycle;
              if (model.flows[probe].bank != 0) begin
                fail($sformatf("split pairs: insert %0d went to bank %0d", accepted, model.flows[probe].bank));
              end
            end
            if (model.busy_run == 1 && busy_first < 0) begin
              busy_first = model.cycle;
              busy_entries = model.live[0].size();
              busy_inserts = accepted;
            end
            waited++;
            if (waited > WAIT_TIMEOUT) begin
              fail($sformatf("split pairs: %0d of %0d inserts were accepted", accepted, split_count + later));
            end
          end
          running = 1'b0;
        end

        // counters from the first busy cycle, and once the last insert is taken
        begin
          while (running && busy_first < 0) begin
            @(posedge clk);
          end
          if (busy_first >= 0) begin
            read_counter(ADDR_MERGE_COUNT, busy_merges);
            read_counter(ADDR_SPLIT_COUNT, busy_splits);
            busy_read = cycle;
          end
        end
        begin
          while (running && (placed_ranks.size() > 0 || offers.size() > 0 || enq_valid)) begin
            @(posedge clk);
          end
          read_counter(ADDR_MERGE_COUNT, run_merges);
          run_read = cycle;
        end
      join
      deq_mode = DEQ_LOW;
      quiesce();
      read_counter(ADDR_STALL_COUNT, stalls);
      read_counter(ADDR_SPLIT_COUNT, splits);
      $display("note: %s: %0d splitting and %0d later inserts into bank 0 with %0d of %0d entries held, %s", test_name,
               split_count, later, model.held_entries(), model.capacity,
               $sformatf("busy in %0d cycles, %0d of them with an enqueue offered, STALL_COUNT +%0d",
                         model.busy_cycles - busy_before, model.busy_held_cycles - held_before,
                         stalls - stalls_before));
      if (busy_first >= 0) begin
        $display("note: %s: busy first at cycle %0d after %0d inserts, with %0d entries in bank 0, %s", test_name,
                 busy_first, busy_inserts, busy_entries,
                 $sformatf("MERGE_COUNT +%0d and SPLIT_COUNT +%0d read by cycle %0d, or %0d sublists used",
                           busy_merges - merges_before, busy_splits - splits_before, busy_read,
                           2 * pairs + (busy_splits - splits_before) - (busy_merges - merges_before)));
      end
      $display("note: %s: %0d merges by cycle %0d, %0d cycles after the last insert was taken", test_name,
               run_merges - merges_before, run_read, run_read - last_accepted);

      // merges with nothing released
      wait_cycles(settle);
      read_counter(ADDR_MERGE_COUNT, merges);
      $display("note: %s: %0d merges in the %0d cycles after the run", test_name, merges - run_merges, settle);
      if (split_held) begin
        $display("note: %s: busy held a splitting insert, and the %0d after it were dropped", test_name, dropped);
      end else if (splits - splits_before != split_count) begin
        fail($sformatf("split pairs: SPLIT_COUNT rose by %0d over %0d inserts into full sublists",
                       splits - splits_before, split_count));
      end
      if (model.busy_held_cycles != held_before) begin
        fail($sformatf("split pairs: a busy bank held an offered enqueue in %0d cycles with %0d of %0d entries held",
                       model.busy_held_cycles - held_before, model.held_entries(), model.capacity));
      end

      // everything leaves once eligible
      while (model.now() < model.flows[filler].elig + 2 || model.now() < model.flows[chain_a].elig + 2 ||
             model.now() < model.flows[chain_b].elig + 2 || model.now() < model.flows[chain_d].elig + 2) begin
        @(posedge clk);
      end
      filler_offers.delete();
      drain();
      quiesce();
      check_counters(1'b0);
      check_stalls();
    endtask

    // Bank 0 takes rising ranks, sixteen to a sublist, then one entry inside each sublist, which splits it into nine
    // and eight, so that it ends with SUBLISTS - 4 sublists of nine and eight entries in turn and no pair to merge.
    // The other banks take entries of weight 0, whose equal ranks fill their sublists in the same way. Every entry
    // waits about 2^17 cycles, so when a flow that is eligible at once is offered last, only the bank's own
    // maintenance can let it in before those entries leave.
    task automatic run_busy_idle();
      int runs = (limoges_pkg::SUBLISTS - 4) / 2;
      int ranked = 17 * runs;
      int first_length = 16384 - 16 * runs - 9;
      int next_flow = ranked;
      int probe = FLOWS - 1;
      int idle_limit = IDLE_WAIT_LIMIT;
      longint taken;
      longint offered;
      longint accepted;
      longint empty_before;
      longint first_request = -1;
      longint busy_before;
      longint status;
      longint splits;
      longint merges;
      longint stalls;
      longint occupancy;
      longint held = 0;
      void'($value$plusargs("idle_limit=%d", idle_limit));
      start_run(1'b0);
      model.allow_busy = 1'b1;

      // weight 64 for bank 0, weight 0 (as reset leaves it) for the others, all at rate 2,048
      for (int f = 0; f < ranked; f++) begin
        configure_flow(f, 64, 2048);
      end
      for (int f = ranked; f < BANKS * ranked; f++) begin
        set_rate(f, 2048);
      end

      // rising ranks in bank 0, then one more in every other sublist of it
      deq_mode = DEQ_LOW;
      offer_percent = 100;
      for (int i = 0; i < 64 * runs; i++) begin
        if (i % BANKS == 0) begin
          offer(i / BANKS, first_length + i / BANKS);
        end else begin
          offer(next_flow++, 16383);
        end
      end
      for (int j = 0; j < runs; j++) begin
        offer(16 * runs + j, first_length + 4 + 16 * j);
        for (int k = 1; k < BANKS; k++) begin
          offer(next_flow++, 16383);
        end
      end
      take_offers();

      // From here the bank may stay busy, and the probe judges how long.
      model.busy_limit = WAIT_TIMEOUT;
      for (int f = 0; f < ranked; f++) begin
        expect_bank(f, 0, "busy idle");
      end
      quiesce();

      // state with every entry waiting
      read_counter(ADDR_STATUS, status);
      read_counter(ADDR_SPLIT_COUNT, splits);
      read_counter(ADDR_MERGE_COUNT, merges);
      for (int b = 0; b < BANKS; b++) begin
        read_counter(ADDR_BANK_OCCUPANCY + 12'(4 * b), occupancy);
        if (occupancy != longint'(model.live[b].size())) begin
          fail($sformatf("BANK_OCCUPANCY%0d reads %0d, expected %0d", b, occupancy, model.live[b].size()));
        end
        held += occupancy;
      end
      $display("note: %s: %0d entries held, STATUS 0x%02h, SPLIT_COUNT %0d, MERGE_COUNT %0d", test_name, held,
               status, splits, merges);
      if (splits != tail_splits(16 * runs) + runs + (BANKS - 1) * tail_splits(ranked) || merges != 0) begin
        fail($sformatf("the layout took %0d splits and %0d merges, it needs %0d splits and none", splits, merges,
                       tail_splits(16 * runs) + runs + (BANKS - 1) * tail_splits(ranked)));
      end
      if (held != longint'(BANKS * ranked) || model.held_entries() != BANKS * ranked) begin
        fail($sformatf("%0d entries held by the registers and %0d by the model, the sequence needs %0d", held,
                       model.held_entries(), BANKS * ranked));
      end
      if ((status & 'h21) != 'h01) begin
        fail($sformatf("STATUS reads 0x%02h with %0d of %0d entries held", status, held, model.capacity));
      end

      // the probe, eligible at once, with deq_ready high
      deq_mode = DEQ_HIGH;
      taken = model.enq_total;
      empty_before = model.empty_request_total;
      next_drive();
      offers.push_front('{flow: probe, length: 64});
      offers_paused = 1'b0;
      #(drive_ns * 0.5 + 0.01);
      while (!(enq_valid && int'(enq_flow) == probe)) begin
        @(posedge clk);
        #(drive_ns + 0.01);
      end
      offered = cycle;
      while (model.enq_total == taken) begin
        @(posedge clk);
        if (cycle - offered > longint'(idle_limit)) begin
          longint waited = cycle - offered;
          read_counter(ADDR_STATUS, status);
          read_counter(ADDR_STALL_COUNT, stalls);
          fail({$sformatf("flow %0d, eligible at once, has waited %0d cycles with enq_ready low and %0d of %0d ",
                          probe, waited, model.held_entries(), model.capacity),
                $sformatf("entries held (the run allows %0d), STATUS 0x%02h, STALL_COUNT %0d, ", ACCEPT_LIMIT,
                          status, stalls),
                $sformatf("%0d requests released nothing meanwhile", model.empty_request_total - empty_before)});
        end
      end
      accepted = model.last_enqueue_edge;
      $display("note: %s: flow %0d offered at cycle %0d and accepted %0d cycles later", test_name, probe, offered,
               accepted - offered);
      if (accepted - offered > longint'(ACCEPT_LIMIT)) begin
        fail($sformatf("flow %0d was accepted %0d cycles after it was offered, the run allows %0d", probe,
                       accepted - offered, ACCEPT_LIMIT));
      end

      // released by the first request that can see it
      wait_judged(accepted + VISIBLE_AFTER + REQUEST_SPACING);
      foreach (request_log[issued]) begin
        if (first_request < 0 && issued >= accepted + VISIBLE_AFTER) begin
          first_request = issued;
        end
      end
      if (first_request < 0) begin
        fail($sformatf("no request was issued from edge %0d", accepted + VISIBLE_AFTER));
      end
      expect_request(first_request, probe, "busy idle");
      $display("note: %s: flow %0d released by the request issued %0d cycles after its acceptance", test_name, probe,
               first_request - accepted);
      wait_judged(first_request + QUEUE_WRITE_AFTER + 4);
      if (model.release_total != 1 || model.transfer_total != 1) begin
        fail($sformatf("%0d releases and %0d transfers, the sequence needs one of each", model.release_total,
                       model.transfer_total));
      end

      // Each busy cycle holds enq_ready low in the next one, where the model sees it unless the enqueue
      // spacing holds it low anyway, which covers at most three cycles of each stall.
      busy_before = model.busy_cycles;
      read_counter(ADDR_STALL_COUNT, stalls);
      $display("note: %s: STALL_COUNT %0d, enq_ready held low by a busy bank in %0d cycles, %0d stalls", test_name,
               stalls, model.busy_cycles, busy_runs);
      if (stalls + 1 < busy_before || stalls > model.busy_cycles + 3 * busy_runs + 1) begin
        fail($sformatf("STALL_COUNT reads %0d after %0d to %0d busy cycles in %0d stalls", stalls, busy_before,
                       model.busy_cycles, busy_runs));
      end
    endtask

    // Bank 0 takes a stream of new flows with rising ranks, one every four cycles, from empty to its
    // limit while the other banks hold their limit of shaped entries. Each insert past a full last
    // sublist opens a new one, so the bank ends with full sublists and never turns busy.
    task automatic run_rising_stream();
      int ready = 1090;
      int parked = 1092;
      int first_stream = 700;
      int bank_limit = model.capacity / BANKS;
      longint splits_before;
      longint stalls_before;
      longint splits;
      longint stalls;
      longint first_edge = -1;
      longint last_edge = -1;
      longint waited = 0;
      int taken = 0;
      real rate;
      start_run(1'b0);
      model.allow_busy = 1'b1;

      // stream flows, weight 64 so that a rank rises by the length
      for (int k = 0; k < bank_limit; k++) begin
        set_weight(first_stream + k, 64);
      end

      // fill, bank 0 ready at rank V and the others shaped far ahead
      // The parked entries are due about 12,300 cycles after the first of them, past the end of
      // the stream, and all share that time because their later segments add no cycles.
      set_rate(parked, 192);
      deq_mode = DEQ_LOW;
      offer_percent = 100;
      for (int i = 0; i < model.capacity; i++) begin
        if (i % BANKS == 0) begin
          offer(ready, 1);
        end else begin
          offer(parked, (i == 1) ? 16383 : 1);
        end
      end
      take_offers();
      quiesce();
      for (int b = 0; b < BANKS; b++) begin
        foreach (model.live[b][i]) begin
          if ((model.live[b][i].flow == ready) != (b == 0)) begin
            fail($sformatf("rising stream: flow %0d went to bank %0d", model.live[b][i].flow, b));
          end
        end
        if (model.live[b].size() != bank_limit) begin
          fail($sformatf("rising stream: bank %0d holds %0d entries after the fill, the run needs %0d", b,
                         model.live[b].size(), bank_limit));
        end
      end

      // bank 0 emptied, its sublists reclaimed
      deq_mode = DEQ_HIGH;
      while (model.live[0].size() > 0 || model.releases_in_flight() > 0 || model.output_queue.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("rising stream: bank 0 still holds %0d entries", model.live[0].size()));
        end
      end
      quiesce();
      wait_cycles(200);
      for (int b = 1; b < BANKS; b++) begin
        if (model.live[b].size() != bank_limit) begin
          fail($sformatf("rising stream: bank %0d lost entries while bank 0 was emptied", b));
        end
      end
      read_counter(ADDR_SPLIT_COUNT, splits_before);
      read_counter(ADDR_STALL_COUNT, stalls_before);

      // the stream, back to back with deq_ready low
      for (int k = 0; k < bank_limit; k++) begin
        offer(first_stream + k, 16 * (k + 1));
      end
      offers_paused = 1'b0;
      waited = 0;
      while (taken < bank_limit) begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("rising stream: only %0d of %0d enqueues were accepted", taken, bank_limit));
        end
        if (!model.enq_fire) begin
          continue;
        end
        if (model.flows[first_stream + taken].bank != 0 || !newest_ranks_highest(0)) begin
          fail($sformatf("rising stream: enqueue %0d went to bank %0d or ranks below an earlier one", taken,
                         model.flows[first_stream + taken].bank));
        end
        if (first_edge < 0) begin
          first_edge = model.last_enqueue_edge;
        end else if (model.last_enqueue_edge != last_edge + longint'(ENQUEUE_SPACING)) begin
          fail($sformatf("rising stream: enqueue %0d, into %0d entries, was accepted %0d cycles after the previous one",
                         taken, model.live[0].size() - 1, model.last_enqueue_edge - last_edge));
        end
        last_edge = model.last_enqueue_edge;
        taken++;
      end
      quiesce();
      read_counter(ADDR_SPLIT_COUNT, splits);
      read_counter(ADDR_STALL_COUNT, stalls);
      rate = 1000.0 * bank_limit / (real'(last_edge - first_edge + ENQUEUE_SPACING) * period_ns);
      $display("FIGURE rising_stream_enq_rate_mops %0.2f", rate);
      $display("FIGURE rising_stream_split_rise %0d", splits - splits_before);
      $display("note: %s: %0d enqueues from cycle %0d to %0d, STALL_COUNT rose by %0d", test_name, bank_limit,
               first_edge, last_edge, stalls - stalls_before);
      if (stalls != stalls_before) begin
        fail($sformatf("rising stream: STALL_COUNT rose by %0d", stalls - stalls_before));
      end
      if (splits - splits_before != tail_splits(bank_limit)) begin
        fail($sformatf("rising stream: SPLIT_COUNT rose by %0d, the sublist rule gives %0d", splits - splits_before,
                       tail_splits(bank_limit)));
      end
      check_counters(1'b1);

      // everything leaves once the parked entries are due
      while (model.now() < model.flows[parked].elig + 2) begin
        @(posedge clk);
      end
      drain();
      quiesce();
      check_counters(1'b1);
    endtask

    // weight from 0 to 255, and every eighth flow unshaped
    task automatic shape_flow(int flow, int top_rate);
      int weight = rng.range(0, 255);
      if (flow % 8 == 0) begin
        set_weight(flow, weight);
      end else begin
        configure_flow(flow, weight, rng.range(1, top_rate));
      end
    endtask

    // a configured flow with no entry held and none offered
    function automatic int free_flow();
      int flow;
      for (int tries = 0; tries < 64 * shaped_pool.size(); tries++) begin
        flow = shaped_pool[rng.below(shaped_pool.size())];
        if (flow_held[flow] == 0 && !(enq_valid && int'(enq_flow) == flow)) begin
          return flow;
        end
      end
      return flow;
    endfunction

    // Shaped flows with an enqueue offered in every cycle. deq_ready stays low until three quarters of the
    // capacity is held, then keeps the backlog within eight entries of that. The other flows are configured
    // while the traffic runs, because the bus takes about 130 cycles for each.
    task automatic run_shaped_rate();
      int backlog = model.capacity * 3 / 4;
      int bank_limit = model.capacity / BANKS;
      int most[BANKS];
      longint start;
      longint first_transfer = -1;
      longint enqueues = 0;
      longint transfers = 0;
      longint span_enqueues = 0;
      longint span_busy;
      longint stalls;
      real enq_rate;
      real deq_rate;
      start_run(1'b0);
      model.allow_busy = 1'b1;
      shaped_pool.delete();
      for (int f = 0; f < backlog + 96; f++) begin
        shape_flow(f, 320);
        shaped_pool.push_back(f);
      end
      for (int b = 0; b < BANKS; b++) begin
        most[b] = 0;
      end

      deq_mode = DEQ_LOW;
      offer_percent = 100;
      offers_paused = 1'b0;
      feeding = 1'b1;
      fork
        begin
          for (int f = shaped_pool.size(); f < FLOWS && feeding; f++) begin
            shape_flow(f, 320);
            shaped_pool.push_back(f);
          end
          $display("note: %s: %0d flows configured by cycle %0d", test_name, shaped_pool.size(), cycle);
        end
        begin
          while (feeding) begin
            @(posedge clk);
            if (offers.size() == 0) begin
              offer(free_flow(), rng.range(64, 16383));
            end
          end
        end
        begin
          while (model.held_entries() < backlog) begin
            @(posedge clk);
          end
          start = model.cycle + 1;
          $display("FIGURE shaped_start_ns %0d", $time);
          backlog_floor = backlog - 8;
          deq_mode = DEQ_BACKLOG;
          span_busy = model.busy_cycles;
          $display("note: %s: %0d entries held at cycle %0d, %0d flows configured", test_name, backlog, start,
                   shaped_pool.size());

          // The transfers are counted from the first one, 10 cycles after the first request, over the same span.
          while (model.cycle < start + SHAPED_WINDOW - 1 || first_transfer < 0 ||
                 model.cycle < first_transfer + SHAPED_WINDOW - 1) begin
            @(posedge clk);
            if (model.cycle == start + SHAPED_WINDOW - 1) begin
              $display("FIGURE shaped_end_ns %0d", $time);
            end
            if (model.cycle < start + SHAPED_WINDOW && model.enq_fire) begin
              enqueues++;
              span_enqueues++;
            end
            if (model.deq_fire && first_transfer < 0) begin
              first_transfer = model.cycle;
            end
            if (model.deq_fire && model.cycle < first_transfer + SHAPED_WINDOW) begin
              transfers++;
            end
            for (int b = 0; b < BANKS; b++) begin
              if (model.live[b].size() > most[b]) begin
                most[b] = model.live[b].size();
              end
              if (most[b] > bank_limit) begin
                fail($sformatf("bank %0d holds %0d entries, more than %0d", b, most[b], bank_limit));
              end
            end
            if ((model.cycle - start + 1) % SHAPED_SPAN == 0 && model.cycle < start + SHAPED_WINDOW) begin
              $display("note: %s: cycles %0d to %0d, %0.2f M/s, %0d cycles held by a busy bank", test_name,
                       model.cycle + 1 - SHAPED_SPAN, model.cycle, 1000.0 * span_enqueues / (SHAPED_SPAN * period_ns),
                       model.busy_cycles - span_busy);
              span_enqueues = 0;
              span_busy = model.busy_cycles;
            end
          end
          feeding = 1'b0;
        end
      join
      offers.delete();

      enq_rate = 1000.0 * enqueues / (SHAPED_WINDOW * period_ns);
      deq_rate = 1000.0 * transfers / (SHAPED_WINDOW * period_ns);
      read_counter(ADDR_STALL_COUNT, stalls);
      $display("note: %s: %0d enqueues and %0d transfers in windows of %0d cycles, %0.2f and %0.2f M/s", test_name,
               enqueues, transfers, SHAPED_WINDOW, enq_rate, deq_rate);
      $display("note: %s: STALL_COUNT %0d, at most %0d, %0d, %0d and %0d entries in banks 0 to 3", test_name, stalls,
               most[0], most[1], most[2], most[3]);
      if (enq_rate < RATE_GOAL_MOPS) begin
        fail({$sformatf("%0d enqueues in the %0d cycles from the first with %0d entries held, ", enqueues,
                        SHAPED_WINDOW, backlog),
              $sformatf("%0.2f M/s against %0.2f, STALL_COUNT %0d", enq_rate, RATE_GOAL_MOPS, stalls)});
      end
      record_rates(enq_rate, deq_rate);
      quiesce();
      check_counters(1'b0);
      check_stalls();
    endtask

    // Banks 1 to 3 are filled to their limit with entries due long after the run, while bank 0 takes
    // flows 0 upward and is then emptied, so that bank 0 takes every later enqueue. Each of those banks
    // holds one flow of weight 255 and rate 2,048, enqueued again and again, because a flow of its own
    // for each entry would cost about 135 cycles of APB writes per entry. Bank 0 sees the same lower
    // rank edge either way.
    task automatic fill_other_banks();
      int bank_limit = model.capacity / BANKS;
      longint rank_step = (16383 * 255) / 64;
      longint time_step = (16383 * 2048) / 256;
      longint vtime = model.vtime;
      longint waited = 0;
      for (int b = 1; b < BANKS; b++) begin
        configure_flow(bank_limit + b - 1, 255, 2048);
      end

      // one round gives each bank one entry, ties going to the lower bank
      deq_mode = DEQ_LOW;
      offer_percent = 100;
      for (int i = 0; i < bank_limit; i++) begin
        offer(i, 64);
        for (int b = 1; b < BANKS; b++) begin
          offer(bank_limit + b - 1, 16383);
        end
      end
      take_offers();
      quiesce();

      // placement
      for (int b = 0; b < BANKS; b++) begin
        if (model.live[b].size() != bank_limit) begin
          fail($sformatf("one-bank start: bank %0d holds %0d entries after the fill, the run needs %0d", b,
                         model.live[b].size(), bank_limit));
        end
        foreach (model.live[b][i]) begin
          entry_t entry = model.live[b][i];
          if (b == 0 && entry.flow != i) begin
            fail($sformatf("one-bank start: entry %0d of bank 0 is flow %0d", i, entry.flow));
          end
          if (b > 0 && (entry.flow != bank_limit + b - 1 || entry.rank < vtime + rank_step ||
                        entry.elig - (entry.accepted - model.time_zero) < time_step)) begin
            fail($sformatf("one-bank start: flow %0d in bank %0d ranks %0d and is due %0d cycles after its enqueue",
                           entry.flow, b, entry.rank, entry.elig - (entry.accepted - model.time_zero)));
          end
        end
      end
      check_counters(1'b0);

      // bank 0 emptied
      deq_mode = DEQ_HIGH;
      while (model.live[0].size() > 0 || model.releases_in_flight() > 0 || model.output_queue.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("one-bank start: bank 0 still holds %0d entries", model.live[0].size()));
        end
      end
      quiesce();
      check_other_banks("one-bank start");
    endtask

    task automatic check_other_banks(input string name);
      for (int b = 1; b < BANKS; b++) begin
        if (model.live[b].size() != model.capacity / BANKS) begin
          fail($sformatf("%s: bank %0d holds %0d entries, it must keep its limit of %0d", name, b,
                         model.live[b].size(), model.capacity / BANKS));
        end
      end
    endtask

    // Bank 0 takes a high entry and then a stream of new flows whose ranks rise below it, one every
    // four cycles, from empty to its limit. Each insert lands inside the last sublist instead of past
    // it, so full sublists split into halves, and the bank must still take every insert.
    task automatic run_ceiling_stream();
      int bank_limit = model.capacity / BANKS;
      longint vtime;
      longint splits_before;
      longint merges_before;
      longint stalls_before;
      longint splits;
      longint merges;
      longint stalls;
      longint first_edge = -1;
      longint last_edge = -1;
      longint waited = 0;
      int gap_enqueue = 0;
      int gap_held = 0;
      longint gap = 0;
      int taken = 0;
      real rate;
      start_run(1'b0);
      model.allow_busy = 1'b1;

      // flow 0 is the ceiling, and flows 1 upward gain one unit of rank per 16 bytes
      fork
        begin
          configure_flow(0, 255, 2048);
          for (int k = 1; k < bank_limit; k++) begin
            set_weight(k, 4);
          end
        end
        fill_other_banks();
      join
      read_counter(ADDR_SPLIT_COUNT, splits_before);
      read_counter(ADDR_MERGE_COUNT, merges_before);
      read_counter(ADDR_STALL_COUNT, stalls_before);

      // the stream, back to back with deq_ready low
      vtime = model.vtime;
      offer(0, 16383);
      for (int k = 1; k < bank_limit; k++) begin
        offer(k, 16 * k);
      end
      offers_paused = 1'b0;
      while (taken < bank_limit) begin
        longint rank;
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("ceiling stream: only %0d of %0d enqueues were accepted", taken, bank_limit));
        end
        if (!model.enq_fire) begin
          continue;
        end
        rank = (taken == 0) ? vtime + (16383 * 255) / 64 : vtime + taken;
        if (model.flows[taken].bank != 0 || model.flows[taken].finish != rank) begin
          fail($sformatf("ceiling stream: flow %0d went to bank %0d at rank %0d, the run needs bank 0 and rank %0d",
                         taken, model.flows[taken].bank, model.flows[taken].finish, rank));
        end
        if (first_edge < 0) begin
          first_edge = model.last_enqueue_edge;
        end else if (gap_enqueue == 0 && model.last_enqueue_edge != last_edge + longint'(ENQUEUE_SPACING)) begin
          gap_enqueue = taken + 1;
          gap_held = model.live[0].size() - 1;
          gap = model.last_enqueue_edge - last_edge;
        end
        last_edge = model.last_enqueue_edge;
        taken++;
      end
      quiesce();
      read_counter(ADDR_SPLIT_COUNT, splits);
      read_counter(ADDR_MERGE_COUNT, merges);
      read_counter(ADDR_STALL_COUNT, stalls);
      rate = 1000.0 * bank_limit / (real'(last_edge - first_edge + ENQUEUE_SPACING) * period_ns);
      $display("FIGURE ceiling_stream_enq_rate_mops %0.2f", rate);
      $display("note: %s: %0d enqueues from cycle %0d to %0d, STALL_COUNT +%0d, SPLIT_COUNT +%0d, MERGE_COUNT +%0d",
               test_name, bank_limit, first_edge, last_edge, stalls - stalls_before, splits - splits_before,
               merges - merges_before);

      // every entry below the ceiling leaves in rank order, and the ceiling stays until long after the run
      deq_mode = DEQ_HIGH;
      waited = 0;
      while (model.live[0].size() > 1 || model.releases_in_flight() > 0 || model.output_queue.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_TIMEOUT) begin
          fail($sformatf("ceiling stream: bank 0 still holds %0d entries", model.live[0].size()));
        end
      end
      quiesce();
      if (model.live[0].size() != 1 || model.live[0][0].flow != 0) begin
        fail($sformatf("ceiling stream: bank 0 holds %0d entries, the run needs the ceiling alone",
                       model.live[0].size()));
      end
      check_other_banks("ceiling stream");
      check_counters(1'b0);
      check_stalls();

      if (gap_enqueue > 0) begin
        fail({$sformatf("ceiling stream: enqueue %0d of %0d, into %0d entries, was accepted %0d cycles after ",
                        gap_enqueue, bank_limit, gap_held, gap),
              $sformatf("the previous one, %0.2f M/s over the stream", rate)});
      end
      if (stalls != stalls_before) begin
        fail($sformatf("ceiling stream: STALL_COUNT rose by %0d", stalls - stalls_before));
      end
    endtask

    // Bank 0 takes short shaped units, one offered in every cycle. deq_ready stays low until the bank
    // holds 85% of its limit and is then high whenever it holds at least eight entries fewer, so the
    // scheduler is never full and only a busy bank can hold enq_ready low.
    task automatic run_onebank_shaped();
      int bank_limit = model.capacity / BANKS;
      int top = bank_limit * 85 / 100;
      int accepted[ONEBANK_WINDOWS];
      int busy[ONEBANK_WINDOWS];
      int longest[ONEBANK_WINDOWS];
      longint start;
      longint first;
      longint last;
      longint stalls_before;
      longint stalls;
      longint waited = 0;
      real worst = 0.0;
      int worst_window = 0;
      start_run(1'b0);
      model.allow_busy = 1'b1;
      shaped_pool.delete();
      for (int w = 0; w < ONEBANK_WINDOWS; w++) begin
        accepted[w] = 0;
        busy[w] = 0;
        longest[w] = 0;
      end

      // The unit flows are configured while the other banks fill. Flows 0 up to the bank limit leave about
      // 60 without an entry at any time, and configuring the rest as well would add some 65,000 cycles.
      // Their rates reach the workload's 320, whose deeper shaping thins the bank's sublists out faster.
      fork
        for (int f = 0; f < bank_limit; f++) begin
          shape_flow(f, 320);
          shaped_pool.push_back(f);
        end
        fill_other_banks();
      join

      deq_mode = DEQ_LOW;
      backlog_floor = (BANKS - 1) * bank_limit + top - 8;
      offer_percent = 100;
      offers_paused = 1'b0;
      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            @(posedge clk);
            if (offers.size() == 0) begin
              offer(free_flow(), rng.range(64, 1500));
            end
          end
        end
        begin
          while (model.live[0].size() < top) begin
            @(posedge clk);
            waited++;
            if (waited > WAIT_TIMEOUT) begin
              fail($sformatf("onebank shaped: bank 0 reached only %0d entries", model.live[0].size()));
            end
          end
          deq_mode = DEQ_BACKLOG;
          start = model.cycle + 1;
          first = start + ONEBANK_SETTLE;
          last = first + ONEBANK_WINDOWS * ONEBANK_WINDOW - 1;
          $display("note: %s: bank 0 holds %0d entries at cycle %0d, windows from cycle %0d to %0d", test_name, top,
                   start, first, last);
          fork
            begin
              while (model.cycle < last) begin
                int w;
                @(posedge clk);
                if (model.held_entries() >= model.capacity) begin
                  fail("onebank shaped: the scheduler is full");
                end
                check_other_banks("onebank shaped");
                if (model.cycle < first) begin
                  continue;
                end
                w = int'((model.cycle - first) / ONEBANK_WINDOW);
                accepted[w] += int'(model.enq_fire);
                busy[w] += int'(model.busy_run > 0);
                if (model.busy_run > longest[w]) begin
                  longest[w] = model.busy_run;
                end
              end
            end

            // A read samples the counter within about 55 cycles of its start, so the first one starts
            // ahead of the windows and the second may count a few cycles after them.
            begin
              wait_judged(first - 64);
              read_counter(ADDR_STALL_COUNT, stalls_before);
              wait_judged(last);
              read_counter(ADDR_STALL_COUNT, stalls);
            end
          join
          feeding = 1'b0;
        end
      join
      offers.delete();

      // rate in each window
      for (int w = 0; w < ONEBANK_WINDOWS; w++) begin
        real rate = 1000.0 * accepted[w] / (ONEBANK_WINDOW * period_ns);
        $display("note: %s: window %0d, cycles %0d to %0d: %0d enqueues, %0.2f M/s, busy %0d cycles, longest %0d",
                 test_name, w, first + w * ONEBANK_WINDOW, first + (w + 1) * ONEBANK_WINDOW - 1, accepted[w], rate,
                 busy[w], longest[w]);
        if (w == 0 || rate < worst) begin
          worst = rate;
          worst_window = w;
        end
      end
      $display("FIGURE onebank_shaped_worst_enq_rate_mops %0.2f", worst);
      $display("note: %s: STALL_COUNT rose by %0d over the windows, %0d flows in the pool, %0d ranks clamped",
               test_name, stalls - stalls_before, shaped_pool.size(), model.clamped_rank_total);

      quiesce();
      check_other_banks("onebank shaped");
      check_counters(1'b0);
      check_stalls();

      // one enqueue is allowed for the edges of a window
      if (accepted[worst_window] < ONEBANK_WINDOW / ENQUEUE_SPACING - 1) begin
        fail({$sformatf("onebank shaped: window %0d took %0d enqueues in %0d cycles, %0.2f M/s, ", worst_window,
                        accepted[worst_window], ONEBANK_WINDOW, worst),
              $sformatf("with enq_ready held low by busy in %0d cycles, longest hold %0d", busy[worst_window],
                        longest[worst_window])});
      end
      if (stalls != stalls_before) begin
        fail($sformatf("onebank shaped: STALL_COUNT rose by %0d over the windows", stalls - stalls_before));
      end
    endtask

    // A flow left idle across almost a whole wrap of V or T would find its stored tags inside the
    // window, where the modular compare takes them as later than V or T. The release since its last
    // enqueue makes the record old, so it must restart from V and T.
    task automatic run_wrap();
      string part = "both";
      int idle_rank = 800;
      int neighbour = 802;
      int big_flow = 804;
      int idle_time = 806;
      int written = 808;
      int large_first = 816;
      longint accepted;
      longint start_rank;
      void'($value$plusargs("wrap=%s", part));
      start_run(1'b0);
      offer_percent = 100;

      // weight and rate of a flow never enqueued
      configure_flow(written, 64, 256);
      check_flow(written);
      set_weight(big_flow, 255);

      if (part != "time") begin
        set_weight(idle_rank, 64);
        set_weight(neighbour, 64);
        offer(idle_rank, 1000);
        offers_paused = 1'b0;
        wait_offers_taken();
        drain();
        quiesce();

        // four releases of 65,276 units move V 1,040 past the idle record, 40 short of a wrap
        for (int i = 0; i < 4; i++) begin
          offer(big_flow, 16383);
          offers_paused = 1'b0;
          wait_offers_taken();
          drain();
          quiesce();
        end
        $display("note: %s: V is %0d, flow %0d last ranked %0d", test_name, model.vtime, idle_rank,
                 model.flows[idle_rank].finish);
        offer(idle_rank, 100);
        offer(neighbour, 500);
        offers_paused = 1'b0;
        wait_offers_taken();
        quiesce();
        drain();
        quiesce();
      end
      if (part != "rank") begin
        set_rate(idle_time, 256);
        offer(idle_time, 1000);
        offers_paused = 1'b0;
        wait_offers_taken();
        while (model.now() < model.flows[idle_time].elig + 2) begin
          @(posedge clk);
        end
        drain();
        quiesce();

        // large rates, each released at its own time while T runs on
        large_rates(large_first);
        resume(DEQ_HIGH);
        while (model.now() < TIME_MODULUS / 2 + 1024) begin
          wait_cycles(1024);
        end
        quiesce();
        for (int i = 0; i < 8; i++) begin
          if (live_entries(large_first + i) != 0) begin
            fail($sformatf("flow %0d of a large rate is still held at T %0d", large_first + i, model.now()));
          end
        end

        // V past 2^17 too, then the first enqueue of the written flow
        while (model.vtime % RANK_MODULUS < RANK_SPAN) begin
          offer(big_flow, 16383);
          take_offers();
          drain();
          quiesce();
        end
        start_rank = model.vtime;
        enqueue_one(written, 1000, accepted);
        if (model.flows[written].finish != start_rank + 1000 ||
            model.flows[written].elig != accepted - model.time_zero + 1000) begin
          fail($sformatf("flow %0d ranks V + %0d and is eligible at T + %0d", written,
                         model.flows[written].finish - start_rank,
                         model.flows[written].elig - (accepted - model.time_zero)));
        end
        $display("note: %s: flow %0d first enqueued with V %0d and T %0d, modulo their widths", test_name, written,
                 start_rank % RANK_MODULUS, (accepted - model.time_zero) % TIME_MODULUS);
        quiesce();
        check_flow(written);
        while (model.now() < model.flows[written].elig + 2) begin
          @(posedge clk);
        end
        drain();
        quiesce();

        // T comes within 1,000 cycles of the idle record's time from below
        $display("note: %s: waiting %0d cycles for T to wrap", test_name,
                 model.flows[idle_time].elig + TIME_MODULUS - 1000 - model.now());
        while (model.now() < model.flows[idle_time].elig + TIME_MODULUS - 1000) begin
          wait_cycles(1024);
        end
        offer(idle_time, 256);
        offer(spare_flow(), 64);
        offers_paused = 1'b0;
        wait_offers_taken();
        wait_cycles(VISIBLE_AFTER);
        deq_mode = DEQ_HIGH;
        wait_cycles(400);
        drain();
        quiesce();
      end
      $display("note: %s: %0d old records restarted from V and T", test_name, model.old_records);
    endtask

    // distances of the held rate-0 entries behind T, for the long waits
    function automatic void waiting_distances(input int flows[$], output longint nearest, output longint farthest);
      nearest = -1;
      farthest = -1;
      foreach (model.live[b]) begin
        foreach (model.live[b][i]) begin
          if (model.live[b][i].flow inside {flows}) begin
            longint behind = model.now() - model.live[b][i].elig;
            if (nearest < 0 || behind < nearest) begin
              nearest = behind;
            end
            if (behind > farthest) begin
              farthest = behind;
            end
          end
        end
      end
    endfunction

    // Held entries of rate 0 must be more than 3 * 2^17 cycles behind T, where the modular compare
    // reads an unscrubbed eligibility time as a future one, and stay less than 2^19 behind through
    // the drain, where it would read it as past again.
    task automatic check_long_wait(input int flows[$]);
      longint nearest;
      longint farthest;
      waiting_distances(flows, nearest, farthest);
      $display("note: %s: the waiting entries of rate 0 are %0d to %0d cycles behind T %0d", test_name, nearest,
               farthest, model.now());
      if (nearest <= TIME_MODULUS - TIME_SPAN ||
          farthest + longint'(REQUEST_SPACING * model.held_entries()) + 1024 >= TIME_MODULUS) begin
        fail($sformatf("the waiting entries are %0d to %0d cycles behind T, outside the span that needs the scrub",
                       nearest, farthest));
      end
    endtask

    // Every bank takes rising ranks in full sublists, 19 of them with the split of its first
    // sublist, well short of the merge threshold, so that the scrub walks every position up to
    // there. The entries of rate 0 depend on the scrub to stay eligible through the wait, and the
    // drain then checks the order. A bank learns T from the first request it sees, so a few
    // requests come first, and +cold leaves them out. This run is not in the sign-off list.
    task automatic run_long_wait();
      int early = 900;
      int shaped = 902;
      int late = 904;
      int tied = 906;
      int fill = 1172;
      int rate_zero[$] = '{900, 904, 906};
      longint hold = 3 * TIME_SPAN + 4096;
      longint inserts[BANKS];
      longint expected = 0;
      longint splits;
      longint merges;
      longint ready_at;
      void'($value$plusargs("hold_cycles=%d", hold));
      start_run(1'b0);
      if (!$test$plusargs("cold")) begin
        deq_mode = DEQ_HIGH;
        wait_cycles(4 * REQUEST_SPACING);
        quiesce();
      end
      configure_flow(early, 64, 0);
      configure_flow(shaped, 64, 65535);
      configure_flow(late, 255, 0);
      offer_percent = 100;
      deq_mode = DEQ_LOW;

      // ranks rise through the three chains, and tied entries at V go to every bank's first
      // sublist, five to each, so that it splits once into nine and eight and then holds 13
      for (int i = 0; i < fill; i++) begin
        if (i >= 200 && (i - 200) % 49 == 0 && i < 200 + 20 * 49) begin
          offer(tied, rng.range(1, 16383));
        end else if (i < 700) begin
          offer(early, rng.range(1, 8));
        end else if (i < 1000) begin
          offer(shaped, (i == 700) ? 16383 : rng.range(1, 8));
        end else begin
          offer(late, (i == 1000) ? 16383 : rng.range(1, 2));
        end
      end
      take_offers();
      quiesce();
      check_counters(1'b1);
      for (int b = 0; b < BANKS; b++) begin
        inserts[b] = 0;
        foreach (model.live[b][i]) begin
          if (model.live[b][i].flow != tied) begin
            inserts[b]++;
          end
        end
        expected += tail_splits(inserts[b]) + ((inserts[b] < longint'(model.live[b].size())) ? 1 : 0);
      end
      read_counter(ADDR_SPLIT_COUNT, splits);
      read_counter(ADDR_MERGE_COUNT, merges);
      $display("note: %s: %0d splits and %0d merges, the banks hold %0d, %0d, %0d and %0d entries in %0d sublists",
               test_name, splits, merges, model.live[0].size(), model.live[1].size(), model.live[2].size(),
               model.live[3].size(), 1 + splits / BANKS);
      if (splits != expected || merges != 0) begin
        fail($sformatf("the fill gave %0d splits and %0d merges, the layout needs %0d splits and none", splits,
                       merges, expected));
      end

      // the wait, with the registers read once on the way
      ready_at = model.now() + hold;
      while (model.now() < ready_at) begin
        wait_cycles(4096);
        if (model.now() >= ready_at - hold / 2 && model.now() < ready_at - hold / 2 + 4096) begin
          check_counters(1'b1);
        end
      end
      check_long_wait(rate_zero);

      // new entries at V tie with the old ones
      for (int i = 0; i < 8; i++) begin
        offer(spare_flow(), rng.range(1, 16383));
      end
      take_offers();
      drain();
      quiesce();
      check_counters(1'b1);
    endtask

    // A stream of enqueues a fixed gap apart, each released by the next request that can see it,
    // keeps every insert in bank 0 while 24 older entries wait there for more than 3 * 2^17 cycles.
    // The stream's entries rank lowest and go to the first sublist, and the 16 old entries in the
    // second sublist are raised by the scrub alone. If the stream stops it, they are no longer
    // eligible when the stream ends. This run is not in the sign-off list.
    task automatic run_scrub_starve();
      int waiting = 910;
      int high_flow = 912;
      int stream = 914;
      int gap = 5;
      int waiting_flows[$] = '{910};
      longint hold = 3 * TIME_SPAN + 4096;
      longint first;
      longint at;
      longint ready_at;
      longint key;
      longint count = 0;
      void'($value$plusargs("stream_gap=%d", gap));
      void'($value$plusargs("hold_cycles=%d", hold));
      start_run(1'b0);
      configure_flow(waiting, 64, 0);
      configure_flow(high_flow, 64, 0);
      offer_percent = 100;
      deq_mode = DEQ_LOW;

      // the waiting entries in bank 0 and high ones elsewhere, then 32 more in each other bank
      for (int round = 0; round < 24; round++) begin
        offer(waiting, 100);
        for (int b = 1; b < BANKS; b++) begin
          offer(high_flow, 400);
        end
      end
      take_offers();
      foreach (model.live[0][i]) begin
        if (model.live[0][i].flow != waiting) begin
          fail("scrub starve: bank 0 holds an entry of another flow");
        end
      end
      hold_others(0, 32, high_flow);

      // stream of weight 0, so each entry ranks at V, below every held one
      script_ready.delete();
      deq_mode = DEQ_SCRIPT;
      next_drive();
      enqueue_one(stream, 1, first);
      ready_at = model.now() + hold;
      at = first;
      forever begin
        expect_bank(stream, 0, "scrub starve");
        request_at(at + longint'(VISIBLE_AFTER));
        count++;
        if (model.now() >= ready_at) begin
          break;
        end
        at += longint'(gap);
        enqueue_at(at, stream, 1);

        // past keys of the script
        while (script_ready.first(key) && key < cycle) begin
          script_ready.delete(key);
        end
      end
      wait_judged(at + longint'(VISIBLE_AFTER + QUEUE_WRITE_AFTER + REQUEST_SPACING));
      script_ready.delete();
      $display("note: %s: %0d enqueues %0d cycles apart went to bank 0", test_name, count, gap);
      check_long_wait(waiting_flows);
      drain();
      quiesce();
      check_counters(1'b1);
    endtask

    // A released rank still counts in the lower rank edge for 15 cycles after its request. A
    // duplicate that reaches the upper edge lag cycles after two releases is clamped below lag 16
    // and ties with the entry already at the edge, and is not clamped from 16 on.
    task automatic run_window_edge(int lag);
      int low_flow = 1;
      int next_flow = 2;
      int chain_flow = 3;
      int keeper_flow = 4;
      int edge_flow = 5;
      longint first;
      start_run(1'b0);
      configure_flow(low_flow, 0, 768);
      configure_flow(next_flow, 64, 7680);
      configure_flow(chain_flow, 255, 0);
      configure_flow(keeper_flow, 64, 25600);
      configure_flow(edge_flow, 64, 0);
      offer_percent = 100;
      deq_mode = DEQ_LOW;

      // two low entries shaped, the chain up to the edge, the keeper in bank 0
      offer(low_flow, 1000);
      offer(next_flow, 100);
      offer(chain_flow, 16383);
      offer(chain_flow, 16383);
      offer(keeper_flow, 200);
      offer(chain_flow, 16383);
      take_offers();
      expect_bank(low_flow, 0, "window edge");
      expect_bank(next_flow, 1, "window edge");
      expect_bank(keeper_flow, 0, "window edge");
      expect_bank(chain_flow, 1, "window edge");
      if (model.flows[chain_flow].finish != RANK_SPAN - 1) begin
        fail($sformatf("window edge: the chain ends at rank %0d", model.flows[chain_flow].finish));
      end

      // the chain's first two entries leave, so V is 130552
      wait_cycles(VISIBLE_AFTER);
      script_ready.delete();
      first = cycle + 2;
      request_run(first, 2);
      expect_request(first, chain_flow, "window edge");
      expect_request(first + REQUEST_SPACING, chain_flow, "window edge");
      quiesce();
      script_ready.delete();
      offer(edge_flow, 448);
      take_offers();
      expect_bank(edge_flow, 2, "window edge");
      if (model.flows[edge_flow].finish != 131000) begin
        fail($sformatf("window edge: flow %0d ranks %0d", edge_flow, model.flows[edge_flow].finish));
      end

      // the low entries leave four cycles apart, and the duplicate follows the first by lag cycles
      while (model.now() < model.flows[low_flow].elig + 2 || model.now() < model.flows[next_flow].elig + 2) begin
        @(posedge clk);
      end
      first = cycle + 2;
      request_at(first);
      request_at(first + REQUEST_SPACING);
      enqueue_at(first + longint'(lag), edge_flow, 150);
      expect_request(first, low_flow, "window edge");
      expect_request(first + REQUEST_SPACING, next_flow, "window edge");
      $display("note: %s: the duplicate %0d cycles after the first release ranks %0d in the model, bank %0d", test_name,
               lag, model.flows[edge_flow].finish, model.flows[edge_flow].bank);

      // the edge flow's first entry, then the chain's last and the duplicate
      request_run(first + longint'(lag) + VISIBLE_AFTER, 3);
      wait_judged(first + longint'(lag) + VISIBLE_AFTER + 3 * REQUEST_SPACING + QUEUE_WRITE_AFTER + 2);
      quiesce();
      script_ready.delete();
      check_flow(edge_flow);
      while (model.now() < model.flows[keeper_flow].elig + 2) begin
        wait_cycles(256);
      end
      drain();
      quiesce();
      check_counters(1'b1);
    endtask

    // A new rank falls below V when a request releases a higher entry before the new one is
    // visible, and it holds the lower rank edge from its in-flight slot until its bank reports it.
    // Inserts take the slots in turn from the main reset, so the low entry is in slot 0 while slot 2
    // keeps the chain's top rank, and a duplicate of the chain four cycles later is clamped above it.
    task automatic run_flight_edge();
      int chain_flow = 6;
      int high_flow = 7;
      int low_flow = 8;
      longint first;
      longint accepted;
      string name = "rank edge in flight";
      start_run(1'b0);
      configure_flow(chain_flow, 255, 0);
      configure_flow(high_flow, 64, 0);
      configure_flow(low_flow, 64, 0);
      offer_percent = 100;
      deq_mode = DEQ_LOW;

      // the chain up to the edge, then the high entry
      for (int i = 0; i < 3; i++) begin
        offer(chain_flow, 16383);
      end
      take_offers();
      if (model.flows[chain_flow].finish != RANK_SPAN - 1) begin
        fail($sformatf("%s: the chain ends at rank %0d", name, model.flows[chain_flow].finish));
      end
      enqueue_one(high_flow, 1000, first);

      // the low entry, the release that lifts V past it, and the clamped duplicate
      accepted = first + 24;
      request_at(accepted);
      enqueue_at(accepted, low_flow, 500);
      enqueue_at(accepted + 4, chain_flow, 16383);
      expect_request(accepted, high_flow, name);
      if (model.flows[chain_flow].finish != model.flows[low_flow].finish + RANK_SPAN - 1) begin
        fail($sformatf("%s: the duplicate ranks %0d, the low entry %0d", name, model.flows[chain_flow].finish,
                       model.flows[low_flow].finish));
      end
      quiesce();
      script_ready.delete();
      check_flow(chain_flow);
      drain();
      quiesce();
      check_counters(1'b1);
    endtask

    task automatic run_test(string name);
      case (name)
        "workload": run_workload();
        "phases": run_phases();
        "onebank": run_one_bank();
        "full": run_full();
        "windows": run_windows();
        "pairs": run_pairs();
        "duplicates": run_duplicates();
        "resets": run_resets();
        "reset_start": run_reset_start();
        "mixed": run_mixed();
        "edges": run_edges();
        "crowd": run_crowd();
        "split_pairs": run_split_pairs();
        "busy_idle": run_busy_idle();
        "rising_stream": run_rising_stream();
        "shaped_rate": run_shaped_rate();
        "ceiling_stream": run_ceiling_stream();
        "onebank_shaped": run_onebank_shaped();
        "wrap": run_wrap();
        "window_edge": begin
          automatic int lag = 8;
          void'($value$plusargs("lag=%d", lag));
          run_window_edge(lag);
        end
        "long_wait": run_long_wait();
        "scrub_starve": run_scrub_starve();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // stimulus back to its idle state ahead of a second test, whose start resets the scheduler
    task automatic clear_stimulus();
      // edges ends with the main clocks held and the scan clock selected
      test_mode = 1'b0;
      clocks_held = 1'b0;
      @(posedge clk);
      #(period_ns * 0.1);
      offers.delete();
      enq_valid = 1'b0;
      offers_paused = 1'b0;
      offer_percent = 100;
      deq_mode = DEQ_LOW;
      feeding = 1'b0;
      steering = 1'b0;
      steer_offers.delete();
      steer_finish.delete();
      filler_offers.delete();
      placed_ranks.delete();
      script_ready.delete();
      request_log.delete();
      measuring = 1'b0;
      model.allow_busy = 1'b0;
      model.busy_limit = BUSY_LIMIT;
      for (int f = 0; f < FLOWS; f++) begin
        flow_locked[f] = 1'b0;
      end
    endtask

  endclass

  bench_steps steps;

  // watchdog in cycles for each test
  function automatic longint run_limit(string name);
    case (name)
      "workload": return 60000;
      "phases": return 40000;
      "onebank": return 40000;
      "full": return 40000;
      "windows": return 700000;
      "pairs": return 80000;
      "duplicates": return 40000;
      "resets": return 60000;
      "reset_start": return 40000;
      "mixed": return 60000;
      "edges": return 100000;
      "crowd": return 120000;
      "split_pairs": return 60000;
      "busy_idle": return 250000;
      "rising_stream": return 120000;
      "shaped_rate": return 400000;
      "ceiling_stream": return 80000;
      "onebank_shaped": return 160000;
      "wrap": return 1200000;
      "window_edge": return 60000;
      "long_wait": return 430000;
      "scrub_starve": return 430000;
      default: return 1000;
    endcase
  endfunction

  initial begin : main
    automatic longint limit = 0;
    automatic string then_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    drive_ns = 0.85 * period_ns;
    rng = new(longint'(seed));
    model = new(limoges_pkg::CAPACITY);
    steps = new();
    model.trace = $test$plusargs("trace");

    // quiet inputs
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_si = '0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    enq_valid = 1'b0;
    enq_flow = '0;
    enq_length = '0;
    deq_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cycle = 0;
    offers.delete();
    offers_paused = 1'b0;
    offer_percent = 100;
    enq_fire_seen = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      flow_locked[f] = 1'b0;
    end
    deq_mode = DEQ_LOW;
    deq_percent = 100;
    phase_rise = 0;
    phase_next = 1;
    phase_longest = 12;
    winning_bank = -1;
    winning_run = 0;
    for (int b = 0; b < BANKS; b++) begin
      longest_run[b] = 0;
    end
    random_inputs = 1'b0;
    measuring = 1'b0;
    window_cycles = 0;
    window_enqueues = 0;
    window_transfers = 0;
    rates_measured = 1'b0;
    enq_rate_low = 0.0;
    deq_rate_low = 0.0;
    busy_runs = 0;
    backlog_floor = 0;
    apb_busy = 1'b0;
    apb_request = 1'b0;
    feeding = 1'b0;
    steering = 1'b0;
    steer_bank = 0;
    next_spare = SPARE_FIRST;
    flow_index_model = '0;
    apb_last_start = 0;
    apb_last_end = 0;
    apb_rise_ns = -1.0;
    clocks_running = 1'b0;
    clocks_held = 1'b0;

    // watchdog in cycles, over both tests of a run
    watchdog_cycles = run_limit(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      watchdog_cycles += run_limit(then_name);
    end
    if ($value$plusargs("watchdog_cycles=%d", limit)) begin
      watchdog_cycles = limit;
    end
    $display("note: test %s, seed %0d, clk period %0.3f ns, capacity %0d", test_name, seed, period_ns,
             model.capacity);

    steps.run_test(test_name);

    // a second test after both resets, because the sign-off list holds twelve runs at most
    if (then_name != "") begin
      steps.clear_stimulus();
      test_name = then_name;
      $display("note: test %s follows", test_name);
      steps.run_test(test_name);
    end
    steps.finish_run();
  end

endmodule
