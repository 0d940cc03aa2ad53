module bank_select
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [TIME_W-1:0]              time_now,
  input  logic                           time_known,
  input  logic                           outcome_taken,

  // request search
  input  logic                           stage2_valid,
  input  logic                           stage2_request,
  input  logic [TIME_W-1:0]              stage2_time,
  input  logic [SUBLIST_ADDR_W-1:0]      stage2_address,
  input  logic [ENTRIES_PER_SUBLIST-1:0] stage2_mask,
  input  logic                           stage2_held_valid,
  input  logic                           stage2_held_before,
  input  logic                           stage2_held_in_read,
  input  logic [POSITION_W-1:0]          stage2_held_position,

  // word read, for a request or for the engine
  input  word_t                          read_word,
  input  logic                           insert_valid,
  input  logic [TIME_W-1:0]              insert_time,

  // held candidate
  input  logic [SUBLIST_ADDR_W-1:0]      record_address,
  input  logic [POSITION_W-1:0]          record_position,
  input  logic [4:0]                     record_rest_count,
  input  logic [TIME_W-1:0]              record_rest_eligibility,
  input  logic                           history_valid,
  input  logic [2:0]                     history_age,
  input  move_t                          history_move,
  input  rest_t                          history_rest_lower,
  input  rest_t                          history_rest_upper,
  input  logic                           history_record_live,

  // insert commit of this edge
  input  logic                           commit,
  input  move_t                          commit_move,
  input  rest_t                          commit_rest_lower,
  input  rest_t                          commit_rest_upper,

  // eligibility of the word read
  output logic [ENTRIES_PER_SUBLIST-1:0] word_eligible,
  output word_t                          raised_word,
  output logic [7:0]                     pair_future_valid,
  output logic [7:0][TIME_W-1:0]         pair_future,

  output logic                           read_valid,
  output logic [SUBLIST_ADDR_W-1:0]      read_address,
  output logic                           select_valid,
  output logic                           select_read,
  output logic [SUBLIST_ADDR_W-1:0]      select_address,

  // candidate and new record
  output logic                           output_held,
  output logic                           output_found,
  output logic [FLOW_W+RANK_W-1:0]       output_candidate,
  output logic                           record_load,
  output logic                           record_hold,
  output logic [SUBLIST_ADDR_W-1:0]      snapshot_address,
  output logic [POSITION_W-1:0]          snapshot_position,
  output logic                           snapshot_occupied,
  output logic [TIME_W-1:0]              snapshot_eligibility,
  output logic [SUBLIST_ADDR_W-1:0]      record_address_next,
  output logic [POSITION_W-1:0]          record_position_next,
  output rest_t                          record_rest_next
);

  // request read
  logic                           read_request;
  logic [TIME_W-1:0]              read_time;
  logic [ENTRIES_PER_SUBLIST-1:0] read_mask;
  logic                           read_held_valid;
  logic                           read_held_before;
  logic                           read_held_in_read;
  logic [POSITION_W-1:0]          read_held_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_request <= 1'b0;
    end else begin
      read_valid <= stage2_valid;
      read_request <= stage2_request;
    end
  end

  always_ff @(posedge clk) begin
    read_time <= stage2_time;
    read_address <= stage2_address;
    read_mask <= stage2_valid ? stage2_mask : '0;
    read_held_valid <= stage2_held_valid;
    read_held_before <= stage2_held_before;
    read_held_in_read <= stage2_held_in_read;
    read_held_position <= stage2_held_position;
  end

  // eligibility of the word read, shared by the select, the engine and the scrub
  logic [TIME_W-1:0] word_time;

  always_comb begin
    logic [ENTRIES_PER_SUBLIST-1:0] waiting;
    word_time = read_valid ? read_time : (insert_valid ? insert_time : time_now);
    raised_word = read_word;
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      logic [TIME_W-1:0] ahead;
      ahead = entry_eligibility(read_word[j]) - word_time;
      word_eligible[j] = time_known && (ahead == '0 || ahead > TIME_W'(TIME_WINDOW));
      if (time_known && ahead > TIME_W'(TIME_WINDOW) && ahead < TIME_W'(3 * TIME_WINDOW)) begin
        raised_word[j][TIME_W-1:0] = word_time - TIME_W'(TIME_WINDOW);
      end
      waiting[j] = (read_valid ? read_mask[j] : 1'b1) && !word_eligible[j];
    end
    for (int m = 0; m < 8; m++) begin
      pair_future_valid[m] = waiting[2*m] || waiting[2*m+1];
      pair_future[m] = earliest(waiting[2*m], entry_eligibility(read_word[2*m]),
                                waiting[2*m+1], entry_eligibility(read_word[2*m+1]));
    end
  end

  // first eligible entry with and without the held one
  logic [ENTRIES_PER_SUBLIST-1:0] eligible;
  logic [ENTRIES_PER_SUBLIST-1:0] held_bit;
  logic                           kept_found;
  logic                           taken_found;
  logic [POSITION_W-1:0]          kept_position;
  logic [POSITION_W-1:0]          taken_position;
  entry_t                         kept_entry;
  entry_t                         taken_entry;
  rest_t                          rest;
  logic [3:0]                     quad_future_valid;
  logic [3:0][TIME_W-1:0]         quad_future;

  always_comb begin
    logic seen_kept;
    logic seen_taken;
    logic [1:0] eligible_count;
    held_bit = read_held_in_read ? (ENTRIES_PER_SUBLIST'(1) << read_held_position) : '0;
    eligible = read_mask & word_eligible;
    seen_kept = 1'b0;
    seen_taken = 1'b0;
    kept_position = '0;
    taken_position = '0;
    kept_entry = '0;
    taken_entry = '0;
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      if (eligible[j] && !seen_kept) begin
        kept_position = kept_position | POSITION_W'(j);
        kept_entry = kept_entry | read_word[j];
      end
      if (eligible[j] && !held_bit[j] && !seen_taken) begin
        taken_position = taken_position | POSITION_W'(j);
        taken_entry = taken_entry | read_word[j];
      end
      seen_kept = seen_kept || eligible[j];
      seen_taken = seen_taken || (eligible[j] && !held_bit[j]);
    end
    kept_found = seen_kept;
    taken_found = seen_taken;

    // snapshot summary
    rest = rest_of_word(read_mask, read_word, read_time);
    eligible_count = '0;
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      if (eligible[j] && eligible_count != 2'd3) begin
        eligible_count = eligible_count + 2'd1;
      end
    end
    rest.eligible_count = eligible_count;

    // earliest future time, second level
    for (int m = 0; m < 4; m++) begin
      quad_future_valid[m] = pair_future_valid[2*m] || pair_future_valid[2*m+1];
      quad_future[m] = earliest(pair_future_valid[2*m], pair_future[2*m],
                                pair_future_valid[2*m+1], pair_future[2*m+1]);
    end
  end

  logic                     select_held_valid;
  logic                     select_held_before;
  logic                     select_held_in_read;
  logic [POSITION_W-1:0]    select_held_position;
  logic                     select_kept_found;
  logic                     select_taken_found;
  logic [POSITION_W-1:0]    select_kept_position;
  logic [POSITION_W-1:0]    select_taken_position;
  logic [FLOW_W+RANK_W-1:0] select_kept_candidate;
  logic [FLOW_W+RANK_W-1:0] select_taken_candidate;
  rest_t                    select_rest;
  logic [3:0]               select_quad_future_valid;
  logic [3:0][TIME_W-1:0]   select_quad_future;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_read <= 1'b0;
    end else begin
      select_valid <= read_request;
      select_read <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_address <= read_address;
    select_held_valid <= read_held_valid;
    select_held_before <= read_held_before;
    select_held_in_read <= read_held_in_read;
    select_held_position <= read_held_position;
    select_kept_found <= read_valid && kept_found;
    select_taken_found <= read_valid && taken_found;
    select_kept_position <= kept_position;
    select_taken_position <= taken_position;
    select_kept_candidate <= kept_entry[ENTRY_W-1:TIME_W];
    select_taken_candidate <= taken_entry[ENTRY_W-1:TIME_W];
    select_rest <= rest;
    select_quad_future_valid <= quad_future_valid;
    select_quad_future <= quad_future;
  end

  // request output and new record
  logic                  held_taken;
  logic [POSITION_W-1:0] output_position;

  always_comb begin
    rest_t summary;
    logic [TIME_W-1:0] lower_future;
    logic [TIME_W-1:0] upper_future;
    logic lower_future_valid;
    logic upper_future_valid;
    logic [SUBLIST_ADDR_W+POSITION_W-1:0] place;
    logic [SUBLIST_ADDR_W+POSITION_W-1:0] new_place;
    logic [SUBLIST_ADDR_W-1:0] sublist;
    logic [POSITION_W-1:0] position;

    output_held = select_held_valid && !outcome_taken && select_held_before;
    held_taken = select_held_valid && outcome_taken;
    output_found = held_taken ? select_taken_found : select_kept_found;
    output_position = held_taken ? select_taken_position : select_kept_position;
    output_candidate = held_taken ? select_taken_candidate : select_kept_candidate;

    record_load = select_valid && !output_held && output_found;
    record_hold = select_valid && output_held;

    // rest without the candidate
    summary = select_rest;
    lower_future_valid = select_quad_future_valid[0] || select_quad_future_valid[1];
    upper_future_valid = select_quad_future_valid[2] || select_quad_future_valid[3];
    lower_future = earliest(select_quad_future_valid[0], select_quad_future[0],
                            select_quad_future_valid[1], select_quad_future[1]);
    upper_future = earliest(select_quad_future_valid[2], select_quad_future[2],
                            select_quad_future_valid[3], select_quad_future[3]);
    summary.future_valid = lower_future_valid || upper_future_valid;
    summary.future_min = earliest(lower_future_valid, lower_future, upper_future_valid, upper_future);
    if (held_taken && select_held_in_read) begin
      summary = rest_exclude(summary, select_held_position);
    end
    summary = rest_exclude(summary, output_position);
    sublist = select_address;
    position = output_position;
    place = {sublist, position};
    new_place = '0;

    // insert after the snapshot
    // a tail split leaves its full sublist as it was, so only other inserts change the snapshot
    if (history_valid && history_age <= 3'd3 && history_move.address == select_address && !history_move.bound[4]) begin
      place = remap_entry(sublist, position, history_move);
      if (history_move.split) begin
        summary = (place[SUBLIST_ADDR_W+POSITION_W-1:POSITION_W] == history_move.upper_address)
            ? history_rest_upper : history_rest_lower;
        summary = rest_exclude(summary, place[POSITION_W-1:0]);
        if (held_taken && history_record_live && record_address == place[SUBLIST_ADDR_W+POSITION_W-1:POSITION_W]) begin
          summary = rest_exclude(summary, record_position);
        end
      end else begin
        summary = rest_remap(summary, history_move);
        new_place = new_entry_place(history_move);
        summary = rest_add(summary, new_place[POSITION_W-1:0], history_move.entry);
      end
      sublist = place[SUBLIST_ADDR_W+POSITION_W-1:POSITION_W];
      position = place[POSITION_W-1:0];
    end
    snapshot_address = output_held ? record_address : sublist;
    snapshot_position = output_held ? record_position : position;
    snapshot_occupied = output_held ? record_rest_count != 0 : summary.count != 0;
    snapshot_eligibility = output_held ? record_rest_eligibility : rest_min_eligibility(summary);

    // insert in this edge
    if (commit && commit_move.address == sublist && !commit_move.bound[4]) begin
      place = remap_entry(sublist, position, commit_move);
      if (commit_move.split) begin
        summary = (place[SUBLIST_ADDR_W+POSITION_W-1:POSITION_W] == commit_move.upper_address)
            ? commit_rest_upper : commit_rest_lower;
        summary = rest_exclude(summary, place[POSITION_W-1:0]);
      end else begin
        summary = rest_remap(summary, commit_move);
        new_place = new_entry_place(commit_move);
        summary = rest_add(summary, new_place[POSITION_W-1:0], commit_move.entry);
      end
      sublist = place[SUBLIST_ADDR_W+POSITION_W-1:POSITION_W];
      position = place[POSITION_W-1:0];
    end
    record_rest_next = summary;
    record_address_next = sublist;
    record_position_next = position;
  end

endmodule
