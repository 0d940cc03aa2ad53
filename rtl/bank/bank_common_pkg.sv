package bank_common_pkg;
  import limoges_pkg::*;

  parameter int INDEX_W = 6;
  parameter int POSITION_W = 4;

  // free sublists kept beyond one for each insert in flight, because up to three more inserts can be accepted
  // before the top sees busy, and two or fewer free sublists guarantee a pair to merge below the entry limit
  parameter int SPARE = 2;

  // the scrub leaves longer gaps for merges while inserts are in flight and this many sublists or fewer are free
  parameter int MERGE_FREE = 12;

  typedef logic [ENTRY_W-1:0] entry_t;
  typedef logic [ENTRIES_PER_SUBLIST-1:0][ENTRY_W-1:0] word_t;
  typedef logic [ENTRIES_PER_SUBLIST:0][ENTRY_W-1:0] extended_word_t;

  // rest of a sublist once some entries are left out, kept as its first valid entries and an eligibility summary
  typedef struct packed {
    logic [4:0]                 count;
    logic [2:0]                 first_valid;
    logic [2:0][POSITION_W-1:0] first_position;
    logic [2:0][RANK_W-1:0]     first_rank;
    logic [1:0]                 eligible_count;
    logic                       future_valid;
    logic [TIME_W-1:0]          future_min;
    logic [TIME_W-1:0]          reference_time;
  } rest_t;

  // entry moves of one insert
  typedef struct packed {
    logic [SUBLIST_ADDR_W-1:0] address;
    logic [SUBLIST_ADDR_W-1:0] lower_address;
    logic [SUBLIST_ADDR_W-1:0] upper_address;
    logic                      split;
    logic [4:0]                low;
    logic [4:0]                high;
    logic                      up;
    logic [4:0]                new_slot;
    logic [4:0]                bound;
    entry_t                    entry;
  } move_t;

  typedef struct packed {
    logic                           used;
    logic [SUBLIST_ADDR_W-1:0]      address;
    logic [ENTRIES_PER_SUBLIST-1:0] mask;
    logic [RANK_W-1:0]              min_rank;
    logic [TIME_W-1:0]              min_eligibility;
  } descriptor_t;

  // entry fields
  function automatic logic [RANK_W-1:0] entry_rank(input entry_t e);
    return e[36:19];
  endfunction

  function automatic logic [TIME_W-1:0] entry_eligibility(input entry_t e);
    return e[18:0];
  endfunction

  function automatic logic [SUBLISTS-1:0] one_hot(input logic [INDEX_W-1:0] i);
    return SUBLISTS'(1) << i;
  endfunction

  // positions above a removed descriptor move down by one, and a merged one takes the removed one's flag too
  function automatic logic [SUBLISTS-1:0] close_gap(input logic [SUBLISTS-1:0] flags, input logic [INDEX_W-1:0] i);
    logic [SUBLISTS-1:0] result;
    for (int d = 0; d < SUBLISTS; d++) begin
      if (d + 1 == int'(i)) result[d] = flags[d] || flags[d+1];
      else if (d < int'(i)) result[d] = flags[d];
      else if (d < SUBLISTS - 1) result[d] = flags[d+1];
      else result[d] = 1'b0;
    end
    return result;
  endfunction

  // tag arithmetic
  function automatic logic earlier(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [TIME_W-1:0] difference;
    difference = a - b;
    return difference[TIME_W-1];
  endfunction

  // a time already eligible stands for any later one, so only two future times are ever compared
  function automatic logic [TIME_W-1:0] eligibility_merge(input logic [TIME_W-1:0] a, input logic a_valid,
                                                          input logic [TIME_W-1:0] b, input logic b_valid,
                                                          input logic [TIME_W-1:0] now, input logic known);
    if (!a_valid) return b;
    if (!b_valid) return a;
    if (known && time_eligible(a, now)) return a;
    if (known && time_eligible(b, now)) return b;
    return earlier(b, a) ? b : a;
  endfunction

  function automatic logic [RANK_W-1:0] rank_merge(input logic [RANK_W-1:0] a, input logic a_valid,
                                                   input logic [RANK_W-1:0] b, input logic b_valid);
    if (!a_valid) return b;
    if (!b_valid) return a;
    return rank_before(b, a) ? b : a;
  endfunction

  function automatic logic [TIME_W-1:0] raise_eligibility(input logic [TIME_W-1:0] e, input logic [TIME_W-1:0] now);
    logic [TIME_W-1:0] behind;
    behind = now - e;
    if (behind > TIME_W'(TIME_WINDOW) && behind < TIME_W'(3 * TIME_WINDOW)) return now - TIME_W'(TIME_WINDOW);
    return e;
  endfunction

  function automatic logic [TIME_W-1:0] earliest(input logic a_valid, input logic [TIME_W-1:0] a,
                                                 input logic b_valid, input logic [TIME_W-1:0] b);
    if (!a_valid) return b;
    if (!b_valid) return a;
    return earlier(b, a) ? b : a;
  endfunction

  // entry moves
  function automatic logic [4:0] remap_slot(input logic [4:0] slot, input logic [4:0] low,
                                            input logic [4:0] high, input logic up);
    if (up) return (slot >= low && slot < high) ? slot + 5'd1 : slot;
    return (slot > low && slot <= high) ? slot - 5'd1 : slot;
  endfunction

  // an upper half sits one position below its shifted slot, a tail split's entry at position 0
  function automatic logic [POSITION_W-1:0] upper_position(input logic [4:0] slot, input move_t move);
    return move.bound[4] ? slot[POSITION_W-1:0] : POSITION_W'(slot - 5'd1);
  endfunction

  function automatic logic [SUBLIST_ADDR_W+POSITION_W-1:0] remap_entry(input logic [SUBLIST_ADDR_W-1:0] address,
                                                                       input logic [POSITION_W-1:0] position,
                                                                       input move_t move);
    logic [4:0] slot;
    if (address != move.address) return {address, position};
    slot = remap_slot({1'b0, position}, move.low, move.high, move.up);
    if (move.split && slot >= move.bound) return {move.upper_address, upper_position(slot, move)};
    return {move.lower_address, slot[POSITION_W-1:0]};
  endfunction

  function automatic logic [SUBLIST_ADDR_W+POSITION_W-1:0] new_entry_place(input move_t move);
    if (move.split && move.new_slot >= move.bound) begin
      return {move.upper_address, upper_position(move.new_slot, move)};
    end
    return {move.lower_address, move.new_slot[POSITION_W-1:0]};
  endfunction

  // a split writes only the half that takes the new entry, into the free sublist
  function automatic logic [SUBLIST_ADDR_W-1:0] written_address(input move_t move);
    if (!move.split) return move.address;
    return (move.lower_address != move.address) ? move.lower_address : move.upper_address;
  endfunction

  // rest summaries
  function automatic rest_t rest_exclude(input rest_t rest, input logic [POSITION_W-1:0] position);
    rest_t result;
    result = rest;
    if (rest.count != 0) result.count = rest.count - 5'd1;
    if (rest.eligible_count != 0) result.eligible_count = rest.eligible_count - 2'd1;
    if (rest.first_valid[0] && rest.first_position[0] == position) begin
      result.first_position[0] = rest.first_position[1];
      result.first_rank[0] = rest.first_rank[1];
      result.first_position[1] = rest.first_position[2];
      result.first_rank[1] = rest.first_rank[2];
      result.first_valid = {1'b0, rest.first_valid[2], rest.first_valid[1]};
    end else if (rest.first_valid[1] && rest.first_position[1] == position) begin
      result.first_position[1] = rest.first_position[2];
      result.first_rank[1] = rest.first_rank[2];
      result.first_valid = {1'b0, rest.first_valid[2], rest.first_valid[0]};
    end else if (rest.first_valid[2] && rest.first_position[2] == position) begin
      result.first_valid = {1'b0, rest.first_valid[1], rest.first_valid[0]};
    end
    return result;
  endfunction

  function automatic rest_t rest_remap(input rest_t rest, input move_t move);
    rest_t result;
    result = rest;
    for (int i = 0; i < 3; i++) begin
      result.first_position[i] = POSITION_W'(remap_slot({1'b0, rest.first_position[i]}, move.low, move.high, move.up));
    end
    return result;
  endfunction

  function automatic rest_t rest_add(input rest_t rest, input logic [POSITION_W-1:0] position, input entry_t e);
    rest_t result;
    result = rest;
    result.count = rest.count + 5'd1;
    if (time_eligible(entry_eligibility(e), rest.reference_time)) begin
      if (rest.eligible_count != 2'd3) result.eligible_count = rest.eligible_count + 2'd1;
    end else begin
      result.future_valid = 1'b1;
      result.future_min = (rest.future_valid && !earlier(entry_eligibility(e), rest.future_min))
                          ? rest.future_min : entry_eligibility(e);
    end
    if (!rest.first_valid[0] || position < rest.first_position[0]) begin
      result.first_position = {rest.first_position[1], rest.first_position[0], position};
      result.first_rank = {rest.first_rank[1], rest.first_rank[0], entry_rank(e)};
      result.first_valid = {rest.first_valid[1], rest.first_valid[0], 1'b1};
    end else if (!rest.first_valid[1] || position < rest.first_position[1]) begin
      result.first_position = {rest.first_position[1], position, rest.first_position[0]};
      result.first_rank = {rest.first_rank[1], entry_rank(e), rest.first_rank[0]};
      result.first_valid = {rest.first_valid[1], 1'b1, rest.first_valid[0]};
    end else if (!rest.first_valid[2] || position < rest.first_position[2]) begin
      result.first_position[2] = position;
      result.first_rank[2] = entry_rank(e);
      result.first_valid[2] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [TIME_W-1:0] rest_min_eligibility(input rest_t rest);
    return (rest.eligible_count != 0) ? rest.reference_time : rest.future_min;
  endfunction

  // mask scans
  function automatic logic [POSITION_W:0] last_set(input logic [ENTRIES_PER_SUBLIST-1:0] mask);
    logic [POSITION_W:0] result;
    result = '0;
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      if (mask[j]) result = {1'b1, POSITION_W'(j)};
    end
    return result;
  endfunction

  function automatic logic [POSITION_W:0] first_set(input logic [ENTRIES_PER_SUBLIST-1:0] mask);
    logic [POSITION_W:0] result;
    result = '0;
    for (int j = ENTRIES_PER_SUBLIST - 1; j >= 0; j--) begin
      if (mask[j]) result = {1'b1, POSITION_W'(j)};
    end
    return result;
  endfunction

  function automatic logic [4:0] count_ones(input logic [ENTRIES_PER_SUBLIST-1:0] mask);
    logic [4:0] count;
    count = '0;
    for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
      count = count + {4'd0, mask[j]};
    end
    return count;
  endfunction

  // first three valid entries
  function automatic rest_t rest_of_word(input logic [ENTRIES_PER_SUBLIST-1:0] mask, input word_t word,
                                         input logic [TIME_W-1:0] reference_time);
    rest_t rest;
    logic [ENTRIES_PER_SUBLIST-1:0] remaining;
    logic [2:0][ENTRIES_PER_SUBLIST-1:0] lowest;
    rest = '0;
    rest.reference_time = reference_time;
    rest.count = count_ones(mask);
    remaining = mask;
    for (int i = 0; i < 3; i++) begin
      lowest[i] = remaining & (~remaining + ENTRIES_PER_SUBLIST'(1));
      remaining = remaining & ~lowest[i];
      rest.first_valid[i] = lowest[i] != '0;
      for (int j = 0; j < ENTRIES_PER_SUBLIST; j++) begin
        if (lowest[i][j]) begin
          rest.first_position[i] = rest.first_position[i] | POSITION_W'(j);
          rest.first_rank[i] = rest.first_rank[i] | entry_rank(word[j]);
        end
      end
    end
    return rest;
  endfunction

endpackage
