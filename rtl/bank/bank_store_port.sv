module bank_store_port
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // reads, in priority order
  input  logic                      request_read,
  input  logic [SUBLIST_ADDR_W-1:0] request_address,
  input  logic                      insert_read,
  input  logic                      insert_yield,
  input  logic [SUBLIST_ADDR_W-1:0] insert_address,
  input  logic                      maintenance_read,
  input  logic [SUBLIST_ADDR_W-1:0] maintenance_address,
  output logic                      maintenance_granted,

  // words to write
  input  logic                      commit,
  input  logic [SUBLIST_ADDR_W-1:0] commit_address,
  input  word_t                     commit_word,
  input  logic                      scrub_push,
  input  logic [SUBLIST_ADDR_W-1:0] maintenance_write_address,
  input  word_t                     raised_word,

  // the word of a merge or compaction, held in the buffer's last slot
  input  logic                           hold_push,
  input  logic [ENTRIES_PER_SUBLIST-1:0] hold_entry_load,
  input  logic                           hold_step,
  input  logic                           hold_release,
  input  logic                           hold_drop,
  output logic                           hold_free,
  output logic                           hold_lost,
  output word_t                          hold_word,

  output logic [WORD_W-1:0]         read_word,
  output logic                      read_for_engine,
  output logic                      drain_ready,
  output logic [2:0]                free_slots
);

  localparam int BUFFER_SLOTS = 4;

  logic                      memory_enable;
  logic                      memory_write;
  logic [SUBLIST_ADDR_W-1:0] memory_address;
  logic [WORD_W-1:0]         memory_word;
  logic [WORD_W-1:0]         buffer_word;
  logic [WORD_W-1:0]         drain_word;

  sram_64x256 u_store (
    .clk (clk),
    .ce  (memory_enable),
    .we  (memory_write),
    .addr(memory_address),
    .wd  (drain_word),
    .rd  (memory_word)
  );

  // source of the last read
  logic                    read_hit;
  logic [BUFFER_SLOTS-1:0] read_slot;

  logic                      push;
  logic [SUBLIST_ADDR_W-1:0] push_address;
  logic [WORD_W-1:0]         push_word;
  logic [BUFFER_SLOTS-1:0]   push_slot;
  logic                      drain;
  logic [SUBLIST_ADDR_W-1:0] drain_address;
  logic                      snapshot_hit;
  logic [BUFFER_SLOTS-1:0]   snapshot_slot;
  logic [SUBLIST_ADDR_W-1:0] newest_address;
  logic                      newest_hit;
  logic [BUFFER_SLOTS-1:0]   newest_slot;

  bank_write_buffer #(
    .SLOTS(BUFFER_SLOTS)
  ) u_write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (push),
    .push_address    (push_address),
    .push_word       (push_word),
    .push_slot       (push_slot),
    .hold_push       (hold_push),
    .traffic_push    (commit),
    .hold_entry_load (hold_entry_load),
    .hold_release    (hold_release),
    .hold_drop       (hold_drop),
    .hold_free       (hold_free),
    .hold_lost       (hold_lost),
    .hold_word       (hold_word),
    .drain           (drain),
    .drain_ready     (drain_ready),
    .drain_address   (drain_address),
    .drain_word      (drain_word),
    .snapshot_address(request_address),
    .snapshot_hit    (snapshot_hit),
    .snapshot_slot   (snapshot_slot),
    .newest_address  (newest_address),
    .newest_hit      (newest_hit),
    .newest_slot     (newest_slot),
    .word_select     (read_slot),
    .word_out        (buffer_word),
    .free_slots      (free_slots)
  );

  assign read_word = read_hit ? buffer_word : memory_word;

  // port order is request read, insert read, drain, background read
  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = '0;
    drain = 1'b0;
    maintenance_granted = 1'b0;
    newest_address = insert_read ? insert_address : maintenance_address;
    if (request_read) begin
      memory_enable = 1'b1;
      memory_address = request_address;
    end else if (insert_read && !insert_yield) begin
      memory_enable = 1'b1;
      memory_address = insert_address;
    end else if (drain_ready) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = drain_address;
      drain = 1'b1;
    end else if (maintenance_read) begin
      memory_enable = 1'b1;
      memory_address = maintenance_address;
      maintenance_granted = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_for_engine <= 1'b0;
      read_hit <= 1'b0;
      read_slot <= '0;
    end else begin
      read_for_engine <= !request_read && insert_read && !insert_yield;
      if (request_read) begin
        read_hit <= snapshot_hit;
        read_slot <= snapshot_slot;
      end else begin
        read_hit <= ((insert_read && !insert_yield) || maintenance_granted) && newest_hit;
        read_slot <= newest_slot;
      end
    end
  end

  // a compaction step takes the shifted word in a cycle without an insert commit
  always_comb begin
    push = 1'b0;
    push_address = commit_address;
    push_word = commit_word;
    if (commit) begin
      push = 1'b1;
    end else if (!hold_step) begin
      // a merge's second word reaches the held slot the same way, without a push
      push = scrub_push || hold_push;
      push_address = maintenance_write_address;
      push_word = raised_word;
    end
  end

`ifndef SYNTHESIS
  // checked only after a reset, because a random start state may hold a full buffer
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && ((push && push_slot == '0)
                                || ((scrub_push || hold_push || hold_entry_load != '0) && commit)
                                || (hold_release && hold_lost))) begin
      $error("sched_bank: a word for the sublist store was lost to a full write buffer or a busy push");
    end
  end
`endif

endmodule
