module sched_bank_tb;
  import limoges_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ENTRIES = SUBLISTS * 8;
  localparam int FAR_OFFSET = (1 << 17) - 16;
  localparam int BUSY_LIMIT = 4000;
  localparam int HOLD_GAP = 16;
  localparam int BUSY_BOUND = 3000;
  localparam int CEILING = 40000;
  localparam int STREAM_INSERTS = 12000;
  localparam int STREAM_CEILING = 100000;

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

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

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
    longint      arrive;
    longint      visible;
    longint      gone;
    bit          removed;
  } entry_t;

  entry_t entries[$];

  // inserts given in full
  typedef struct {
    logic [17:0] rank;
    longint      abs_elig;
    bit          ceiling;  // leaves rank_last alone
  } scripted_t;

  scripted_t script[$];

  typedef struct {
    longint      arrive;
    logic [18:0] t;
    int          outcome;  // planned outcome, or -1
  } request_t;

  request_t requests[$];

  typedef struct {
    longint due;
    bit     taken;
  } outcome_t;

  outcome_t outcomes[$];

  // rank draws
  typedef enum int {RANK_SPREAD, RANK_RISING, RANK_NEAR, RANK_FALLING, RANK_BASE, RANK_MIXED} rank_mode_t;

  // eligibility draws
  typedef enum int {ELIG_MIX, ELIG_BANDS, ELIG_FALLING} elig_mode_t;

  typedef struct {
    string      name;
    int         req_min;
    int         req_max;
    int         gap_min;
    int         gap_max;
    int         pause_pct;
    int         pause_max;
    int         taken_pct;
    bit         hold_high;
    rank_mode_t rank_mode;
    int         spread;
    int         equal_pct;
    int         dup_pct;
    elig_mode_t elig_mode;
    int         near_pct;
    int         near_max;
    int         far_pct;
    int         band_ranks;
    int         elig_span;
    int         fill;
    int         busy_lag;
    int         level;
    bit         inserts;
    bit         requests;
    bit         scripted_only;
  } phase_t;

  phase_t ph;

  string  test_name;
  int     seed;
  longint watchdog_edges;

  longint edge_n = 0;
  longint t0 = 0;
  longint next_req = 0;
  longint next_ins = 0;
  longint last_ins_eff = -100;
  logic [15:0] busy_seen = '0;
  bit     ins_waiting = 1'b0;
  entry_t ins_pending;
  bit     driving = 1'b0;
  bit     time_due = 1'b0;
  longint time_edge = -1;
  bit     rst_prev = 1'b0;
  bit     busy_prev = 1'b0;
  longint in_edge = -100;
  int     busy_run = 0;
  longint busy_last = -1;
  longint merge_last = -1;
  longint busy_rose = -1;
  int     request_budget = -1;

  // requests as planned: the gap to the next request, and the outcome (1 taken, 0 not taken, -1 drawn by the phase);
  // with plan_only, no request is sent once the plan is used up
  int     plan_gap[$];
  int     plan_taken[$];
  bit     plan_only = 1'b0;

  // insert completions
  bit     commit_edge[longint];

  // the last few inserts and requests, for the merge write rule
  typedef struct {
    longint eff;
    longint read;
  } insert_note_t;

  insert_note_t recent_inserts[$];
  longint recent_requests[$];

  // edges at which the words that the link shows entered the write buffer, fewer words than the bank holds or as many
  longint buffer_words[$];

  // stream_merge
  bit     stream_on = 1'b0;
  int     stream_merges = 0;
  int     stream_merges_flight = 0;
  int     stream_low = MAX_ENTRIES;
  int     stream_high = 0;
  int     run_left = 0;

  // up_busy may rise only while the bank holds this many entries or more, counting the inserts that it holds
  int     busy_floor = 0;

  // inserts at planned effective arrivals, and the maintenance outputs predicted for them
  longint insert_plan[$];
  bit     expect_outputs = 1'b0;
  bit     split_due[longint];
  bit     merge_due[longint];
  bit     busy_due[longint];
  longint reset_edge = 0;

  int errors = 0;
  int n_requests = 0;
  int n_found = 0;
  int n_taken = 0;
  int n_inserts = 0;
  int n_late = 0;
  int n_splits = 0;
  int n_merges = 0;
  int n_busy = 0;
  int n_reports = 0;
  int n_resets = 0;
  int live_count = 0;
  int max_live = 0;
  logic [17:0] rank_base = 18'd0;
  logic [17:0] rank_last = 18'd0;

  // candidates at or above this rank are never taken in phases with hold_high
  logic [17:0] hold_rank = 18'd0;

  // edges at which the model changes
  bit          changes[longint];
  int          rep_n = 0;
  logic [17:0] rep_r = '0;
  logic [17:0] rep_prev_r = '0;
  longint      rep_t = -10;

  function automatic logic [18:0] time_at(longint e);
    return 19'((t0 + e) % (64'd1 << 19));
  endfunction

  // best candidate by rank, then by arrival
  function automatic int best_candidate(longint q);
    int best;
    best = -1;
    for (int i = 0; i < entries.size(); i++) begin
      if (entries[i].removed || entries[i].visible > q) continue;
      if (entries[i].abs_elig > t0 + q) continue;
      if (best < 0 || rank_before(entries[i].rank, entries[best].rank)) best = i;
    end
    return best;
  endfunction

  // report minimum after edge e
  function automatic int report_min(longint e, output logic [17:0] r);
    int n;
    n = 0;
    r = '0;
    for (int i = 0; i < entries.size(); i++) begin
      if (entries[i].visible > e || entries[i].gone <= e) continue;
      if (n == 0 || rank_before(entries[i].rank, r)) r = entries[i].rank;
      n++;
    end
    return n;
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("%0d: ERROR %s", edge_n, msg);
    $display("BENCH FAIL: %s seed %0d: %s", test_name, seed, msg);
    $error("%s", msg);
    $finish;
  endfunction

  function automatic int live_index(int k);
    int n;
    n = 0;
    foreach (entries[i]) begin
      if (entries[i].removed) continue;
      if (n == k) return i;
      n++;
    end
    return -1;
  endfunction

  function automatic bit live_min(output logic [17:0] r);
    bit any;
    any = 1'b0;
    r = rank_base;
    foreach (entries[i]) begin
      if (entries[i].removed) continue;
      if (!any || rank_before(entries[i].rank, r)) r = entries[i].rank;
      any = 1'b1;
    end
    return any;
  endfunction

  // rank window
  function automatic logic [17:0] window_rank(logic [17:0] r);
    logic [17:0] low;
    logic [17:0] edge_w;
    edge_w = rank_base;
    if (live_min(low) && rank_before(low, rank_base)) edge_w = low;
    if (rank_before(r, rank_base)) r = rank_base;
    if (18'(r - edge_w) > 18'(RANK_WINDOW - 1)) r = edge_w + 18'(RANK_WINDOW - 1);
    return r;
  endfunction

  function automatic int elig_offset(logic [17:0] rank);
    int roll;
    int band;
    case (ph.elig_mode)
      ELIG_BANDS: begin
        // neighbouring ranks share a time, so each sublist gets its own
        band = int'(18'(rank - rank_base)) / ph.band_ranks;
        if ($urandom_range(99) < 20) return $urandom_range(16) - 8;
        return (band * 97 + seed * 13) % ph.near_max - 8;
      end
      ELIG_FALLING: begin
        if ($urandom_range(99) < 15) return $urandom_range(ph.near_max);
        roll = ph.near_max - int'(longint'(18'(rank - rank_base)) * ph.near_max / ph.elig_span);
        return (roll < -8 ? -8 : roll) + $urandom_range(8);
      end
      default: begin
        roll = $urandom_range(99);
        if (roll < ph.far_pct) return ph.near_max + $urandom_range(FAR_OFFSET - ph.near_max);
        if (roll < ph.far_pct + ph.near_pct) return 1 + $urandom_range(ph.near_max - 1);
        return $urandom_range(24) - 8;
      end
    endcase
  endfunction

  function automatic entry_t make_entry(longint eff);
    entry_t e;
    int pick;
    int roll;
    int offset;
    logic [17:0] low;
    e.removed = 1'b0;
    e.gone = 64'h7fff_ffff_ffff_ffff;
    e.flow = 11'($urandom);
    if (script.size() != 0) begin
      scripted_t sc;
      sc = script.pop_front();
      e.rank = sc.rank;
      e.abs_elig = sc.abs_elig;
      if (e.abs_elig < t0 + eff - 8) e.abs_elig = t0 + eff - 8;
      if (e.abs_elig > t0 + eff + FAR_OFFSET) e.abs_elig = t0 + eff + FAR_OFFSET;
      e.elig = 19'(e.abs_elig % (64'd1 << 19));
      if (!sc.ceiling) rank_last = e.rank;
      return e;
    end
    if (live_count != 0 && $urandom_range(99) < ph.dup_pct) begin
      pick = live_index($urandom_range(live_count - 1));
      e.flow = entries[pick].flow;
      e.rank = entries[pick].rank;
      e.abs_elig = entries[pick].abs_elig;
      // a time long past is never sent, as the top starts every time at its own acceptance
      if (e.abs_elig < t0 + eff - 8) e.abs_elig = t0 + eff - 8;
      e.elig = 19'(e.abs_elig % (64'd1 << 19));
      return e;
    end
    if (live_count != 0 && $urandom_range(99) < ph.equal_pct) begin
      e.rank = entries[live_index($urandom_range(live_count - 1))].rank;
    end else begin
      case (ph.rank_mode)
        RANK_RISING: e.rank = rank_last + 18'($urandom_range(ph.spread));
        RANK_NEAR: begin
          if (live_count == 0) e.rank = rank_base + 18'($urandom_range(ph.spread));
          else e.rank = entries[live_index($urandom_range(live_count - 1))].rank + 18'($urandom_range(4)) - 18'd2;
        end
        RANK_FALLING: begin
          if (!live_min(low)) low = rank_base + 18'(ph.spread);
          e.rank = low - 18'($urandom_range(ph.spread));
        end
        RANK_BASE: e.rank = rank_base;
        RANK_MIXED: begin
          // the ceiling (hold_rank) is never taken, so entries drawn next to it would pile up below it
          roll = $urandom_range(99);
          pick = live_count != 0 ? live_index($urandom_range(live_count - 1)) : -1;
          if (pick >= 0 && !rank_before(entries[pick].rank, hold_rank)) pick = -1;
          if (run_left > 0) begin
            run_left--;
            e.rank = rank_last + 18'($urandom_range(4, 1));
          end else if (roll < 40) begin
            // a run that starts above the highest entry below the ceiling, so every full tail splits into halves
            run_left = $urandom_range(12, 3);
            e.rank = rank_base;
            foreach (entries[i]) begin
              if (!entries[i].removed && rank_before(entries[i].rank, hold_rank)
                  && rank_before(e.rank, entries[i].rank)) e.rank = entries[i].rank;
            end
            e.rank = e.rank + 18'($urandom_range(4, 1));
          end else if (roll < 50 && pick >= 0) begin
            run_left = $urandom_range(12, 3);
            e.rank = entries[pick].rank + 18'($urandom_range(4, 1));
          end else if (roll < 70 && pick >= 0) begin
            e.rank = entries[pick].rank + 18'($urandom_range(4)) - 18'd2;
          end else begin
            e.rank = rank_base + 18'($urandom_range(ph.spread));
          end
          if (!rank_before(e.rank, hold_rank)) begin
            run_left = 0;
            e.rank = rank_base + 18'($urandom_range(ph.spread));
          end
        end
        default: begin
          if ($urandom_range(1) == 0 && live_min(low) && rank_before(rank_base, low)) e.rank = low;
          else e.rank = rank_base;
          e.rank = e.rank + 18'($urandom_range(ph.spread));
        end
      endcase
    end
    e.rank = window_rank(e.rank);
    rank_last = e.rank;
    offset = elig_offset(e.rank);
    if (offset > FAR_OFFSET) offset = FAR_OFFSET;
    e.elig = time_at(eff) + 19'(offset);
    e.abs_elig = t0 + eff + longint'(offset);
    return e;
  endfunction

  function automatic phase_t base_phase(string name);
    phase_t p;
    p.name = name;
    p.req_min = 4;
    p.req_max = 12;
    p.gap_min = 4;
    p.gap_max = 12;
    p.pause_pct = 0;
    p.pause_max = 0;
    p.taken_pct = 50;
    p.hold_high = 1'b0;
    p.rank_mode = RANK_SPREAD;
    p.spread = 2000;
    p.equal_pct = 10;
    p.dup_pct = 5;
    p.elig_mode = ELIG_MIX;
    p.near_pct = 10;
    p.near_max = 400;
    p.far_pct = 10;
    p.band_ranks = 64;
    p.elig_span = 2000;
    p.fill = 300;
    p.busy_lag = 0;
    p.level = 0;
    p.inserts = 1'b1;
    p.requests = 1'b1;
    p.scripted_only = 1'b0;
    return p;
  endfunction

  task automatic run_phase(phase_t p, int edges);
    ph = p;
    $display("%0d: phase %s, %0d entries live", edge_n, p.name, live_count);
    repeat (edges) @(posedge clk);
  endtask

  // Rising ranks 4 apart that leave a sublist behind the tail at each split, one letter of kinds for each. L ranks
  // the insert between the eighth and ninth entries of the full tail and leaves nine, U ranks it between the 15th and
  // 16th and leaves eight, and T ranks it above all 16, the tail split, and leaves them all. The tail then takes
  // tail_count entries. Sublist k holds sorted[first[k]] to sorted[first[k] + counts[k] - 1].
  function automatic void tail_layout(string kinds, int tail_count, ref int ranks[$], ref int first[$],
                                      ref int counts[$]);
    int tail[$];
    int top;
    int left;
    ranks.delete();
    first.delete();
    counts.delete();
    top = 0;
    left = 0;
    for (int k = 0; k < kinds.len(); k++) begin
      while (tail.size() < 16) begin
        top += 4;
        ranks.push_back(top);
        tail.push_back(top);
      end
      first.push_back(left);
      if (kinds[k] == "L") begin
        ranks.push_back(tail[7] + 1);
        counts.push_back(9);
        tail = tail[8:15];
      end else if (kinds[k] == "U") begin
        ranks.push_back(tail[14] + 1);
        counts.push_back(8);
        tail = {tail[8:14], tail[14] + 1, tail[15]};
      end else begin
        top += 4;
        ranks.push_back(top);
        counts.push_back(16);
        tail = {top};
      end
      left += counts[$];
    end
    while (tail.size() < tail_count) begin
      top += 4;
      ranks.push_back(top);
      tail.push_back(top);
    end
    first.push_back(left);
    counts.push_back(tail.size());
  endfunction

  // Rising ranks 2 to 4 apart. An insert that meets a full tail is ranked just below its last entry, so the tail
  // splits into halves of eight and nine, where a rank past its end would take the tail split. Sublist k then holds
  // sorted[8k] to sorted[8k + 7].
  function automatic void rising_halves(int n, ref int ranks[$], ref int sorted[$]);
    int tail;
    int top;
    tail = 0;
    top = 0;
    ranks.delete();
    for (int i = 0; i < n; i++) begin
      if (tail == 16) begin
        ranks.push_back(top - 1);
        tail = 9;
      end else begin
        top += $urandom_range(4, 2);
        ranks.push_back(top);
        tail++;
      end
    end
    sorted = ranks;
    sorted.sort();
  endfunction

  // Rising ranks 4 apart in which each insert into a full tail is ranked inside it, between its eighth and ninth
  // entries and between its 15th and 16th in turn, so that the splits leave nine and eight entries in turn and no two
  // neighbours ever hold 16 entries or fewer together.
  function automatic void nine_eight_ranks(int count, ref int ranks[$]);
    int tail[$];
    int top;
    int split_count;
    top = 0;
    split_count = 0;
    ranks.delete();
    while (ranks.size() < count) begin
      if (tail.size() == 16 && split_count % 2 == 0) begin
        ranks.push_back(tail[7] + 2);
        tail = tail[8:15];
        split_count++;
      end else if (tail.size() == 16) begin
        // just above the 15th entry, which leaves room below the last for the next split's insert
        ranks.push_back(tail[14] + 1);
        tail = {tail[8:14], tail[14] + 1, tail[15]};
        split_count++;
      end else begin
        top += 4;
        ranks.push_back(top);
        tail.push_back(top);
      end
    end
  endfunction

  // Groups of equal ranks 4 apart under a ceiling. Each group takes the tail to eight entries and the next one to 15
  // below the ceiling, and the split insert then equals the 15th entry or the eighth in turn. It joins the upper half
  // or the lower one, so that the splits leave sublists of eight and nine entries of one rank in turn.
  function automatic void equal_group_ranks(int count, ref int ranks[$]);
    int tail;
    int group;
    int split_count;
    tail = 0;
    group = 1;
    split_count = 0;
    ranks.delete();
    while (ranks.size() < count) begin
      if (tail == 15) begin
        ranks.push_back(4 * (split_count % 2 == 0 ? group + 1 : group));
        tail = split_count % 2 == 0 ? 8 : 7;
        group++;
        split_count++;
      end else begin
        ranks.push_back(4 * (tail < 8 ? group : group + 1));
        tail++;
      end
    end
  endfunction

  // An entry far above the rising ranks that follow holds the last place of the tail, so a full tail splits into
  // halves as any other sublist does.
  function automatic void push_ceiling(longint abs_elig, int distance = CEILING);
    scripted_t sc;
    sc.rank = window_rank(rank_last) + 18'(distance);
    sc.abs_elig = abs_elig;
    sc.ceiling = 1'b1;
    script.push_back(sc);
  endfunction

  // entries from the edge at which their insert is in the input register until the extract of their candidate
  function automatic int entries_held(longint n);
    int count;
    count = 0;
    foreach (entries[i]) count += int'(entries[i].arrive <= n && entries[i].gone > n);
    return count;
  endfunction

  // inserts held in the cycle that ends at n, from the input register to the completion
  function automatic int inserts_in_flight(longint n);
    int count;
    count = 0;
    foreach (entries[i]) count += int'(entries[i].arrive < n && entries[i].visible >= n);
    return count;
  endfunction

  // the oldest word in the cycle that ends at n, if it may be written at n
  function automatic bit buffer_drainable(longint n);
    return buffer_words.size() != 0 && buffer_words[0] < n && buffer_words[0] + 3 <= n;
  endfunction

  function automatic int buffer_held(longint n);
    int count;
    count = 0;
    foreach (buffer_words[j]) count += int'(buffer_words[j] < n);
    return count;
  endfunction

  // Edge n of the buffer, with its output up_merge. Request reads are left out, because a request whose search finds
  // no eligible sublist reads nothing, and an insert is taken to leave E + 3 to a drain whenever a word is ready. The
  // bench then drains no later than the bank.
  function automatic void buffer_step(longint n);
    bit taken;
    taken = 1'b0;
    foreach (recent_inserts[k]) begin
      if (recent_inserts[k].eff + 3 == n) begin
        if (buffer_drainable(n)) begin
          recent_inserts[k].read = n + 1;
        end else begin
          recent_inserts[k].read = n;
          taken = 1'b1;
        end
      end else if (recent_inserts[k].read == n) begin
        taken = 1'b1;
      end
    end
    if (!taken && buffer_drainable(n)) void'(buffer_words.pop_front());

    foreach (recent_inserts[k]) if (recent_inserts[k].eff + 6 == n) buffer_words.push_back(n);
    if (up_merge) buffer_words.push_back(n);
  endfunction

  // terms of the merge write rule that the link shows, for a merge whose descriptors were written at edge c
  function automatic void merge_write_rule(longint c);
    int held;
    foreach (recent_inserts[k]) begin
      if (c == recent_inserts[k].eff + 6) begin
        fail($sformatf("merge at %0d, the completion of the insert of %0d", c, recent_inserts[k].eff));
      end
    end
    held = buffer_held(c);
    if (held > 1) fail($sformatf("merge at %0d with %0d words in the write buffer", c, held));
    foreach (recent_requests[j]) begin
      longint d;
      d = c - recent_requests[j];
      if (d == 1 || d == 2) begin
        fail($sformatf("merge at %0d with the request of %0d in the input register or its first search stage", c,
                       recent_requests[j]));
      end
      if (d == 9) fail($sformatf("merge at %0d with the outcome of the request of %0d in the input register", c,
                                 recent_requests[j]));
    end
  endfunction

  // each edge checks what the last one produced and then drives the next
  always @(posedge clk) begin
    edge_n <= edge_n + 1;
  end

  always @(posedge clk) begin
    longint e;
    bit req_here;
    bit out_reset;
    // the outputs seen here are those of edge e - 1
    e = edge_n;
    busy_seen = {busy_seen[14:0], up_busy};
    if (!rst_n) reset_edge = e;
    out_reset = !rst_prev && e >= 2;

    // the report shows the state after edge e - 3, recomputed only where it changes
    rep_prev_r = rep_r;
    if (changes.exists(e - 3) || e - 3 - rep_t > 1) begin
      rep_n = report_min(e - 3, rep_r);
      changes.delete(e - 3);
    end
    rep_t = e - 3;

    if (out_reset) begin
      if (up_kind != KIND_MIN_RANK || up_valid || up_rank != '0 || up_flow != '0 || up_busy || up_split
          || up_merge) begin
        fail($sformatf("outputs %b %b %h %h %b %b %b in reset", up_kind, up_valid, up_rank, up_flow, up_busy,
                       up_split, up_merge));
      end
    end else if (driving) begin
      // candidates and reports
      if (requests.size() != 0 && requests[0].arrive + 6 == e) begin
        request_t rq;
        int b;
        rq = requests.pop_front();
        n_requests++;
        if (up_kind != KIND_CANDIDATE) fail($sformatf("no candidate for request at %0d", rq.arrive));
        b = best_candidate(rq.arrive);
        if (b < 0) begin
          if (up_valid) fail($sformatf("request at %0d: unexpected candidate %0h/%0h", rq.arrive, up_flow, up_rank));
          if (up_rank != '0 || up_flow != '0) fail($sformatf("request at %0d: no candidate, but rank %0h flow %0h",
                                                              rq.arrive, up_rank, up_flow));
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
          if (b >= 0 && (rq.outcome >= 0 ? rq.outcome == 1
              : ((ph.level != 0 && live_count >= ph.level || $urandom_range(99) < ph.taken_pct)
                 && !(ph.hold_high && !rank_before(entries[b].rank, hold_rank))))) begin
            n_found++;
            oc.taken = 1'b1;
            entries[b].removed = 1'b1;
            entries[b].gone = rq.arrive + 9;
            changes[rq.arrive + 9] = 1'b1;
            rank_base = entries[b].rank;
            live_count--;
            n_taken++;
          end else if (b >= 0) begin
            n_found++;
          end
          outcomes.push_back(oc);
        end
      end else if (up_kind != KIND_MIN_RANK) begin
        fail("candidate without a request");
      end else begin
        n_reports++;
        if (up_flow != '0) fail($sformatf("report carries flow %0h", up_flow));
        if (up_valid != (rep_n != 0)) begin
          fail($sformatf("report valid %0b, expected %0b", up_valid, rep_n != 0));
        end else if (rep_n != 0 && up_rank != rep_r && up_rank != rep_prev_r) begin
          fail($sformatf("report rank %0h, expected %0h", up_rank, rep_r));
        end else if (rep_n == 0 && up_rank != '0) begin
          fail($sformatf("empty report carries rank %0h", up_rank));
        end
      end

      // events
      if (up_split) begin
        n_splits++;
        if (!commit_edge.exists(e)) fail("split without an insert completing");
      end
      if (up_merge) begin
        n_merges++;
        merge_last = e - 1;
        merge_write_rule(e - 1);
        if (up_split) fail("split and merge together");
        if (stream_on) begin
          stream_merges++;
          if (inserts_in_flight(e - 1) != 0) stream_merges_flight++;
        end
      end
      buffer_step(e - 1);
      commit_edge.delete(e);
      if (expect_outputs && (up_split != split_due.exists(e - 1) || up_merge != merge_due.exists(e - 1)
          || up_busy != busy_due.exists(e - 1))) begin
        fail($sformatf("split %b, merge %b, busy %b registered at %0d, predicted %0d, %0d, %0d", up_split, up_merge,
                       up_busy, e - 1, split_due.exists(e - 1), merge_due.exists(e - 1), busy_due.exists(e - 1)));
      end
      if (expect_outputs && up_merge) $display("%0d: merge registered at %0d", e, e - 1);
      // busy counts the inserts held from the input register on, so it rises only as one arrives there
      if (up_busy && !busy_prev && in_edge != e - 2) fail($sformatf("busy rose at %0d with no insert arriving", e - 1));
      if (stream_on || busy_floor != 0) begin
        int held;
        held = entries_held(e - 2);
        if (stream_on && held < stream_low) stream_low = held;
        if (stream_on && held > stream_high) stream_high = held;
        if (up_busy && !busy_prev && held < busy_floor) begin
          fail($sformatf("busy rose at %0d with %0d entries held and %0d inserts in flight, limit %0d", e - 1,
                         held - inserts_in_flight(e - 1), inserts_in_flight(e - 1), busy_floor));
        end
      end
      if (up_busy) begin
        n_busy++;
        busy_last = e - 1;
        if (!busy_prev) busy_rose = e - 1;
        // below its entry limit a busy bank always has a pair to merge
        if (live_count < MAX_ENTRIES) busy_run++;
        if (busy_run > BUSY_LIMIT) fail($sformatf("busy for %0d cycles", busy_run));
      end else begin
        busy_run = 0;
      end

      // drop entries nobody can see any more
      if (e % 256 == 0) begin
        entry_t keep[$];
        keep.delete();
        foreach (entries[i]) if (!entries[i].removed || entries[i].gone + 8 >= e) keep.push_back(entries[i]);
        entries = keep;
      end
    end
    rst_prev = rst_n;
    busy_prev = up_busy;

    // drive the next edge
    dn_valid <= 1'b0;
    dn_op <= 1'b0;
    dn_late <= 1'b0;
    dn_payload <= '0;
    dn_outcome_valid <= 1'b0;
    dn_outcome_taken <= 1'b0;
    req_here = 1'b0;
    if (rst_n && driving && time_due) begin
      // the top sends T once after its initialization, as a request with dn_late high
      dn_valid <= 1'b1;
      dn_op <= OP_REQUEST;
      dn_late <= 1'b1;
      dn_payload <= {29'b0, time_at(e + 1)};
      time_due = 1'b0;
      time_edge = e + 1;
    end else if (rst_n && driving) begin
      if (outcomes.size() != 0 && outcomes[0].due == e + 1) begin
        outcome_t oc;
        oc = outcomes.pop_front();
        dn_outcome_valid <= 1'b1;
        dn_outcome_taken <= oc.taken;
      end
      if (ph.requests && request_budget != 0 && e + 1 >= next_req && (!plan_only || plan_gap.size() != 0)) begin
        request_t rq;
        if (request_budget > 0) request_budget--;
        rq.arrive = e + 1;
        rq.t = time_at(e + 1);
        rq.outcome = -1;
        if (plan_gap.size() != 0) begin
          rq.outcome = plan_taken.pop_front();
          next_req = e + 1 + longint'(plan_gap.pop_front());
        end else begin
          next_req = e + 1 + longint'($urandom_range(ph.req_max, ph.req_min));
        end
        requests.push_back(rq);
        recent_requests.push_back(rq.arrive);
        if (recent_requests.size() > 4) void'(recent_requests.pop_front());
        dn_valid <= 1'b1;
        dn_op <= OP_REQUEST;
        dn_payload <= {29'b0, rq.t};
        req_here = 1'b1;
      end
      if (ins_waiting) begin
        // held back by a request in the previous cycle
        if (req_here) fail("insert held twice");
        dn_valid <= 1'b1;
        dn_op <= OP_INSERT;
        dn_late <= 1'b1;
        dn_payload <= {ins_pending.flow, ins_pending.rank, ins_pending.elig};
        ins_waiting = 1'b0;
        in_edge = e + 1;
      end else if (ph.inserts && (insert_plan.size() != 0 ? insert_plan[0] == e + 2 : e + 1 >= next_ins)
                   && !busy_seen[ph.busy_lag] && live_count < ph.fill && live_count < MAX_ENTRIES
                   && (!ph.scripted_only || script.size() != 0)) begin
        entry_t ne;
        longint eff;
        int gap;
        eff = e + 2;
        if (insert_plan.size() != 0) begin
          void'(insert_plan.pop_front());
          if (req_here) fail("planned insert met a request");
        end
        ne = make_entry(eff);
        ne.arrive = req_here ? eff : eff - 1;
        ne.visible = eff + 6;
        changes[eff + 6] = 1'b1;
        commit_edge[eff + 7] = 1'b1;
        entries.push_back(ne);
        live_count++;
        n_inserts++;
        if (live_count > max_live) max_live = live_count;
        if (eff - last_ins_eff < 4) fail("bench spaced inserts too closely");
        last_ins_eff = eff;
        recent_inserts.push_back('{eff: eff, read: -1});
        if (recent_inserts.size() > 6) void'(recent_inserts.pop_front());
        gap = $urandom_range(ph.gap_max, ph.gap_min);
        if (ph.pause_pct != 0 && $urandom_range(99) < ph.pause_pct) gap = gap + $urandom_range(ph.pause_max);
        next_ins = e + 1 + longint'(gap);
        if (req_here) begin
          ins_waiting = 1'b1;
          ins_pending = ne;
          n_late++;
        end else begin
          dn_valid <= 1'b1;
          dn_op <= OP_INSERT;
          dn_late <= 1'b0;
          dn_payload <= {ne.flow, ne.rank, ne.elig};
          in_edge = e + 1;
        end
      end
    end

    if (e > watchdog_edges) fail($sformatf("watchdog at %0d cycles", watchdog_edges));
  end

  // reset in mid traffic
  task automatic bank_reset(int low_edges);
    @(negedge clk);
    rst_n = 1'b0;
    driving = 1'b0;
    ins_waiting = 1'b0;
    entries.delete();
    requests.delete();
    outcomes.delete();
    changes.delete();
    commit_edge.delete();
    recent_inserts.delete();
    recent_requests.delete();
    buffer_words.delete();
    rep_t = -10;
    live_count = 0;
    n_resets++;
    repeat (low_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    driving = 1'b1;
    time_due = 1'b1;
    next_req = edge_n + 2;
    next_ins = edge_n + 3;
  endtask

  // release every eligible entry
  task automatic drain(int edges);
    phase_t p;
    p = base_phase("drain");
    p.inserts = 1'b0;
    p.taken_pct = 100;
    p.req_min = 4;
    p.req_max = 4;
    run_phase(p, edges);
  endtask

  // steady traffic at the bank's share of the full rate, for power
  task automatic test_workload();
    phase_t p;
    p = base_phase("ramp");
    p.req_max = 4; p.gap_max = 8; p.taken_pct = 10; p.fill = 240;
    run_phase(p, 4000);
    p = base_phase("steady");
    p.req_max = 4; p.gap_max = 28; p.taken_pct = 25; p.spread = 1500; p.near_pct = 10; p.far_pct = 5;
    p.fill = 300;
    run_phase(p, 40000);
  endtask

  task automatic test_phases();
    phase_t p;
    p = base_phase("light");
    p.req_min = 6; p.req_max = 12; p.gap_min = 6; p.gap_max = 16; p.spread = 200; p.fill = 40;
    run_phase(p, 3000);
    p = base_phase("close");
    p.req_max = 5; p.gap_max = 5; p.spread = 100; p.equal_pct = 20; p.dup_pct = 10; p.fill = 60;
    run_phase(p, 6000);
    p = base_phase("equal ranks");
    p.req_max = 8; p.gap_max = 8; p.taken_pct = 40; p.spread = 4; p.equal_pct = 40; p.dup_pct = 20;
    p.far_pct = 5; p.fill = 100;
    run_phase(p, 6000);
    p = base_phase("tight");
    p.req_max = 4; p.gap_max = 4; p.spread = 40; p.equal_pct = 30; p.dup_pct = 10; p.far_pct = 5; p.fill = 30;
    run_phase(p, 5000);
    p.name = "tight, all taken";
    p.taken_pct = 100;
    run_phase(p, 3000);
    p.name = "tight, none taken";
    p.taken_pct = 0; p.req_max = 5; p.gap_max = 5; p.fill = 60;
    run_phase(p, 3000);
    p = base_phase("fill");
    p.req_min = 8; p.req_max = 30; p.gap_max = 4; p.taken_pct = 5; p.spread = 3000; p.far_pct = 20;
    p.fill = MAX_ENTRIES;
    run_phase(p, 8000);
    p.name = "full churn";
    p.req_min = 4; p.req_max = 12; p.gap_max = 12; p.taken_pct = 50;
    run_phase(p, 8000);
    p.name = "full, tight";
    p.req_max = 4; p.gap_max = 4; p.far_pct = 10;
    run_phase(p, 6000);
    drain(4000);
    p = base_phase("refill");
    p.gap_max = 6; p.taken_pct = 40; p.spread = 500; p.equal_pct = 20; p.dup_pct = 10; p.far_pct = 30;
    p.fill = MAX_ENTRIES - 20;
    run_phase(p, 6000);
    p = base_phase("mixed");
    p.dup_pct = 10; p.far_pct = 20;
    run_phase(p, 6000);
  endtask

  // One insert into each full sublist, at the ranks given, four cycles apart and with no request, so that no full
  // sublist loses an entry. The layouts leave no mergeable pair until the last splits make one, and a pair that they
  // make needs a compaction first, so no merge comes before the last split.
  task automatic split_burst(int ranks[$], input logic [17:0] origin, input longint abs_elig, input int busy_lag);
    phase_t p;
    scripted_t sc;
    int splits_before;
    int merges_before;
    sc.abs_elig = abs_elig;
    sc.ceiling = 1'b0;
    foreach (ranks[j]) begin
      sc.rank = origin + 18'(ranks[j]);
      script.push_back(sc);
    end
    splits_before = n_splits;
    merges_before = n_merges;
    p = base_phase("splits back to back");
    p.requests = 1'b0; p.taken_pct = 0; p.gap_min = 4; p.gap_max = 4; p.fill = MAX_ENTRIES; p.busy_lag = busy_lag;
    p.scripted_only = 1'b1;
    next_ins = edge_n + 2;
    ph = p;
    $display("%0d: phase %s, %0d entries live", edge_n, p.name, live_count);
    for (int i = 0; i < 4 * ranks.size() + 40 && n_splits - splits_before < ranks.size(); i++) @(posedge clk);
    if (n_splits - splits_before != ranks.size() || n_merges != merges_before) begin
      fail($sformatf("%0d splits back to back took %0d splits and %0d merges", ranks.size(), n_splits - splits_before,
                     n_merges - merges_before));
    end
  endtask

  task automatic test_capacity();
    phase_t p;
    scripted_t sc;
    int ranks[$];
    int sorted[$];
    int first[$];
    int counts[$];
    int full[$];
    logic [17:0] origin;
    int busy_before;
    int splits_before;
    int merges_before;

    // equal ranks in groups under a ceiling leave no pair to merge, so the bank goes busy near its limit
    busy_before = n_busy;
    splits_before = n_splits;
    merges_before = n_merges;
    push_ceiling(0);
    equal_group_ranks(MAX_ENTRIES - 1, ranks);
    sc.abs_elig = 0;
    foreach (ranks[i]) begin
      sc.rank = rank_base + 18'(ranks[i]);
      script.push_back(sc);
    end
    p = base_phase("equal ranks, fill");
    p.req_min = 12; p.req_max = 30; p.gap_max = 4; p.taken_pct = 0; p.spread = 0; p.equal_pct = 0;
    p.dup_pct = 0; p.near_pct = 0; p.far_pct = 0; p.fill = MAX_ENTRIES; p.busy_lag = 8; p.scripted_only = 1'b1;
    run_phase(p, 2600);
    if (n_busy == busy_before) fail("equal ranks filled the bank without busy");
    if (n_splits - splits_before != SUBLISTS - 4 || n_merges != merges_before || live_count != MAX_ENTRIES) begin
      fail($sformatf("equal ranks took %0d splits and %0d merges to %0d entries, %0d splits and no merge needed",
                     n_splits - splits_before, n_merges - merges_before, live_count, SUBLISTS - 4));
    end
    p.name = "equal ranks at capacity";
    p.req_min = 4; p.req_max = 4; p.taken_pct = 100; p.scripted_only = 1'b0;
    run_phase(p, 6000);
    drain(2400);

    // Eleven sublists of 16 split back to back take the bank to 46 sublists, and nothing is released, so only merges
    // can clear busy. The first ten lie side by side and take the new entry into the lower half, between eights and
    // nines that leave no pair to merge, and the last one splits beside a tail of one entry, the only pair.
    if (live_count != 0) fail($sformatf("merges alone need an empty bank, %0d entries live", live_count));
    busy_before = n_busy;
    merges_before = n_merges;
    tail_layout("ULULULULULUTTTTTTTTTTLULULULULULUT", 1, ranks, first, counts);
    sorted = ranks;
    sorted.sort();
    for (int k = 11; k <= 20; k++) full.push_back(sorted[first[k] + 7] + 1);
    full.push_back(sorted[first[33] + 7] + 1);
    origin = rank_base;
    sc.abs_elig = 0;
    foreach (ranks[i]) begin
      sc.rank = origin + 18'(ranks[i]);
      script.push_back(sc);
    end
    p = base_phase("sublists of 16 between eights and nines");
    p.req_max = 8; p.gap_max = 4; p.taken_pct = 0; p.fill = MAX_ENTRIES; p.scripted_only = 1'b1;
    run_phase(p, 4 * script.size() + 40);
    split_burst(full, origin, 0, 0);
    p.name = "merges alone";
    p.inserts = 1'b0;
    run_phase(p, 3000);
    if (n_busy == busy_before || n_merges == merges_before || live_count != ranks.size() + full.size()) begin
      fail($sformatf("merges alone: %0d busy cycles, %0d merges, %0d of %0d entries", n_busy - busy_before,
                     n_merges - merges_before, live_count, ranks.size() + full.size()));
    end
    drain(2000);

    // tail splits alone reach the entry limit without busy
    busy_before = n_busy;
    splits_before = n_splits;
    p = base_phase("rising ranks at capacity");
    p.rank_mode = RANK_RISING; p.spread = 3; p.equal_pct = 0; p.dup_pct = 0; p.req_max = 4; p.gap_max = 4;
    p.taken_pct = 0;
    p.fill = MAX_ENTRIES; p.busy_lag = 8; p.near_pct = 0; p.far_pct = 0;
    run_phase(p, 2000);
    if (n_busy != busy_before || n_splits - splits_before != MAX_ENTRIES / 16 - 1 || live_count != MAX_ENTRIES) begin
      fail($sformatf("rising ranks at capacity: %0d busy cycles, %0d splits, %0d entries", n_busy - busy_before,
                     n_splits - splits_before, live_count));
    end
    p.name = "rising ranks, churn";
    p.taken_pct = 100; p.req_max = 6;
    run_phase(p, 6000);
    p = base_phase("random ranks at capacity");
    p.req_max = 4; p.gap_max = 4; p.taken_pct = 60; p.spread = 3000; p.fill = MAX_ENTRIES; p.busy_lag = 8;
    run_phase(p, 10000);
    drain(4000);
  endtask

  // Thirteen sublists of 16 split back to back, the last four after busy rises, so that every sublist is used. Four of
  // them alternate with sublists that lose all but their last entry once both neighbours hold 16, so that the entries
  // fit, and split last, because the pairs that they then make may merge. The other nine lie side by side between
  // a nine and the tail. The tail is emptied after the splits. An entry taken from the tail before its split would
  // turn that split into a tail split.
  task automatic top_sublists();
    phase_t p;
    scripted_t sc;
    int ranks[$];
    int sorted[$];
    int first[$];
    int counts[$];
    int full[$];
    longint thin[int];
    logic [17:0] origin;
    longint burst;
    longint emptied;
    longint ready;
    int n;
    int expected;
    int splits_before;
    int merges_before;
    int busy_before;
    splits_before = n_splits;
    merges_before = n_merges;
    busy_before = n_busy;
    tail_layout("UTUTUTUTLULULULULULULULULTTTTTTTTT", 8, ranks, first, counts);
    sorted = ranks;
    sorted.sort();
    origin = rank_base;
    n = ranks.size();
    for (int k = 25; k <= 33; k++) full.push_back(sorted[first[k] + 14] + 1);
    for (int k = 7; k >= 1; k -= 2) full.push_back(sorted[first[k] + 14] + 1);

    // each thin sublist loses its entries once the tail split after it completes
    for (int k = 0; k < 8; k += 2) begin
      int index;
      index = 0;
      while (ranks[index] != sorted[first[k + 2]]) index++;
      for (int j = 0; j < 7; j++) thin[sorted[first[k] + j]] = t0 + edge_n + 4 * index + 100;
    end
    burst = t0 + edge_n + 4 * n + 200;
    emptied = burst + 100;
    ready = burst + 3000;
    sc.ceiling = 1'b0;
    foreach (ranks[i]) begin
      sc.rank = origin + 18'(ranks[i]);
      if (ranks[i] >= sorted[first[34]]) sc.abs_elig = emptied;
      else if (thin.exists(ranks[i])) sc.abs_elig = thin[ranks[i]];
      else sc.abs_elig = ready;
      script.push_back(sc);
    end
    p = base_phase("sublists of 16, eights and nines");
    p.gap_max = 4; p.req_max = 6; p.taken_pct = 100; p.fill = MAX_ENTRIES; p.busy_lag = 8; p.scripted_only = 1'b1;
    run_phase(p, 4 * script.size() + 40);
    if (script.size() != 0) fail($sformatf("%0d scripted inserts not sent", script.size()));
    p.name = "sublists thinned to one entry";
    p.inserts = 1'b0;
    run_phase(p, int'(burst - t0 - edge_n));
    expected = n - thin.num();
    if (live_count != expected) fail($sformatf("%0d entries live before the splits, %0d expected", live_count, expected));

    split_burst(full, origin, ready, 8);
    if (n_splits - splits_before != SUBLISTS - 1 || n_merges != merges_before || n_busy == busy_before) begin
      fail($sformatf("top sublists took %0d splits, %0d merges and %0d busy cycles, %0d splits, no merge and busy needed",
                     n_splits - splits_before, n_merges - merges_before, n_busy - busy_before, SUBLISTS - 1));
    end
    p.name = "tail emptied";
    p.inserts = 1'b0; p.requests = 1'b1;
    run_phase(p, int'(emptied - t0 - edge_n) + 400);
    p.name = "head waiting";
    run_phase(p, int'(ready - t0 - edge_n));
    drain(2000);
  endtask

  // every sublist in use, each with its own eligibility time, so the first eligible one can sit anywhere
  task automatic test_sublists();
    phase_t p;
    top_sublists();
    p = base_phase("rising fill, bands");
    p.rank_mode = RANK_RISING; p.spread = 24; p.equal_pct = 5; p.dup_pct = 0; p.elig_mode = ELIG_BANDS;
    p.band_ranks = 200; p.near_max = 3000; p.gap_max = 4; p.req_max = 6; p.taken_pct = 0; p.fill = MAX_ENTRIES;
    run_phase(p, 2400);
    p.name = "bands, a few taken";
    p.taken_pct = 20; p.gap_max = 40; p.req_max = 8;
    run_phase(p, 6000);
    p.name = "bands, near ranks";
    p.rank_mode = RANK_NEAR; p.taken_pct = 40; p.gap_max = 8;
    run_phase(p, 8000);
    p = base_phase("falling times");
    p.elig_mode = ELIG_FALLING; p.spread = 4000; p.elig_span = 4000; p.near_max = 2500; p.taken_pct = 30;
    p.gap_max = 6; p.req_max = 8; p.fill = MAX_ENTRIES;
    run_phase(p, 10000);
    p.name = "falling times, all taken";
    p.taken_pct = 100; p.inserts = 1'b0;
    run_phase(p, 3000);
    drain(3000);
    p = base_phase("rising fill, falling times");
    p.rank_mode = RANK_RISING; p.spread = 24; p.elig_mode = ELIG_FALLING; p.elig_span = 4600; p.near_max = 4000;
    p.gap_max = 4; p.req_max = 8; p.taken_pct = 0; p.fill = MAX_ENTRIES; p.busy_lag = 8;
    run_phase(p, 2000);
    p.name = "tail sublists first";
    p.taken_pct = 100; p.gap_max = 24;
    run_phase(p, 8000);
    p = base_phase("bands again");
    p.rank_mode = RANK_RISING; p.spread = 16; p.elig_mode = ELIG_BANDS; p.band_ranks = 120; p.near_max = 1500;
    p.gap_max = 4; p.req_max = 5; p.taken_pct = 10; p.fill = MAX_ENTRIES;
    run_phase(p, 6000);
    drain(6000);
  endtask

  // 39 sublists of nine entries and a tail of ten, none of them mergeable, except that the first drops to one entry
  // and the second is filled and loses its third one; the pair is then mergeable only after the second is compacted
  task automatic compaction_merge();
    phase_t p;
    scripted_t sc;
    int ranks[$];
    int sorted[$];
    longint released;
    longint ready;
    int n;
    int split_count;
    int splits_before;
    int merges_before;
    n = 8 * 40 + 1;
    released = t0 + edge_n + 4 * (n + 47) + 40;
    ready = released + 6000;
    splits_before = n_splits;
    merges_before = n_merges;
    rising_halves(n, ranks, sorted);
    split_count = 0;
    foreach (ranks[i]) begin
      sc.rank = rank_base + 18'(ranks[i]);
      sc.abs_elig = (ranks[i] >= sorted[1] && ranks[i] <= sorted[7]) || ranks[i] == sorted[10] ? released : ready;
      script.push_back(sc);
      // the lower half takes its ninth entry right after the split, before the next split can leave an eight beside it
      if (i > 0 && ranks[i] < ranks[i - 1]) begin
        sc.rank = rank_base + 18'(sorted[8 * split_count + 7]);
        sc.abs_elig = split_count == 0 ? released : ready;
        script.push_back(sc);
        split_count++;
      end
    end
    sc.rank = rank_base + 18'(sorted[8 * split_count + 7]);
    sc.abs_elig = ready;
    script.push_back(sc);
    sc.rank = rank_base + 18'(sorted[15]);
    sc.abs_elig = ready;
    repeat (7) script.push_back(sc);
    p = base_phase("sublists of nine");
    p.gap_max = 4; p.req_max = 8; p.taken_pct = 100; p.fill = MAX_ENTRIES; p.scripted_only = 1'b1;
    run_phase(p, 4 * (n + 47) + 20);
    if (script.size() != 0) fail($sformatf("%0d scripted inserts not sent", script.size()));
    if (n_splits - splits_before != (n - 9) / 8 || n_merges != merges_before) begin
      fail($sformatf("sublists of nine took %0d splits and %0d merges, %0d and none needed", n_splits - splits_before,
                     n_merges - merges_before, (n - 9) / 8));
    end
    merges_before = n_merges;
    p.name = "releases inside the first two";
    p.inserts = 1'b0;
    run_phase(p, int'(released - t0 - edge_n) + 2000);
    if (n_merges == merges_before) fail("no merge after the first two sublists became mergeable");
    run_phase(p, int'(ready - t0 - edge_n));
    drain(2000);
  endtask

  // holes from releases inside sublists, then quiet spells in which merges, compaction and reclaim run
  task automatic test_merges();
    phase_t p;
    compaction_merge();
    for (int round = 0; round < 4; round++) begin
      p = base_phase("fill with waiting entries");
      p.gap_max = 4; p.req_max = 8; p.taken_pct = 20; p.spread = 3000; p.near_pct = 40; p.near_max = 1500;
      p.far_pct = 10; p.fill = MAX_ENTRIES - $urandom_range(40); p.busy_lag = (round % 2) * 8;
      run_phase(p, 3000);
      p.name = "releases from inside sublists";
      p.inserts = 1'b0; p.taken_pct = 100; p.req_max = 4;
      run_phase(p, 1500 + $urandom_range(1500));
      p.name = "churn with pauses";
      p.inserts = 1'b1; p.taken_pct = 60; p.gap_max = 8; p.pause_pct = 10; p.pause_max = 200;
      run_phase(p, 6000);
      p.name = "quiet";
      p.inserts = 1'b0; p.requests = 1'b0;
      run_phase(p, 600);
    end
    drain(3000);
  endtask

  // the first `head` sublists hold waiting entries and the next one the first eligible entries, none of them taken,
  // while rising ranks under a ceiling split the tail at every eighth insert; requests 12 cycles apart arrive `after`
  // cycles after every third insert takes effect, so that every third split is the last one a request must not see
  // (5) or the first one it must see (6)
  task automatic waiting_head(int head, int after);
    phase_t p;
    scripted_t sc;
    int fill;
    int splits_before;
    int busy_before;
    if (live_count != 0) fail($sformatf("waiting head needs an empty bank, %0d entries live", live_count));
    splits_before = n_splits;
    busy_before = n_busy;
    // the ceiling takes the first insert, so the splits keep their old places in the stream
    push_ceiling(t0 + edge_n + FAR_OFFSET);
    sc.rank = rank_base;
    for (int i = 0; i < 8 * (head + 1); i++) begin
      sc.rank = sc.rank + 18'($urandom_range(3, 1));
      sc.abs_elig = t0 + edge_n + (i < 8 * head ? FAR_OFFSET : 0);
      script.push_back(sc);
    end
    fill = 8 * (head + 12);
    p = base_phase($sformatf("%0d sublists waiting, splits at the tail, requests %0d after", head, after));
    p.rank_mode = RANK_RISING; p.spread = 3; p.equal_pct = 0; p.dup_pct = 0; p.near_pct = 0; p.far_pct = 0;
    p.gap_max = 4; p.req_min = 12; p.req_max = 12; p.taken_pct = 0; p.fill = fill;
    next_ins = edge_n + 8;
    next_req = next_ins + 1 + after;
    run_phase(p, 4 * fill + 100);
    if (n_splits - splits_before != head + 10 || n_busy != busy_before) begin
      fail($sformatf("%0d splits and %0d busy cycles under a head of %0d, %0d splits needed", n_splits - splits_before,
                     n_busy - busy_before, head, head + 10));
    end
    bank_reset(3);
  endtask

  // inserts go on while requests stop, so the bank has only its own count of T to keep the far times in the future
  task automatic request_pause();
    phase_t p;
    p = base_phase("inserts without requests");
    p.requests = 1'b0; p.near_pct = 0; p.far_pct = 100; p.near_max = FAR_OFFSET - 500; p.gap_max = 8;
    p.fill = MAX_ENTRIES - 40;
    run_phase(p, 2000);
    p.name = "requests again, far times waiting";
    p.requests = 1'b1; p.inserts = 1'b0; p.taken_pct = 100; p.req_max = 4;
    run_phase(p, 1500);
  endtask

  // low ranks wait longest, so requests pass over the head and take entries further on
  task automatic test_eligibility();
    phase_t p;
    for (int head = 1; head <= 30; head++) begin
      waiting_head(head, 5);
      waiting_head(head, 6);
    end
    request_pause();
    bank_reset(4);
    p = base_phase("falling times, fill");
    p.elig_mode = ELIG_FALLING; p.spread = 3000; p.elig_span = 3000; p.near_max = 1200; p.gap_max = 4; p.req_max = 6;
    p.taken_pct = 0; p.fill = 320;
    run_phase(p, 3000);
    p.name = "falling times, none taken";
    p.gap_max = 12;
    run_phase(p, 4000);
    p.name = "falling times, some taken";
    p.taken_pct = 30;
    run_phase(p, 8000);
    p.name = "falling times, all taken";
    p.taken_pct = 100; p.req_max = 4;
    run_phase(p, 6000);
    p = base_phase("near times");
    p.near_pct = 70; p.near_max = 300; p.far_pct = 5; p.spread = 800; p.taken_pct = 50; p.req_max = 5;
    p.gap_max = 6; p.fill = 200;
    run_phase(p, 10000);
    p.name = "near times, none taken";
    p.taken_pct = 0;
    run_phase(p, 4000);
    drain(2000);
    // every entry waits, so split halves often hold no eligible entry and take their time from the waiting ones
    p = base_phase("future times only");
    p.near_pct = 100; p.near_max = 6000; p.far_pct = 0; p.spread = 3000; p.taken_pct = 100; p.gap_max = 4;
    p.req_max = 4; p.fill = MAX_ENTRIES;
    run_phase(p, 2000);
    p.name = "future times, churn";
    p.gap_max = 8; p.req_max = 6;
    run_phase(p, 8000);
    drain(4000);
  endtask

  // a sublist of 16 rising entries loses its head to requests four cycles apart, and one more entry, ranked just below
  // entry `below`, completes between the search and the select of the last request
  task automatic held_sublist_insert(string name, int request_count, int below, int offset);
    phase_t p;
    scripted_t sc;
    logic [17:0] ranks[16];
    longint first;
    if (live_count != 0) fail($sformatf("%s needs an empty bank, %0d entries live", name, live_count));
    sc.abs_elig = t0 + edge_n;
    for (int i = 0; i < 16; i++) begin
      ranks[i] = rank_base + 18'(4 * (i + 1));
      sc.rank = ranks[i];
      script.push_back(sc);
    end
    p = base_phase(name);
    p.requests = 1'b0; p.gap_min = 4; p.gap_max = 4; p.scripted_only = 1'b1; p.taken_pct = 100; p.fill = MAX_ENTRIES;
    next_ins = edge_n + 2;
    run_phase(p, 4 * 16 + 20);

    first = edge_n + 10;
    request_budget = request_count;
    next_req = first;
    next_ins = first + 4 * (request_count - 1) + offset;
    sc.rank = ranks[below] - 18'd2;
    sc.abs_elig = t0 + next_ins;
    script.push_back(sc);
    p.requests = 1'b1; p.req_min = 4; p.req_max = 4; p.gap_min = 1000; p.gap_max = 1000;
    run_phase(p, 4 * request_count + 80);
    if (script.size() != 0) fail($sformatf("%s: insert not sent", name));
    request_budget = -1;
    drain(4 * 17 + 40);
  endtask

  // a split that keeps the taken held entry beside the new candidate, and an insert into the empty head of a sublist
  // whose rest is its last entry alone
  task automatic held_sublist_cases();
    for (int offset = -7; offset <= -2; offset++) begin
      held_sublist_insert($sformatf("split under the held entry, offset %0d", offset), 2, 6, offset);
    end
    for (int offset = -7; offset <= -2; offset++) begin
      held_sublist_insert($sformatf("insert at the head of a drained sublist, offset %0d", offset), 15, 12, offset);
    end
  endtask

  // ranks next to live entries put new ones at every position of a sublist, full ones included
  task automatic test_positions();
    phase_t p;
    held_sublist_cases();
    p = base_phase("near ranks, fill");
    p.rank_mode = RANK_NEAR; p.spread = 4000; p.equal_pct = 15; p.dup_pct = 10; p.gap_max = 4; p.req_max = 10;
    p.taken_pct = 10; p.fill = MAX_ENTRIES;
    run_phase(p, 4000);
    p.name = "near ranks, churn";
    p.taken_pct = 50; p.gap_max = 8; p.req_max = 8;
    run_phase(p, 14000);
    p.name = "near ranks, small";
    p.fill = 48; p.taken_pct = 70; p.req_max = 4; p.gap_max = 4;
    run_phase(p, 8000);
    p = base_phase("falling ranks");
    p.rank_mode = RANK_FALLING; p.spread = 30; p.gap_max = 6; p.req_max = 6; p.taken_pct = 20; p.fill = 200;
    run_phase(p, 6000);
    p = base_phase("equal and duplicate");
    p.equal_pct = 60; p.dup_pct = 30; p.spread = 8; p.gap_max = 5; p.req_max = 5; p.fill = 300;
    run_phase(p, 8000);
    drain(3000);
  endtask

  // inserts meet requests at every offset, and many are sent late
  task automatic test_late();
    phase_t p;
    for (int k = 0; k < 8; k++) begin
      p = base_phase("fixed spacing");
      p.req_max = 4; p.gap_max = 4; p.taken_pct = 30 + 10 * k; p.fill = 100 + 30 * k; p.near_pct = 20;
      p.near_max = 200;
      next_ins = edge_n + 5 + longint'(k % 4);
      run_phase(p, 2500);
    end
    p = base_phase("close spacing");
    p.req_max = 6; p.gap_max = 6; p.taken_pct = 60; p.near_pct = 20; p.near_max = 200; p.fill = MAX_ENTRIES;
    p.busy_lag = 8;
    run_phase(p, 12000);
    drain(3000);
  endtask

  task automatic test_resets();
    phase_t p;
    scripted_t sc;
    int ranks[$];
    for (int k = 0; k < 8; k++) begin
      p = base_phase("before reset");
      p.req_max = 4 + 4 * (k % 3); p.gap_max = 4 + 2 * (k % 4); p.taken_pct = 20 + 10 * k; p.near_pct = 20;
      p.fill = (k % 2 == 0) ? MAX_ENTRIES : 100;
      p.rank_mode = (k % 3 == 1) ? RANK_RISING : RANK_SPREAD;
      p.spread = (p.rank_mode == RANK_RISING) ? 4 : 2000;
      p.busy_lag = (k % 2) * 8;
      run_phase(p, 2000 + $urandom_range(4000));
      bank_reset(2 + $urandom_range(6));
    end
    // sublists of nine and eight in turn make the bank busy near its limit, and the reset then comes while it is
    for (int k = 0; k < 2; k++) begin
      nine_eight_ranks(MAX_ENTRIES, ranks);
      sc.abs_elig = 0;
      foreach (ranks[i]) begin
        sc.rank = rank_base + 18'(ranks[i]);
        script.push_back(sc);
      end
      p = base_phase("busy at reset");
      p.req_max = 4; p.gap_max = 4; p.taken_pct = 0; p.fill = MAX_ENTRIES; p.busy_lag = 8; p.scripted_only = 1'b1;
      ph = p;
      for (int i = 0; i < 3000 && !up_busy; i++) @(posedge clk);
      if (!up_busy) fail("no busy before the reset");
      script.delete();
      bank_reset(2);
    end
    test_mixed(8);
  endtask

  // a random sequence of the phases above
  task automatic test_mixed(int count);
    phase_t p;
    for (int k = 0; k < count; k++) begin
      p = base_phase("random");
      p.req_max = 4 + $urandom_range(8);
      p.gap_max = 4 + $urandom_range(12);
      p.pause_pct = $urandom_range(1) * 5;
      p.pause_max = 300;
      p.taken_pct = $urandom_range(100);
      p.rank_mode = rank_mode_t'($urandom_range(3));
      p.spread = (p.rank_mode == RANK_RISING || p.rank_mode == RANK_FALLING) ? 1 + $urandom_range(30)
                                                                             : 100 + $urandom_range(4000);
      p.equal_pct = $urandom_range(30);
      p.dup_pct = $urandom_range(15);
      p.elig_mode = elig_mode_t'($urandom_range(2));
      p.near_pct = $urandom_range(50);
      p.near_max = 100 + $urandom_range(2000);
      p.far_pct = $urandom_range(20);
      p.band_ranks = 20 + $urandom_range(200);
      p.elig_span = 100 + $urandom_range(5000);
      p.fill = 20 + $urandom_range(MAX_ENTRIES - 20);
      p.busy_lag = $urandom_range(1) * 8;
      run_phase(p, 1000 + $urandom_range(4000));
    end
    drain(3000);
  endtask

  // nothing is released for longer than 3 * 2^17 cycles, so only the scrub keeps entries eligible
  task automatic test_long(int wait_edges);
    phase_t p;
    p = base_phase("fill");
    p.taken_pct = 10; p.gap_max = 6; p.near_pct = 20; p.far_pct = 5; p.fill = 300;
    run_phase(p, 3000);
    p.name = "long wait";
    p.inserts = 1'b0; p.requests = 1'b0;
    run_phase(p, wait_edges);
    p.name = "after the wait";
    p.inserts = 1'b1; p.requests = 1'b1; p.taken_pct = 50; p.req_max = 6;
    run_phase(p, 2000);
    drain(2000);
  endtask

  // ranks of the waiting entries of starve in rank order, eight to a sublist and twelve in the last, the ceiling
  // among them
  logic [17:0] wait_ranks[$];

  // a rank that goes into waiting sublist k, after its entries and below the ceiling
  function automatic logic [17:0] wait_sublist_rank(int k);
    if (k >= 36) return wait_ranks[wait_ranks.size() - 2];
    if (rank_before(wait_ranks[8 * k + 7], wait_ranks[8 * k + 8])) return wait_ranks[8 * k + 7];
    return wait_ranks[8 * k + 8] - 18'd1;
  endfunction

  // after starve's stream, one young entry goes into each waiting sublist from the third, three of them split so that
  // 40 sublists are used, and the first two take one each last. Each insert raises the old times of its word, so every
  // word was raised in the last 300 cycles, and only the first two sublists can be merged. Requests then release the
  // oldest entries of the first sublist one at a time and hold the next, so that a compaction or merge of the two
  // starts between a release and the next hold and then finds the held candidate in its commit. No request comes for
  // 2^18 + 2,048 cycles after the last insert, so every old time has left the eligible range unless the scrub has
  // visited its sublist while the bank has few free sublists and a merge waits: the first request must return the
  // oldest entry, and every entry is then taken.
  task automatic held_layout_stall();
    phase_t p;
    scripted_t sc;
    longint wait_edges;
    int n;
    int pairs;
    p = base_phase("align the held layout");
    p.rank_mode = RANK_BASE; p.equal_pct = 0; p.dup_pct = 0; p.near_pct = 0; p.far_pct = 0; p.req_min = 4;
    p.req_max = 4; p.taken_pct = 100; p.hold_high = 1'b1; p.inserts = 1'b0;
    // the insert into the first sublist comes 4 * 56 + 2 edges after the first, at T = 2,348 modulo 4,096
    wait_edges = (2122 - (t0 + edge_n) % 4096 + 8192) % 4096;
    run_phase(p, int'(wait_edges) + 64);
    sc.abs_elig = 0;
    n = 0;
    for (int k = 2; k <= 36; k++) begin
      int count;
      count = (k == 20 || k == 28) ? 9 : (k == 36 ? 5 : 1);
      sc.rank = wait_sublist_rank(k);
      repeat (count) begin script.push_back(sc); n++; end
    end
    sc.rank = wait_sublist_rank(1);
    script.push_back(sc);
    sc.rank = wait_sublist_rank(0);
    script.push_back(sc);
    n += 2;
    p.name = "young entry in every waiting sublist";
    p.inserts = 1'b1; p.scripted_only = 1'b1; p.gap_min = 4; p.gap_max = 4; p.fill = MAX_ENTRIES;
    next_ins = edge_n + 2;
    run_phase(p, 4 * n + 4);
    if (script.size() != 0) fail($sformatf("%0d scripted inserts not sent", script.size()));
    $display("%0d: last insert at T %0d modulo 4096", edge_n, time_at(last_ins_eff) % 4096);
    // releases and holds in the first sublist; the number of pairs puts the last gap on the merge scan's visit
    p.name = "release and hold";
    p.inserts = 1'b0;
    plan_only = 1'b1;
    if (!$value$plusargs("hold_pairs=%d", pairs)) pairs = 5;
    for (int i = 0; i < pairs; i++) begin
      plan_taken.push_back(1); plan_gap.push_back(HOLD_GAP);
      plan_taken.push_back(0); plan_gap.push_back(4);
    end
    next_req = edge_n + 12;
    run_phase(p, pairs * (HOLD_GAP + 4) + 40);
    p.name = "held";
    run_phase(p, int'(last_ins_eff + (1 << 18) + 2048 - edge_n));
    plan_only = 1'b0;
    drain(4 * live_count + 200);
  endtask

  // entries above a stream of lower ranks wait 2^17 cycles in a quiet bank, where the scrub raises each of them once,
  // and then 2^18 cycles in which inserts 5 or 6 cycles apart keep one in flight in every cycle, so only a scrub that
  // runs between the inserts keeps them eligible
  task automatic test_starve(int wait_edges);
    phase_t p;
    p = base_phase("waiting entries");
    p.rank_mode = RANK_RISING; p.spread = 4; p.equal_pct = 0; p.dup_pct = 0; p.near_pct = 0; p.far_pct = 0;
    p.gap_max = 4; p.req_min = 16; p.req_max = 16; p.taken_pct = 0; p.fill = 300;
    rank_last = rank_base + 18'd20000;
    hold_rank = rank_last;
    push_ceiling(0);
    run_phase(p, 1400);
    foreach (entries[i]) wait_ranks.push_back(entries[i].rank);
    wait_ranks.sort() with (18'(item - rank_base));
    p.name = "quiet";
    p.inserts = 1'b0; p.requests = 1'b0;
    run_phase(p, wait_edges);
    p = base_phase("stream below the waiting entries");
    p.rank_mode = RANK_BASE; p.equal_pct = 0; p.dup_pct = 0; p.near_pct = 0; p.far_pct = 0; p.gap_min = 5;
    p.gap_max = 6; p.req_min = 4; p.req_max = 4; p.taken_pct = 100; p.hold_high = 1'b1; p.fill = MAX_ENTRIES;
    run_phase(p, (1 << 18) + 2000);
    held_layout_stall();
  endtask

  // no request reaches the bank for longer than 3 * 2^17 cycles after its reset, so it knows T only from the top's
  // time transfer, and the scrub that keeps its entries eligible needs it
  task automatic test_cold(int wait_edges);
    phase_t p;
    p = base_phase("fill without requests");
    p.requests = 1'b0; p.gap_max = 6; p.near_pct = 20; p.far_pct = 5; p.fill = 300;
    run_phase(p, 3000);
    p.name = "long wait";
    p.inserts = 1'b0;
    run_phase(p, wait_edges);
    p.name = "after the wait";
    p.inserts = 1'b1; p.requests = 1'b1; p.taken_pct = 50; p.req_max = 6;
    run_phase(p, 2000);
    drain(2000);
  endtask

  // up_busy must be low BUSY_BOUND edges after the last insert's completion and stay low as long again
  task automatic busy_bound(string name);
    phase_t p;
    longint done;
    done = last_ins_eff + 6;
    p = base_phase(name);
    p.inserts = 1'b0; p.requests = 1'b0;
    run_phase(p, int'(done + BUSY_BOUND + 2 - edge_n));
    if (busy_last >= done + BUSY_BOUND) begin
      fail($sformatf("%s: up_busy high from %0d and still %0d cycles after the last insert completed at %0d, bound %0d",
                     name, busy_rose, busy_last - done, done, BUSY_BOUND));
    end
    run_phase(p, BUSY_BOUND);
    if (busy_last >= done + BUSY_BOUND) begin
      fail($sformatf("%s: up_busy high again at %0d", name, busy_last));
    end
    if (busy_last < 0) $display("%0d: %s: up_busy never high", edge_n, name);
    else if (busy_last <= done) $display("%0d: %s: up_busy last high at %0d, before the last insert completed at %0d",
                                         edge_n, name, busy_last, done);
    else $display("%0d: %s: up_busy last high at %0d, %0d cycles after the last insert's completion at %0d", edge_n,
                  name, busy_last, busy_last - done, done);
  endtask

  // The top's busy case in one bank: rising ranks in which each insert into a full tail is ranked inside it, in the
  // lower half and the upper half in turn, so the bank ends with SUBLISTS - 4 sublists of nine and eight entries in
  // turn and no neighbours ever hold 16 entries or fewer together. Every entry waits about 2^17 cycles and no request
  // comes, so only the bank's own maintenance can free a sublist. The bank is then filled to its limit at the tail.
  task automatic test_busy_idle();
    phase_t p;
    scripted_t sc;
    int ranks[$];
    int top;
    int splits_before;
    int merges_before;
    int busy_before;
    int waited;
    splits_before = n_splits;
    merges_before = n_merges;
    busy_before = n_busy;
    sc.abs_elig = t0 + edge_n + 2 * FAR_OFFSET;
    nine_eight_ranks(17 * (SUBLISTS - 4) / 2, ranks);
    top = 0;
    foreach (ranks[i]) begin
      sc.rank = rank_base + 18'(ranks[i]);
      script.push_back(sc);
      if (ranks[i] > top) top = ranks[i];
    end
    $display("%0d: %0d inserts for %0d sublists", edge_n, script.size(), SUBLISTS - 4);

    p = base_phase("sublists of nine and eight");
    p.requests = 1'b0; p.scripted_only = 1'b1; p.gap_min = 4; p.gap_max = 4; p.fill = MAX_ENTRIES; p.busy_lag = 8;
    next_ins = edge_n + 2;
    run_phase(p, 4 * script.size() + 20);
    if (script.size() != 0) fail($sformatf("%0d scripted inserts not sent", script.size()));
    if (n_splits - splits_before != SUBLISTS - 5 || n_merges != merges_before || n_busy != busy_before) begin
      fail($sformatf("the layout took %0d splits, %0d merges and %0d busy cycles, it needs %0d splits and no busy",
                     n_splits - splits_before, n_merges - merges_before, n_busy - busy_before, SUBLISTS - 5));
    end
    busy_bound("no pair to merge");
    if (n_merges != merges_before) begin
      fail($sformatf("%0d merges in a layout with no pair to merge", n_merges - merges_before));
    end

    // rising ranks at the tail up to the entry limit, sent while up_busy allows; the full tail takes one tail split
    splits_before = n_splits;
    while (live_count + script.size() < MAX_ENTRIES) begin
      top += 4;
      sc.rank = rank_base + 18'(top);
      script.push_back(sc);
    end
    p.name = "fill to the limit";
    p.inserts = 1'b1;
    next_ins = edge_n + 2;
    waited = 0;
    while (script.size() != 0 && waited < 2 * BUSY_BOUND) begin
      run_phase(p, 100);
      waited += 100;
    end
    if (script.size() != 0) fail($sformatf("%0d inserts held back by up_busy", script.size()));
    busy_bound("entry limit");
    if (n_splits - splits_before != 1 || n_merges != merges_before) begin
      fail($sformatf("the fill took %0d splits and %0d merges, it needs one and none", n_splits - splits_before,
                     n_merges - merges_before));
    end
  endtask

  typedef enum int {UNIT_IDLE, UNIT_VISIT, UNIT_OPERATION} unit_t;
  typedef enum int {PORT_FREE, PORT_REQUEST, PORT_INSERT, PORT_DRAIN} port_t;
  typedef enum int {MERGE_PAIR, COMPACT_LOW, COMPACT_HIGH} operation_t;

  // maintenance unit edge by edge, with ranks as offsets from the rank origin
  class maintenance_model;
    longint    now;
    longint    time_edge;
    string     problem = "";

    // descriptors by position, words by address
    bit        used[SUBLISTS];
    int        address[SUBLISTS];
    bit [15:0] mask[SUBLISTS];
    int        rank[SUBLISTS][16];

    // traffic
    longint    insert_eff[$];
    int        insert_rank[$];
    longint    insert_read[$];
    longint    request_edge[$];
    bit        request_taken[$];
    int        request_rank[$];

    // write buffer and port
    longint    buffer[$];
    int        held;
    port_t     port;

    // scrub
    int        scrub_address = 0;
    int        scrub_count = 0;
    int        count_next;
    unit_t     unit = UNIT_IDLE;
    int        visit_address;
    longint    visit_read;
    longint    visit_word;

    // merge scan, with the descriptor that it examined last
    int        scan_index = 0;
    bit        kept_valid = 1'b0;
    bit        kept_used;
    bit [15:0] kept_mask;
    int        free_passed = 0;
    bit        free_run_passed = 1'b0;
    operation_t op_kind;
    int        op_index;
    int        op_holes;
    longint    op_read;
    longint    op_second;
    longint    op_due;

    // predictions and events
    longint    splits[$];
    longint    merges[$];
    longint    busy[$];
    longint    visits[$];
    longint    reads[$];
    int        read_addresses[$];
    longint    passes[$];
    operation_t operations[$];
    longint    starts[$];
    string     events[$];
    longint    run_pass = -1;

    // the time is known in the cycles after the edge at which the input register takes the time transfer
    function new(longint reset_edge, longint transfer_edge);
      now = reset_edge;
      time_edge = transfer_edge;
      for (int d = 0; d < SUBLISTS; d++) begin
        used[d] = 1'b0;
        address[d] = d;
        mask[d] = '0;
      end
    endfunction

    // the rules fix the edges only outside these cases, so the first one ends the prediction
    function void note(string msg);
      if (problem == "") problem = $sformatf("%0d: %s", now + 1, msg);
    endfunction

    function int count(int p);
      return used[p] ? $countones(mask[address[p]]) : 0;
    endfunction

    // a used sublist with entries, which the scrub visits
    function bit address_visited(int a);
      for (int p = 0; p < SUBLISTS; p++) if (used[p] && address[p] == a && count(p) != 0) return 1'b1;
      return 1'b0;
    endfunction

    function int used_count();
      int n;
      n = 0;
      for (int p = 0; p < SUBLISTS; p++) n += int'(used[p]);
      return n;
    endfunction

    function int lowest(bit [15:0] m);
      for (int j = 0; j < 16; j++) if (m[j]) return j;
      return 16;
    endfunction

    function int highest(bit [15:0] m);
      for (int j = 15; j >= 0; j--) if (m[j]) return j;
      return -1;
    endfunction

    function void add_insert(longint eff, int r);
      insert_eff.push_back(eff);
      insert_rank.push_back(r);
      insert_read.push_back(-1);
    endfunction

    // a rank below 0 takes the lowest entry, as a request that sees every entry eligible does
    function void add_request(longint q, bit taken, int r = -1);
      request_edge.push_back(q);
      request_taken.push_back(taken);
      request_rank.push_back(r);
    endfunction

    function bit insert_between(longint low, longint high);
      for (int k = insert_eff.size() - 1; k >= 0 && insert_eff[k] >= low; k--) if (insert_eff[k] <= high) return 1'b1;
      return 1'b0;
    endfunction

    // inserts counted in the cycle that ends at n, from the input register (E - 1, planned inserts are never late)
    // to the completion
    function int inserts_held(longint n);
      int held_count;
      held_count = 0;
      for (int k = insert_eff.size() - 1; k >= 0 && insert_eff[k] >= n - 6; k--) held_count += int'(insert_eff[k] <= n);
      return held_count;
    endfunction

    function bit request_between(longint low, longint high);
      for (int k = request_edge.size() - 1; k >= 0 && request_edge[k] >= low; k--) begin
        if (request_edge[k] <= high) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int insert_at(longint e);
      for (int k = insert_eff.size() - 1; k >= 0 && insert_eff[k] >= e; k--) if (insert_eff[k] == e) return k;
      return -1;
    endfunction

    function bit insert_reads(longint n);
      for (int k = insert_eff.size() - 1; k >= 0 && insert_eff[k] >= n - 5; k--) if (insert_read[k] == n) return 1'b1;
      return 1'b0;
    endfunction

    // an insert's word enters the engine in the cycle after its read
    function bit insert_engine(longint n);
      for (int k = insert_eff.size() - 1; k >= 0 && insert_eff[k] >= n - 6; k--) begin
        if (insert_read[k] >= 0 && insert_read[k] + 1 == n) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit extract_at(longint n);
      for (int k = request_edge.size() - 1; k >= 0 && request_edge[k] >= n - 9; k--) begin
        if (request_edge[k] == n - 9 && request_taken[k]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int extract_rank(longint n);
      for (int k = request_edge.size() - 1; k >= 0 && request_edge[k] >= n - 9; k--) begin
        if (request_edge[k] == n - 9 && request_taken[k]) return request_rank[k];
      end
      return -1;
    endfunction

    // last used descriptor with entries whose minimum is not above r, else position 0
    function int insert_target(int r);
      int target;
      target = 0;
      for (int p = 0; p < SUBLISTS; p++) begin
        if (count(p) != 0 && rank[address[p]][lowest(mask[address[p]])] <= r) target = p;
      end
      return target;
    endfunction

    function int last_used();
      int last;
      last = -1;
      for (int p = 0; p < SUBLISTS; p++) if (used[p]) last = p;
      return last;
    endfunction

    // the word that the insert completing at n writes, a free sublist for every split
    function int insert_address(longint n);
      int k;
      int p;
      k = insert_at(n - 6);
      if (k < 0) return -1;
      p = insert_target(insert_rank[k]);
      return count(p) == 16 ? address[SUBLISTS - 1] : address[p];
    endfunction

    function void write_word(int a, int entries[$], int first);
      mask[a] = '0;
      foreach (entries[j]) begin
        mask[a][first + j] = 1'b1;
        rank[a][first + j] = entries[j];
      end
    endfunction

    function void collect(int a, ref int entries[$]);
      entries.delete();
      for (int j = 0; j < 16; j++) if (mask[a][j]) entries.push_back(rank[a][j]);
    endfunction

    // after every entry of equal or lower rank
    function void place(ref int entries[$], input int r);
      int j;
      j = 0;
      while (j < entries.size() && entries[j] <= r) j++;
      entries.insert(j, r);
    endfunction

    // The entries between the new one and the nearest free position above it move up by one. Without a free
    // position above, those below it down to the nearest free one move down.
    function void add_entry(int a, int r);
      int slot;
      int hole;
      slot = 0;
      for (int j = 0; j < 16; j++) if (mask[a][j] && rank[a][j] <= r) slot = j + 1;
      hole = -1;
      for (int j = 15; j >= slot; j--) if (!mask[a][j]) hole = j;
      if (hole >= 0) begin
        for (int j = hole; j > slot; j--) rank[a][j] = rank[a][j - 1];
        rank[a][slot] = r;
      end else begin
        for (int j = 0; j < slot; j++) if (!mask[a][j]) hole = j;
        for (int j = hole; j < slot - 1; j++) rank[a][j] = rank[a][j + 1];
        rank[a][slot - 1] = r;
      end
      mask[a][hole] = 1'b1;
    endfunction

    function void complete_insert(int k, longint n);
      int p;
      int a;
      int r;
      int spare;
      int below;
      bit tail;
      int old[$];
      int half[$];
      r = insert_rank[k];
      p = insert_target(r);
      a = address[p];
      buffer.push_back(n);
      if (count(p) < 16) begin
        used[p] = 1'b1;
        add_entry(a, r);
        return;
      end

      // split, the half with the new entry into the free sublist
      if (used[SUBLISTS - 1]) begin
        note("split without a free sublist");
        return;
      end
      collect(a, old);
      tail = p == last_used() && old[15] <= r;
      below = 0;
      foreach (old[j]) below += int'(old[j] <= r);
      spare = address[SUBLISTS - 1];
      for (int d = SUBLISTS - 1; d > p + 1; d--) begin
        used[d] = used[d - 1];
        address[d] = address[d - 1];
      end
      used[p + 1] = 1'b1;
      address[p + 1] = spare;
      if (tail) begin
        half.push_back(r);
        write_word(spare, half, 0);
      end else if (below <= 8) begin
        half = old[0:7];
        place(half, r);
        write_word(spare, half, 0);
        mask[a] = mask[a] & 16'hff00;
        address[p] = spare;
        address[p + 1] = a;
      end else begin
        half = old[8:15];
        place(half, r);
        write_word(spare, half, 7);
        mask[a] = mask[a] & 16'h00ff;
      end
      splits.push_back(n);
    endfunction

    // the entry of rank r, or the lowest one
    function void extract(int r);
      for (int p = 0; p < SUBLISTS; p++) begin
        if (count(p) == 0) continue;
        for (int j = 0; j < 16; j++) begin
          if (mask[address[p]][j] && (r < 0 || rank[address[p]][j] == r)) begin
            mask[address[p]][j] = 1'b0;
            if (count(p) == 0) note("sublist emptied, reclaim not modelled");
            return;
          end
        end
      end
      note($sformatf("no entry of rank %0d to extract", r));
    endfunction

    function void examine(longint n);
      int p;
      p = -1;
      for (int d = 0; d < SUBLISTS; d++) if (used[d] && address[d] == scrub_address) p = d;
      if (n > time_edge && address_visited(scrub_address)) begin
        unit = UNIT_VISIT;
        visit_address = scrub_address;
        visit_read = -1;
        visit_word = -1;
        visits.push_back(n);
        if (used[SUBLISTS - 13] && used_count() < SUBLISTS && free_passed >= SUBLISTS - used_count()) begin
          free_run_passed = 1'b1;
        end
        free_passed = 0;
        if (insert_between(n - 9, n - 1) || request_between(n - 9, n - 1)) begin
          note($sformatf("visit of address %0d inside a traffic window", scrub_address));
        end
        return;
      end
      scrub_address = (scrub_address + 1) % SUBLISTS;
      if (p < 0) free_passed++;
    endfunction

    function void visit_step(longint n);
      if (visit_read < 0) begin
        if (port == PORT_FREE && insert_at(n - 5) < 0 && held <= (insert_at(n - 6) >= 0 ? 0 : 1)) begin
          visit_read = n;
          reads.push_back(n);
          read_addresses.push_back(visit_address);
          if (insert_address(n) == visit_address) note("insert ended a visit");
        end
        return;
      end
      if (visit_word < 0) begin
        visit_word = n;
        buffer.push_back(n);
        return;
      end
      if (insert_at(n - 6) >= 0 || insert_engine(n) || extract_at(n)) return;

      // descriptor, and the longer gap that leaves merges the cycles between inserts
      scrub_address = (visit_address + 1) % SUBLISTS;
      count_next = inserts_held(n) != 0 && used[SUBLISTS - 13] ? 255 : 31;
      unit = UNIT_IDLE;
    endfunction

    // A low compaction gives way to a high one that alone makes the pair a merge with fewer holes to close. The
    // rules leave open the case in which only the high one alone makes a merge, with as many holes or more.
    function void start_operation(longint n, int i);
      bit [15:0] first;
      bit [15:0] second;
      int low_holes;
      int high_holes;
      bit low_merges;
      bit high_merges;
      first = kept_mask;
      second = mask[address[i]];
      op_index = i;
      op_read = -1;
      op_second = -1;
      op_due = -1;
      op_holes = 0;
      low_holes = highest(first) + 1 - $countones(first);
      high_holes = 16 - lowest(second) - $countones(second);
      low_merges = lowest(second) >= $countones(first);
      high_merges = highest(first) < 16 - $countones(second);
      if (first == '0 || second == '0 || highest(first) < lowest(second)) begin
        op_kind = MERGE_PAIR;
      end else if (low_holes != 0 && !(high_merges && high_holes < low_holes)) begin
        if (high_merges && !low_merges) note("compaction of a pair that only a high compaction alone merges");
        op_kind = COMPACT_LOW;
        op_holes = low_holes;
      end else begin
        op_kind = COMPACT_HIGH;
        op_holes = high_holes;
      end
      unit = UNIT_OPERATION;
      operations.push_back(op_kind);
      starts.push_back(n);
      events.push_back($sformatf("pair %0d and %0d found at %0d: %s, %0d holes", i - 1, i, n, op_kind.name(), op_holes));
    endfunction

    function void write_operation(longint n);
      int a0;
      int a1;
      int entries[$];
      a0 = address[op_index - 1];
      a1 = address[op_index];
      case (op_kind)
        COMPACT_LOW: begin
          collect(a0, entries);
          write_word(a0, entries, 0);
        end
        COMPACT_HIGH: begin
          collect(a1, entries);
          write_word(a1, entries, 16 - entries.size());
        end
        default: begin
          for (int j = 0; j < 16; j++) begin
            if (mask[a1][j]) begin
              mask[a0][j] = 1'b1;
              rank[a0][j] = rank[a1][j];
            end
          end
          mask[a1] = '0;
          for (int d = op_index; d < SUBLISTS - 1; d++) begin
            used[d] = used[d + 1];
            address[d] = address[d + 1];
          end
          used[SUBLISTS - 1] = 1'b0;
          address[SUBLISTS - 1] = a1;
          merges.push_back(n);
        end
      endcase
      events.push_back($sformatf("%s of pair %0d and %0d written at %0d", op_kind.name(), op_index - 1, op_index, n));
      buffer.push_back(n);
      unit = UNIT_IDLE;
    endfunction

    // A read puts its word into the held slot at the next edge, where no insert may complete, and a first read needs
    // the last slot empty and another one free.
    function void operation_step(longint n);
      bit slot;
      if (insert_between(n - 6, n + 1)) note("operation met an insert");
      slot = port == PORT_FREE && insert_at(n - 5) < 0;
      if (op_read < 0) begin
        if (slot && held <= 2) begin
          op_read = n;
          if (op_kind != MERGE_PAIR) op_due = n + 3 + op_holes;
        end
        return;
      end
      if (op_kind == MERGE_PAIR && op_second < 0) begin
        if (n >= op_read + 2 && slot) begin
          op_second = n;
          op_due = n + 2;
        end
        return;
      end
      if (n < op_due) return;
      if (request_between(n - 12, n)) note("operation write near a request");
      if (held > 1) begin
        if (n - op_due >= 63) note("operation gave up");
        return;
      end
      write_operation(n);
    endfunction

    // the pair is the descriptor kept from the last examination and the one at the index as it stands
    function void scan_step(longint n);
      int i;
      i = scan_index;
      if (i == 0) begin
        passes.push_back(n);
        if (run_pass < 0 && free_run_passed) run_pass = n;
      end
      if (i > 0 && kept_valid && kept_used && used[i] && $countones(kept_mask) + count(i) <= 16) begin
        if (request_between(n - 12, n)) note("pair test near a request");
        start_operation(n, i);
        scan_index = i - 1;
        kept_valid = 1'b0;
        return;
      end
      kept_valid = i != SUBLISTS - 1;
      kept_used = used[i];
      kept_mask = mask[address[i]];
      scan_index = (i + 1) % SUBLISTS;
    endfunction

    function void step();
      longint n;
      int k;
      int p;
      n = now + 1;

      // port
      held = 0;
      foreach (buffer[j]) if (buffer[j] < n) held++;
      k = insert_at(n - 3);
      if (k >= 0) begin
        if (request_between(n - 3, n - 3)) insert_read[k] = n + 1;
        else if (held >= 3 && buffer[0] + 3 <= n && !request_between(n - 2, n - 2)) insert_read[k] = n + 1;
        else insert_read[k] = n;
      end
      if (request_between(n - 3, n - 3)) port = PORT_REQUEST;
      else if (insert_reads(n)) port = PORT_INSERT;
      else if (held != 0 && buffer[0] < n && buffer[0] + 3 <= n) port = PORT_DRAIN;
      else port = PORT_FREE;
      if (port == PORT_DRAIN) void'(buffer.pop_front());

      // maintenance unit
      count_next = scrub_count > 0 ? scrub_count - 1 : 0;
      if (used[SUBLISTS - 3 - inserts_held(n)]) busy.push_back(n);
      k = insert_at(n - 6);
      if (unit != UNIT_IDLE) begin
        kept_valid = 1'b0;
        if (unit == UNIT_VISIT) visit_step(n);
        else operation_step(n);
      end else if (n > time_edge && scrub_count == 0) begin
        // a due examination goes ahead of the scan once the time is known
        kept_valid = 1'b0;
        examine(n);
      end else if (insert_engine(n) || k >= 0) begin
        // the scan keeps its place and its descriptor, which a completion into that descriptor or a split at or
        // below it discards
        if (scrub_count == 0) examine(n);
        if (k >= 0) begin
          p = insert_target(insert_rank[k]);
          if (p == scan_index - 1 || (count(p) == 16 && p < scan_index)) kept_valid = 1'b0;
        end
      end else begin
        scan_step(n);
      end

      // completions and extracts
      if (k >= 0) complete_insert(k, n);
      if (extract_at(n)) extract(extract_rank(n));
      scrub_count = count_next;
      now = n;
    endfunction

    function void run_to(longint n);
      while (now < n) step();
    endfunction
  endclass

  // Each insert goes to the first edge from eff on at which the model starts no visit inside the insert's window, and
  // the next one goes at least four edges later, up to `spread` more. An eligibility time below 0 stands for the
  // insert's own T.
  task automatic plan_inserts(maintenance_model model, int ranks[$], longint eligibility[$], ref longint eff,
                              input int spread);
    maintenance_model probe;
    scripted_t sc;
    int tries;
    foreach (ranks[k]) begin
      tries = 0;
      forever begin
        probe = new model;
        probe.add_insert(eff, ranks[k]);
        probe.run_to(eff + 9);
        if (probe.problem == "") break;
        eff++;
        tries++;
        if (tries > 64) begin
          fail($sformatf("no place for insert %0d: %s", k, probe.problem));
          return;
        end
      end
      model.add_insert(eff, ranks[k]);
      model.run_to(eff);
      sc.rank = rank_base + 18'(ranks[k]);
      sc.abs_elig = eligibility[k] < 0 ? t0 + eff : eligibility[k];
      sc.ceiling = 1'b0;
      script.push_back(sc);
      insert_plan.push_back(eff);
      eff += 4 + $urandom_range(spread);
    end
  endtask

  // Rising ranks, with each split insert placed between the eighth and ninth entries of the full tail, leave 36
  // sublists that cannot merge and 12 free, and every insert waits for an edge at which the model starts no visit in
  // its window. Two requests early in a pass after the scrub's turn across the free addresses then make the first two
  // sublists a pair that merges after two compactions.
  task automatic test_scrub();
    maintenance_model model;
    maintenance_model probe;
    phase_t p;
    int tail[$];
    int ranks[$];
    longint eligibility[$];
    int top;
    int split_count;
    int used_sublists;
    longint eff;
    longint first;

    // ranks
    top = 0;
    split_count = 0;
    while (split_count < SUBLISTS - 13) begin
      if (tail.size() == 16) begin
        ranks.push_back(tail[7] + 2);
        tail = tail[8:15];
        split_count++;
      end else begin
        top += 4;
        ranks.push_back(top);
        tail.push_back(top);
      end
    end

    // inserts, after the time transfer, which ends the merge scan's lead over the scrub
    while (time_due) @(posedge clk);
    model = new(reset_edge, time_edge);
    eff = edge_n + 8;
    foreach (ranks[k]) eligibility.push_back(-1);
    plan_inserts(model, ranks, eligibility, eff, 0);

    // requests early in a pass after the scrub has passed the free addresses, the first such pass in which no visit
    // starts inside their windows
    while (model.run_pass < 0 && model.now < eff + 10000) model.step();
    if (model.run_pass < 0) fail("the scrub never passed the free addresses");
    used_sublists = model.used_count();
    for (int pass = 0; pass < 16; pass++) begin
      int pass_count;
      first = model.passes[$] + 4;
      probe = new model;
      probe.add_request(first, 1'b1);
      probe.add_request(first + 4, 1'b1);
      while (probe.now < first + 2000 && (probe.merges.size() == 0 || probe.now < probe.merges[0] + 64)) probe.step();
      if (probe.problem == "" || pass == 15) break;
      pass_count = model.passes.size();
      while (model.passes.size() == pass_count) model.step();
    end
    model = probe;
    if (model.problem != "") fail($sformatf("maintenance model: %s", model.problem));
    if (model.merges.size() != 1) fail($sformatf("model predicts %0d merges", model.merges.size()));

    $display("%0d inserts from %0d to %0d, %0d splits at %0d to %0d, %0d sublists used", ranks.size(),
             insert_plan[0], insert_plan[$], model.splits.size(), model.splits[0], model.splits[$], used_sublists);
    $display("%0d passes from %0d, requests at %0d and %0d", model.passes.size(), model.passes[0], first, first + 4);
    foreach (model.events[j]) $display("model: %s", model.events[j]);
    foreach (model.splits[j]) split_due[model.splits[j]] = 1'b1;
    foreach (model.merges[j]) merge_due[model.merges[j]] = 1'b1;
    foreach (model.busy[j]) busy_due[model.busy[j]] = 1'b1;
    expect_outputs = 1'b1;

    p = base_phase("scrub");
    p.scripted_only = 1'b1; p.fill = MAX_ENTRIES; p.taken_pct = 100;
    next_req = first;
    plan_gap = {4, 4};
    plan_taken = {1, 1};
    plan_only = 1'b1;
    run_phase(p, int'(model.now - edge_n) + 40);
    plan_only = 1'b0;
    if (script.size() != 0 || insert_plan.size() != 0) fail($sformatf("%0d planned inserts not sent", script.size()));
  endtask

  // Rising ranks four cycles apart take an empty bank to its entry limit, so every full tail takes the tail split, one
  // every 16 inserts, and up_split is predicted at E + 6 of each with no busy. At chosen splits four entries of the
  // full tail are eligible and everything else waits. A request taken three edges before the split's arrival has its
  // extract at the completion edge, later ones read the full tail before the split or see it, and the insert after
  // the split searches while it completes. The first split is put where the model reads address 0 for the scrub.
  task automatic test_tail_stream();
    maintenance_model probe;
    scripted_t sc;
    phase_t p;
    bit target[int];
    int request_offsets[$];
    int request_taken[$];
    int ranks[$];
    int stream;
    int split_total;
    int splits_before;
    int taken;
    int d;
    int best;
    int best_miss;
    longint start;
    longint ready;

    // splits met by requests
    target[0] = 1'b1;
    target[1] = 1'b1;
    for (int m = 2; m < 22; m++) if ($urandom_range(2) == 0) target[m] = 1'b1;
    stream = MAX_ENTRIES + 4 * target.num();
    split_total = (stream - 1) / 16;

    // requests as offsets from the first insert, one edge after the inserts' places; only the targets' are taken
    d = 1;
    foreach (target[m]) begin
      int e;
      e = 64 * (m + 1);
      while (d < e - 3) begin
        request_offsets.push_back(d);
        request_taken.push_back(0);
        d += 4 * $urandom_range(4, 1);
      end
      request_offsets.push_back(e - 3);
      request_taken.push_back(1);
      taken = 1;
      for (int j = 1; j <= 3; j++) begin
        request_offsets.push_back(e - 3 + 4 * j);
        request_taken.push_back($urandom_range(1));
        taken += request_taken[$];
      end
      for (d = e + 13; taken < 4; d += 4) begin
        request_offsets.push_back(d);
        request_taken.push_back(1);
        taken++;
      end
    end
    while (d < 4 * stream) begin
      request_offsets.push_back(d);
      request_taken.push_back(0);
      d += 4 * $urandom_range(4, 1);
    end

    d = 0;
    for (int i = 0; i < stream; i++) begin
      d += $urandom_range(3);
      ranks.push_back(d);
    end

    // The scrub visits address 0 once before the first split, which is too early, and reaches the second full tail,
    // at the last address, after the free ones. The stream starts where the model puts that read nearest the second
    // split's completion.
    best = 0;
    best_miss = 1000;
    while (time_due) @(posedge clk);
    for (int offset = 0; offset < 96; offset++) begin
      start = edge_n + 8 + offset;
      probe = new(reset_edge, time_edge);
      for (int i = 0; i < 34; i++) probe.add_insert(start + 4 * i, ranks[i]);
      foreach (request_offsets[j]) begin
        if (request_offsets[j] < 150) probe.add_request(start + request_offsets[j], request_taken[j]);
      end
      probe.run_to(start + 150);
      foreach (probe.reads[j]) begin
        int miss;
        miss = int'(probe.reads[j] - (start + 134));
        if (miss < 0) miss = -miss;
        if (probe.read_addresses[j] == SUBLISTS - 1 && miss < best_miss) begin
          best = offset;
          best_miss = miss;
        end
      end
    end
    start = edge_n + 8 + best;
    $display("%0d inserts from %0d, %0d splits, %0d requests at %0d splits, scrub read %0d edges from the split at %0d",
             stream, start, split_total, request_offsets.size(), target.num(), best_miss, start + 134);

    // script and plan
    ready = t0 + start + 4 * stream + 200;
    foreach (ranks[i]) begin
      sc.rank = rank_base + 18'(ranks[i]);
      sc.abs_elig = target.exists(i / 16) && i % 16 < 4 ? 0 : ready;
      script.push_back(sc);
      insert_plan.push_back(start + 4 * i);
    end
    foreach (request_offsets[j]) begin
      plan_gap.push_back(j + 1 < request_offsets.size() ? request_offsets[j + 1] - request_offsets[j] : 4);
      plan_taken.push_back(request_taken[j]);
    end
    for (int k = 0; k < split_total; k++) split_due[start + 64 * (k + 1) + 6] = 1'b1;
    expect_outputs = 1'b1;
    splits_before = n_splits;

    p = base_phase("tail stream");
    p.scripted_only = 1'b1; p.fill = MAX_ENTRIES;
    next_req = start + request_offsets[0];
    plan_only = 1'b1;
    run_phase(p, int'(start - edge_n) + 4 * stream + 40);
    plan_only = 1'b0;
    if (script.size() != 0 || insert_plan.size() != 0) fail($sformatf("%0d planned inserts not sent", script.size()));
    if (live_count != MAX_ENTRIES || n_splits - splits_before != split_total) begin
      fail($sformatf("the stream left %0d entries after %0d splits, %0d and %0d expected", live_count,
                     n_splits - splits_before, MAX_ENTRIES, split_total));
    end

    p.name = "waiting";
    p.inserts = 1'b0; p.requests = 1'b0;
    run_phase(p, int'(ready - t0 - edge_n) + 10);
    drain(4 * MAX_ENTRIES + 200);
    if (live_count != 0) fail($sformatf("%0d entries left after the drain", live_count));
  endtask

  // Sublists of nine entries, a sublist of 16 left by a tail split, and a sublist of eight beside it, below it when
  // the last insert joins the upper half of the 16 and above it when the last insert joins the lower half. The split
  // then leaves eight entries beside the eight, the pair's only mergeable pair, which needs compactions of eight
  // holes before the merge.
  task automatic tail_merge_case(int split, bit lower);
    maintenance_model model;
    maintenance_model probe;
    scripted_t sc;
    phase_t p;
    string kinds;
    int ranks[$];
    int sorted[$];
    int first[$];
    int counts[$];
    longint eligibility[$];
    int last_rank;
    int pair;
    longint eff;
    longint last;

    // ranks
    kinds = "";
    for (int k = 0; k < SUBLISTS - 14; k++) begin
      if (k == split) kinds = {kinds, "T"};
      else if (k == (lower ? split + 1 : split - 1)) kinds = {kinds, "U"};
      else kinds = {kinds, "L"};
    end
    tail_layout(kinds, 8, ranks, first, counts);
    sorted = ranks;
    sorted.sort();
    last_rank = sorted[first[split] + (lower ? 7 : 14)] + 1;
    pair = lower ? split + 2 : split;

    // inserts after the time transfer, the last one where the model also follows the merge
    while (time_due) @(posedge clk);
    model = new(reset_edge, time_edge);
    eff = edge_n + 8 + $urandom_range(SUBLISTS - 1);
    foreach (ranks[k]) eligibility.push_back(-1);
    plan_inserts(model, ranks, eligibility, eff, 2);
    for (int tries = 0; tries <= 64; tries++) begin
      probe = new model;
      probe.add_insert(eff, last_rank);
      while (probe.now < eff + 600 && (probe.merges.size() == 0 || probe.now < probe.merges[0] + 64)) probe.step();
      if (probe.problem == "") break;
      eff++;
    end
    if (probe.problem != "") fail($sformatf("no place for the last insert: %s", probe.problem));
    sc.rank = rank_base + 18'(last_rank);
    sc.abs_elig = t0 + eff;
    sc.ceiling = 1'b0;
    script.push_back(sc);
    insert_plan.push_back(eff);
    last = eff;
    model = probe;
    if (model.merges.size() != 1) fail($sformatf("model predicts %0d merges", model.merges.size()));
    if (model.splits.size() != SUBLISTS - 13) fail($sformatf("model predicts %0d splits", model.splits.size()));
    if (model.operations.size() != (lower ? 3 : 2) || model.operations[0] != (lower ? COMPACT_LOW : COMPACT_HIGH)) begin
      fail($sformatf("model predicts %0d operations, the first a %s", model.operations.size(),
                     model.operations[0].name()));
    end

    $display("split of %0d into the %s half, pair %0d and %0d, last insert at %0d, merge at E + %0d", split,
             lower ? "lower" : "upper", pair - 1, pair, last, model.merges[0] - last);
    foreach (model.events[j]) $display("model: %s", model.events[j]);
    foreach (model.splits[j]) split_due[model.splits[j]] = 1'b1;
    foreach (model.merges[j]) merge_due[model.merges[j]] = 1'b1;
    foreach (model.busy[j]) busy_due[model.busy[j]] = 1'b1;
    expect_outputs = 1'b1;

    p = base_phase("tail merge");
    p.scripted_only = 1'b1; p.fill = MAX_ENTRIES; p.requests = 1'b0;
    run_phase(p, int'(model.now - edge_n) + 1);
    if (script.size() != 0 || insert_plan.size() != 0) fail($sformatf("%0d planned inserts not sent", script.size()));
    expect_outputs = 1'b0;
    split_due.delete();
    merge_due.delete();
    busy_due.delete();
    drain(4 * MAX_ENTRIES + 200);
    if (live_count != 0) fail($sformatf("%0d entries left after the drain", live_count));
  endtask

  task automatic test_tail_merge();
    int splits[$];
    splits = {1, 2, 3, $urandom_range(12, 4)};
    foreach (splits[j]) begin
      for (int lower = 0; lower < 2; lower++) begin
        if (j != 0 || lower != 0) begin
          ph.inserts = 1'b0;
          ph.requests = 1'b0;
          repeat (20) @(posedge clk);
          bank_reset(5);
          repeat (2) @(posedge clk);
        end
        tail_merge_case(splits[j], lower[0]);
      end
    end
  endtask

  // An insert every four cycles and a request every four cycles, the bank held near 85% of its limit by the candidates
  // taken, and ranks that split sublists into halves under a ceiling and thin them out. The bank must free the
  // sublists that its splits take by merges made while inserts are in flight, so up_busy never rises.
  task automatic test_stream_merge();
    phase_t p;
    int align;
    int inserts_before;
    int splits_before;
    int busy_before;
    int level;

    // An insert on the request's edge goes late, and its search stages then take the two edges that the request's
    // stages leave. The stream puts its inserts one to three edges after the requests unless +align sets the offset.
    if (!$value$plusargs("align=%d", align)) align = 1 + seed % 3;
    level = MAX_ENTRIES * 85 / 100;
    push_ceiling(0, STREAM_CEILING);
    hold_rank = script[$].rank;
    inserts_before = n_inserts;
    splits_before = n_splits;
    busy_before = n_busy;
    stream_merges = 0;
    stream_merges_flight = 0;

    p = base_phase($sformatf("stream, inserts %0d edges after the requests", align));
    p.rank_mode = RANK_MIXED; p.spread = 1500; p.equal_pct = 0; p.dup_pct = 0; p.near_pct = 20; p.near_max = 1500;
    p.far_pct = 0; p.req_min = 4; p.req_max = 4; p.gap_min = 4; p.gap_max = 4; p.taken_pct = 10; p.level = level;
    p.hold_high = 1'b1; p.fill = MAX_ENTRIES; p.busy_lag = 8;
    next_req = edge_n + 4;
    next_ins = next_req + align;
    stream_on = 1'b1;
    busy_floor = MAX_ENTRIES;
    run_phase(p, 0);
    for (int i = 0; i < 8 * level && live_count < level; i++) @(posedge clk);
    $display("%0d: stream reached %0d entries after %0d inserts", edge_n, live_count, n_inserts - inserts_before);
    stream_low = MAX_ENTRIES;
    stream_high = 0;
    run_phase(p, 4 * (STREAM_INSERTS - (n_inserts - inserts_before)));
    stream_on = 1'b0;
    busy_floor = 0;

    $display("%0d: stream: %0d inserts, %0d splits, %0d merges, %0d of them with an insert in flight", edge_n,
             n_inserts - inserts_before, n_splits - splits_before, stream_merges, stream_merges_flight);
    $display("%0d: stream: %0d to %0d entries held, %0d busy cycles, ceiling %0d ranks above the last release", edge_n,
             stream_low, stream_high, n_busy - busy_before, 18'(hold_rank - rank_base));
    if (n_inserts - inserts_before < STREAM_INSERTS - 1) begin
      fail($sformatf("stream sent %0d inserts of %0d", n_inserts - inserts_before, STREAM_INSERTS));
    end
    if (stream_low < level - 16) fail($sformatf("stream held only %0d entries", stream_low));
    if (stream_merges_flight * 10 < n_splits - splits_before) begin
      fail($sformatf("%0d merges with an insert in flight against %0d splits", stream_merges_flight,
                     n_splits - splits_before));
    end

    p.name = "stream ended";
    p.inserts = 1'b0;
    run_phase(p, 1000);
    drain(4 * live_count + 400);
    if (live_count != 0) fail($sformatf("%0d entries left after the drain", live_count));
  endtask

  // Fourteen sublists of 16 left by tail splits, each followed by a sublist of nine and the last by a tail of one
  // entry, built where the model starts no visit in an insert's window, so that the model knows where the merge scan
  // and the scrub stand. The run starts as the scan reaches index 30, above the used sublists, and after a visit that
  // leaves the scrub at a used address, so that its next visit comes about 30 edges into the run and is followed by
  // the long gap. Requests come every four cycles, and one insert goes into each sublist of 16, from the lowest up
  // and four cycles apart, between its eighth and ninth entries. Eight inserts at the tail follow. The new entries are
  // eligible at once and the requests take them, which leaves each lower half below its upper half, a pair that
  // merges without compaction. The nines keep each upper half from pairing with the next lower half, which would need
  // compactions. The scan wraps to index 0 as the first pairs form and then falls behind the splits. The tail's
  // entries are candidates that are never taken, so every request reads, and every other entry waits until the run
  // is over.
  task automatic test_split_run();
    maintenance_model model;
    phase_t p;
    scripted_t sc;
    int ranks[$];
    int sorted[$];
    int first[$];
    int counts[$];
    longint eligibility[$];
    int run[$];
    int align;
    int splits_before;
    int merges_before;
    int run_merges;
    longint eff;
    longint start;
    longint ready;

    if (!$value$plusargs("align=%d", align)) align = 1 + seed % 3;
    tail_layout("TLTLTLTLTLTLTLTLTLTLTLTLTLT", 1, ranks, first, counts);
    sorted = ranks;
    sorted.sort();
    while (time_due) @(posedge clk);
    ready = t0 + edge_n + 8 * ranks.size() + 3000;
    foreach (ranks[i]) eligibility.push_back(ranks[i] >= sorted[first[27]] ? 0 : ready);
    model = new(reset_edge, time_edge);
    eff = edge_n + 8;
    plan_inserts(model, ranks, eligibility, eff, 2);
    while (model.now < eff + 40) model.step();
    while (model.now < eff + 2000 && !(model.unit == UNIT_IDLE && model.scan_index == 36 && model.scrub_count >= 28
                                         && model.address_visited(model.scrub_address))) begin
      model.step();
    end
    start = model.now;
    if (model.problem != "") fail($sformatf("maintenance model: %s", model.problem));
    if (model.used_count() != 28 || model.merges.size() != 0 || model.scan_index != 36 || start + 400 > ready - t0) begin
      fail($sformatf("model predicts %0d sublists, %0d merges and the scan at %0d at %0d", model.used_count(),
                     model.merges.size(), model.scan_index, start));
    end
    foreach (model.splits[j]) split_due[model.splits[j]] = 1'b1;
    foreach (model.busy[j]) busy_due[model.busy[j]] = 1'b1;
    expect_outputs = 1'b1;
    hold_rank = rank_base + 18'(sorted[first[27]]);
    busy_floor = 17 * (SUBLISTS - 4) / 2;

    p = base_phase("sublists of 16 and nines");
    p.requests = 1'b0; p.taken_pct = 100; p.hold_high = 1'b1; p.fill = MAX_ENTRIES; p.busy_lag = 8;
    p.scripted_only = 1'b1;
    run_phase(p, int'(start - 2 - edge_n));
    if (script.size() != 0 || insert_plan.size() != 0) fail($sformatf("%0d planned inserts not sent", script.size()));
    expect_outputs = 1'b0;
    split_due.delete();
    busy_due.delete();

    for (int k = 0; k < 27; k += 2) run.push_back(sorted[first[k] + 7] + 1);
    sc.abs_elig = 0;
    sc.ceiling = 1'b0;
    foreach (run[j]) begin
      sc.rank = rank_base + 18'(run[j]);
      script.push_back(sc);
    end
    for (int j = 1; j <= 8; j++) begin
      sc.rank = rank_base + 18'(sorted[$] + 4 * j);
      script.push_back(sc);
    end
    splits_before = n_splits;
    merges_before = n_merges;
    p.name = $sformatf("run of splits, inserts %0d edges after the requests", align);
    p.requests = 1'b1; p.req_min = 4; p.req_max = 4; p.gap_min = 4; p.gap_max = 4;
    next_req = start;
    next_ins = start + align;
    run_phase(p, 0);
    for (int i = 0; i < 4 * run.size() + 40 && n_splits - splits_before < run.size(); i++) @(posedge clk);
    run_merges = n_merges - merges_before;
    $display("%0d: run of %0d splits from %0d with %0d merges, %0d entries live", edge_n, n_splits - splits_before,
             start, run_merges, live_count);
    if (n_splits - splits_before != run.size()) fail($sformatf("the run took %0d splits of %0d",
                                                               n_splits - splits_before, run.size()));
    if (run_merges == 0) fail("no merge during the run of splits");
    run_phase(p, 4 * script.size() + 40);
    if (script.size() != 0) fail($sformatf("%0d scripted inserts not sent", script.size()));

    p.name = "waiting";
    p.inserts = 1'b0;
    run_phase(p, int'(ready - t0 - edge_n) + 10);
    busy_floor = 0;
    drain(4 * live_count + 400);
    if (live_count != 0) fail($sformatf("%0d entries left after the drain", live_count));
  endtask

  // A tail split leaves the new entry alone at position 0 of its word. The split of the full sublist before it then
  // makes a half and the tail a pair that needs a low compaction, a high one of the tail and the merge, all predicted.
  task automatic tail_pair_case(int nines, bit lower, int tail_count);
    maintenance_model model;
    maintenance_model probe;
    scripted_t sc;
    phase_t p;
    string kinds;
    int ranks[$];
    int sorted[$];
    int first[$];
    int counts[$];
    longint eligibility[$];
    int last_rank;
    longint eff;

    kinds = "";
    repeat (nines) kinds = {kinds, "L"};
    kinds = {kinds, "T"};
    tail_layout(kinds, tail_count, ranks, first, counts);
    sorted = ranks;
    sorted.sort();
    last_rank = sorted[first[nines] + (lower ? 7 : 14)] + 1;

    while (time_due) @(posedge clk);
    model = new(reset_edge, time_edge);
    eff = edge_n + 8 + $urandom_range(SUBLISTS - 1);
    foreach (ranks[k]) eligibility.push_back(-1);
    plan_inserts(model, ranks, eligibility, eff, 2);
    for (int tries = 0; tries <= 64; tries++) begin
      probe = new model;
      probe.add_insert(eff, last_rank);
      while (probe.now < eff + 600 && (probe.merges.size() == 0 || probe.now < probe.merges[0] + 64)) probe.step();
      if (probe.problem == "") break;
      eff++;
    end
    if (probe.problem != "") fail($sformatf("no place for the last insert: %s", probe.problem));
    sc.rank = rank_base + 18'(last_rank);
    sc.abs_elig = t0 + eff;
    sc.ceiling = 1'b0;
    script.push_back(sc);
    insert_plan.push_back(eff);
    model = probe;
    if (model.merges.size() != 1 || model.splits.size() != nines + 2 || model.operations.size() != 3
        || model.operations[0] != COMPACT_LOW || model.operations[1] != COMPACT_HIGH) begin
      fail($sformatf("model predicts %0d splits and %0d operations, the first a %s", model.splits.size(),
                     model.operations.size(), model.operations[0].name()));
    end

    $display("%0d nines, split into the %s half beside a tail of %0d, last insert at %0d, merge at E + %0d", nines,
             lower ? "lower" : "upper", tail_count, eff, model.merges[0] - eff);
    foreach (model.events[j]) $display("model: %s", model.events[j]);
    foreach (model.splits[j]) split_due[model.splits[j]] = 1'b1;
    foreach (model.merges[j]) merge_due[model.merges[j]] = 1'b1;
    foreach (model.busy[j]) busy_due[model.busy[j]] = 1'b1;
    expect_outputs = 1'b1;

    p = base_phase("tail pair");
    p.scripted_only = 1'b1; p.fill = MAX_ENTRIES; p.requests = 1'b0;
    run_phase(p, int'(model.now - edge_n) + 1);
    if (script.size() != 0 || insert_plan.size() != 0) fail($sformatf("%0d planned inserts not sent", script.size()));
    expect_outputs = 1'b0;
    split_due.delete();
    merge_due.delete();
    busy_due.delete();
    drain(4 * live_count + 200);
    if (live_count != 0) fail($sformatf("%0d entries left after the drain", live_count));
  endtask

  task automatic test_tail_pair();
    int cases[$][3];
    cases = '{'{0, 1, 1}, '{0, 0, 1}, '{$urandom_range(8, 1), 1, $urandom_range(7, 2)},
              '{$urandom_range(8, 1), 0, $urandom_range(7, 2)}};
    foreach (cases[j]) begin
      if (j != 0) begin
        ph.inserts = 1'b0;
        ph.requests = 1'b0;
        repeat (20) @(posedge clk);
        bank_reset(5);
        repeat (2) @(posedge clk);
      end
      tail_pair_case(cases[j][0], cases[j][1][0], cases[j][2]);
    end
  endtask

  // Sublist 0 keeps one waiting entry at position 0 and sublist 1 holds 16. Taking the lowest entry of sublist 1
  // makes the pair, which merges with no compaction, and the waiting entry turns eligible and is taken by a request
  // that comes `offset` edges after the scan finds the pair. Its extract falls between the merge's reads and its
  // write, so the merged sublist takes the minimum rank of the second.
  task automatic merge_release_case(int offset);
    maintenance_model model;
    maintenance_model probe;
    phase_t p;
    int ranks[$];
    int sorted[$];
    int first[$];
    int counts[$];
    int taken[$];
    longint eligibility[$];
    longint arrivals[$];
    longint eff;
    longint q;
    longint found;
    logic [17:0] second_min;
    int waiting;
    int shift;

    tail_layout("T", 16, ranks, first, counts);
    sorted = ranks;
    sorted.sort();

    // the second sublist's minimum after its first entry is taken, with bit 12 clear so that a wrong copy shows
    second_min = rank_base + 18'(sorted[17]);
    shift = second_min[12] ? 4096 - int'(second_min[11:0]) : 0;
    foreach (ranks[k]) ranks[k] += shift;
    foreach (sorted[k]) sorted[k] += shift;

    while (time_due) @(posedge clk);
    model = new(reset_edge, time_edge);
    eff = edge_n + 8 + $urandom_range(SUBLISTS - 1);
    foreach (ranks[k]) eligibility.push_back(-1);
    waiting = script.size();
    plan_inserts(model, ranks, eligibility, eff, 2);

    // requests for entries 1 to 15 of sublist 0 and then entry 0 of sublist 1, placed as the inserts are
    for (int k = 1; k <= 16; k++) taken.push_back(sorted[k]);
    q = eff + 8;
    foreach (taken[k]) begin
      for (int tries = 0; tries <= 64; tries++) begin
        probe = new model;
        probe.add_request(q, 1'b1, taken[k]);
        probe.run_to(q + 13);
        if (probe.problem == "") break;
        q++;
      end
      if (probe.problem != "") fail($sformatf("no place for request %0d: %s", k, probe.problem));
      model.add_request(q, 1'b1, taken[k]);
      model.run_to(q);
      arrivals.push_back(q);
      q += 4;
    end
    probe = new model;
    while (probe.now < q + 600 && probe.starts.size() == 0) probe.step();
    if (probe.problem != "" || probe.starts.size() == 0 || probe.operations[0] != MERGE_PAIR) begin
      fail($sformatf("model finds no merge after the last request: %s", probe.problem));
    end
    found = probe.starts[0];
    arrivals.push_back(found + offset);
    script[waiting].abs_elig = t0 + arrivals[$ - 1] + 6;

    $display("requests from %0d to %0d, pair found at %0d, request at %0d", arrivals[0], arrivals[$ - 1], found,
             arrivals[$]);
    foreach (arrivals[j]) begin
      plan_gap.push_back(j + 1 < arrivals.size() ? int'(arrivals[j + 1] - arrivals[j]) : 4);
      plan_taken.push_back(1);
    end
    plan_only = 1'b1;
    next_req = arrivals[0];

    p = base_phase("merge release");
    p.scripted_only = 1'b1; p.fill = MAX_ENTRIES;
    run_phase(p, int'(arrivals[$] - edge_n) + 40);
    plan_only = 1'b0;
    if (script.size() != 0 || insert_plan.size() != 0) fail($sformatf("%0d planned inserts not sent", script.size()));
    if (merge_last <= arrivals[$] + 9) begin
      fail($sformatf("no merge after the extract of the request at %0d, the last at %0d", arrivals[$], merge_last));
    end
    $display("merge at %0d, %0d edges after the extract", merge_last, merge_last - arrivals[$] - 9);
    drain(4 * live_count + 200);
    if (live_count != 0) fail($sformatf("%0d entries left after the drain", live_count));
  endtask

  task automatic test_merge_release();
    int offsets[$];
    offsets = '{-2, -1, 0, 1, 2, 3, 4};
    foreach (offsets[j]) begin
      if (j != 0) begin
        ph.inserts = 1'b0;
        ph.requests = 1'b0;
        repeat (20) @(posedge clk);
        bank_reset(5);
        repeat (2) @(posedge clk);
      end
      merge_release_case(offsets[j]);
    end
  endtask

  initial begin
    int long_edges;
    string then_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "phases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("long=%d", long_edges)) long_edges = 0;
    watchdog_edges = 1_000_000 + longint'(long_edges);
    if ($value$plusargs("watchdog=%d", watchdog_edges)) $display("watchdog at %0d cycles", watchdog_edges);
    void'($urandom(seed));
    t0 = longint'($urandom_range(524287));
    rank_base = 18'($urandom);
    rank_last = rank_base;
    ph = base_phase("reset");
    ph.inserts = 1'b0;
    ph.requests = 1'b0;
    $display("test %s, seed %0d, period %0.3f ns, time origin %0d, rank origin %0h", test_name, seed, period_ns,
             t0, rank_base);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    driving = 1'b1;
    time_due = 1'b1;
    next_req = edge_n + 10;
    next_ins = edge_n + 4;

    case (test_name)
      "workload": test_workload();
      "phases": test_phases();
      "capacity": test_capacity();
      "sublists": test_sublists();
      "merges": test_merges();
      "eligibility": test_eligibility();
      "positions": test_positions();
      "late": test_late();
      "resets": test_resets();
      "mixed": test_mixed(16);
      "long": test_long(long_edges != 0 ? long_edges : 392_000);
      "starve": test_starve(long_edges != 0 ? long_edges : (1 << 17) + 2000);
      "cold": test_cold(long_edges != 0 ? long_edges : (3 << 17) + 4096);
      "scrub": test_scrub();
      "busy_idle": test_busy_idle();
      "tail_stream": test_tail_stream();
      "tail_merge": test_tail_merge();
      "stream_merge": test_stream_merge();
      "split_run": test_split_run();
      "tail_pair": test_tail_pair();
      "merge_release": test_merge_release();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // a second test after a reset, because the sign-off list holds twelve runs at most
    if ($value$plusargs("then=%s", then_name)) begin
      drain(200);
      ph.inserts = 1'b0;
      ph.requests = 1'b0;
      repeat (20) @(posedge clk);
      bank_reset(5);
      repeat (2) @(posedge clk);
      test_name = then_name;
      case (then_name)
        "scrub": test_scrub();
        "busy_idle": test_busy_idle();
        "tail_stream": test_tail_stream();
        "tail_merge": test_tail_merge();
        "stream_merge": test_stream_merge();
        "split_run": test_split_run();
        "tail_pair": test_tail_pair();
        "merge_release": test_merge_release();
        default: fail($sformatf("unknown test %s", then_name));
      endcase
    end
    drain(200);
    ph.requests = 1'b0;
    repeat (20) @(posedge clk);

    $display("requests %0d, candidates %0d, taken %0d, inserts %0d (%0d late), reports %0d", n_requests, n_found,
             n_taken, n_inserts, n_late, n_reports);
    $display("splits %0d, merges %0d, busy cycles %0d, resets %0d, most entries %0d", n_splits, n_merges, n_busy,
             n_resets, max_live);
    $display("FIGURE cycles %0d", edge_n);
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
