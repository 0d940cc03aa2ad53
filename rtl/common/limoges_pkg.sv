package limoges_pkg;

  // sizing
  parameter int SUBLISTS = 48;
  parameter int BANKS = 4;
  parameter int ENTRIES_PER_SUBLIST = 16;
  parameter int CAPACITY = SUBLISTS * 32;

  // field widths
  parameter int FLOW_W = 11;
  parameter int LEN_W = 14;
  parameter int RANK_W = 18;
  parameter int TIME_W = 19;
  parameter int WEIGHT_W = 8;
  parameter int RATE_W = 16;
  parameter int ENTRY_W = FLOW_W + RANK_W + TIME_W;
  parameter int WORD_W = ENTRY_W * ENTRIES_PER_SUBLIST;
  parameter int SUBLIST_ADDR_W = 6;
  parameter int COUNT_W = 5;

  // tag arithmetic
  parameter int RANK_SHIFT = 6;
  parameter int RATE_SHIFT = 8;
  parameter int RANK_WINDOW = 1 << 17;
  parameter int TIME_WINDOW = 1 << 17;

  // link operations
  parameter logic OP_REQUEST = 1'b0;
  parameter logic OP_INSERT = 1'b1;
  parameter logic KIND_CANDIDATE = 1'b0;
  parameter logic KIND_MIN_RANK = 1'b1;

  // a is earlier than b, modulo the width
  function automatic logic rank_before(input logic [RANK_W-1:0] a, input logic [RANK_W-1:0] b);
    logic [RANK_W-1:0] diff;
    diff = a - b;
    return diff[RANK_W-1];
  endfunction

  // an entry is eligible unless its time lies in the next quarter range
  function automatic logic time_eligible(input logic [TIME_W-1:0] elig, input logic [TIME_W-1:0] now);
    logic [TIME_W-1:0] ahead;
    ahead = elig - now;
    return (ahead == '0) || (ahead > TIME_W'(TIME_WINDOW));
  endfunction

endpackage
