module bank_write_buffer
  import limoges_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      push,
  input  logic [SUBLIST_ADDR_W-1:0] push_addr,
  input  logic [WORD_W-1:0]         push_word,
  input  logic                      push_late,
  output logic [SLOTS-1:0]          push_slot,

  input  logic                      drain,
  output logic                      drain_ready,
  output logic [SUBLIST_ADDR_W-1:0] drain_addr,
  output logic [WORD_W-1:0]         drain_word,

  // snapshot copy for requests, newest copy for the engine
  input  logic [SUBLIST_ADDR_W-1:0] snap_addr,
  output logic                      snap_hit,
  output logic [SLOTS-1:0]          snap_slot,
  input  logic [SUBLIST_ADDR_W-1:0] new_addr,
  output logic                      new_hit,
  output logic [SLOTS-1:0]          new_slot,

  input  logic [SLOTS-1:0]          word_sel,
  output logic [WORD_W-1:0]         word_out,

  output logic [$clog2(SLOTS+1)-1:0] free_slots
);

  localparam int AGE_W = 4;
  localparam int AW = SUBLIST_ADDR_W;

  logic [SLOTS-1:0]               valid;
  logic [SLOTS-1:0][AW-1:0]       addr;
  logic [SLOTS-1:0][AGE_W-1:0]    age;
  logic [SLOTS-1:0][WORD_W-1:0]   word;
  logic [SLOTS-1:0]               drain_slot;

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
    logic [AGE_W-1:0] best;
    logic found;
    best = '0;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (valid[s] && (!found || age[s] > best)) begin
        best = age[s];
        found = 1'b1;
      end
    end
    drain_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (valid[s] && age[s] == best && drain_slot == '0) begin
        drain_slot[s] = 1'b1;
      end
    end
    drain_ready = found && best >= AGE_W'(2);
    drain_addr = '0;
    drain_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (drain_slot[s]) begin
        drain_addr = drain_addr | addr[s];
        drain_word = drain_word | word[s];
      end
    end
  end

  // lookups
  always_comb begin
    logic [AGE_W-1:0] snap_best;
    logic [AGE_W-1:0] new_best;
    snap_hit = 1'b0;
    new_hit = 1'b0;
    snap_best = '1;
    new_best = '1;
    for (int s = 0; s < SLOTS; s++) begin
      if (valid[s] && addr[s] == snap_addr && age[s] >= AGE_W'(2) && (!snap_hit || age[s] < snap_best)) begin
        snap_hit = 1'b1;
        snap_best = age[s];
      end
      if (valid[s] && addr[s] == new_addr && (!new_hit || age[s] < new_best)) begin
        new_hit = 1'b1;
        new_best = age[s];
      end
    end
    snap_slot = '0;
    new_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (snap_hit && valid[s] && addr[s] == snap_addr && age[s] == snap_best && snap_slot == '0) begin
        snap_slot[s] = 1'b1;
      end
      if (new_hit && valid[s] && addr[s] == new_addr && age[s] == new_best && new_slot == '0) begin
        new_slot[s] = 1'b1;
      end
    end
  end

  always_comb begin
    word_out = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (word_sel[s]) begin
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
      addr <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (push && push_slot[s]) begin
          valid[s] <= 1'b1;
          age[s] <= push_late ? AGE_W'(1) : '0;
          addr[s] <= push_addr;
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
