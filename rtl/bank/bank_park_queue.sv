module bank_park_queue
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,

  input  logic   external_insert,
  input  entry_t external_entry,
  input  logic   insert_busy,
  input  logic   last_used,

  // insert at its commit
  input  logic   insert_complete,
  input  logic   insert_relaunch,
  input  entry_t insert_entry,
  input  logic   no_free,

  output logic   launch,
  output logic   search_start,
  output entry_t search_entry,
  output logic   commit,
  output logic   busy
);

  // the park queue is only a guard, and a simulation check flags any use of it
  localparam int PLACES = 5;

  logic [2:0] count;
  entry_t     entries [PLACES];
  logic       in_flight;
  logic       push;
  entry_t     push_entry;
  logic       pop;
  logic       queue_external;
  logic       park;

  always_comb begin
    launch = 1'b0;
    queue_external = 1'b0;
    search_start = 1'b0;
    search_entry = external_entry;
    if (external_insert) begin
      // only a relaunched insert can be too close to an arrival, so later ones park in order at their commit
      if (in_flight) begin
        queue_external = 1'b1;
      end else begin
        search_start = 1'b1;
      end
    end else if (count != '0 && !in_flight && !insert_busy && !last_used) begin
      launch = 1'b1;
      search_start = 1'b1;
      search_entry = entries[0];
    end
  end

  assign commit = insert_complete && !no_free && (insert_relaunch || (count == '0 && !in_flight));
  assign park = insert_complete && !commit;

  always_comb begin
    push = queue_external || (park && !insert_relaunch);
    push_entry = queue_external ? external_entry : insert_entry;
    pop = commit && insert_relaunch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      in_flight <= 1'b0;
    end else begin
      if (launch) begin
        in_flight <= 1'b1;
      end else if (insert_complete && insert_relaunch) begin
        in_flight <= 1'b0;
      end
      case ({push, pop})
        2'b10: count <= count + 3'd1;
        2'b01: count <= count - 3'd1;
        default: count <= count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PLACES; i++) begin
      if (pop) begin
        if (i < PLACES - 1) entries[i] <= entries[(i < PLACES - 1) ? i + 1 : i];
        if (push && 3'(i) == count - 3'd1) entries[i] <= push_entry;
      end else if (push && 3'(i) == count) begin
        entries[i] <= push_entry;
      end
    end
  end

  assign busy = count != '0 || push || in_flight;

`ifndef SYNTHESIS
  // checked only after a reset, because a random start state may hold a park
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && (park || queue_external)) begin
      $error("sched_bank: an insert parked, so the free-sublist reserve was too small");
    end
  end
`endif

endmodule
