module enqueue_unit
  import limoges_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         initialized,
  input  logic                         init_last,

  input  logic                         enq_valid,
  output logic                         ready,
  input  logic [FLOW_W-1:0]            enq_flow,
  input  logic [LEN_W-1:0]             enq_length,

  input  logic [BANKS-1:0]             bank_busy,
  input  logic [BANKS-1:0]             report_valid,
  input  logic [BANKS-1:0][RANK_W-1:0] report_rank,
  input  logic                         pick_found,
  input  logic [BANKS-1:0]             pick_taken,
  input  logic [RANK_W-1:0]            pick_rank,
  input  logic                         released,
  input  logic [FLOW_W-1:0]            released_flow,

  output logic [5:1]                   stage,
  output logic [FLOW_W-1:0]            stage_flow,
  input  logic [63:0]                  record,
  output logic [RANK_W-1:0]            new_finish,
  output logic [TIME_W-1:0]            new_elig,
  output logic [1:0]                   new_bank,

  output logic                         insert_valid,
  output logic [1:0]                   insert_bank,
  output logic [ENTRY_W-1:0]           insert_entry,

  output logic                         full,
  output logic [TIME_W-1:0]            time_now,
  output logic [RANK_W-1:0]            virtual_time,
  output logic [BANKS-1:0][10:0]       occupancy
);

  localparam int TOTAL_W = 12;
  localparam int WEIGHT_PRODUCT_W = LEN_W + WEIGHT_W;
  localparam int RATE_PRODUCT_W = LEN_W + RATE_W;
  localparam int RANK_STEP_W = WEIGHT_PRODUCT_W - RANK_SHIFT;
  localparam int ELIG_STEP_W = RATE_PRODUCT_W - RATE_SHIFT;
  localparam int ELIG_DISTANCE_W = ELIG_STEP_W + 1;
  localparam logic [RANK_W-1:0] RANK_REACH = RANK_W'(RANK_WINDOW - 1);
  localparam logic [TIME_W-1:0] TIME_REACH = TIME_W'(TIME_WINDOW - 1);
  // a new entry reaches the lower-edge register through its bank's report 14 edges after the insert
  // register at the latest, so its rank stays in a slot, one register ahead, until then
  localparam int FLIGHT_SLOTS = 4;
  localparam logic [3:0] FLIGHT_LAST_AGE = 4'd11;
  // a release reaches every report within 12 edges of its request, and its rank stays in a slot
  // until the request is RELEASE_LAG edges old, so the lower edge does not depend on when a report comes
  localparam int RELEASE_LAG = 16;
  localparam int RELEASE_SLOTS = 3;
  localparam logic [3:0] RELEASE_LAST_AGE = 4'(RELEASE_LAG - 7);
  localparam int LOW_SLOTS = FLIGHT_SLOTS + RELEASE_SLOTS;

  logic                          accepted;
  logic                          ready_next;
  logic [TOTAL_W-1:0]            total;
  logic [TOTAL_W-1:0]            total_kept;
  logic [TOTAL_W-1:0]            total_added;

  logic                          input_clk;
  logic [LEN_W-1:0]              input_length;
  logic [TIME_W-1:0]             input_time;

  logic                          record_known;
  logic [RANK_W-1:0]             record_finish;
  logic [TIME_W-1:0]             record_elig;
  logic [WEIGHT_W-1:0]           record_weight;
  logic [RATE_W-1:0]             record_rate;
  logic [TIME_W-1:0]             elig_ahead;
  logic                          elig_later;

  logic                          tags_clk;
  logic [FLOW_W-1:0]             tags_flow;
  logic                          tags_known;
  logic [RANK_W-1:0]             tags_finish;
  logic [TIME_W-1:0]             tags_elig;
  logic [TIME_W-1:0]             tags_time;
  logic [TIME_W-1:0]             tags_ahead;
  logic                          tags_later;
  logic [TIME_W-1:0]             tags_elig_limit;
  logic [1:0][LEN_W+3:0]         weight_part;
  logic [3:0][LEN_W+3:0]         rate_part;
  logic                          tags_released;
  logic                          tags_old;

  logic [WEIGHT_PRODUCT_W-1:0]   weight_product;
  logic [RATE_PRODUCT_W-1:0]     rate_product;

  logic                          steps_clk;
  logic [FLOW_W-1:0]             steps_flow;
  logic                          steps_known;
  logic [RANK_W-1:0]             steps_finish;
  logic [TIME_W-1:0]             steps_elig_base;
  logic [TIME_W-1:0]             steps_elig_gap;
  logic [TIME_W-1:0]             steps_elig_limit;
  logic [RANK_STEP_W-1:0]        rank_step;
  logic [ELIG_STEP_W-1:0]        elig_step;

  logic                          low_valid;
  logic [RANK_W-1:0]             low_rank;
  logic [BANKS:0]                edge_valid;
  logic [BANKS:0][RANK_W-1:0]    edge_rank;
  logic [BANKS:0]                edge_first;
  logic [RANK_W-1:0]             edge_low;

  logic [FLIGHT_SLOTS-1:0]              flight_valid;
  logic [FLIGHT_SLOTS-1:0][RANK_W-1:0]  flight_rank;
  logic [FLIGHT_SLOTS-1:0][3:0]         flight_age;
  logic [1:0]                           flight_next;
  logic [RELEASE_SLOTS-1:0]             release_valid;
  logic [RELEASE_SLOTS-1:0][RANK_W-1:0] release_rank;
  logic [RELEASE_SLOTS-1:0][3:0]        release_age;
  logic [1:0]                           release_next;
  logic [LOW_SLOTS-1:0]                 slot_valid;
  logic [LOW_SLOTS-1:0][RANK_W-1:0]     slot_rank;
  logic [LOW_SLOTS-1:0]                 slot_first;
  logic                                 flight_low_valid;
  logic [RANK_W-1:0]                    flight_low;

  logic                          finish_ahead;
  logic                          edge_from_report;
  logic [RANK_W-1:0]             rank_from_virtual;
  logic [RANK_W-1:0]             rank_from_finish;
  logic [RANK_W:0]               distance_virtual_virtual;
  logic [RANK_W:0]               distance_virtual_report;
  logic [RANK_W:0]               distance_finish_virtual;
  logic [RANK_W:0]               distance_finish_report;
  logic [RANK_W:0]               rank_distance;
  logic [RANK_W-1:0]             limit_from_virtual;
  logic [RANK_W-1:0]             limit_from_report;
  logic [RANK_W-1:0]             rank_limit;
  logic                          rank_clamp;

  logic [TIME_W-1:0]             elig_sum;
  logic [ELIG_DISTANCE_W-1:0]    elig_distance;
  logic                          elig_clamp;

  logic [BANKS-1:0][BANKS-1:0]   upper_fewer;
  logic [BANKS-1:0]              fewest;

  logic                          insert_clk;

  // acceptance and ready
  assign accepted = enq_valid && ready;
  assign full = total >= TOTAL_W'(CAPACITY);

  // both totals are ready before the acceptance arrives from the port.
  assign total_kept = total - TOTAL_W'(released);
  assign total_added = total_kept + TOTAL_W'(1);
  assign ready_next = (initialized || init_last)
                   && !accepted
                   && !stage[1]
                   && !stage[2]
                   && (!full || released)
                   && !(|bank_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      total <= '0;
      stage <= '0;
      insert_valid <= 1'b0;
      time_now <= '0;
      virtual_time <= '0;
    end else begin
      ready <= ready_next;
      total <= accepted ? total_added : total_kept;
      stage <= {stage[4:1], accepted};
      insert_valid <= stage[5];
      if (initialized) begin
        time_now <= time_now + 1'b1;
      end
      if (pick_found) begin
        virtual_time <= pick_rank;
      end
    end
  end

  // input register, edge a
  clock_gate u_input_gate (
    .clk(clk),
    .enable(accepted),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    stage_flow <= enq_flow;
    input_length <= enq_length;
    input_time <= time_now;
  end

  // record fields
  assign record_finish = record[17:0];
  assign record_elig = record[36:18];
  assign record_weight = record[44:37];
  assign record_rate = record[60:45];
  assign record_known = record[63];

  // a record time from 1 to 2^18 cycles ahead of T is the later one.
  assign elig_ahead = record_elig - input_time;
  assign elig_later = record_known
                   && (elig_ahead != '0)
                   && (!elig_ahead[TIME_W-1] || elig_ahead[TIME_W-2:0] == '0);

  // partial products, edge a + 3
  clock_gate u_tags_gate (
    .clk(clk),
    .enable(stage[3]),
    .test_enable(scan_en),
    .gated_clk(tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    tags_flow <= stage_flow;
    tags_known <= record_known;
    tags_finish <= record_finish;
    tags_elig <= record_elig;
    tags_time <= input_time;
    tags_ahead <= elig_ahead;
    tags_later <= elig_later;
    tags_elig_limit <= input_time + TIME_REACH;
    for (int i = 0; i < 2; i++) begin
      weight_part[i] <= (LEN_W+4)'(input_length) * (LEN_W+4)'(record_weight[4*i +: 4]);
    end
    for (int i = 0; i < 4; i++) begin
      rate_part[i] <= (LEN_W+4)'(input_length) * (LEN_W+4)'(record_rate[4*i +: 4]);
    end
  end

  // old record, edge a + 4
  // the map holds releases up to edge a + 2 and the release register the one at a + 3,
  // so releases by requests issued up to a - 5 count
  release_map u_release_map (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .set_valid(released),
    .set_flow(released_flow),
    .clear_valid(stage[5]),
    .clear_flow(steps_flow),
    .read_flow(tags_flow),
    .read_bit(tags_released)
  );

  assign tags_old = tags_released || (released && released_flow == tags_flow);

  // products summed, edge a + 4
  assign weight_product = WEIGHT_PRODUCT_W'(weight_part[0])
                        + {weight_part[1], 4'b0};
  assign rate_product = RATE_PRODUCT_W'(rate_part[0])
                      + RATE_PRODUCT_W'({rate_part[1], 4'b0})
                      + RATE_PRODUCT_W'({rate_part[2], 8'b0})
                      + {rate_part[3], 12'b0};

  clock_gate u_steps_gate (
    .clk(clk),
    .enable(stage[4]),
    .test_enable(scan_en),
    .gated_clk(steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    steps_flow <= tags_flow;
    steps_known <= tags_known && !tags_old;
    steps_finish <= tags_finish;
    steps_elig_base <= (tags_later && !tags_old) ? tags_elig : tags_time;
    steps_elig_gap <= (tags_later && !tags_old) ? tags_ahead : '0;
    steps_elig_limit <= tags_elig_limit;
    rank_step <= weight_product[WEIGHT_PRODUCT_W-1:RANK_SHIFT];
    elig_step <= rate_product[RATE_PRODUCT_W-1:RATE_SHIFT];
  end

  // ranks of inserts not yet in a report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_next <= '0;
    end else begin
      for (int i = 0; i < FLIGHT_SLOTS; i++) begin
        if (stage[5] && flight_next == 2'(i)) begin
          flight_valid[i] <= 1'b1;
        end else if (flight_age[i] == FLIGHT_LAST_AGE) begin
          flight_valid[i] <= 1'b0;
        end
      end
      if (stage[5]) begin
        flight_next <= flight_next + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FLIGHT_SLOTS; i++) begin
      if (stage[5] && flight_next == 2'(i)) begin
        flight_rank[i] <= new_finish;
        flight_age[i] <= '0;
      end else if (flight_valid[i]) begin
        flight_age[i] <= flight_age[i] + 4'd1;
      end
    end
  end

  // ranks of recent releases, loaded with V
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_next <= '0;
    end else begin
      for (int i = 0; i < RELEASE_SLOTS; i++) begin
        if (pick_found && release_next == 2'(i)) begin
          release_valid[i] <= 1'b1;
        end else if (release_age[i] == RELEASE_LAST_AGE) begin
          release_valid[i] <= 1'b0;
        end
      end
      if (pick_found) begin
        release_next <= (release_next == 2'(RELEASE_SLOTS - 1)) ? '0 : release_next + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RELEASE_SLOTS; i++) begin
      if (pick_found && release_next == 2'(i)) begin
        release_rank[i] <= pick_rank;
        release_age[i] <= '0;
      end else if (release_valid[i]) begin
        release_age[i] <= release_age[i] + 4'd1;
      end
    end
  end

  assign slot_valid = {release_valid, flight_valid};
  assign slot_rank = {release_rank, flight_rank};

  lowest_rank #(
    .COUNT(LOW_SLOTS)
  ) u_flight_order (
    .valid(slot_valid),
    .rank(slot_rank),
    .first(slot_first)
  );

  // the earliest slot rank is registered, so that the lower edge takes one compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_low_valid <= 1'b0;
    end else begin
      flight_low_valid <= |slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOW_SLOTS; i++) begin
      if (slot_first[i]) begin
        flight_low <= slot_rank[i];
      end
    end
  end

  // lower rank edge, from the reports of non-empty banks, the inserts in flight and the recent releases
  assign edge_valid = {flight_low_valid, report_valid};
  assign edge_rank = {flight_low, report_rank};

  lowest_rank #(
    .COUNT(BANKS + 1)
  ) u_report_order (
    .valid(edge_valid),
    .rank(edge_rank),
    .first(edge_first)
  );

  always_comb begin
    edge_low = '0;
    for (int i = 0; i <= BANKS; i++) begin
      edge_low = edge_low | (edge_rank[i] & {RANK_W{edge_first[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= |edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_rank <= edge_low;
  end

  // new rank, edge a + 5
  // the rank reads V only at this edge, so that picks up to edge a + 4 count.
  // every pairing of base and lower edge is summed in parallel to keep the path short.
  assign finish_ahead = steps_known && rank_before(virtual_time, steps_finish);
  assign edge_from_report = low_valid && rank_before(low_rank, virtual_time);
  assign rank_from_virtual = virtual_time + RANK_W'(rank_step);
  assign rank_from_finish = steps_finish + RANK_W'(rank_step);
  assign distance_virtual_virtual = (RANK_W+1)'(rank_step);
  assign distance_virtual_report = {1'b0, RANK_W'(virtual_time - low_rank)} + (RANK_W+1)'(rank_step);
  assign distance_finish_virtual = {1'b0, RANK_W'(steps_finish - virtual_time)} + (RANK_W+1)'(rank_step);
  assign distance_finish_report = {1'b0, RANK_W'(steps_finish - low_rank)} + (RANK_W+1)'(rank_step);

  always_comb begin
    case ({finish_ahead, edge_from_report})
      2'b00: rank_distance = distance_virtual_virtual;
      2'b01: rank_distance = distance_virtual_report;
      2'b10: rank_distance = distance_finish_virtual;
      default: rank_distance = distance_finish_report;
    endcase
  end

  assign limit_from_virtual = virtual_time + RANK_REACH;
  assign limit_from_report = low_rank + RANK_REACH;
  assign rank_limit = edge_from_report ? limit_from_report : limit_from_virtual;
  assign rank_clamp = |rank_distance[RANK_W:RANK_W-1];
  assign new_finish = rank_clamp ? rank_limit : (finish_ahead ? rank_from_finish : rank_from_virtual);

  // new eligibility time, edge a + 5
  assign elig_sum = steps_elig_base + TIME_W'(elig_step);
  assign elig_distance = ELIG_DISTANCE_W'(steps_elig_gap) + ELIG_DISTANCE_W'(elig_step);
  assign elig_clamp = |elig_distance[ELIG_DISTANCE_W-1:TIME_W-2];
  assign new_elig = elig_clamp ? steps_elig_limit : elig_sum;

  // bank choice
  always_comb begin
    upper_fewer = '0;
    for (int upper = 1; upper < BANKS; upper++) begin
      for (int lower = 0; lower < upper; lower++) begin
        upper_fewer[upper][lower] = occupancy[upper] < occupancy[lower];
      end
    end
    for (int i = 0; i < BANKS; i++) begin
      fewest[i] = 1'b1;
      for (int j = 0; j < BANKS; j++) begin
        if (j < i) begin
          fewest[i] = fewest[i] && upper_fewer[i][j];
        end else if (j > i) begin
          fewest[i] = fewest[i] && !upper_fewer[j][i];
        end
      end
    end
  end

  assign new_bank = {fewest[3] || fewest[2], fewest[3] || fewest[1]};

  // occupancy counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < BANKS; i++) begin
      if (!rst_n) begin
        occupancy[i] <= '0;
      end else begin
        occupancy[i] <= occupancy[i] + 11'(stage[5] && fewest[i]) - 11'(pick_taken[i]);
      end
    end
  end

  // insert register, edge a + 5
  clock_gate u_insert_gate (
    .clk(clk),
    .enable(stage[5]),
    .test_enable(scan_en),
    .gated_clk(insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_bank <= new_bank;
    insert_entry <= {steps_flow, new_finish, new_elig};
  end

endmodule
