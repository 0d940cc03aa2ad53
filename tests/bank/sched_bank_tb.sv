module sched_bank_tb;
  import limoges_pkg::*;

  localparam int MAX_ENTRIES = SUBLISTS * 8;
  localparam longint WATCHDOG_EDGES = 64'd4_000_000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dn_valid = 1'b0;
  logic        dn_op = 1'b0;
  logic        dn_late = 1'b0;
  logic [47:0] dn_payload = '0;
  logic        dn_outcome_valid = 1'b0;
  logic        dn_outcome_taken = 1'b0;
  logic        up_kind;
  logic        up_valid;
  logic [17:0] up_rank;
  logic [10:0] up_flow;
  logic        up_busy;
  logic        up_split;
  logic        up_merge;
  logic [3:0]  scan_so;

  always #1 clk = ~clk;

  sched_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .dn_valid        (dn_valid),
    .dn_op           (dn_op),
    .dn_late         (dn_late),
    .dn_payload      (dn_payload),
    .dn_outcome_valid(dn_outcome_valid),
    .dn_outcome_taken(dn_outcome_taken),
    .up_kind         (up_kind),
    .up_valid        (up_valid),
    .up_rank         (up_rank),
    .up_flow         (up_flow),
    .up_busy         (up_busy),
    .up_split        (up_split),
    .up_merge        (up_merge),
    .scan_en         (1'b0),
    .scan_si         (4'b0),
    .scan_so         (scan_so)
  );

  // reference entries, in arrival order
  typedef struct {
    logic [10:0] flow;
    logic [17:0] rank;
    logic [18:0] elig;
    longint      abs_elig;
    longint      visible;
    longint      gone;
    bit          removed;
    bit          parked;
  } entry_t;

  entry_t entries[$];

  typedef struct {
    longint      arrive;
    logic [18:0] t;
  } request_t;

  request_t requests[$];

  typedef struct {
    longint due;
    bit     taken;
  } outcome_t;

  outcome_t outcomes[$];

  // stimulus settings of the running phase
  int  phase_req_min;
  int  phase_req_max;
  int  phase_ins_gap_min;
  int  phase_ins_gap_max;
  int  phase_taken_pct;
  int  phase_rank_spread;
  int  phase_equal_pct;
  int  phase_dup_pct;
  int  phase_far_pct;
  int  phase_fill_target;
  bit  phase_inserts;
  bit  phase_requests;

  longint edge_n = 0;
  longint t0 = 0;
  longint next_req = 0;
  longint next_ins = 0;
  longint last_ins_eff = -100;
  int     busy_lag = 0;
  logic [15:0] busy_seen = '0;
  bit     ins_waiting = 1'b0;
  entry_t ins_pending;

  int errors = 0;
  int n_requests = 0;
  int n_found = 0;
  int n_taken = 0;
  int n_inserts = 0;
  int n_splits = 0;
  int n_merges = 0;
  int n_busy = 0;
  int n_reports = 0;
  int live_count = 0;
  int max_live = 0;
  longint min_gap_req = 1000;
  logic [17:0] rank_base = 18'd0;

  // edges at which the reference contents change
  bit          changes[longint];
  int          rep_n = 0;
  logic [17:0] rep_r = '0;
  logic [17:0] rep_prev_r = '0;
  longint      rep_t = -10;

  function automatic logic [18:0] time_at(longint e);
    return 19'((t0 + e) % (64'd1 << 19));
  endfunction

  function automatic bit rank_ahead(logic [17:0] a, logic [17:0] b);
    return rank_before(a, b);
  endfunction

  // best candidate by rank, then by arrival
  function automatic int best_candidate(longint q, logic [18:0] t);
    int best;
    best = -1;
    for (int i = 0; i < entries.size(); i++) begin
      if (entries[i].removed) continue;
      if (entries[i].parked || entries[i].visible > q) continue;
      if (entries[i].abs_elig > t0 + q) continue;
      if (best < 0 || rank_ahead(entries[i].rank, entries[best].rank)) best = i;
    end
    return best;
  endfunction

  // minimum over the entries stored by edge e and not yet extracted
  function automatic int report_min(longint e, output logic [17:0] r);
    int n;
    n = 0;
    r = '0;
    for (int i = 0; i < entries.size(); i++) begin
      if (entries[i].parked || entries[i].visible > e) continue;
      if (entries[i].gone <= e) continue;
      if (n == 0 || rank_ahead(entries[i].rank, r)) r = entries[i].rank;
      n++;
    end
    return n;
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("%0d: ERROR %s", edge_n, msg);
    $display("BENCH FAIL");
    $error("%s", msg);
    $finish;
  endfunction

  function automatic logic [17:0] live_min_rank();
    logic [17:0] r;
    bit any;
    any = 1'b0;
    r = rank_base;
    foreach (entries[i]) begin
      if (entries[i].removed) continue;
      if (!any || rank_ahead(entries[i].rank, r)) r = entries[i].rank;
      any = 1'b1;
    end
    return any ? r : rank_base;
  endfunction

  function automatic entry_t make_entry(longint eff);
    entry_t e;
    int live[$];
    int pick;
    logic [18:0] teff;
    int offset;
    foreach (entries[i]) if (!entries[i].removed) live.push_back(i);
    teff = time_at(eff);
    e.removed = 1'b0;
    e.parked = 1'b0;
    e.gone = 64'h7fff_ffff_ffff_ffff;
    if (live.size() != 0 && $urandom_range(99) < phase_dup_pct) begin
      pick = live[$urandom_range(live.size() - 1)];
      e.flow = entries[pick].flow;
      e.rank = entries[pick].rank;
      e.elig = entries[pick].elig;
      e.abs_elig = entries[pick].abs_elig;
    end else begin
      e.flow = 11'($urandom);
      if (live.size() != 0 && $urandom_range(99) < phase_equal_pct) begin
        e.rank = entries[live[$urandom_range(live.size() - 1)]].rank;
      end else begin
        logic [17:0] low;
        low = live_min_rank();
        if (rank_ahead(low, rank_base) && 18'(rank_base - low) < 18'(65536)) low = rank_base;
        e.rank = low + 18'($urandom_range(phase_rank_spread));
      end
      if ($urandom_range(99) < phase_far_pct) begin
        offset = $urandom_range(131071 - 16) - 8;
      end else begin
        offset = $urandom_range(60) - 8;
      end
      e.elig = teff + 19'(offset);
      e.abs_elig = t0 + eff + longint'(offset);
    end
    return e;
  endfunction

  task automatic set_phase(string name, int req_min, int req_max, int gap_min, int gap_max,
                           int taken, int spread, int equal, int dup, int far, int fill,
                           bit inserts, bit reqs);
    phase_req_min = req_min;
    phase_req_max = req_max;
    phase_ins_gap_min = gap_min;
    phase_ins_gap_max = gap_max;
    phase_taken_pct = taken;
    phase_rank_spread = spread;
    phase_equal_pct = equal;
    phase_dup_pct = dup;
    phase_far_pct = far;
    phase_fill_target = fill;
    phase_inserts = inserts;
    phase_requests = reqs;
    $display("%0d: phase %s, %0d entries live", edge_n, name, live_count);
  endtask

  // each edge checks what the last one produced and then drives the next
  always @(posedge clk) begin
    edge_n <= edge_n + 1;
  end

  always @(posedge clk) begin
    longint e;
    bit req_here;
    // the outputs seen here are those of edge e - 1
    e = edge_n;
    busy_seen = {busy_seen[14:0], up_busy};

    // the report shows the state after edge e - 3, recomputed only where it changes
    rep_prev_r = rep_r;
    if (changes.exists(e - 3) || e - 3 - rep_t > 1) begin
      rep_n = report_min(e - 3, rep_r);
      changes.delete(e - 3);
    end
    rep_t = e - 3;

    if (rst_n) begin
      // candidates and reports
      if (requests.size() != 0 && requests[0].arrive + 6 == e) begin
        request_t rq;
        int b;
        rq = requests.pop_front();
        n_requests++;
        if (up_kind != KIND_CANDIDATE) fail($sformatf("no candidate for request at %0d", rq.arrive));
        b = best_candidate(rq.arrive, rq.t);
        if (b < 0) begin
          if (up_valid) fail($sformatf("request at %0d: unexpected candidate %0h/%0h", rq.arrive, up_flow, up_rank));
        end else begin
          if (!up_valid) begin
            fail($sformatf("request at %0d: missing candidate %0h/%0h", rq.arrive, entries[b].flow, entries[b].rank));
          end else if (up_rank != entries[b].rank || up_flow != entries[b].flow) begin
            fail($sformatf("request at %0d: candidate %0h/%0h, expected %0h/%0h", rq.arrive, up_flow, up_rank,
                           entries[b].flow, entries[b].rank));
          end
        end
        begin
          outcome_t oc;
          oc.due = rq.arrive + 8;
          oc.taken = 1'b0;
          if (b >= 0 && up_valid) begin
            n_found++;
            if ($urandom_range(99) < phase_taken_pct) begin
              oc.taken = 1'b1;
              entries[b].removed = 1'b1;
              entries[b].gone = rq.arrive + 9;
              changes[rq.arrive + 9] = 1'b1;
              rank_base = entries[b].rank;
              live_count--;
              n_taken++;
            end
          end
          outcomes.push_back(oc);
        end
      end else if (up_kind != KIND_MIN_RANK) begin
        fail("candidate without a request");
      end else begin
        n_reports++;
        if (up_valid != (rep_n != 0)) begin
          fail($sformatf("report valid %0b, expected %0b", up_valid, rep_n != 0));
        end else if (rep_n != 0 && up_rank != rep_r && up_rank != rep_prev_r) begin
          fail($sformatf("report rank %0h, expected %0h", up_rank, rep_r));
        end
      end
      if (dut.wb_push && dut.wb_free < 1) begin
        fail("write buffer overflow");
      end
      if (dut.pq_push && dut.pq_count == dut.PQ) fail("park queue overflow");
      if (up_split) n_splits++;
      if (up_merge) n_merges++;
      if (up_busy) n_busy++;

      // drop entries nobody can see any more
      if (e % 256 == 0) begin
        entry_t keep[$];
        keep.delete();
        foreach (entries[i]) if (!entries[i].removed || entries[i].gone + 8 >= e) keep.push_back(entries[i]);
        entries = keep;
      end
    end

    // parked inserts are seen once stored
    if (rst_n && dut.e2_park && !dut.es_int) begin
      for (int i = 0; i < entries.size(); i++) begin
        if (!entries[i].parked && entries[i].visible == e && !entries[i].removed) begin
          entries[i].parked = 1'b1;
          break;
        end
      end
    end
    if (rst_n && dut.ins_queue_ext) begin
      for (int i = 0; i < entries.size(); i++) begin
        if (!entries[i].parked && entries[i].visible == e + 5 && !entries[i].removed) begin
          entries[i].parked = 1'b1;
          break;
        end
      end
    end
    if (rst_n && dut.ins_commit && dut.es_int) begin
      for (int i = 0; i < entries.size(); i++) begin
        if (entries[i].parked) begin
          entries[i].parked = 1'b0;
          entries[i].visible = e;
          changes[e] = 1'b1;
          break;
        end
      end
    end

    // drive the next edge
    dn_valid <= 1'b0;
    dn_op <= 1'b0;
    dn_late <= 1'b0;
    dn_outcome_valid <= 1'b0;
    dn_outcome_taken <= 1'b0;
    req_here = 1'b0;
    if (rst_n) begin
      if (outcomes.size() != 0 && outcomes[0].due == e + 1) begin
        outcome_t oc;
        oc = outcomes.pop_front();
        dn_outcome_valid <= 1'b1;
        dn_outcome_taken <= oc.taken;
      end
      if (phase_requests && e + 1 >= next_req) begin
        request_t rq;
        rq.arrive = e + 1;
        rq.t = time_at(e + 1);
        requests.push_back(rq);
        dn_valid <= 1'b1;
        dn_op <= OP_REQUEST;
        dn_payload <= {29'b0, rq.t};
        req_here = 1'b1;
        next_req = e + 1 + longint'($urandom_range(phase_req_max, phase_req_min));
      end
      if (ins_waiting) begin
        // held back by a request in the previous cycle
        if (req_here) fail("insert held twice");
        dn_valid <= 1'b1;
        dn_op <= OP_INSERT;
        dn_late <= 1'b1;
        dn_payload <= {ins_pending.flow, ins_pending.rank, ins_pending.elig};
        ins_waiting = 1'b0;
      end else if (phase_inserts && e + 1 >= next_ins && !busy_seen[busy_lag] && live_count < phase_fill_target
                   && live_count < MAX_ENTRIES) begin
        entry_t ne;
        longint eff;
        eff = e + 2;
        ne = make_entry(eff);
        ne.visible = eff + 6;
        changes[eff + 6] = 1'b1;
        entries.push_back(ne);
        live_count++;
        n_inserts++;
        if (live_count > max_live) max_live = live_count;
        if (eff - last_ins_eff < 4) fail("bench spaced inserts too closely");
        last_ins_eff = eff;
        next_ins = e + 1 + longint'($urandom_range(phase_ins_gap_max, phase_ins_gap_min));
        if (req_here) begin
          ins_waiting = 1'b1;
          ins_pending = ne;
        end else begin
          dn_valid <= 1'b1;
          dn_op <= OP_INSERT;
          dn_late <= 1'b0;
          dn_payload <= {ne.flow, ne.rank, ne.elig};
        end
      end
    end

    if (e > WATCHDOG_EDGES) fail("watchdog");
  end

  // corner cases reached inside the bank
  int cov[string];

  function automatic void hit(string name, bit cond);
    if (cond) begin
      if (!cov.exists(name)) cov[name] = 0;
      cov[name]++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      hit("form after an insert", dut.form_now && dut.hist_valid && dut.hist_age <= 3 && dut.hist_x.addr == dut.sel_addr && !dut.hist_x.split);
      hit("form after a split", dut.form_now && dut.hist_valid && dut.hist_age <= 3 && dut.hist_x.addr == dut.sel_addr && dut.hist_x.split);
      hit("form with an insert", dut.form_now && dut.ins_commit && dut.e2_x.addr == dut.form_pre_addr && !dut.eng_split);
      hit("form with a split", dut.form_now && dut.ins_commit && dut.e2_x.addr == dut.form_pre_addr && dut.eng_split);
      hit("held returned again", dut.form_keep);
      hit("held taken, next from same sublist", dut.form_now && dut.out_take_b && dut.sel_held_in_read);
      hit("held ahead of read sublist", dut.sel_valid && dut.sel_held_valid && dut.sel_held_before);
      hit("extract with insert in same sublist", dut.extract_now && dut.ins_commit && dut.e2_ext_here);
      hit("extract deferred", dut.ext_defer);
      hit("outcome known at snapshot", dut.req_now && dut.fix_active && !dut.pend_valid);
      hit("deferred extract at snapshot", dut.req_now && dut.pend_valid);
      hit("insert in first search stage", dut.s1_valid && dut.last_valid);
      hit("split in first search stage", dut.req_now && dut.ins_commit && dut.eng_split);
      hit("record moved by insert", dut.ins_commit && dut.e2_rec_here && !dut.eng_split);
      hit("record moved by split", dut.ins_commit && dut.e2_rec_here && dut.eng_split);
      hit("insert after split, target moved", dut.is2_valid && dut.is2_seen.valid && dut.is2_seen.split && dut.is2_target != dut.is2_idx);
      hit("insert read delayed", dut.is2_valid && dut.s2_valid);
      hit("late insert", dut.ins_arrive && dut.in_late);
      hit("park", dut.e2_park);
      hit("park queue filled", dut.pq_push && dut.pq_count == dut.PQ - 1);
      hit("relaunch", dut.launch_now);
      hit("reclaim", dut.bg_commit && dut.bg_op == 0);
      hit("scrub", dut.bg_commit && dut.bg_op == 1);
      hit("compact left", dut.bg_commit && dut.bg_op == 2);
      hit("compact right", dut.bg_commit && dut.bg_op == 3);
      hit("merge", dut.bg_commit && dut.bg_op == 4);
      hit("background abort", dut.bg_state != 0 && dut.bg_clear);
      hit("request read from buffer", dut.rd_valid && dut.rdq_hit);
      hit("insert read from buffer", dut.e1_ins && dut.rdq_hit);
      hit("drain before insert read", dut.is2_valid && dut.port_ins_yield);
      hit("split into two free buffer slots", dut.ins_commit && dut.eng_split && dut.wb_free == 2);
      hit("upper half read right after its split", dut.upper_hit && dut.rdq_eng == 0 && (dut.port_ins || dut.port_bg_go));
    end
  end

  task automatic run(int edges);
    repeat (edges) @(posedge clk);
  endtask

  task automatic drain_requests();
    phase_inserts = 1'b0;
    repeat (40) @(posedge clk);
    phase_requests = 1'b0;
    repeat (20) @(posedge clk);
  endtask

  initial begin
    int seed;
    int long_edges;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("long=%d", long_edges)) long_edges = 0;
    void'($urandom(seed));
    t0 = longint'($urandom_range(524287));
    rank_base = 18'($urandom);
    $display("seed %0d, time origin %0d, rank origin %0h", seed, t0, rank_base);
    set_phase("reset", 4, 4, 4, 4, 0, 0, 0, 0, 0, 0, 0, 0);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    next_req = edge_n + 10;
    next_ins = edge_n + 4;

    // equal ranks keep inserts at the tail and releases at the head, so sublists run out at full rate
    // the top still sends the inserts it accepted before busy reached its ready, up to 11 cycles after a park
    busy_lag = 8;
    set_phase("equal ranks, fill", 12, 30, 4, 4, 0, 0, 0, 0, 0, MAX_ENTRIES, 1, 1);
    run(2600);
    set_phase("equal ranks at capacity, late busy", 4, 4, 4, 4, 100, 0, 0, 0, 0, MAX_ENTRIES, 1, 1);
    run(6000);
    set_phase("equal ranks, drain", 4, 4, 4, 4, 100, 0, 0, 0, 0, 0, 0, 1);
    run(2400);
    busy_lag = 0;

    set_phase("light", 6, 12, 6, 16, 50, 200, 10, 5, 10, 40, 1, 1);
    run(3000);
    set_phase("close", 4, 5, 4, 5, 50, 100, 20, 10, 10, 60, 1, 1);
    run(6000);
    set_phase("equal ranks", 4, 8, 4, 8, 40, 4, 40, 20, 5, 100, 1, 1);
    run(6000);
    set_phase("tight", 4, 4, 4, 4, 50, 40, 30, 10, 5, 30, 1, 1);
    run(5000);
    set_phase("tight, all taken", 4, 4, 4, 4, 100, 40, 30, 10, 5, 30, 1, 1);
    run(3000);
    set_phase("tight, none taken", 4, 5, 4, 5, 0, 40, 30, 10, 5, 60, 1, 1);
    run(3000);
    set_phase("fill", 8, 30, 4, 4, 5, 3000, 10, 5, 20, MAX_ENTRIES, 1, 1);
    run(8000);
    set_phase("full churn", 4, 12, 4, 12, 50, 3000, 10, 5, 20, MAX_ENTRIES, 1, 1);
    run(12000);
    set_phase("full, tight", 4, 4, 4, 4, 50, 3000, 10, 5, 10, MAX_ENTRIES, 1, 1);
    run(6000);
    set_phase("drain", 4, 6, 4, 4, 90, 3000, 10, 5, 20, 0, 0, 1);
    run(6000);
    set_phase("refill", 4, 12, 4, 6, 40, 500, 20, 10, 30, MAX_ENTRIES - 20, 1, 1);
    run(10000);
    set_phase("mixed", 4, 12, 4, 12, 50, 2000, 10, 10, 20, 300, 1, 1);
    run(10000);
    if (long_edges != 0) begin
      // nothing is released for longer than 3 * 2^17 cycles, so only the scrub keeps entries eligible
      set_phase("long wait", 4, 12, 4, 12, 0, 2000, 5, 5, 0, 300, 0, 0);
      run(long_edges);
      set_phase("long drain", 4, 8, 4, 12, 70, 2000, 5, 5, 10, 0, 0, 1);
      run(8000);
    end
    drain_requests();

    $display("requests %0d, candidates %0d, taken %0d, inserts %0d, reports %0d", n_requests, n_found,
             n_taken, n_inserts, n_reports);
    $display("splits %0d, merges %0d, busy cycles %0d, most entries %0d", n_splits, n_merges, n_busy, max_live);
    foreach (cov[name]) $display("  %-40s %0d", name, cov[name]);
    if (errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
