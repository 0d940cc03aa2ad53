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
  input  logic                       push_late,
  output logic [SLOTS-1:0]           push_slot,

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

  logic [SLOTS-1:0]                     valid;
  logic [SLOTS-1:0][SUBLIST_ADDR_W-1:0] address;
  logic [SLOTS-1:0][AGE_W-1:0]          age;
  logic [SLOTS-1:0][WORD_W-1:0]         word;
  logic [SLOTS-1:0]                     drain_slot;

  // first free slot
  always_comb begin
    logic taken;
    push_slot = '0;
    taken = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!valid[s] && !taken) begin
        push_slot[s] = 1'b1;
        taken = 1'b1;
      end
    end
  end

  // the oldest copy leaves first, and not before three cycles after its commit
  always_comb begin
    logic [AGE_W-1:0] oldest;
    logic found;
    oldest = '0;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (valid[s] && (!found || age[s] > oldest)) begin
        oldest = age[s];
        found = 1'b1;
      end
    end
    drain_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (valid[s] && age[s] == oldest && drain_slot == '0) begin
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
      if (valid[s] && address[s] == snapshot_address && age[s] >= AGE_W'(2)
          && (!snapshot_hit || age[s] < snapshot_age)) begin
        snapshot_hit = 1'b1;
        snapshot_age = age[s];
      end
      if (valid[s] && address[s] == newest_address && (!newest_hit || age[s] < newest_age)) begin
        newest_hit = 1'b1;
        newest_age = age[s];
      end
    end
    snapshot_slot = '0;
    newest_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (snapshot_hit && valid[s] && address[s] == snapshot_address && age[s] == snapshot_age
          && snapshot_slot == '0) begin
        snapshot_slot[s] = 1'b1;
      end
      if (newest_hit && valid[s] && address[s] == newest_address && age[s] == newest_age && newest_slot == '0) begin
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
      free_slots = free_slots + {{($clog2(SLOTS+1)-1){1'b0}}, !valid[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      age <= '0;
      address <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (push && push_slot[s]) begin
          valid[s] <= 1'b1;
          age[s] <= push_late ? AGE_W'(1) : '0;
          address[s] <= push_address;
        end else begin
          if (drain && drain_slot[s]) begin
            valid[s] <= 1'b0;
          end
          if (age[s] != '1) begin
            age[s] <= age[s] + AGE_W'(1);
          end
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic              slot_clk;
    logic [WORD_W-1:0] word_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && push_slot[s]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= push_word;
    end

    assign word[s] = word_q;
  end

endmodule
