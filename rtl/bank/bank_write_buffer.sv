module bank_write_buffer
  import limoges_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic [SUBLIST_ADDR_W-1:0]  push_address,
  input  logic [WORD_W-1:0]          push_word,
  output logic [SLOTS-1:0]           push_slot,

  // the last slot can be held for a merge or compaction, unseen by lookups and drains until released
  input  logic                           hold_push,
  input  logic                           traffic_push,
  input  logic [ENTRIES_PER_SUBLIST-1:0] hold_entry_load,
  input  logic                           hold_release,
  input  logic                           hold_drop,
  output logic                           hold_free,
  output logic                           hold_lost,
  output logic [WORD_W-1:0]              hold_word,

  input  logic                       drain,
  output logic                       drain_ready,
  output logic [SUBLIST_ADDR_W-1:0]  drain_address,
  output logic [WORD_W-1:0]          drain_word,

  // snapshot copy for requests, newest copy for the engine
  input  logic [SUBLIST_ADDR_W-1:0]  snapshot_address,
  output logic                       snapshot_hit,
  output logic [SLOTS-1:0]           snapshot_slot,
  input  logic [SUBLIST_ADDR_W-1:0]  newest_address,
  output logic                       newest_hit,
  output logic [SLOTS-1:0]           newest_slot,

  input  logic [SLOTS-1:0]           word_select,
  output logic [WORD_W-1:0]          word_out,

  output logic [$clog2(SLOTS+1)-1:0] free_slots
);

  localparam int AGE_W = 4;
  localparam int HOLD = SLOTS - 1;

  logic [SLOTS-1:0]                     valid;
  logic [SLOTS-1:0]                     visible;
  logic                                 held;
  logic [SLOTS-1:0][SUBLIST_ADDR_W-1:0] address;
  logic [SLOTS-1:0][AGE_W-1:0]          age;
  logic [SLOTS-1:0][WORD_W-1:0]         word;
  logic [SLOTS-1:0]                     drain_slot;

  always_comb begin
    visible = valid;
    visible[HOLD] = valid[HOLD] && !held;
  end

  // first free slot for an insert's word, the held slot only when no other is free
  always_comb begin
    logic taken;
    push_slot = '0;
    taken = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!visible[s] && !taken) begin
        push_slot[s] = 1'b1;
        taken = 1'b1;
      end
    end
  end

  // the maintenance word goes into the last slot, which is free whenever it is pushed
  logic [SLOTS-1:0] write_slot;

  always_comb begin
    write_slot = push_slot;
    if (hold_push) write_slot = SLOTS'(1) << HOLD;
  end

  assign hold_free = !valid[HOLD];
  // an insert's word takes the held slot when every other slot is in use
  assign hold_lost = held && traffic_push && (&visible[HOLD-1:0]);

  // the oldest copy leaves first, and not before three cycles after its commit
  always_comb begin
    logic [AGE_W-1:0] oldest;
    logic found;
    oldest = '0;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (visible[s] && (!found || age[s] > oldest)) begin
        oldest = age[s];
        found = 1'b1;
      end
    end
    drain_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (visible[s] && age[s] == oldest && drain_slot == '0) begin
        drain_slot[s] = 1'b1;
      end
    end
    drain_ready = found && oldest >= AGE_W'(2);
    drain_address = '0;
    drain_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (drain_slot[s]) begin
        drain_address = drain_address | address[s];
        drain_word = drain_word | word[s];
      end
    end
  end

  // lookups
  always_comb begin
    logic [AGE_W-1:0] snapshot_age;
    logic [AGE_W-1:0] newest_age;
    snapshot_hit = 1'b0;
    newest_hit = 1'b0;
    snapshot_age = '1;
    newest_age = '1;
    for (int s = 0; s < SLOTS; s++) begin
      if (visible[s] && address[s] == snapshot_address && age[s] >= AGE_W'(2)
          && (!snapshot_hit || age[s] < snapshot_age)) begin
        snapshot_hit = 1'b1;
        snapshot_age = age[s];
      end
      if (visible[s] && address[s] == newest_address && (!newest_hit || age[s] < newest_age)) begin
        newest_hit = 1'b1;
        newest_age = age[s];
      end
    end
    snapshot_slot = '0;
    newest_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (snapshot_hit && visible[s] && address[s] == snapshot_address && age[s] == snapshot_age
          && snapshot_slot == '0) begin
        snapshot_slot[s] = 1'b1;
      end
      if (newest_hit && visible[s] && address[s] == newest_address && age[s] == newest_age && newest_slot == '0) begin
        newest_slot[s] = 1'b1;
      end
    end
  end

  always_comb begin
    word_out = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (word_select[s]) begin
        word_out = word_out | word[s];
      end
    end
  end

  always_comb begin
    free_slots = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_slots = free_slots + {{($clog2(SLOTS+1)-1){1'b0}}, !visible[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      age <= '0;
      address <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (push && write_slot[s]) begin
          valid[s] <= 1'b1;
          age[s] <= '0;
          address[s] <= push_address;
        end else begin
          if (drain && drain_slot[s]) begin
            valid[s] <= 1'b0;
          end
          if (s == HOLD && hold_drop && held) begin
            valid[s] <= 1'b0;
          end
          if (s == HOLD && hold_release) begin
            age[s] <= '0;
          end else if (age[s] != '1) begin
            age[s] <= age[s] + AGE_W'(1);
          end
        end
      end
    end
  end

  // a released word counts as pushed at its release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (hold_push) begin
      held <= 1'b1;
    end else if (hold_release || hold_drop || hold_lost) begin
      held <= 1'b0;
    end
  end

  for (genvar s = 0; s < HOLD; s++) begin : g_slot
    logic              slot_clk;
    logic [WORD_W-1:0] word_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_slot[s]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= push_word;
    end

    assign word[s] = word_q;
  end

  // the held slot also takes single entries
  for (genvar j = 0; j < ENTRIES_PER_SUBLIST; j++) begin : g_hold_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && write_slot[HOLD]) || hold_entry_load[j]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_word[j*ENTRY_W +: ENTRY_W];
    end

    assign word[HOLD][j*ENTRY_W +: ENTRY_W] = entry_q;
  end

  assign hold_word = word[HOLD];

endmodule
