package limoges_model_pkg;

  localparam int FLOWS = 2048;
  localparam int BANKS = 4;
  localparam longint RANK_MODULUS = 64'd1 << 18;
  localparam longint TIME_MODULUS = 64'd1 << 19;
  localparam longint RANK_SPAN = 64'd1 << 17;
  localparam longint TIME_SPAN = 64'd1 << 17;
  localparam int ENQUEUE_SPACING = 4;
  localparam int REQUEST_SPACING = 4;
  localparam int STATE_VIEW_LAG = 4;
  localparam int OLD_RECORD_LAG = 5;
  localparam int RANK_EDGE_LAG = 16;
  localparam int HELD_COUNT_LAG = 10;
  localparam int VISIBLE_AFTER = 13;
  localparam int QUEUE_WRITE_AFTER = 9;
  localparam int QUEUE_DEPTH = 3;
  localparam int LATENCY_LIMIT = 11;
  localparam int INIT_MIN_CYCLES = 256;
  localparam int INIT_MAX_CYCLES = 300;
  localparam int QUIET_AFTER_RELEASE = 40;
  localparam int HISTORY_DEPTH = 24;
  localparam int QUIET_AFTER_INIT = 100;
  localparam int BUSY_LIMIT = 400;

  typedef struct {
    int flow;
    longint rank;
    longint elig;
    longint accepted;
    longint arrival;
    int bank;
  } entry_t;

  typedef struct {
    longint finish;
    longint elig;
    int weight;
    int rate;
    int bank;
    bit valid;
  } flow_record_t;

  typedef struct {
    longint issued;
    bit released;
    entry_t entry;
  } request_t;

  class bench_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned draw;
      if (limit <= 1) begin
        return 0;
      end
      draw = next() >> 32;
      return int'(draw % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  class scheduler_model;

    int capacity;

    // main domain phase
    bit judging;
    bit in_reset;
    bit initialized;
    longint cycle;
    longint release_cycle;
    longint time_zero;
    int init_cycles;

    // scheduler state
    flow_record_t flows[FLOWS];
    entry_t live[BANKS][$];
    longint vtime;
    longint vtime_before_last;
    int last_winner;
    longint last_request_edge;
    bit last_request_released;
    entry_t last_released_entry;
    request_t recent_releases[$];
    longint last_enqueue_edge;
    longint arrival_count;
    request_t pending[$];
    request_t output_queue[$];

    // totals since the last main reset
    longint enq_total;
    longint release_total;
    longint transfer_total;
    longint request_total;
    longint empty_request_total;
    longint clamped_rank_total;
    longint clamped_elig_total;

    // edges of each flow's latest enqueue and latest two releases
    longint latest_enqueue[FLOWS];
    longint latest_release[FLOWS];
    longint earlier_release[FLOWS];
    longint old_records;

    // busy stalls
    bit allow_busy;
    int busy_limit;
    int busy_run;
    longint busy_cycles;
    longint busy_held_cycles;

    // latency and releases per bank, over the whole run
    int worst_latency[BANKS];
    longint timed_releases[BANKS];
    longint bank_releases[BANKS];
    longint bank_inserts[BANKS];
    bit head_timed;
    bit head_from_empty;

    // results of the latest cycle
    bit expected_enq_ready;
    bit expected_deq_valid;
    bit enq_fire;
    bit deq_fire;
    bit request_fire;
    int last_latency;

    string history[$];
    bit trace;

    function new(int capacity);
      this.capacity = capacity;
      judging = 0;
      allow_busy = 0;
      busy_limit = BUSY_LIMIT;
      trace = 0;
      in_reset = 0;
      initialized = 0;
      cycle = 0;
      for (int b = 0; b < BANKS; b++) begin
        worst_latency[b] = 0;
        timed_releases[b] = 0;
        bank_releases[b] = 0;
        bank_inserts[b] = 0;
      end
      clear_state();
    endfunction

    // main reset
    function void clear_state();
      for (int f = 0; f < FLOWS; f++) begin
        flows[f] = '{finish: 0, elig: 0, weight: 0, rate: 0, bank: 0, valid: 1'b0};
        latest_enqueue[f] = -1000;
        latest_release[f] = -1000;
        earlier_release[f] = -1000;
      end
      for (int b = 0; b < BANKS; b++) begin
        live[b].delete();
      end
      vtime = 0;
      vtime_before_last = 0;
      last_winner = BANKS - 1;
      last_request_edge = -1000;
      last_request_released = 0;
      last_enqueue_edge = -1000;
      recent_releases.delete();
      arrival_count = 0;
      pending.delete();
      output_queue.delete();
      enq_total = 0;
      release_total = 0;
      transfer_total = 0;
      request_total = 0;
      empty_request_total = 0;
      clamped_rank_total = 0;
      clamped_elig_total = 0;
      old_records = 0;
      head_timed = 0;
      head_from_empty = 0;
      busy_run = 0;
      busy_cycles = 0;
      busy_held_cycles = 0;
      initialized = 0;
      expected_enq_ready = 0;
      expected_deq_valid = 0;
    endfunction

    function void note(string text);
      history.push_back($sformatf("cycle %0d: %s", cycle, text));
      if (trace) begin
        $display("trace: %s", history[$]);
      end
      if (history.size() > HISTORY_DEPTH) begin
        void'(history.pop_front());
      end
    endfunction

    function longint now();
      return cycle - time_zero;
    endfunction

    function int held_entries();
      int total = 0;
      for (int b = 0; b < BANKS; b++) begin
        total += live[b].size();
      end
      return total;
    endfunction

    function int releases_in_flight();
      int total = 0;
      foreach (pending[i]) begin
        total += int'(pending[i].released);
      end
      return total;
    endfunction

    function bit quiet();
      return initialized && (cycle - time_zero > longint'(QUIET_AFTER_INIT)) && (pending.size() == 0) &&
             (cycle - last_request_edge > longint'(QUIET_AFTER_RELEASE)) &&
             (cycle - last_enqueue_edge > longint'(QUIET_AFTER_RELEASE));
    endfunction

    function void set_weight(int flow, int weight);
      flows[flow].weight = weight;
      note($sformatf("weight of flow %0d set to %0d", flow, weight));
    endfunction

    function void set_rate(int flow, int rate);
      flows[flow].rate = rate;
      note($sformatf("rate of flow %0d set to %0d", flow, rate));
    endfunction

    // enq_ready rule
    function bit enq_ready_rule();
      longint unsettled = 0;
      foreach (pending[i]) begin
        if (pending[i].issued > cycle - longint'(HELD_COUNT_LAG) && pending[i].released) begin
          unsettled++;
        end
      end
      if (cycle - last_enqueue_edge < longint'(ENQUEUE_SPACING)) begin
        return 0;
      end
      return (enq_total - (release_total - unsettled)) < longint'(capacity);
    endfunction

    function bit request_rule(bit deq_ready);
      if (!deq_ready) begin
        return 0;
      end
      if (cycle - last_request_edge < longint'(REQUEST_SPACING)) begin
        return 0;
      end
      return (output_queue.size() + pending.size()) < QUEUE_DEPTH;
    endfunction

    // called just ahead of each rising edge, it judges the cycle and applies the edge,
    // returning an empty string when the ports agree
    function string step(longint cycle_number, bit rst_n, bit enq_valid, int enq_flow, int enq_length,
                         bit deq_ready, bit dut_enq_ready, bit dut_deq_valid, int dut_deq_flow);
      string mismatch = "";
      cycle = cycle_number;
      enq_fire = 0;
      deq_fire = 0;
      request_fire = 0;
      last_latency = -1;

      // reset
      if (!rst_n) begin
        if (judging) begin
          if (dut_enq_ready) begin
            mismatch = "enq_ready is high while rst_n is low";
          end else if (in_reset && dut_deq_valid) begin
            mismatch = "deq_valid is high after an edge with rst_n low";
          end else if (!in_reset && dut_deq_valid !== (output_queue.size() > 0)) begin
            mismatch = $sformatf("deq_valid is %0d in the cycle rst_n fell, expected %0d", dut_deq_valid,
                                 output_queue.size() > 0);
          end
          if (!in_reset) begin
            note("main reset asserted");
          end
        end
        judging = 1;
        in_reset = 1;
        clear_state();
        return mismatch;
      end
      if (!judging) begin
        return "";
      end

      // initialization
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        note("main reset released");
      end
      if (!initialized) begin
        if (dut_deq_valid) begin
          return "deq_valid is high before initialization is done";
        end
        if (!dut_enq_ready) begin
          if (cycle - release_cycle > longint'(INIT_MAX_CYCLES)) begin
            return $sformatf("enq_ready is still low %0d cycles after rst_n rose", cycle - release_cycle);
          end
          return "";
        end
        init_cycles = int'(cycle - release_cycle);
        if (init_cycles < INIT_MIN_CYCLES) begin
          return $sformatf("enq_ready rose %0d cycles after rst_n rose, before initialization can be done",
                           init_cycles);
        end
        initialized = 1;
        time_zero = cycle;
        note($sformatf("initialized, %0d cycles after rst_n rose, T is 0", init_cycles));
      end

      // ports
      expected_enq_ready = enq_ready_rule();
      expected_deq_valid = output_queue.size() > 0;

      // a bank that waits for a free sublist holds enqueues, which the rules cannot
      // foresee, so runs that may fragment a bank accept a bounded stall
      if (allow_busy && expected_enq_ready && !dut_enq_ready) begin
        expected_enq_ready = 0;
        if (busy_run == 0) begin
          note("enq_ready held low, taken as a busy bank");
        end
        busy_run++;
        busy_cycles++;
        if (enq_valid) begin
          busy_held_cycles++;
        end
        if (busy_run > busy_limit) begin
          return $sformatf("enq_ready has been low for %0d cycles that the rules give no reason for", busy_run);
        end
      end else begin
        if (busy_run > 0) begin
          note($sformatf("busy stall over after %0d cycles", busy_run));
        end
        busy_run = 0;
      end
      if (dut_enq_ready !== expected_enq_ready) begin
        mismatch = $sformatf("enq_ready is %0d, expected %0d (held %0d of %0d, last enqueue at cycle %0d)",
                             dut_enq_ready, expected_enq_ready, held_entries() + output_queue.size(), capacity,
                             last_enqueue_edge);
      end else if (dut_deq_valid !== expected_deq_valid) begin
        mismatch = $sformatf("deq_valid is %0d, expected %0d", dut_deq_valid, expected_deq_valid);
      end else if (expected_deq_valid && dut_deq_flow != output_queue[0].entry.flow) begin
        mismatch = $sformatf("deq_flow is %0d, expected %0d (rank %0d from bank %0d, request at cycle %0d)",
                             dut_deq_flow, output_queue[0].entry.flow, output_queue[0].entry.rank,
                             output_queue[0].entry.bank, output_queue[0].issued);
      end
      if (mismatch != "") begin
        return mismatch;
      end

      // latency into an empty queue
      if (expected_deq_valid && !head_timed) begin
        head_timed = 1;
        if (head_from_empty) begin
          int bank = output_queue[0].entry.bank;
          last_latency = int'(cycle - output_queue[0].issued);
          timed_releases[bank]++;
          if (last_latency > worst_latency[bank]) begin
            worst_latency[bank] = last_latency;
          end
        end
      end

      // edge
      enq_fire = enq_valid && expected_enq_ready;
      deq_fire = expected_deq_valid && deq_ready;
      request_fire = request_rule(deq_ready);
      if (enq_fire) begin
        mismatch = accept(enq_flow, enq_length);
      end
      if (request_fire) begin
        issue();
      end
      if (deq_fire) begin
        void'(output_queue.pop_front());
        transfer_total++;
        head_timed = 0;
        head_from_empty = 0;
      end
      if (pending.size() > 0 && pending[0].issued == cycle - longint'(QUEUE_WRITE_AFTER)) begin
        request_t written = pending.pop_front();
        if (written.released) begin
          if (output_queue.size() == 0) begin
            head_timed = 0;
            head_from_empty = 1;
          end
          output_queue.push_back(written);
        end
      end
      return mismatch;
    endfunction

    // bank of an enqueue accepted in this cycle: fewest entries, ties to the lower index
    function int choose_bank();
      int counts[BANKS];
      int bank = 0;
      for (int b = 0; b < BANKS; b++) begin
        counts[b] = live[b].size();
      end
      if (last_request_edge > cycle - longint'(STATE_VIEW_LAG) && last_request_released) begin
        counts[last_released_entry.bank]++;
      end
      for (int b = 1; b < BANKS; b++) begin
        if (counts[b] < counts[bank]) begin
          bank = b;
        end
      end
      return bank;
    endfunction

    // The release of the flow that an enqueue accepted at edge a counts, the latest by a request
    // issued at or before a - 5. Requests are four cycles apart, so only the latest release can be later.
    function longint counted_release(int flow, longint a);
      return (latest_release[flow] <= a - longint'(OLD_RECORD_LAG)) ? latest_release[flow] : earlier_release[flow];
    endfunction

    // old record, released by a request issued from a' - 4 to a - 5
    function bit old_record(int flow, longint a);
      return flows[flow].valid && (counted_release(flow, a) >= latest_enqueue[flow] - longint'(STATE_VIEW_LAG));
    endfunction

    // The rank that an enqueue accepted at edge a starts from, before its increment and the
    // window. It holds for edges up to three cycles after the latest one judged, because the
    // enqueue sees only requests issued four or more cycles earlier.
    function longint rank_start(int flow, longint a);
      longint seen_vtime = (last_request_edge > a - longint'(STATE_VIEW_LAG)) ? vtime_before_last : vtime;
      if (flows[flow].valid && !old_record(flow, a) && flows[flow].finish > seen_vtime) begin
        return flows[flow].finish;
      end
      return seen_vtime;
    endfunction

    // an accepted enqueue sees V and the bank counts as left by requests issued four or
    // more cycles earlier, and requests are four cycles apart, so only the latest one can be
    // too recent
    function string accept(int flow, int length);
      flow_record_t record = flows[flow];
      longint arrival_time = now();
      bit recent = (last_request_edge > cycle - longint'(STATE_VIEW_LAG));
      longint seen_vtime = recent ? vtime_before_last : vtime;
      longint start_rank;
      longint start_elig;
      longint rank;
      longint elig;
      longint lower_edge;
      int bank;
      entry_t entry;
      string problem = "";

      bit old = old_record(flow, cycle);
      bit current = record.valid && !old;
      if (old) begin
        old_records++;
        note($sformatf("flow %0d is old, released by the request at cycle %0d, and restarts from V and T", flow,
                       counted_release(flow, cycle)));
      end

      // A duplicate's tags are ordered modulo their widths, which the wide values here do not
      // imitate, so stimulus that would be misordered there is refused.
      if (current) begin
        if (seen_vtime - record.finish >= RANK_SPAN || record.finish - seen_vtime >= RANK_SPAN) begin
          problem = $sformatf("flow %0d has F %0d and V is %0d, which the modular compare cannot order",
                              flow, record.finish, seen_vtime);
        end
        if (arrival_time - record.elig >= TIME_MODULUS / 2) begin
          problem = $sformatf("flow %0d has E %0d and T is %0d, which the modular compare reads as later",
                              flow, record.elig, arrival_time);
        end
      end

      // tags
      start_rank = current ? record.finish : seen_vtime;
      start_elig = current ? record.elig : arrival_time;
      if (seen_vtime > start_rank) begin
        start_rank = seen_vtime;
      end
      if (arrival_time > start_elig) begin
        start_elig = arrival_time;
      end
      rank = start_rank + ((longint'(length) * record.weight) >> 6);
      elig = start_elig + ((longint'(length) * record.rate) >> 8);

      // rank window, in which an entry released by a request issued after a - 16 still counts
      lower_edge = seen_vtime;
      for (int b = 0; b < BANKS; b++) begin
        foreach (live[b][i]) begin
          if (live[b][i].rank < lower_edge) begin
            lower_edge = live[b][i].rank;
          end
        end
      end
      while (recent_releases.size() > 0 && recent_releases[0].issued <= cycle - longint'(RANK_EDGE_LAG)) begin
        void'(recent_releases.pop_front());
      end
      foreach (recent_releases[i]) begin
        if (recent_releases[i].entry.rank < lower_edge) begin
          lower_edge = recent_releases[i].entry.rank;
        end
      end
      if (rank > lower_edge + RANK_SPAN - 1) begin
        rank = lower_edge + RANK_SPAN - 1;
        clamped_rank_total++;
      end

      // eligibility window
      if (elig > arrival_time + TIME_SPAN - 1) begin
        elig = arrival_time + TIME_SPAN - 1;
        clamped_elig_total++;
      end

      bank = choose_bank();

      flows[flow].finish = rank;
      flows[flow].elig = elig;
      flows[flow].bank = bank;
      flows[flow].valid = 1;
      latest_enqueue[flow] = cycle;
      entry = '{flow: flow, rank: rank, elig: elig, accepted: cycle, arrival: arrival_count, bank: bank};
      arrival_count++;
      live[bank].push_back(entry);
      bank_inserts[bank]++;
      enq_total++;
      last_enqueue_edge = cycle;
      note($sformatf("enqueue flow %0d length %0d: rank %0d, eligible at %0d, bank %0d", flow, length, rank,
                     elig, bank));
      if (problem != "") begin
        return {"stimulus left the compared range: ", problem};
      end
      return "";
    endfunction

    function void issue();
      longint request_time = now();
      int best_index[BANKS];
      int winner = -1;
      request_t request;

      // candidate of each bank
      for (int b = 0; b < BANKS; b++) begin
        best_index[b] = -1;
        foreach (live[b][i]) begin
          if (live[b][i].accepted <= cycle - longint'(VISIBLE_AFTER) && live[b][i].elig <= request_time) begin
            if (best_index[b] < 0) begin
              best_index[b] = i;
            end else if (live[b][i].rank < live[b][best_index[b]].rank) begin
              best_index[b] = i;
            end else if (live[b][i].rank == live[b][best_index[b]].rank &&
                         live[b][i].arrival < live[b][best_index[b]].arrival) begin
              best_index[b] = i;
            end
          end
        end
      end

      // pick, equal ranks in turn from the bank after the last winner
      for (int turn = 1; turn <= BANKS; turn++) begin
        int b = (last_winner + turn) % BANKS;
        if (best_index[b] >= 0) begin
          if (winner < 0) begin
            winner = b;
          end else if (live[b][best_index[b]].rank < live[winner][best_index[winner]].rank) begin
            winner = b;
          end
        end
      end

      vtime_before_last = vtime;
      last_request_edge = cycle;
      request_total++;
      request.issued = cycle;
      request.released = (winner >= 0);
      last_request_released = request.released;
      if (winner >= 0) begin
        request.entry = live[winner][best_index[winner]];
        live[winner].delete(best_index[winner]);
        vtime = request.entry.rank;
        earlier_release[request.entry.flow] = latest_release[request.entry.flow];
        latest_release[request.entry.flow] = cycle;
        last_released_entry = request.entry;
        recent_releases.push_back(request);
        last_winner = winner;
        bank_releases[winner]++;
        release_total++;
        note($sformatf("request at T %0d releases flow %0d, rank %0d, bank %0d", request_time,
                       request.entry.flow, request.entry.rank, winner));
      end else begin
        empty_request_total++;
        note($sformatf("request at T %0d releases nothing", request_time));
      end
      pending.push_back(request);
    endfunction

    function int worst_latency_all();
      int worst = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (worst_latency[b] > worst) begin
          worst = worst_latency[b];
        end
      end
      return worst;
    endfunction

  endclass

endpackage
