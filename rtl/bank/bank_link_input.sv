module bank_link_input
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              dn_valid,
  input  logic              dn_op,
  input  logic              dn_late,
  input  logic [47:0]       dn_payload,
  input  logic              dn_outcome_valid,
  input  logic              dn_outcome_taken,

  output logic              request_now,
  output logic              external_insert,
  output logic              insert_next,
  output entry_t            external_entry,
  output logic              outcome_valid,
  output logic              outcome_taken,
  output logic [TIME_W-1:0] time_now,
  output logic              time_known
);

  logic        link_valid;
  logic        link_operation;
  logic        link_late;
  logic [47:0] link_payload;
  logic        insert_arrives;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_operation <= 1'b0;
      link_late <= 1'b0;
      outcome_valid <= 1'b0;
      outcome_taken <= 1'b0;
      time_now <= '0;
      time_known <= 1'b0;
    end else begin
      link_valid <= dn_valid;
      link_operation <= dn_op;
      link_late <= dn_late;
      outcome_valid <= dn_outcome_valid;
      if (dn_outcome_valid) begin
        outcome_taken <= dn_outcome_taken;
      end
      if (dn_valid && dn_op == OP_REQUEST) begin
        time_now <= dn_payload[TIME_W-1:0];
        time_known <= 1'b1;
      end else begin
        time_now <= time_now + TIME_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    link_payload <= dn_payload;
  end

  // a request with dn_late high is the top's time transfer after its initialization, which only sets the time
  assign request_now = link_valid && link_operation == OP_REQUEST && !link_late;
  assign insert_arrives = link_valid && link_operation == OP_INSERT;

  // unmarked inserts wait one cycle so that every insert takes effect one cycle after its slot
  logic   delayed_valid;
  entry_t delayed_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= insert_arrives && !link_late;
    end
  end

  always_ff @(posedge clk) begin
    delayed_entry <= link_payload;
  end

  assign external_insert = (insert_arrives && link_late) || delayed_valid;
  assign insert_next = insert_arrives && !link_late;
  assign external_entry = delayed_valid ? delayed_entry : link_payload;

endmodule
