module sched_bank
  import limoges_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                dn_valid,
  input  logic                dn_op,
  input  logic                dn_late,
  input  logic [47:0]         dn_payload,
  input  logic                dn_outcome_valid,
  input  logic                dn_outcome_taken,

  output logic                up_kind,
  output logic                up_valid,
  output logic [RANK_W-1:0]   up_rank,
  output logic [FLOW_W-1:0]   up_flow,
  output logic                up_busy,
  output logic                up_split,
  output logic                up_merge,

  input  logic                scan_en,
  input  logic [3:0]          scan_si,
  output logic [3:0]          scan_so
);

  localparam int N = SUBLISTS;
  localparam int IW = 6;
  localparam int AW = SUBLIST_ADDR_W;
  localparam int S = ENTRIES_PER_SUBLIST;
  localparam int PW = 4;
  localparam int EW = ENTRY_W;
  localparam int RW = RANK_W;
  localparam int TW = TIME_W;
  localparam int FW = FLOW_W;
  localparam int WB = 4;
  // an insert completes 14 cycles after its acceptance and the top's ready falls 3 cycles after busy rises,
  // so four more inserts can follow the split that leaves this many sublists free
  localparam int RESERVE = 4;
  // the park queue is only a guard, and a simulation check flags any use of it
  localparam int PQ = 5;
  localparam int SCRUB_GAP = 32;

  typedef logic [EW-1:0] entry_t;
  typedef logic [S-1:0][EW-1:0] word_t;
  typedef logic [S:0][EW-1:0] wide_t;

  // rest of a sublist once some entries are left out, kept as its first valid entries and an eligibility summary
  typedef struct packed {
    logic [4:0]         cnt;
    logic [2:0]         pv;
    logic [2:0][PW-1:0] pp;
    logic [2:0][RW-1:0] pr;
    logic [1:0]         ecnt;
    logic               tv;
    logic [TW-1:0]      tmin;
    logic [TW-1:0]      tref;
  } stats_t;

  // entry moves of one insert
  typedef struct packed {
    logic [AW-1:0] addr;
    logic [AW-1:0] upper_addr;
    logic          split;
    logic [4:0]    lo;
    logic [4:0]    hi;
    logic          up;
    logic [4:0]    nslot;
    logic [4:0]    bound;
    entry_t        entry;
  } xform_t;

  typedef struct packed {
    logic          used;
    logic [AW-1:0] addr;
    logic [S-1:0]  mask;
    logic [RW-1:0] min_rank;
    logic [TW-1:0] min_elig;
  } desc_t;

  // entry fields
  function automatic logic [FW-1:0] e_flow(input entry_t e);
    return e[47:37];
  endfunction

  function automatic logic [RW-1:0] e_rank(input entry_t e);
    return e[36:19];
  endfunction

  function automatic logic [TW-1:0] e_elig(input entry_t e);
    return e[18:0];
  endfunction

  function automatic logic [N-1:0] onehot(input logic [IW-1:0] i);
    return N'(1) << i;
  endfunction

  // tag arithmetic
  function automatic logic earlier(input logic [TW-1:0] a, input logic [TW-1:0] b);
    logic [TW-1:0] diff;
    diff = a - b;
    return diff[TW-1];
  endfunction

  // a time already eligible stands for any later one, so only two future times are ever compared
  function automatic logic [TW-1:0] elig_merge(input logic [TW-1:0] a, input logic a_ok,
                                               input logic [TW-1:0] b, input logic b_ok,
                                               input logic [TW-1:0] now, input logic known);
    if (!a_ok) return b;
    if (!b_ok) return a;
    if (known && time_eligible(a, now)) return a;
    if (known && time_eligible(b, now)) return b;
    return earlier(b, a) ? b : a;
  endfunction

  function automatic logic [RW-1:0] rank_merge(input logic [RW-1:0] a, input logic a_ok,
                                               input logic [RW-1:0] b, input logic b_ok);
    if (!a_ok) return b;
    if (!b_ok) return a;
    return rank_before(b, a) ? b : a;
  endfunction

  function automatic logic [TW-1:0] raise_elig(input logic [TW-1:0] e, input logic [TW-1:0] now);
    logic [TW-1:0] behind;
    behind = now - e;
    if (behind > TW'(TIME_WINDOW) && behind < TW'(3 * TIME_WINDOW)) return now - TW'(TIME_WINDOW);
    return e;
  endfunction

  function automatic logic [TW-1:0] tmin2(input logic av, input logic [TW-1:0] a,
                                          input logic bv, input logic [TW-1:0] b);
    if (!av) return b;
    if (!bv) return a;
    return earlier(b, a) ? b : a;
  endfunction

  // entry moves
  function automatic logic [4:0] remap_slot(input logic [4:0] p, input logic [4:0] lo,
                                            input logic [4:0] hi, input logic up);
    if (up) return (p >= lo && p < hi) ? p + 5'd1 : p;
    return (p > lo && p <= hi) ? p - 5'd1 : p;
  endfunction

  function automatic logic [AW+PW-1:0] remap_entry(input logic [AW-1:0] a, input logic [PW-1:0] p,
                                                   input xform_t x);
    logic [4:0] slot;
    if (a != x.addr) return {a, p};
    slot = remap_slot({1'b0, p}, x.lo, x.hi, x.up);
    if (x.split && slot >= x.bound) return {x.upper_addr, PW'(slot - x.bound)};
    return {a, slot[PW-1:0]};
  endfunction

  function automatic logic [AW+PW-1:0] new_entry_place(input xform_t x);
    if (x.split && x.nslot >= x.bound) return {x.upper_addr, PW'(x.nslot - x.bound)};
    return {x.addr, x.nslot[PW-1:0]};
  endfunction

  // rest summaries
  function automatic stats_t stats_exclude(input stats_t st, input logic [PW-1:0] p);
    stats_t r;
    r = st;
    if (st.cnt != 0) r.cnt = st.cnt - 5'd1;
    if (st.ecnt != 0) r.ecnt = st.ecnt - 2'd1;
    if (st.pv[0] && st.pp[0] == p) begin
      r.pp[0] = st.pp[1];
      r.pr[0] = st.pr[1];
      r.pp[1] = st.pp[2];
      r.pr[1] = st.pr[2];
      r.pv = {1'b0, st.pv[2], st.pv[1]};
    end else if (st.pv[1] && st.pp[1] == p) begin
      r.pp[1] = st.pp[2];
      r.pr[1] = st.pr[2];
      r.pv = {1'b0, st.pv[2], st.pv[0]};
    end else if (st.pv[2] && st.pp[2] == p) begin
      r.pv = {1'b0, st.pv[1], st.pv[0]};
    end
    return r;
  endfunction

  function automatic stats_t stats_remap(input stats_t st, input xform_t x);
    stats_t r;
    r = st;
    for (int i = 0; i < 3; i++) begin
      r.pp[i] = PW'(remap_slot({1'b0, st.pp[i]}, x.lo, x.hi, x.up));
    end
    return r;
  endfunction

  function automatic stats_t stats_add(input stats_t st, input logic [PW-1:0] p, input entry_t e);
    stats_t r;
    r = st;
    r.cnt = st.cnt + 5'd1;
    if (time_eligible(e_elig(e), st.tref)) begin
      if (st.ecnt != 2'd3) r.ecnt = st.ecnt + 2'd1;
    end else begin
      r.tv = 1'b1;
      r.tmin = (st.tv && !earlier(e_elig(e), st.tmin)) ? st.tmin : e_elig(e);
    end
    if (!st.pv[0] || p < st.pp[0]) begin
      r.pp = {st.pp[1], st.pp[0], p};
      r.pr = {st.pr[1], st.pr[0], e_rank(e)};
      r.pv = {st.pv[1], st.pv[0], 1'b1};
    end else if (!st.pv[1] || p < st.pp[1]) begin
      r.pp = {st.pp[1], p, st.pp[0]};
      r.pr = {st.pr[1], e_rank(e), st.pr[0]};
      r.pv = {st.pv[1], 1'b1, st.pv[0]};
    end else if (!st.pv[2] || p < st.pp[2]) begin
      r.pp[2] = p;
      r.pr[2] = e_rank(e);
      r.pv[2] = 1'b1;
    end
    return r;
  endfunction

  function automatic logic [TW-1:0] stats_min_elig(input stats_t st);
    return (st.ecnt != 0) ? st.tref : st.tmin;
  endfunction

  function automatic logic [PW:0] last_set(input logic [S-1:0] m);
    logic [PW:0] r;
    r = '0;
    for (int j = 0; j < S; j++) begin
      if (m[j]) r = {1'b1, PW'(j)};
    end
    return r;
  endfunction

  function automatic logic [PW:0] first_set(input logic [S-1:0] m);
    logic [PW:0] r;
    r = '0;
    for (int j = S - 1; j >= 0; j--) begin
      if (m[j]) r = {1'b1, PW'(j)};
    end
    return r;
  endfunction

  function automatic logic [4:0] popcount(input logic [S-1:0] m);
    logic [4:0] c;
    c = '0;
    for (int j = 0; j < S; j++) begin
      c = c + {4'd0, m[j]};
    end
    return c;
  endfunction

  // first three valid entries
  function automatic stats_t stats_first(input logic [S-1:0] m, input word_t w, input logic [TW-1:0] tref);
    stats_t st;
    logic [S-1:0] rest;
    logic [2:0][S-1:0] bit_sel;
    st = '0;
    st.tref = tref;
    st.cnt = popcount(m);
    rest = m;
    for (int i = 0; i < 3; i++) begin
      bit_sel[i] = rest & (~rest + S'(1));
      rest = rest & ~bit_sel[i];
      st.pv[i] = bit_sel[i] != '0;
      for (int j = 0; j < S; j++) begin
        if (bit_sel[i][j]) begin
          st.pp[i] = st.pp[i] | PW'(j);
          st.pr[i] = st.pr[i] | e_rank(w[j]);
        end
      end
    end
    return st;
  endfunction


  // link input
  logic                in_valid;
  logic                in_op;
  logic                in_late;
  logic [47:0]         in_payload;
  logic                outcome_valid;
  logic                outcome_taken;
  logic [TW-1:0]       time_now;
  logic                time_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_op <= 1'b0;
      in_late <= 1'b0;
      outcome_valid <= 1'b0;
      outcome_taken <= 1'b0;
      time_now <= '0;
      time_known <= 1'b0;
    end else begin
      in_valid <= dn_valid;
      in_op <= dn_op;
      in_late <= dn_late;
      outcome_valid <= dn_outcome_valid;
      if (dn_outcome_valid) begin
        outcome_taken <= dn_outcome_taken;
      end
      if (dn_valid && dn_op == OP_REQUEST) begin
        time_now <= dn_payload[TW-1:0];
        time_known <= 1'b1;
      end else begin
        time_now <= time_now + TW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    in_payload <= dn_payload;
  end

  logic req_now;
  logic ins_arrive;
  assign req_now = in_valid && in_op == OP_REQUEST;
  assign ins_arrive = in_valid && in_op == OP_INSERT;

  // unmarked inserts wait one cycle so that every insert takes effect one cycle after its slot
  logic   dly_valid;
  entry_t dly_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dly_valid <= 1'b0;
    end else begin
      dly_valid <= ins_arrive && !in_late;
    end
  end

  always_ff @(posedge clk) begin
    dly_entry <= in_payload;
  end

  logic   ext_ins;
  entry_t ext_entry;
  assign ext_ins = (ins_arrive && in_late) || dly_valid;
  assign ext_entry = dly_valid ? dly_entry : in_payload;

  // descriptor array
  logic [N-1:0]          d_used;
  logic [N-1:0][AW-1:0]  d_addr;
  logic [N-1:0][S-1:0]   d_mask;
  logic [N-1:0][RW-1:0]  d_rank;
  logic [N-1:0][TW-1:0]  d_elig;

  logic [N-1:0]          take_left;
  logic [N-1:0]          take_right;
  logic [N-1:0]          take_a;
  logic [N-1:0]          take_b;
  logic [N-1:0]          mins_a;
  logic [N-1:0][S-1:0]   clear;
  desc_t                 bus_a;
  desc_t                 bus_b;
  logic [AW-1:0]         tail_addr;

  bank_descriptor_array u_descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .take_left (take_left),
    .take_right(take_right),
    .take_a    (take_a),
    .take_b    (take_b),
    .mins_a    (mins_a),
    .clear     (clear),
    .bus_a_used(bus_a.used),
    .bus_a_addr(bus_a.addr),
    .bus_a_mask(bus_a.mask),
    .bus_a_rank(bus_a.min_rank),
    .bus_a_elig(bus_a.min_elig),
    .bus_b_addr(bus_b.addr),
    .bus_b_mask(bus_b.mask),
    .bus_b_rank(bus_b.min_rank),
    .bus_b_elig(bus_b.min_elig),
    .tail_addr (tail_addr),
    .used      (d_used),
    .addr      (d_addr),
    .mask      (d_mask),
    .min_rank  (d_rank),
    .min_elig  (d_elig)
  );

  logic [N-1:0] d_nonempty;
  always_comb begin
    for (int d = 0; d < N; d++) begin
      d_nonempty[d] = d_used[d] && d_mask[d] != '0;
    end
  end

  // held candidate record
  logic            rec_valid;
  logic            rec_pending;
  logic [AW-1:0]   rec_addr;
  logic [PW-1:0]   rec_pos;
  logic [FW-1:0]   rec_flow;
  logic [RW-1:0]   rec_rank;
  logic [4:0]      rec_rest_cnt;
  logic [RW-1:0]   rec_rest_rank;
  logic [TW-1:0]   rec_rest_elig;

  // extract waiting for bus a
  logic            pend_valid;
  logic [AW-1:0]   pend_addr;
  logic [RW-1:0]   pend_rank;
  logic [TW-1:0]   pend_elig;

  // insert commit of this cycle
  logic            e2_commit;
  xform_t          e2_x;
  logic [IW-1:0]   e2_idx;
  logic [S-1:0]    e2_old_mask;
  stats_t          e2_st_lo;
  stats_t          e2_st_hi;
  desc_t           e2_desc_lo;
  desc_t           e2_desc_hi;

  // last insert commit, for requests and inserts whose snapshot came before it
  logic            hist_valid;
  logic [2:0]      hist_age;
  xform_t          hist_x;
  stats_t          hist_st_lo;
  stats_t          hist_st_hi;
  logic            hist_rec_live;
  logic            last_valid;
  logic [IW-1:0]   last_idx;
  logic [S-1:0]    last_mask;

  // insert between its read and its commit
  logic            es_valid;
  logic [2:0]      es_age;
  logic            es_read_done;
  logic            es_int;
  entry_t          es_entry;
  logic [IW-1:0]   es_idx;
  logic [AW-1:0]   es_addr;

  logic            resolve_now;
  logic            extract_now;
  assign resolve_now = outcome_valid && rec_pending;
  assign extract_now = resolve_now && outcome_taken;

  // request search, first stage
  logic [N-1:0]    fix_match;
  logic [AW-1:0]   fix_addr;
  logic            fix_active;
  logic            fix_rest_ok;

  // an outcome that is known at the snapshot but not yet applied makes its sublist use the rest values
  always_comb begin
    fix_active = 1'b0;
    fix_addr = rec_addr;
    fix_rest_ok = 1'b0;
    if (pend_valid) begin
      fix_active = 1'b1;
      fix_addr = pend_addr;
      fix_rest_ok = time_eligible(pend_elig, time_now);
    end else if (extract_now) begin
      fix_active = 1'b1;
      fix_rest_ok = rec_rest_cnt != 0 && time_eligible(rec_rest_elig, time_now);
    end
    for (int d = 0; d < N; d++) begin
      fix_match[d] = d_used[d] && d_addr[d] == fix_addr;
    end
  end

  logic [N-1:0] s1_flags_d;
  always_comb begin
    logic [N-1:0] f;
    for (int d = 0; d < N; d++) begin
      if (fix_active && fix_match[d]) begin
        f[d] = fix_rest_ok && d_mask[d] != '0;
      end else begin
        f[d] = d_nonempty[d] && time_eligible(d_elig[d], time_now);
      end
    end
    // a split in this edge adds a descriptor that the request must not see
    s1_flags_d = f;
    if (e2_commit && e2_x.split) begin
      for (int d = 1; d < N; d++) begin
        if (d > int'(e2_idx) + 1) s1_flags_d[d] = f[d-1];
        else if (d == int'(e2_idx) + 1) s1_flags_d[d] = 1'b0;
      end
    end
  end

  logic            form_now;
  logic            form_keep;
  logic [AW-1:0]   form_pre_addr;
  logic [PW-1:0]   form_pre_pos;
  logic            form_pre_ne;
  logic [TW-1:0]   form_pre_elig;

  logic            s1_valid;
  logic [TW-1:0]   s1_time;
  logic [N-1:0]    s1_flags;
  logic            s1_held_valid;
  logic [AW-1:0]   s1_held_addr;
  logic [PW-1:0]   s1_held_pos;
  logic            s1_held_ne;
  logic [TW-1:0]   s1_held_elig;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_held_valid <= 1'b0;
    end else begin
      s1_valid <= req_now;
      s1_held_valid <= form_now || form_keep || (rec_valid && rec_pending && !outcome_valid);
    end
  end

  // held candidate at the snapshot
  always_ff @(posedge clk) begin
    s1_time <= time_now;
    s1_flags <= s1_flags_d;
    if (form_now || form_keep) begin
      s1_held_addr <= form_pre_addr;
      s1_held_pos <= form_pre_pos;
      s1_held_ne <= form_pre_ne;
      s1_held_elig <= form_pre_elig;
    end else begin
      s1_held_addr <= rec_addr;
      s1_held_pos <= rec_pos;
      s1_held_ne <= rec_rest_cnt != 0;
      s1_held_elig <= rec_rest_elig;
    end
  end

  // request search, second stage
  logic [N-1:0]  s2_match;
  logic [N-1:0]  s2_fl;
  logic [N-1:0]  s2_first;
  logic [N-1:0]  s2_first_any;
  logic          s2_found;
  logic          s2_held_before_d;
  logic          s2_held_in_read_d;
  logic [AW-1:0] s2_addr_d;
  logic [S-1:0]  s2_mask_d;

  always_comb begin
    logic rest_ok;
    logic seen;
    logic seen_any;
    rest_ok = s1_held_ne && time_eligible(s1_held_elig, s1_time);
    for (int d = 0; d < N; d++) begin
      s2_match[d] = s1_held_valid && d_used[d] && d_addr[d] == s1_held_addr;
      s2_fl[d] = s2_match[d] ? rest_ok : s1_flags[d];
    end
    seen = 1'b0;
    seen_any = 1'b0;
    for (int d = 0; d < N; d++) begin
      s2_first[d] = s2_fl[d] && !seen;
      seen = seen || s2_fl[d];
      s2_first_any[d] = (s2_fl[d] || s2_match[d]) && !seen_any;
      seen_any = seen_any || s2_fl[d] || s2_match[d];
    end
    s2_found = seen;
    s2_held_before_d = (s2_first_any & s2_match & ~s2_fl) != '0;
    s2_held_in_read_d = (s2_first & s2_match) != '0;
    s2_addr_d = '0;
    s2_mask_d = '0;
    for (int d = 0; d < N; d++) begin
      if (s2_first[d]) begin
        s2_addr_d = s2_addr_d | d_addr[d];
        s2_mask_d = s2_mask_d | d_mask[d];
      end
    end
    // the insert of the previous edge is not in this request's snapshot
    if (last_valid && s2_first[last_idx]) begin
      s2_mask_d = last_mask;
    end
  end

  logic          s2_valid;
  logic          s2_any;
  logic [TW-1:0] s2_time;
  logic [AW-1:0] s2_addr;
  logic [S-1:0]  s2_mask;
  logic          s2_held_valid;
  logic          s2_held_before;
  logic          s2_held_in_read;
  logic [PW-1:0] s2_held_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_any <= 1'b0;
    end else begin
      s2_valid <= s1_valid && s2_found;
      s2_any <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_time <= s1_time;
    s2_addr <= s2_addr_d;
    s2_mask <= s2_mask_d;
    s2_held_valid <= s1_held_valid;
    s2_held_before <= s2_held_before_d;
    s2_held_in_read <= s2_held_in_read_d;
    s2_held_pos <= s1_held_pos;
  end

  // sublist store and write buffer
  logic              mem_ce;
  logic              mem_we;
  logic [AW-1:0]     mem_addr;
  logic [WORD_W-1:0] mem_rd;
  logic [WORD_W-1:0] wb_word;
  logic [WORD_W-1:0] wb_drain_word;

  sram_64x256 u_store (
    .clk (clk),
    .ce  (mem_ce),
    .we  (mem_we),
    .addr(mem_addr),
    .wd  (wb_drain_word),
    .rd  (mem_rd)
  );

  // source of the last read
  logic              rdq_eng;
  logic              rdq_hit;
  logic [WB-1:0]     rdq_slot;
  logic [WORD_W-1:0] rd_word;

  logic              wb_push;
  logic [AW-1:0]     wb_push_addr;
  logic [WORD_W-1:0] wb_push_word;
  logic [WB-1:0]     wb_push_slot;
  logic              upper_pend;
  logic [AW-1:0]     upper_addr;
  logic              upper_hit;
  logic              wb_drain;
  logic              wb_drain_ready;
  logic [AW-1:0]     wb_drain_addr;
  logic              wb_snap_hit;
  logic [WB-1:0]     wb_snap_slot;
  logic [AW-1:0]     wb_new_addr;
  logic              wb_new_hit;
  logic [WB-1:0]     wb_new_slot;
  logic [2:0]        wb_free;

  bank_write_buffer #(
    .SLOTS(WB)
  ) u_write_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (wb_push),
    .push_addr  (wb_push_addr),
    .push_word  (wb_push_word),
    .push_late  (upper_pend),
    .push_slot  (wb_push_slot),
    .drain      (wb_drain),
    .drain_ready(wb_drain_ready),
    .drain_addr (wb_drain_addr),
    .drain_word (wb_drain_word),
    .snap_addr  (s2_addr),
    .snap_hit   (wb_snap_hit),
    .snap_slot  (wb_snap_slot),
    .new_addr   (wb_new_addr),
    .new_hit    (wb_new_hit),
    .new_slot   (wb_new_slot),
    .word_sel   (rdq_slot),
    .word_out   (wb_word),
    .free_slots (wb_free)
  );

  assign rd_word = rdq_hit ? wb_word : mem_rd;

  logic          port_ins;
  logic          port_ins_yield;
  logic [AW-1:0] port_ins_addr;
  logic          port_bg;
  logic [AW-1:0] port_bg_addr;
  logic          port_bg_go;

  // port order is request read, insert read, drain, background read
  always_comb begin
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_addr = '0;
    wb_drain = 1'b0;
    port_bg_go = 1'b0;
    wb_new_addr = port_ins ? port_ins_addr : port_bg_addr;
    if (s2_valid) begin
      mem_ce = 1'b1;
      mem_addr = s2_addr;
    end else if (port_ins && !port_ins_yield) begin
      mem_ce = 1'b1;
      mem_addr = port_ins_addr;
    end else if (wb_drain_ready) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = wb_drain_addr;
      wb_drain = 1'b1;
    end else if (port_bg) begin
      mem_ce = 1'b1;
      mem_addr = port_bg_addr;
      port_bg_go = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdq_eng <= 1'b0;
      rdq_hit <= 1'b0;
      rdq_slot <= '0;
    end else begin
      rdq_eng <= !s2_valid && ((port_ins && !port_ins_yield) || port_bg_go);
      if (s2_valid) begin
        rdq_hit <= wb_snap_hit;
        rdq_slot <= wb_snap_slot;
      end else begin
        rdq_hit <= ((port_ins && !port_ins_yield) || port_bg_go) && (wb_new_hit || upper_hit);
        rdq_slot <= upper_hit ? wb_push_slot : wb_new_slot;
      end
    end
  end

  // request read
  logic          rd_valid;
  logic          rd_any;
  logic [TW-1:0] rd_time;
  logic [AW-1:0] rd_addr;
  logic [S-1:0]  rd_mask;
  logic          rd_held_valid;
  logic          rd_held_before;
  logic          rd_held_in_read;
  logic [PW-1:0] rd_held_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_any <= 1'b0;
    end else begin
      rd_valid <= s2_valid;
      rd_any <= s2_any;
    end
  end

  always_ff @(posedge clk) begin
    rd_time <= s2_time;
    rd_addr <= s2_addr;
    rd_mask <= s2_valid ? s2_mask : '0;
    rd_held_valid <= s2_held_valid;
    rd_held_before <= s2_held_before;
    rd_held_in_read <= s2_held_in_read;
    rd_held_pos <= s2_held_pos;
  end

  // eligibility of the word read, shared by the select, the engine and the scrub
  logic [TW-1:0]      rw_time;
  logic [S-1:0]       rw_el;
  logic [S-1:0]       rw_raise;
  logic [7:0]         rw_t1v;
  logic [7:0][TW-1:0] rw_t1;
  logic [TW-1:0]      e1_time;

  assign e1_time = time_now + TW'(6) - TW'(es_age);

  always_comb begin
    logic [S-1:0] open_entry;
    rw_time = rd_valid ? rd_time : (es_valid ? e1_time : time_now);
    for (int j = 0; j < S; j++) begin
      logic [TW-1:0] ahead;
      ahead = e_elig(rd_word[j*EW +: EW]) - rw_time;
      rw_el[j] = time_known && (ahead == '0 || ahead > TW'(TIME_WINDOW));
      rw_raise[j] = ahead > TW'(TIME_WINDOW) && ahead < TW'(3 * TIME_WINDOW);
      open_entry[j] = (rd_valid ? rd_mask[j] : 1'b1) && !rw_el[j];
    end
    for (int m = 0; m < 8; m++) begin
      rw_t1v[m] = open_entry[2*m] || open_entry[2*m+1];
      rw_t1[m] = tmin2(open_entry[2*m], e_elig(rd_word[2*m*EW +: EW]),
                       open_entry[2*m+1], e_elig(rd_word[(2*m+1)*EW +: EW]));
    end
  end

  // request select
  logic [S-1:0]       sl_elig;
  logic [S-1:0]       sl_held_bit;
  logic               sl_found_a;
  logic               sl_found_b;
  logic [PW-1:0]      sl_pos_a;
  logic [PW-1:0]      sl_pos_b;
  entry_t             sl_entry_a;
  entry_t             sl_entry_b;
  stats_t             sl_stats;
  logic [3:0]         sl_t2v;
  logic [3:0][TW-1:0] sl_t2;

  always_comb begin
    logic seen_a;
    logic seen_b;
    logic [1:0] ne;
    sl_held_bit = rd_held_in_read ? (S'(1) << rd_held_pos) : '0;
    sl_elig = rd_mask & rw_el;
    seen_a = 1'b0;
    seen_b = 1'b0;
    sl_pos_a = '0;
    sl_pos_b = '0;
    sl_entry_a = '0;
    sl_entry_b = '0;
    for (int j = 0; j < S; j++) begin
      if (sl_elig[j] && !seen_a) begin
        sl_pos_a = sl_pos_a | PW'(j);
        sl_entry_a = sl_entry_a | rd_word[j*EW +: EW];
      end
      if (sl_elig[j] && !sl_held_bit[j] && !seen_b) begin
        sl_pos_b = sl_pos_b | PW'(j);
        sl_entry_b = sl_entry_b | rd_word[j*EW +: EW];
      end
      seen_a = seen_a || sl_elig[j];
      seen_b = seen_b || (sl_elig[j] && !sl_held_bit[j]);
    end
    sl_found_a = seen_a;
    sl_found_b = seen_b;

    // snapshot summary
    sl_stats = stats_first(rd_mask, rd_word, rd_time);
    ne = '0;
    for (int j = 0; j < S; j++) begin
      if (sl_elig[j] && ne != 2'd3) begin
        ne = ne + 2'd1;
      end
    end
    sl_stats.ecnt = ne;

    // earliest future time, second level
    for (int m = 0; m < 4; m++) begin
      sl_t2v[m] = rw_t1v[2*m] || rw_t1v[2*m+1];
      sl_t2[m] = tmin2(rw_t1v[2*m], rw_t1[2*m], rw_t1v[2*m+1], rw_t1[2*m+1]);
    end
  end

  logic               sel_valid;
  logic               sel_read;
  logic [AW-1:0]      sel_addr;
  logic               sel_held_valid;
  logic               sel_held_before;
  logic               sel_held_in_read;
  logic [PW-1:0]      sel_held_pos;
  logic               sel_found_a;
  logic               sel_found_b;
  logic [PW-1:0]      sel_pos_a;
  logic [PW-1:0]      sel_pos_b;
  logic [FW+RW-1:0]   sel_cand_a;
  logic [FW+RW-1:0]   sel_cand_b;
  stats_t             sel_stats;
  logic [3:0]         sel_t2v;
  logic [3:0][TW-1:0] sel_t2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      sel_read <= 1'b0;
    end else begin
      sel_valid <= rd_any;
      sel_read <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    sel_addr <= rd_addr;
    sel_held_valid <= rd_held_valid;
    sel_held_before <= rd_held_before;
    sel_held_in_read <= rd_held_in_read;
    sel_held_pos <= rd_held_pos;
    sel_found_a <= rd_valid && sl_found_a;
    sel_found_b <= rd_valid && sl_found_b;
    sel_pos_a <= sl_pos_a;
    sel_pos_b <= sl_pos_b;
    sel_cand_a <= sl_entry_a[EW-1:TW];
    sel_cand_b <= sl_entry_b[EW-1:TW];
    sel_stats <= sl_stats;
    sel_t2v <= sl_t2v;
    sel_t2 <= sl_t2;
  end

  // request output and new record
  logic             out_case_held;
  logic             out_take_b;
  logic             out_found;
  logic [PW-1:0]    out_pos;
  logic [FW+RW-1:0] out_cand;
  logic [AW-1:0]    form_addr_post;
  logic [PW-1:0]    form_pos_post;
  stats_t           form_st_post;

  always_comb begin
    stats_t st;
    logic [TW-1:0] t3a;
    logic [TW-1:0] t3b;
    logic t3av;
    logic t3bv;
    logic [AW+PW-1:0] place;
    logic [AW+PW-1:0] np;
    logic [AW-1:0] a;
    logic [PW-1:0] p;

    out_case_held = sel_held_valid && !outcome_taken && sel_held_before;
    out_take_b = sel_held_valid && outcome_taken;
    out_found = out_take_b ? sel_found_b : sel_found_a;
    out_pos = out_take_b ? sel_pos_b : sel_pos_a;
    out_cand = out_take_b ? sel_cand_b : sel_cand_a;

    form_now = sel_valid && !out_case_held && out_found;
    form_keep = sel_valid && out_case_held;

    // rest without the candidate
    st = sel_stats;
    t3av = sel_t2v[0] || sel_t2v[1];
    t3bv = sel_t2v[2] || sel_t2v[3];
    t3a = tmin2(sel_t2v[0], sel_t2[0], sel_t2v[1], sel_t2[1]);
    t3b = tmin2(sel_t2v[2], sel_t2[2], sel_t2v[3], sel_t2[3]);
    st.tv = t3av || t3bv;
    st.tmin = tmin2(t3av, t3a, t3bv, t3b);
    if (out_take_b && sel_held_in_read) begin
      st = stats_exclude(st, sel_held_pos);
    end
    st = stats_exclude(st, out_pos);
    a = sel_addr;
    p = out_pos;
    place = {a, p};
    np = '0;

    // insert after the snapshot
    if (hist_valid && hist_age <= 3'd3 && hist_x.addr == sel_addr) begin
      place = remap_entry(a, p, hist_x);
      if (hist_x.split) begin
        st = (place[AW+PW-1:PW] == hist_x.upper_addr) ? hist_st_hi : hist_st_lo;
        st = stats_exclude(st, place[PW-1:0]);
        if (out_take_b && hist_rec_live && rec_addr == place[AW+PW-1:PW]) begin
          st = stats_exclude(st, rec_pos);
        end
      end else begin
        st = stats_remap(st, hist_x);
        np = new_entry_place(hist_x);
        st = stats_add(st, np[PW-1:0], hist_x.entry);
      end
      a = place[AW+PW-1:PW];
      p = place[PW-1:0];
    end
    form_pre_addr = out_case_held ? rec_addr : a;
    form_pre_pos = out_case_held ? rec_pos : p;
    form_pre_ne = out_case_held ? rec_rest_cnt != 0 : st.cnt != 0;
    form_pre_elig = out_case_held ? rec_rest_elig : stats_min_elig(st);

    // insert in this edge
    if (e2_commit && e2_x.addr == a) begin
      place = remap_entry(a, p, e2_x);
      if (e2_x.split) begin
        st = (place[AW+PW-1:PW] == e2_x.upper_addr) ? e2_st_hi : e2_st_lo;
        st = stats_exclude(st, place[PW-1:0]);
      end else begin
        st = stats_remap(st, e2_x);
        np = new_entry_place(e2_x);
        st = stats_add(st, np[PW-1:0], e2_x.entry);
      end
      a = place[AW+PW-1:PW];
      p = place[PW-1:0];
    end
    form_st_post = st;
    form_addr_post = a;
    form_pos_post = p;
  end

  // insert search
  logic          launch_now;
  logic          ins_eff;
  entry_t        ins_entry;
  logic          ins_queue_ext;

  typedef struct packed {
    logic          valid;
    logic [IW-1:0] idx;
    logic          split;
    logic [RW-1:0] lower_rank;
    logic [RW-1:0] upper_rank;
  } seen_t;

  seen_t commit_seen;
  always_comb begin
    commit_seen.valid = e2_commit;
    commit_seen.idx = e2_idx;
    commit_seen.split = e2_x.split;
    commit_seen.lower_rank = e2_desc_lo.min_rank;
    commit_seen.upper_rank = e2_desc_hi.min_rank;
  end

  logic          is1_valid;
  entry_t        is1_entry;
  logic [N-1:0]  is1_cond;
  seen_t         is1_seen;
  logic          is1_int;

  logic [N-1:0]  is0_cond;
  always_comb begin
    for (int d = 0; d < N; d++) begin
      is0_cond[d] = d_nonempty[d] && !rank_before(e_rank(ins_entry), d_rank[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is1_valid <= 1'b0;
    end else begin
      is1_valid <= ins_eff;
    end
  end

  always_ff @(posedge clk) begin
    is1_entry <= ins_entry;
    is1_cond <= is0_cond;
    is1_seen <= commit_seen;
    is1_int <= launch_now;
  end

  logic [IW-1:0] is1_last;
  always_comb begin
    is1_last = '0;
    for (int d = 0; d < N; d++) begin
      if (is1_cond[d]) is1_last = IW'(d);
    end
  end

  logic          is2_valid;
  entry_t        is2_entry;
  logic [IW-1:0] is2_idx;
  seen_t         is2_seen;
  logic          is2_int;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is2_valid <= 1'b0;
    end else begin
      is2_valid <= is1_valid;
    end
  end

  always_ff @(posedge clk) begin
    is2_entry <= is1_entry;
    is2_idx <= is1_last;
    is2_seen <= is1_seen.valid ? is1_seen : commit_seen;
    is2_int <= is1_int;
  end

  // an insert committed after this search may have made its own sublist the right target
  logic [IW-1:0] is2_target;
  logic [AW-1:0] is2_target_addr;
  always_comb begin
    logic [N-1:0] oh;
    is2_target = is2_idx;
    if (is2_seen.valid) begin
      if (is2_seen.split && is2_idx > is2_seen.idx) begin
        is2_target = is2_idx + IW'(1);
      end else if (is2_idx <= is2_seen.idx) begin
        if (is2_seen.split && !rank_before(e_rank(is2_entry), is2_seen.upper_rank)) begin
          is2_target = is2_seen.idx + IW'(1);
        end else if (!rank_before(e_rank(is2_entry), is2_seen.lower_rank)) begin
          is2_target = is2_seen.idx;
        end
      end
    end
    oh = onehot(is2_target);
    is2_target_addr = '0;
    for (int d = 0; d < N; d++) begin
      if (oh[d]) is2_target_addr = is2_target_addr | d_addr[d];
    end
  end

  // a nearly full buffer drains in the first read slot of an insert, which still has the second one
  always_comb begin
    port_ins = 1'b0;
    port_ins_yield = 1'b0;
    port_ins_addr = is2_target_addr;
    if (is2_valid && !s2_valid) begin
      port_ins = 1'b1;
      port_ins_yield = wb_drain_ready && wb_free <= 3'd1;
    end else if (es_valid && !es_read_done) begin
      port_ins = 1'b1;
      port_ins_addr = es_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      es_valid <= 1'b0;
      es_age <= '0;
      es_read_done <= 1'b0;
    end else begin
      if (is2_valid) begin
        es_valid <= 1'b1;
        es_age <= 3'd3;
        es_read_done <= !s2_valid && !port_ins_yield;
      end else if (es_valid) begin
        es_age <= es_age + 3'd1;
        es_read_done <= 1'b1;
        if (es_age == 3'd5) begin
          es_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is2_valid) begin
      es_entry <= is2_entry;
      es_idx <= is2_target;
      es_addr <= is2_target_addr;
      es_int <= is2_int;
    end
  end

  // background operation state
  typedef enum logic [2:0] {
    BG_IDLE, BG_READ_A, BG_WAIT_A, BG_STEP, BG_READ_B, BG_WAIT_B, BG_COMMIT
  } bg_state_t;

  localparam logic [2:0] OP_RECLAIM   = 3'd0;
  localparam logic [2:0] OP_SCRUB     = 3'd1;
  localparam logic [2:0] OP_COMPACT_L = 3'd2;
  localparam logic [2:0] OP_COMPACT_R = 3'd3;
  localparam logic [2:0] OP_MERGE     = 3'd4;

  bg_state_t     bg_state;
  logic [2:0]    bg_op;
  logic [IW-1:0] bg_idx;
  logic [AW-1:0] bg_addr_a;
  logic [AW-1:0] bg_addr_b;
  logic [PW-1:0] bg_last_a;
  logic          bg_dirty;
  logic          bg_clear;
  logic          bg_second;
  logic [S-1:0]  bgb_mask;
  logic [RW-1:0] bgb_rank;
  logic [TW-1:0] bgb_elig;

  assign bg_second = bg_state == BG_READ_B || bg_state == BG_WAIT_B;

  // engine word register
  word_t         eng_word;
  logic [S-1:0]  eng_valid;

  // engine descriptor
  logic [IW-1:0] probe_idx;
  logic [IW-1:0] eng_idx;
  desc_t         eng_desc;
  always_comb begin
    logic [N-1:0] oh;
    if (es_valid) eng_idx = es_idx;
    else if (bg_state == BG_IDLE) eng_idx = probe_idx;
    else if (bg_second) eng_idx = bg_idx + IW'(1);
    else eng_idx = bg_idx;
    oh = onehot(eng_idx);
    eng_desc = '0;
    for (int d = 0; d < N; d++) begin
      if (oh[d]) begin
        eng_desc = eng_desc | {d_used[d], d_addr[d], d_mask[d], d_rank[d], d_elig[d]};
      end
    end
  end

  logic e1_ins;
  logic e2_ins;
  assign e1_ins = es_valid && es_read_done && rdq_eng;
  assign e2_ins = es_valid && es_age == 3'd5;

  // engine, first stage
  logic               e1_split;
  logic [4:0]         e1_lo;
  logic [4:0]         e1_hi;
  logic               e1_up;
  logic [4:0]         e1_bound;
  logic               e1_eln;

  always_comb begin
    logic [S-1:0] le;
    logic [PW:0] last_le;
    logic [4:0] s;
    logic up_found;
    logic [4:0] up_hole;
    logic [4:0] dn_hole;
    for (int j = 0; j < S; j++) begin
      le[j] = eng_desc.mask[j] && !rank_before(e_rank(es_entry), e_rank(rd_word[j*EW +: EW]));
    end
    last_le = last_set(le);
    s = last_le[PW] ? {1'b0, last_le[PW-1:0]} + 5'd1 : 5'd0;
    up_found = 1'b0;
    up_hole = '0;
    dn_hole = '0;
    for (int j = S - 1; j >= 0; j--) begin
      if (!eng_desc.mask[j] && 5'(j) >= s) begin
        up_found = 1'b1;
        up_hole = 5'(j);
      end
    end
    for (int j = 0; j < S; j++) begin
      if (!eng_desc.mask[j] && 5'(j) < s) dn_hole = 5'(j);
    end
    e1_split = eng_desc.mask == '1;
    if (e1_split) begin
      e1_lo = s;
      e1_hi = 5'd16;
      e1_up = 1'b1;
    end else if (up_found) begin
      e1_lo = s;
      e1_hi = up_hole;
      e1_up = 1'b1;
    end else begin
      e1_lo = dn_hole;
      e1_hi = {1'b0, last_le[PW-1:0]};
      e1_up = 1'b0;
    end
    e1_bound = (s <= 5'd8) ? 5'd9 : 5'd8;

    e1_eln = time_known && time_eligible(e_elig(es_entry), e1_time);
  end

  // target descriptor, kept up to date with extracts
  desc_t              eng_base;
  logic               eng_base_load;
  desc_t              eng_base_d;

  always_comb begin
    eng_base_d = e1_ins ? eng_desc : eng_base;
    eng_base_load = e1_ins;
    if (es_valid && !e2_ins && extract_now && rec_addr == es_addr) begin
      eng_base_d.mask = eng_base_d.mask & ~(S'(1) << rec_pos);
      eng_base_d.min_rank = rec_rest_rank;
      eng_base_d.min_elig = rec_rest_elig;
      eng_base_load = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_base_load) begin
      eng_base <= eng_base_d;
    end
  end

  logic               eng_split;
  logic [4:0]         eng_lo;
  logic [4:0]         eng_hi;
  logic               eng_up;
  logic [4:0]         eng_bound;
  logic [S-1:0]       eng_el;
  logic               eng_eln;
  logic [7:0]         eng_t1v;
  logic [7:0][TW-1:0] eng_t1;
  logic [TW-1:0]      eng_time;

  logic e1_clk;

  clock_gate u_e1_gate (
    .clk        (clk),
    .enable     (e1_ins),
    .test_enable(scan_en),
    .gated_clk  (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    eng_split <= e1_split;
    eng_lo <= e1_lo;
    eng_hi <= e1_hi;
    eng_up <= e1_up;
    eng_bound <= e1_bound;
    eng_el <= rw_el;
    eng_eln <= e1_eln;
    eng_t1v <= rw_t1v;
    eng_t1 <= rw_t1;
    eng_time <= e1_time;
  end

  // compaction step
  logic       step_done;
  logic [4:0] step_h;
  always_comb begin
    logic above;
    logic below;
    logic [S-1:0] gap_l;
    logic [S-1:0] gap_r;
    above = 1'b0;
    below = 1'b0;
    for (int j = S - 1; j >= 0; j--) begin
      gap_l[j] = !eng_valid[j] && above;
      above = above || eng_valid[j];
    end
    for (int j = 0; j < S; j++) begin
      gap_r[j] = !eng_valid[j] && below;
      below = below || eng_valid[j];
    end
    step_h = '0;
    if (bg_op == OP_COMPACT_L) begin
      step_done = gap_l == '0;
      for (int j = S - 1; j >= 0; j--) begin
        if (gap_l[j]) step_h = 5'(j);
      end
    end else begin
      step_done = gap_r == '0;
      for (int j = 0; j < S; j++) begin
        if (gap_r[j]) step_h = 5'(j);
      end
    end
  end

  // engine, shift network
  logic               net_step;
  logic               net_up;
  logic [4:0]         net_lo;
  logic [4:0]         net_hi;
  logic               net_n_en;
  logic [S-1:0]       net_valid;
  logic [S-1:0]       e2_mask_cur;
  logic               e2_ext_here;
  logic               e2_rec_here;
  wide_t              e2_nw;
  logic [S:0]         e2_nv;

  assign net_step = bg_state == BG_STEP;

  always_comb begin
    e2_rec_here = rec_valid && rec_addr == es_addr;
    e2_ext_here = extract_now && rec_addr == es_addr;
    e2_mask_cur = eng_base.mask;
    if (e2_ext_here) e2_mask_cur = e2_mask_cur & ~(S'(1) << rec_pos);
    if (net_step) begin
      net_valid = eng_valid;
      net_n_en = 1'b0;
      net_up = bg_op != OP_COMPACT_L;
      net_lo = (bg_op == OP_COMPACT_L) ? step_h : 5'd0;
      net_hi = (bg_op == OP_COMPACT_L) ? 5'd15 : step_h;
    end else begin
      net_valid = e2_mask_cur;
      net_n_en = 1'b1;
      net_up = eng_up;
      net_lo = eng_lo;
      net_hi = eng_hi;
    end
    for (int j = 0; j <= S; j++) begin
      entry_t ow;
      logic ov;
      entry_t pw;
      logic pv;
      entry_t nxw;
      logic nxv;
      ow = (j < S) ? eng_word[(j < S) ? j : 0] : '0;
      ov = (j < S) ? net_valid[(j < S) ? j : 0] : 1'b0;
      pw = (j > 0) ? eng_word[(j > 0) ? j - 1 : 0] : '0;
      pv = (j > 0) ? net_valid[(j > 0) ? j - 1 : 0] : 1'b0;
      nxw = (j < S - 1) ? eng_word[(j < S - 1) ? j + 1 : 0] : '0;
      nxv = (j < S - 1) ? net_valid[(j < S - 1) ? j + 1 : 0] : 1'b0;
      e2_nw[j] = ow;
      e2_nv[j] = ov;
      if (net_up) begin
        if (5'(j) == net_lo) begin
          e2_nw[j] = es_entry;
          e2_nv[j] = net_n_en;
        end else if (5'(j) > net_lo && 5'(j) <= net_hi) begin
          e2_nw[j] = pw;
          e2_nv[j] = pv;
        end
      end else begin
        if (5'(j) == net_hi) begin
          e2_nw[j] = es_entry;
          e2_nv[j] = net_n_en;
        end else if (5'(j) >= net_lo && 5'(j) < net_hi) begin
          e2_nw[j] = nxw;
          e2_nv[j] = nxv;
        end
      end
    end
  end

  // engine, second stage
  word_t         e2_word_lo;
  word_t         e2_word_hi;
  logic [AW+PW-1:0] e2_rec_place;
  logic [4:0]    e2_rec_cnt;
  logic [RW-1:0] e2_rec_rank;
  logic [TW-1:0] e2_rec_elig;
  logic          e2_no_free;

  always_comb begin
    logic [RW-1:0] base_rank;
    logic [TW-1:0] base_elig;
    logic base_ne;
    logic bound9;
    logic n_low;
    stats_t st_lo;
    stats_t st_hi;
    logic [S-1:0] lo_mask;
    logic [S-1:0] hi_mask;
    logic [1:0] el_lo;
    logic [1:0] el_hi;
    logic [1:0] tlv;
    logic [1:0][TW-1:0] tl;
    logic [1:0] thv;
    logic [1:0][TW-1:0] th;
    logic lo_v;
    logic hi_v;
    logic [TW-1:0] lo_t;
    logic [TW-1:0] hi_t;
    stats_t rs;

    e2_x.addr = es_addr;
    e2_x.upper_addr = d_addr[N-1];
    e2_x.split = eng_split;
    e2_x.lo = eng_lo;
    e2_x.hi = eng_hi;
    e2_x.up = eng_up;
    e2_x.nslot = eng_up ? eng_lo : eng_hi;
    e2_x.bound = eng_bound;
    e2_x.entry = es_entry;
    e2_idx = es_idx;
    e2_old_mask = e2_mask_cur;
    e2_no_free = eng_split && d_used[N-1];

    // ordinary insert
    if (e2_ext_here) begin
      base_ne = rec_rest_cnt != 0;
      base_rank = rec_rest_rank;
      base_elig = rec_rest_elig;
    end else begin
      base_ne = e2_mask_cur != '0;
      base_rank = eng_base.min_rank;
      base_elig = eng_base.min_elig;
    end
    e2_desc_lo.used = 1'b1;
    e2_desc_lo.addr = es_addr;
    e2_desc_lo.mask = e2_nv[S-1:0];
    e2_desc_lo.min_rank = rank_merge(base_rank, base_ne, e_rank(es_entry), 1'b1);
    e2_desc_lo.min_elig = elig_merge(base_elig, base_ne, e_elig(es_entry), 1'b1, time_now, time_known);
    e2_word_lo = e2_nw[S-1:0];

    // the old entries of a split divide 8 and 8 by slot and the new one joins its half
    bound9 = eng_bound == 5'd9;
    n_low = bound9;
    for (int j = 0; j < S; j++) begin
      lo_mask[j] = e2_nv[j] && 5'(j) < eng_bound;
      hi_mask[j] = 1'b0;
      e2_word_hi[j] = '0;
      if (j < 8) begin
        hi_mask[j] = bound9 ? e2_nv[j+9] : e2_nv[j+8];
        e2_word_hi[j] = bound9 ? e2_nw[j+9] : e2_nw[j+8];
      end else if (j == 8) begin
        hi_mask[j] = !bound9 && e2_nv[16];
        e2_word_hi[j] = e2_nw[16];
      end
    end
    st_lo = stats_first(lo_mask, e2_nw[S-1:0], eng_time);
    st_hi = stats_first(hi_mask, e2_word_hi, eng_time);
    el_lo = '0;
    el_hi = '0;
    for (int j = 0; j < S; j++) begin
      if (e2_mask_cur[j] && eng_el[j]) begin
        if (j < 8) begin
          if (el_lo != 2'd3) el_lo = el_lo + 2'd1;
        end else begin
          if (el_hi != 2'd3) el_hi = el_hi + 2'd1;
        end
      end
    end
    if (eng_eln) begin
      if (n_low) begin
        if (el_lo != 2'd3) el_lo = el_lo + 2'd1;
      end else begin
        if (el_hi != 2'd3) el_hi = el_hi + 2'd1;
      end
    end
    st_lo.ecnt = el_lo;
    st_hi.ecnt = el_hi;
    for (int m = 0; m < 2; m++) begin
      tlv[m] = eng_t1v[2*m] || eng_t1v[2*m+1];
      tl[m] = tmin2(eng_t1v[2*m], eng_t1[2*m], eng_t1v[2*m+1], eng_t1[2*m+1]);
      thv[m] = eng_t1v[4+2*m] || eng_t1v[4+2*m+1];
      th[m] = tmin2(eng_t1v[4+2*m], eng_t1[4+2*m], eng_t1v[4+2*m+1], eng_t1[4+2*m+1]);
    end
    lo_v = tlv[0] || tlv[1];
    lo_t = tmin2(tlv[0], tl[0], tlv[1], tl[1]);
    hi_v = thv[0] || thv[1];
    hi_t = tmin2(thv[0], th[0], thv[1], th[1]);
    if (!eng_eln) begin
      if (n_low) begin
        lo_t = tmin2(lo_v, lo_t, 1'b1, e_elig(es_entry));
        lo_v = 1'b1;
      end else begin
        hi_t = tmin2(hi_v, hi_t, 1'b1, e_elig(es_entry));
        hi_v = 1'b1;
      end
    end
    st_lo.tv = lo_v;
    st_lo.tmin = lo_t;
    st_hi.tv = hi_v;
    st_hi.tmin = hi_t;
    e2_st_lo = st_lo;
    e2_st_hi = st_hi;

    e2_desc_hi.used = 1'b1;
    e2_desc_hi.addr = d_addr[N-1];
    e2_desc_hi.min_rank = st_hi.pr[0];
    e2_desc_hi.min_elig = stats_min_elig(st_hi);
    e2_desc_hi.mask = hi_mask;
    if (eng_split) begin
      e2_desc_lo.mask = lo_mask;
      e2_desc_lo.min_rank = st_lo.pr[0];
      e2_desc_lo.min_elig = stats_min_elig(st_lo);
    end

    // held record
    e2_rec_place = remap_entry(rec_addr, rec_pos, e2_x);
    if (eng_split) begin
      rs = (e2_rec_place[AW+PW-1:PW] == e2_x.upper_addr) ? st_hi : st_lo;
      rs = stats_exclude(rs, e2_rec_place[PW-1:0]);
      e2_rec_cnt = rs.cnt;
      e2_rec_rank = rs.pr[0];
      e2_rec_elig = stats_min_elig(rs);
    end else begin
      rs = '0;
      e2_rec_cnt = rec_rest_cnt + 5'd1;
      e2_rec_rank = rank_merge(rec_rest_rank, rec_rest_cnt != 0, e_rank(es_entry), 1'b1);
      e2_rec_elig = elig_merge(rec_rest_elig, rec_rest_cnt != 0, e_elig(es_entry), 1'b1, time_now, time_known);
    end

    // extract in the same edge
    if (e2_ext_here) begin
      if (eng_split && e2_rec_place[AW+PW-1:PW] == e2_x.upper_addr) begin
        e2_desc_hi.mask[e2_rec_place[PW-1:0]] = 1'b0;
      end else begin
        e2_desc_lo.mask[e2_rec_place[PW-1:0]] = 1'b0;
      end
    end
  end

  // park queue
  logic [2:0] pq_count;
  entry_t     pq_entry [PQ];
  logic       pq_inflight;
  logic       pq_push;
  entry_t     pq_push_entry;
  logic       pq_pop;
  logic       ins_pipe_busy;
  logic       ins_commit;
  logic       e2_park;

  assign ins_pipe_busy = is1_valid || is2_valid || es_valid;

  always_comb begin
    launch_now = 1'b0;
    ins_queue_ext = 1'b0;
    ins_eff = 1'b0;
    ins_entry = ext_entry;
    if (ext_ins) begin
      // only a relaunched insert can be too close to an arrival, so later ones park in order at their commit
      if (pq_inflight) begin
        ins_queue_ext = 1'b1;
      end else begin
        ins_eff = 1'b1;
      end
    end else if (pq_count != '0 && !pq_inflight && !ins_pipe_busy && !d_used[N-1]) begin
      launch_now = 1'b1;
      ins_eff = 1'b1;
      ins_entry = pq_entry[0];
    end
  end

  assign ins_commit = e2_ins && !e2_no_free && (es_int || (pq_count == '0 && !pq_inflight));
  assign e2_commit = ins_commit;
  assign e2_park = e2_ins && !ins_commit;

  always_comb begin
    pq_push = ins_queue_ext || (e2_park && !es_int);
    pq_push_entry = ins_queue_ext ? ext_entry : es_entry;
    pq_pop = ins_commit && es_int;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_count <= '0;
      pq_inflight <= 1'b0;
    end else begin
      if (launch_now) begin
        pq_inflight <= 1'b1;
      end else if (e2_ins && es_int) begin
        pq_inflight <= 1'b0;
      end
      case ({pq_push, pq_pop})
        2'b10: pq_count <= pq_count + 3'd1;
        2'b01: pq_count <= pq_count - 3'd1;
        default: pq_count <= pq_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PQ; i++) begin
      if (pq_pop) begin
        if (i < PQ - 1) pq_entry[i] <= pq_entry[(i < PQ - 1) ? i + 1 : i];
        if (pq_push && 3'(i) == pq_count - 3'd1) pq_entry[i] <= pq_push_entry;
      end else if (pq_push && 3'(i) == pq_count) begin
        pq_entry[i] <= pq_push_entry;
      end
    end
  end

`ifndef SYNTHESIS
  // checked only after a reset, because a random start state may hold a park
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && (e2_park || ins_queue_ext)) begin
      $error("sched_bank: an insert parked, so the free-sublist reserve was too small");
    end
  end
`endif

  // background operations
  logic          bg_busy_ins;
  logic          reclaim_found;
  logic [IW-1:0] reclaim_idx;
  logic [IW-1:0] scrub_next;
  logic          few_free;
  logic          reserve_reached;
  logic          scan_rest;
  logic [IW-1:0] scan_idx;
  logic [IW-1:0] scrub_idx;
  logic [5:0]    scrub_wait;

  assign bg_busy_ins = ext_ins || launch_now || ins_pipe_busy;
  assign probe_idx = (few_free && !scan_rest) ? scan_idx : scrub_idx;

  // used descriptors are contiguous from position 0, so one bit tells each free-sublist count
  assign reserve_reached = d_used[N - 1 - RESERVE];
  assign few_free = d_used[N - 1 - 2 * RESERVE];

  // used descriptors are contiguous from position 0, so the scrub wraps after the last used one
  assign scrub_next = (int'(scrub_idx) == N - 1 || !d_used[scrub_idx + IW'(1)]) ? '0 : scrub_idx + IW'(1);

  always_comb begin
    reclaim_found = 1'b0;
    reclaim_idx = '0;
    for (int d = N - 1; d >= 0; d--) begin
      if (d_used[d] && d_mask[d] == '0) begin
        reclaim_found = 1'b1;
        reclaim_idx = IW'(d);
      end
    end
  end

  // sublists a layout change must avoid
  function automatic logic addr_protected(input logic [AW-1:0] a);
    logic r;
    r = 1'b0;
    if (rec_valid && rec_addr == a) r = 1'b1;
    if (pend_valid && pend_addr == a) r = 1'b1;
    if (s2_valid && s2_addr == a) r = 1'b1;
    if (rd_valid && rd_addr == a) r = 1'b1;
    if (sel_read && sel_addr == a) r = 1'b1;
    if (s1_held_valid && s1_held_addr == a) r = 1'b1;
    return r;
  endfunction

  // the merge scan reads one descriptor a cycle through the engine mux and keeps the previous one
  logic          scan_prev_valid;
  logic          scan_prev_used;
  logic [AW-1:0] scan_prev_addr;
  logic [S-1:0]  scan_prev_mask;
  logic          probe_a_used;
  logic [AW-1:0] probe_a_addr;
  logic [S-1:0]  probe_a_mask;
  logic          probe_b_used;
  logic [AW-1:0] probe_b_addr;
  logic [S-1:0]  probe_b_mask;
  logic [4:0]    probe_cnt_a;
  logic          merge_ok;

  always_comb begin
    probe_a_used = scan_prev_used;
    probe_a_addr = scan_prev_addr;
    probe_a_mask = scan_prev_mask;
    probe_b_used = eng_desc.used;
    probe_b_addr = eng_desc.addr;
    probe_b_mask = eng_desc.mask;
    probe_cnt_a = popcount(probe_a_mask);
    merge_ok = scan_prev_valid && probe_a_used && probe_b_used
               && ({1'b0, probe_cnt_a} + {1'b0, popcount(probe_b_mask)}) <= 6'd16;
  end

  logic bg_commit;
  always_comb begin
    logic quiet;
    logic prot;
    quiet = !bg_busy_ins && !outcome_valid && !pend_valid && !upper_pend && wb_free >= 3'd3;
    if (bg_op == OP_RECLAIM) begin
      prot = addr_protected(eng_desc.addr) || !eng_desc.used || eng_desc.mask != '0;
    end else begin
      prot = addr_protected(bg_addr_a) || (bg_op == OP_MERGE && addr_protected(bg_addr_b));
    end
    bg_commit = 1'b0;
    if (bg_state == BG_COMMIT && !bg_dirty) begin
      // a layout change waits while a request is in its search stages
      if (bg_op == OP_SCRUB) begin
        bg_commit = quiet;
      end else begin
        bg_commit = quiet && !req_now && !s1_valid && !prot;
      end
    end
    bg_clear = bg_busy_ins || bg_dirty || (bg_state == BG_COMMIT && bg_op == OP_RECLAIM && !bg_commit);
  end

  always_comb begin
    port_bg = 1'b0;
    port_bg_addr = bg_addr_a;
    if (!bg_busy_ins) begin
      if (bg_state == BG_READ_A) begin
        port_bg = 1'b1;
      end else if (bg_state == BG_READ_B) begin
        port_bg = 1'b1;
        port_bg_addr = bg_addr_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bg_state <= BG_IDLE;
      bg_op <= OP_RECLAIM;
      bg_idx <= '0;
      bg_addr_a <= '0;
      bg_addr_b <= '0;
      bg_last_a <= '0;
      bg_dirty <= 1'b0;
      scan_idx <= '0;
      scrub_idx <= '0;
      scrub_wait <= '0;
    end else begin
      if (scrub_wait != '0) scrub_wait <= scrub_wait - 6'd1;
      if (bg_state != BG_IDLE && extract_now && (rec_addr == bg_addr_a || rec_addr == bg_addr_b)) begin
        bg_dirty <= 1'b1;
      end
      case (bg_state)
        BG_IDLE: begin
          bg_dirty <= 1'b0;
          if (!bg_busy_ins) begin
            if (reclaim_found) begin
              bg_op <= OP_RECLAIM;
              bg_idx <= reclaim_idx;
              bg_state <= BG_COMMIT;
            end else if (few_free && !scan_rest && merge_ok && !addr_protected(probe_a_addr)
                         && !addr_protected(probe_b_addr)) begin
              bg_idx <= scan_idx - IW'(1);
              scan_idx <= scan_idx - IW'(1);
              bg_addr_a <= probe_a_addr;
              bg_addr_b <= probe_b_addr;
              bg_last_a <= last_set(probe_a_mask)[PW-1:0];
              // a merge needs the first word packed low and the second packed high
              if (last_set(probe_a_mask)[PW-1:0] < first_set(probe_b_mask)[PW-1:0]
                  || probe_a_mask == '0 || probe_b_mask == '0) begin
                bg_op <= OP_MERGE;
              end else if (probe_a_mask != S'((32'd1 << probe_cnt_a) - 32'd1)) begin
                bg_op <= OP_COMPACT_L;
              end else begin
                bg_op <= OP_COMPACT_R;
                bg_idx <= scan_idx;
                bg_addr_a <= probe_b_addr;
              end
              bg_state <= BG_READ_A;
            end else if (few_free && !scan_rest) begin
              scan_idx <= (int'(scan_idx) == N - 1) ? '0 : scan_idx + IW'(1);
            end else if (time_known && scrub_wait == '0 && d_used[scrub_idx]
                         && eng_desc.used && eng_desc.mask != '0) begin
              bg_op <= OP_SCRUB;
              bg_idx <= scrub_idx;
              bg_addr_a <= eng_desc.addr;
              bg_state <= BG_READ_A;
            end else if (scrub_wait == '0) begin
              scrub_idx <= scrub_next;
            end
          end
        end
        BG_READ_A: begin
          if (bg_clear) bg_state <= BG_IDLE;
          else if (port_bg_go) bg_state <= BG_WAIT_A;
        end
        BG_WAIT_A: begin
          if (bg_clear) bg_state <= BG_IDLE;
          else if (bg_op == OP_MERGE) bg_state <= BG_READ_B;
          else if (bg_op == OP_SCRUB) bg_state <= BG_COMMIT;
          else bg_state <= BG_STEP;
        end
        BG_STEP: begin
          if (bg_clear) bg_state <= BG_IDLE;
          else if (step_done) bg_state <= BG_COMMIT;
        end
        BG_READ_B: begin
          if (bg_clear) bg_state <= BG_IDLE;
          else if (port_bg_go) bg_state <= BG_WAIT_B;
        end
        BG_WAIT_B: begin
          if (bg_clear) bg_state <= BG_IDLE;
          else bg_state <= BG_COMMIT;
        end
        BG_COMMIT: begin
          if (bg_commit) begin
            bg_state <= BG_IDLE;
            if (bg_op == OP_SCRUB) begin
              scrub_idx <= scrub_next;
              scrub_wait <= 6'(SCRUB_GAP - 1);
            end
          end else if (bg_clear) begin
            bg_state <= BG_IDLE;
          end
        end
        default: bg_state <= BG_IDLE;
      endcase
    end
  end

  // a merge scan that ends without a merge gives the scrub one turn, so that a bank held busy still scrubs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_prev_valid <= 1'b0;
      scan_rest <= 1'b0;
    end else begin
      scan_prev_valid <= bg_state == BG_IDLE && !bg_busy_ins && !reclaim_found && few_free && !scan_rest
                         && !merge_ok && int'(scan_idx) != N - 1;
      if (bg_state == BG_IDLE && !bg_busy_ins && !reclaim_found) begin
        scan_rest <= few_free && !scan_rest && int'(scan_idx) == N - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_prev_used <= eng_desc.used;
    scan_prev_addr <= eng_desc.addr;
    scan_prev_mask <= eng_desc.mask;
  end

  // second merge descriptor
  always_ff @(posedge clk) begin
    if (bg_state == BG_WAIT_B) begin
      bgb_mask <= eng_desc.mask;
      bgb_rank <= eng_desc.min_rank;
      bgb_elig <= eng_desc.min_elig;
    end
  end

  // engine word register
  logic [S-1:0] eng_slot_load;
  word_t        eng_word_d;
  logic         eng_valid_load;
  logic [S-1:0] eng_valid_d;

  always_comb begin
    eng_slot_load = '0;
    eng_word_d = rd_word;
    eng_valid_load = 1'b0;
    eng_valid_d = eng_desc.mask;
    if (e1_ins) begin
      eng_slot_load = '1;
    end else if (bg_state == BG_WAIT_A && !bg_clear) begin
      eng_slot_load = '1;
      eng_valid_load = 1'b1;
      if (bg_op == OP_SCRUB) begin
        for (int j = 0; j < S; j++) begin
          if (rw_raise[j]) eng_word_d[j][TW-1:0] = time_now - TW'(TIME_WINDOW);
        end
      end
    end else if (bg_state == BG_WAIT_B && !bg_clear) begin
      for (int j = 0; j < S; j++) begin
        eng_slot_load[j] = PW'(j) > bg_last_a || eng_valid == '0;
      end
    end else if (net_step && !bg_clear && !step_done) begin
      eng_slot_load = '1;
      eng_word_d = e2_nw[S-1:0];
      eng_valid_load = 1'b1;
      eng_valid_d = e2_nv[S-1:0];
    end
  end

  for (genvar j = 0; j < S; j++) begin : g_eng_slot
    logic   slot_clk;
    entry_t slot_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (eng_slot_load[j]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= eng_word_d[j];
    end

    assign eng_word[j] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (eng_valid_load) begin
      eng_valid <= eng_valid_d;
    end
  end

  // array commits
  logic bg_merge_commit;
  logic bg_reclaim_commit;
  logic bg_write_commit;
  logic ext_via_engine;
  logic ext_defer;
  logic [N-1:0] ext_match;

  assign bg_merge_commit = bg_commit && bg_op == OP_MERGE;
  assign bg_reclaim_commit = bg_commit && bg_op == OP_RECLAIM;
  assign bg_write_commit = bg_commit && bg_op != OP_RECLAIM && bg_op != OP_MERGE;
  assign ext_match = fix_match;

  always_comb begin
    logic busa_used;
    logic [N-1:0] ins_oh;
    logic [N-1:0] bg_oh;
    logic [N-1:0] moved;
    ins_oh = onehot(e2_idx);
    bg_oh = onehot(bg_idx);
    take_left = '0;
    take_right = '0;
    take_a = '0;
    take_b = '0;
    mins_a = '0;
    clear = '0;
    bus_a = '0;
    bus_b = e2_desc_hi;
    tail_addr = eng_desc.addr;
    busa_used = 1'b0;

    if (ins_commit) begin
      busa_used = 1'b1;
      bus_a = e2_desc_lo;
      take_a = ins_oh;
      if (eng_split) begin
        for (int d = 1; d < N; d++) begin
          if (d == int'(e2_idx) + 1) take_b[d] = 1'b1;
          else if (d > int'(e2_idx) + 1) take_left[d] = 1'b1;
        end
      end
    end else if (bg_merge_commit) begin
      busa_used = 1'b1;
      bus_a.used = 1'b1;
      bus_a.addr = eng_desc.addr;
      bus_a.mask = eng_desc.mask | bgb_mask;
      bus_a.min_rank = (eng_desc.mask != '0) ? eng_desc.min_rank : bgb_rank;
      bus_a.min_elig = elig_merge(eng_desc.min_elig, eng_desc.mask != '0, bgb_elig, bgb_mask != '0,
                                  time_now, time_known);
      tail_addr = bg_addr_b;
      take_a = bg_oh;
      for (int d = 0; d < N; d++) begin
        if (d > int'(bg_idx)) take_right[d] = 1'b1;
      end
    end else if (bg_reclaim_commit) begin
      for (int d = 0; d < N; d++) begin
        if (d >= int'(bg_idx)) take_right[d] = 1'b1;
      end
    end else if (bg_write_commit) begin
      busa_used = 1'b1;
      bus_a = eng_desc;
      if (bg_op == OP_SCRUB) begin
        bus_a.min_elig = raise_elig(eng_desc.min_elig, time_now);
      end else begin
        bus_a.mask = eng_valid;
      end
      take_a = bg_oh;
    end else if (pend_valid) begin
      busa_used = 1'b1;
      bus_a.min_rank = pend_rank;
      bus_a.min_elig = pend_elig;
      mins_a = fix_match;
    end

    // an extract clears its mask bit at once and writes rank and time on bus a when that bus is free
    ext_via_engine = ins_commit && e2_ext_here;
    ext_defer = 1'b0;
    moved = ext_match;
    if (ins_commit && eng_split) begin
      for (int d = 1; d < N; d++) begin
        if (d > int'(e2_idx) + 1) moved[d] = ext_match[d-1];
        else if (d == int'(e2_idx) + 1) moved[d] = 1'b0;
      end
    end
    if (extract_now && !ext_via_engine) begin
      for (int d = 0; d < N; d++) begin
        if (moved[d] && !(ins_commit && ins_oh[d])) begin
          clear[d] = S'(1) << rec_pos;
        end
      end
      if (!busa_used) begin
        bus_a.min_rank = rec_rest_rank;
        bus_a.min_elig = rec_rest_elig;
        mins_a = ext_match;
      end else begin
        ext_defer = 1'b1;
      end
    end
  end

  // the upper half of a split is pushed one cycle later from the engine registers, which still hold it
  assign upper_hit = upper_pend && wb_new_addr == upper_addr;

  always_comb begin
    wb_push = 1'b0;
    wb_push_addr = es_addr;
    wb_push_word = e2_word_lo;
    if (upper_pend) begin
      wb_push = 1'b1;
      wb_push_addr = upper_addr;
      wb_push_word = e2_word_hi;
    end else if (ins_commit) begin
      wb_push = 1'b1;
    end else if (bg_commit && bg_op != OP_RECLAIM) begin
      wb_push = 1'b1;
      wb_push_addr = bg_addr_a;
      wb_push_word = eng_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_pend <= 1'b0;
    end else begin
      upper_pend <= ins_commit && eng_split;
    end
  end

  always_ff @(posedge clk) begin
    upper_addr <= d_addr[N-1];
  end

  // record and history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_pending <= 1'b0;
      pend_valid <= 1'b0;
      hist_valid <= 1'b0;
      hist_age <= '0;
      last_valid <= 1'b0;
    end else begin
      if (form_now || form_keep) begin
        rec_valid <= 1'b1;
        rec_pending <= 1'b1;
      end else if (sel_valid) begin
        rec_valid <= 1'b0;
        rec_pending <= 1'b0;
      end else if (resolve_now) begin
        rec_pending <= 1'b0;
        if (outcome_taken) rec_valid <= 1'b0;
      end
      pend_valid <= ext_defer;
      if (ins_commit) begin
        hist_valid <= 1'b1;
        hist_age <= '0;
      end else if (hist_age != 3'd7) begin
        hist_age <= hist_age + 3'd1;
      end
      last_valid <= ins_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (form_now) begin
      rec_addr <= form_addr_post;
      rec_pos <= form_pos_post;
      rec_flow <= out_cand[FW+RW-1:RW];
      rec_rank <= out_cand[RW-1:0];
      rec_rest_cnt <= form_st_post.cnt;
      rec_rest_rank <= form_st_post.pr[0];
      rec_rest_elig <= stats_min_elig(form_st_post);
    end else if (ins_commit) begin
      rec_addr <= e2_rec_place[AW+PW-1:PW];
      rec_pos <= e2_rec_place[PW-1:0];
      if (e2_rec_here) begin
        rec_rest_cnt <= e2_rec_cnt;
        rec_rest_rank <= e2_rec_rank;
        rec_rest_elig <= e2_rec_elig;
      end
    end
    if (ext_defer) begin
      pend_addr <= rec_addr;
      pend_rank <= rec_rest_rank;
      pend_elig <= rec_rest_elig;
    end
  end

  logic hist_clk;

  clock_gate u_hist_gate (
    .clk        (clk),
    .enable     (ins_commit),
    .test_enable(scan_en),
    .gated_clk  (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    hist_x <= e2_x;
    hist_st_lo <= e2_st_lo;
    hist_st_hi <= e2_st_hi;
    hist_rec_live <= form_now || form_keep || (rec_valid && !extract_now);
    last_idx <= e2_idx;
    last_mask <= e2_old_mask;
  end

  // up link
  logic          rep_valid;
  logic [RW-1:0] rep_rank;

  always_ff @(posedge clk) begin
    logic seen;
    logic [RW-1:0] r;
    seen = 1'b0;
    r = '0;
    for (int d = 0; d < N; d++) begin
      if (d_nonempty[d] && !seen) r = r | d_rank[d];
      seen = seen || d_nonempty[d];
    end
    if (!rst_n) begin
      rep_valid <= 1'b0;
    end else begin
      rep_valid <= seen;
    end
    rep_rank <= r;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_kind <= KIND_MIN_RANK;
      up_valid <= 1'b0;
      up_rank <= '0;
      up_flow <= '0;
      up_busy <= 1'b0;
      up_split <= 1'b0;
      up_merge <= 1'b0;
    end else begin
      if (sel_valid) begin
        up_kind <= KIND_CANDIDATE;
        if (out_case_held) begin
          up_valid <= 1'b1;
          up_rank <= rec_rank;
          up_flow <= rec_flow;
        end else begin
          up_valid <= out_found;
          up_rank <= out_cand[RW-1:0];
          up_flow <= out_cand[FW+RW-1:RW];
        end
      end else begin
        up_kind <= KIND_MIN_RANK;
        up_valid <= rep_valid;
        up_rank <= rep_rank;
        up_flow <= '0;
      end
      up_busy <= reserve_reached || pq_count != '0 || pq_push || pq_inflight;
      up_split <= ins_commit && eng_split;
      up_merge <= bg_merge_commit;
    end
  end

  // chains are stitched in layout
  assign scan_so = '0;

endmodule
