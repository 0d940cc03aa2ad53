module sched_bank
  import limoges_pkg::*;
  import bank_common_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                dn_valid,
  input  logic                dn_op,
  input  logic                dn_late,
  input  logic [47:0]         dn_payload,
  input  logic                dn_outcome_valid,
  input  logic                dn_outcome_taken,

  output logic                up_kind,
  output logic                up_valid,
  output logic [RANK_W-1:0]   up_rank,
  output logic [FLOW_W-1:0]   up_flow,
  output logic                up_busy,
  output logic                up_split,
  output logic                up_merge,

  input  logic                scan_en,
  input  logic [3:0]          scan_si,
  output logic [3:0]          scan_so
);

  // link input
  logic              request_now;
  logic              external_insert;
  logic              insert_next;
  entry_t            external_entry;
  logic              outcome_valid;
  logic              outcome_taken;
  logic [TIME_W-1:0] time_now;
  logic              time_known;

  bank_link_input u_link_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .dn_valid        (dn_valid),
    .dn_op           (dn_op),
    .dn_late         (dn_late),
    .dn_payload      (dn_payload),
    .dn_outcome_valid(dn_outcome_valid),
    .dn_outcome_taken(dn_outcome_taken),
    .request_now     (request_now),
    .external_insert (external_insert),
    .insert_next     (insert_next),
    .external_entry  (external_entry),
    .outcome_valid   (outcome_valid),
    .outcome_taken   (outcome_taken),
    .time_now        (time_now),
    .time_known      (time_known)
  );

  // descriptor array
  logic [SUBLISTS-1:0]                          used;
  logic [SUBLISTS-1:0]                          occupied;
  logic [SUBLISTS-1:0][SUBLIST_ADDR_W-1:0]      address;
  logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] mask;
  logic [SUBLISTS-1:0][RANK_W-1:0]              min_rank;
  logic [SUBLISTS-1:0][TIME_W-1:0]              min_eligibility;

  logic [SUBLISTS-1:0]                          take_left;
  logic [SUBLISTS-1:0]                          take_right;
  logic [SUBLISTS-1:0]                          take_primary;
  logic [SUBLISTS-1:0]                          take_upper;
  logic [SUBLISTS-1:0]                          tags_primary;
  logic [SUBLISTS-1:0][ENTRIES_PER_SUBLIST-1:0] clear;
  descriptor_t                                  primary;
  descriptor_t                                  upper;
  logic [SUBLIST_ADDR_W-1:0]                    tail_address;

  bank_descriptor_array u_descriptor_array (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .take_left          (take_left),
    .take_right         (take_right),
    .take_primary       (take_primary),
    .take_upper         (take_upper),
    .tags_primary       (tags_primary),
    .clear              (clear),
    .primary_used       (primary.used),
    .primary_address    (primary.address),
    .primary_mask       (primary.mask),
    .primary_rank       (primary.min_rank),
    .primary_eligibility(primary.min_eligibility),
    .upper_address      (upper.address),
    .upper_mask         (upper.mask),
    .upper_rank         (upper.min_rank),
    .upper_eligibility  (upper.min_eligibility),
    .tail_address       (tail_address),
    .used               (used),
    .occupied           (occupied),
    .address            (address),
    .mask               (mask),
    .min_rank           (min_rank),
    .min_eligibility    (min_eligibility)
  );

  // held candidate
  logic                                 extract_now;
  logic                                 record_valid;
  logic                                 record_pending;
  logic [SUBLIST_ADDR_W-1:0]            record_address;
  logic [POSITION_W-1:0]                record_position;
  logic [FLOW_W-1:0]                    record_flow;
  logic [RANK_W-1:0]                    record_rank;
  logic [4:0]                           record_rest_count;
  logic [RANK_W-1:0]                    record_rest_rank;
  logic [TIME_W-1:0]                    record_rest_eligibility;
  logic                                 deferred_valid;
  logic [SUBLIST_ADDR_W-1:0]            deferred_address;
  logic [RANK_W-1:0]                    deferred_rank;
  logic [TIME_W-1:0]                    deferred_eligibility;
  logic                                 history_valid;
  logic [2:0]                           history_age;
  move_t                                history_move;
  rest_t                                history_rest_lower;
  rest_t                                history_rest_upper;
  logic                                 history_record_live;
  logic                                 last_insert_valid;
  logic [INDEX_W-1:0]                   last_insert_index;
  logic [ENTRIES_PER_SUBLIST-1:0]       last_insert_mask;
  logic                                 defer;

  // select
  logic                                 select_valid;
  logic                                 select_read;
  logic [SUBLIST_ADDR_W-1:0]            select_address;
  logic                                 read_valid;
  logic [SUBLIST_ADDR_W-1:0]            read_address;
  logic [ENTRIES_PER_SUBLIST-1:0]       word_eligible;
  word_t                                raised_word;
  logic [7:0]                           pair_future_valid;
  logic [7:0][TIME_W-1:0]               pair_future;
  logic                                 output_held;
  logic                                 output_found;
  logic [FLOW_W+RANK_W-1:0]             output_candidate;
  logic                                 record_load;
  logic                                 record_hold;
  logic [SUBLIST_ADDR_W-1:0]            snapshot_address;
  logic [POSITION_W-1:0]                snapshot_position;
  logic                                 snapshot_occupied;
  logic [TIME_W-1:0]                    snapshot_eligibility;
  logic [SUBLIST_ADDR_W-1:0]            record_address_next;
  logic [POSITION_W-1:0]                record_position_next;
  rest_t                                record_rest_next;

  // request search
  logic [SUBLISTS-1:0]                  outcome_match;
  logic                                 stage1_valid;
  logic                                 stage1_held_valid;
  logic [SUBLIST_ADDR_W-1:0]            stage1_held_address;
  logic                                 stage2_valid;
  logic                                 stage2_request;
  logic [TIME_W-1:0]                    stage2_time;
  logic [SUBLIST_ADDR_W-1:0]            stage2_address;
  logic [ENTRIES_PER_SUBLIST-1:0]       stage2_mask;
  logic                                 stage2_held_valid;
  logic                                 stage2_held_before;
  logic                                 stage2_held_in_read;
  logic [POSITION_W-1:0]                stage2_held_position;

  // insert search and park queue
  logic                                 park_launch;
  logic                                 search_start;
  entry_t                               search_entry;
  logic                                 commit;
  logic                                 park_busy;
  logic                                 insert_read;
  logic                                 insert_yield;
  logic [SUBLIST_ADDR_W-1:0]            insert_read_address;
  logic                                 insert_busy;
  logic [1:0]                           insert_count;
  logic                                 insert_searching;
  logic                                 insert_target_valid;
  logic [SUBLISTS-1:0]                  insert_target_options;
  logic                                 remove;
  logic [INDEX_W-1:0]                   remove_index;
  logic                                 insert_valid;
  logic                                 insert_read_done;
  logic                                 insert_complete;
  logic                                 commit_next;
  logic                                 insert_relaunch;
  entry_t                               insert_entry;
  logic [INDEX_W-1:0]                   insert_index;
  logic [SUBLIST_ADDR_W-1:0]            insert_address;
  logic [TIME_W-1:0]                    insert_time;

  // sublist store port
  logic [WORD_W-1:0]                    read_word;
  logic                                 read_for_engine;
  logic                                 drain_ready;
  logic [2:0]                           free_slots;

  // sublist engine
  logic                                 insert_arrives;
  descriptor_t                          engine_descriptor;
  logic [ENTRIES_PER_SUBLIST-1:0]       work_valid;
  move_t                                move;
  logic                                 upper_written;
  logic                                 lower_moves;
  logic                                 no_free;
  logic                                 extract_here;
  logic [ENTRIES_PER_SUBLIST-1:0]       old_mask;
  descriptor_t                          descriptor_lower;
  descriptor_t                          descriptor_upper;
  word_t                                word_lower;
  word_t                                word_upper;
  rest_t                                rest_lower;
  rest_t                                rest_upper;
  logic [SUBLIST_ADDR_W+POSITION_W-1:0] record_place;
  logic                                 record_here;
  logic [4:0]                           record_count;
  logic [RANK_W-1:0]                    commit_record_rank;
  logic [TIME_W-1:0]                    commit_record_eligibility;

  // background operations
  logic [INDEX_W-1:0]                   probe_index;
  logic                                 maintenance_read;
  logic [SUBLIST_ADDR_W-1:0]            maintenance_read_address;
  logic                                 maintenance_granted;
  logic                                 scrub;
  logic                                 step_active;
  logic                                 step_write;
  logic                                 compact_low;
  logic [4:0]                           step_hole;
  word_t                                hold_word;
  logic                                 hold_push;
  logic [ENTRIES_PER_SUBLIST-1:0]       hold_entry_load;
  logic                                 hold_release;
  logic                                 hold_drop;
  logic                                 hold_free;
  logic                                 hold_lost;
  logic                                 merge_commit;
  logic                                 reclaim_commit;
  logic                                 write_commit;
  logic                                 scrub_push;
  logic [INDEX_W-1:0]                   operation_index;
  logic [SUBLIST_ADDR_W-1:0]            first_address;
  logic [SUBLIST_ADDR_W-1:0]            second_address;
  logic [ENTRIES_PER_SUBLIST-1:0]       first_mask;
  logic [RANK_W-1:0]                    first_rank;
  logic [TIME_W-1:0]                    first_eligibility;
  logic [ENTRIES_PER_SUBLIST-1:0]       second_mask;
  logic [RANK_W-1:0]                    second_rank;
  logic [TIME_W-1:0]                    second_eligibility;

  bank_request_search u_request_search (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .request_now            (request_now),
    .time_now               (time_now),
    .used                   (used),
    .occupied               (occupied),
    .address                (address),
    .mask                   (mask),
    .min_eligibility        (min_eligibility),
    .record_valid           (record_valid),
    .record_pending         (record_pending),
    .record_address         (record_address),
    .record_position        (record_position),
    .record_rest_count      (record_rest_count),
    .record_rest_eligibility(record_rest_eligibility),
    .outcome_valid          (outcome_valid),
    .extract_now            (extract_now),
    .deferred_valid         (deferred_valid),
    .deferred_address       (deferred_address),
    .deferred_eligibility   (deferred_eligibility),
    .record_load            (record_load),
    .record_hold            (record_hold),
    .snapshot_address       (snapshot_address),
    .snapshot_position      (snapshot_position),
    .snapshot_occupied      (snapshot_occupied),
    .snapshot_eligibility   (snapshot_eligibility),
    .commit                 (commit),
    .commit_split           (move.split),
    .commit_lower_moves     (lower_moves),
    .commit_address         (move.address),
    .commit_lower_address   (move.lower_address),
    .commit_index           (insert_index),
    .remove                 (remove),
    .remove_index           (remove_index),
    .last_insert_valid      (last_insert_valid),
    .last_insert_index      (last_insert_index),
    .last_insert_mask       (last_insert_mask),
    .last_insert_lower_moves(history_move.split && history_move.bound == 5'd9),
    .last_insert_address    (history_move.address),
    .outcome_match          (outcome_match),
    .stage1_valid           (stage1_valid),
    .stage1_held_valid      (stage1_held_valid),
    .stage1_held_address    (stage1_held_address),
    .stage2_valid           (stage2_valid),
    .stage2_request         (stage2_request),
    .stage2_time            (stage2_time),
    .stage2_address         (stage2_address),
    .stage2_mask            (stage2_mask),
    .stage2_held_valid      (stage2_held_valid),
    .stage2_held_before     (stage2_held_before),
    .stage2_held_in_read    (stage2_held_in_read),
    .stage2_held_position   (stage2_held_position)
  );

  bank_select u_select (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .time_now               (time_now),
    .time_known             (time_known),
    .outcome_taken          (outcome_taken),
    .stage2_valid           (stage2_valid),
    .stage2_request         (stage2_request),
    .stage2_time            (stage2_time),
    .stage2_address         (stage2_address),
    .stage2_mask            (stage2_mask),
    .stage2_held_valid      (stage2_held_valid),
    .stage2_held_before     (stage2_held_before),
    .stage2_held_in_read    (stage2_held_in_read),
    .stage2_held_position   (stage2_held_position),
    .read_word              (read_word),
    .insert_valid           (insert_valid),
    .insert_time            (insert_time),
    .record_address         (record_address),
    .record_position        (record_position),
    .record_rest_count      (record_rest_count),
    .record_rest_eligibility(record_rest_eligibility),
    .history_valid          (history_valid),
    .history_age            (history_age),
    .history_move           (history_move),
    .history_rest_lower     (history_rest_lower),
    .history_rest_upper     (history_rest_upper),
    .history_record_live    (history_record_live),
    .commit                 (commit),
    .commit_move            (move),
    .commit_rest_lower      (rest_lower),
    .commit_rest_upper      (rest_upper),
    .word_eligible          (word_eligible),
    .raised_word            (raised_word),
    .pair_future_valid      (pair_future_valid),
    .pair_future            (pair_future),
    .read_valid             (read_valid),
    .read_address           (read_address),
    .select_valid           (select_valid),
    .select_read            (select_read),
    .select_address         (select_address),
    .output_held            (output_held),
    .output_found           (output_found),
    .output_candidate       (output_candidate),
    .record_load            (record_load),
    .record_hold            (record_hold),
    .snapshot_address       (snapshot_address),
    .snapshot_position      (snapshot_position),
    .snapshot_occupied      (snapshot_occupied),
    .snapshot_eligibility   (snapshot_eligibility),
    .record_address_next    (record_address_next),
    .record_position_next   (record_position_next),
    .record_rest_next       (record_rest_next)
  );

  bank_held_candidate u_held_candidate (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .outcome_valid            (outcome_valid),
    .outcome_taken            (outcome_taken),
    .select_valid             (select_valid),
    .record_load              (record_load),
    .record_hold              (record_hold),
    .output_candidate         (output_candidate),
    .record_address_next      (record_address_next),
    .record_position_next     (record_position_next),
    .record_rest_next         (record_rest_next),
    .commit                   (commit),
    .commit_move              (move),
    .commit_index             (insert_index),
    .commit_old_mask          (old_mask),
    .commit_rest_lower        (rest_lower),
    .commit_rest_upper        (rest_upper),
    .commit_record_place      (record_place),
    .commit_record_here       (record_here),
    .commit_record_count      (record_count),
    .commit_record_rank       (commit_record_rank),
    .commit_record_eligibility(commit_record_eligibility),
    .defer                    (defer),
    .extract_now              (extract_now),
    .record_valid             (record_valid),
    .record_pending           (record_pending),
    .record_address           (record_address),
    .record_position          (record_position),
    .record_flow              (record_flow),
    .record_rank              (record_rank),
    .record_rest_count        (record_rest_count),
    .record_rest_rank         (record_rest_rank),
    .record_rest_eligibility  (record_rest_eligibility),
    .deferred_valid           (deferred_valid),
    .deferred_address         (deferred_address),
    .deferred_rank            (deferred_rank),
    .deferred_eligibility     (deferred_eligibility),
    .history_valid            (history_valid),
    .history_age              (history_age),
    .history_move             (history_move),
    .history_rest_lower       (history_rest_lower),
    .history_rest_upper       (history_rest_upper),
    .history_record_live      (history_record_live),
    .last_insert_valid        (last_insert_valid),
    .last_insert_index        (last_insert_index),
    .last_insert_mask         (last_insert_mask)
  );

  bank_park_queue u_park_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .external_insert(external_insert),
    .external_entry (external_entry),
    .insert_busy    (insert_busy),
    .last_used      (used[SUBLISTS-1]),
    .insert_complete(insert_complete),
    .insert_relaunch(insert_relaunch),
    .insert_entry   (insert_entry),
    .no_free        (no_free),
    .launch         (park_launch),
    .search_start   (search_start),
    .search_entry   (search_entry),
    .commit         (commit),
    .busy           (park_busy)
  );

  bank_insert_search u_insert_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .search_start     (search_start),
    .search_entry     (search_entry),
    .relaunch         (park_launch),
    .time_now         (time_now),
    .occupied         (occupied),
    .address          (address),
    .min_rank         (min_rank),
    .commit           (commit),
    .commit_index     (insert_index),
    .commit_split     (move.split),
    .commit_lower_rank(descriptor_lower.min_rank),
    .commit_upper_rank(descriptor_upper.min_rank),
    .remove           (remove),
    .remove_index     (remove_index),
    .merge            (merge_commit),
    .merge_address    (first_address),
    .request_read     (stage2_valid),
    .request_next     (stage1_valid),
    .drain_ready      (drain_ready),
    .free_slots       (free_slots),
    .read_request     (insert_read),
    .read_yield       (insert_yield),
    .read_address     (insert_read_address),
    .pipeline_busy    (insert_busy),
    .pipeline_count   (insert_count),
    .searching        (insert_searching),
    .target_valid     (insert_target_valid),
    .target_options   (insert_target_options),
    .insert_valid     (insert_valid),
    .insert_read_done (insert_read_done),
    .insert_complete  (insert_complete),
    .complete_next    (commit_next),
    .insert_relaunch  (insert_relaunch),
    .insert_entry     (insert_entry),
    .insert_index     (insert_index),
    .insert_address   (insert_address),
    .insert_time      (insert_time)
  );

  // a split writes only its new sublist, which takes the half with the new entry
  assign upper_written = move.split && move.bound != 5'd9;
  assign lower_moves = move.split && move.bound == 5'd9;

  bank_store_port u_store_port (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .request_read             (stage2_valid),
    .request_address          (stage2_address),
    .insert_read              (insert_read),
    .insert_yield             (insert_yield),
    .insert_address           (insert_read_address),
    .maintenance_read         (maintenance_read),
    .maintenance_address      (maintenance_read_address),
    .maintenance_granted      (maintenance_granted),
    .commit                   (commit),
    .commit_address           (written_address(move)),
    .commit_word              ((upper_written && !step_active) ? word_upper : word_lower),
    .scrub_push               (scrub_push),
    .maintenance_write_address(first_address),
    .raised_word              (raised_word),
    .hold_push                (hold_push),
    .hold_entry_load          (hold_entry_load),
    .hold_step                (step_write),
    .hold_release             (hold_release),
    .hold_drop                (hold_drop),
    .hold_free                (hold_free),
    .hold_lost                (hold_lost),
    .hold_word                (hold_word),
    .read_word                (read_word),
    .read_for_engine          (read_for_engine),
    .drain_ready              (drain_ready),
    .free_slots               (free_slots)
  );

  bank_sublist_engine u_sublist_engine (
    .clk                    (clk),
    .scan_en                (scan_en),
    .time_now               (time_now),
    .time_known             (time_known),
    .insert_valid           (insert_valid),
    .insert_read_done       (insert_read_done),
    .insert_complete        (insert_complete),
    .insert_entry           (insert_entry),
    .insert_index           (insert_index),
    .insert_address         (insert_address),
    .insert_time            (insert_time),
    .read_for_engine        (read_for_engine),
    .read_word              (read_word),
    .word_eligible          (word_eligible),
    .raised_word            (raised_word),
    .pair_future_valid      (pair_future_valid),
    .pair_future            (pair_future),
    .used                   (used),
    .address                (address),
    .mask                   (mask),
    .min_rank               (min_rank),
    .min_eligibility        (min_eligibility),
    .record_valid           (record_valid),
    .record_address         (record_address),
    .record_position        (record_position),
    .record_rest_count      (record_rest_count),
    .record_rest_rank       (record_rest_rank),
    .record_rest_eligibility(record_rest_eligibility),
    .extract_now            (extract_now),
    .probe_index            (probe_index),
    .step_active            (step_active),
    .hold_word              (hold_word),
    .work_valid             (work_valid),
    .compact_low            (compact_low),
    .step_hole              (step_hole),
    .insert_arrives         (insert_arrives),
    .engine_descriptor      (engine_descriptor),
    .move                   (move),
    .no_free                (no_free),
    .extract_here           (extract_here),
    .old_mask               (old_mask),
    .descriptor_lower       (descriptor_lower),
    .descriptor_upper       (descriptor_upper),
    .word_lower             (word_lower),
    .word_upper             (word_upper),
    .rest_lower             (rest_lower),
    .rest_upper             (rest_upper),
    .record_place           (record_place),
    .record_here            (record_here),
    .record_count           (record_count),
    .record_rank            (commit_record_rank),
    .record_eligibility     (commit_record_eligibility)
  );

  bank_maintenance u_maintenance (
    .clk                 (clk),
    .rst_n               (rst_n),
    .time_known          (time_known),
    .external_insert     (external_insert),
    .park_launch         (park_launch),
    .insert_busy         (insert_busy),
    .insert_holding      (insert_valid),
    .insert_address      (insert_address),
    .insert_searching    (insert_searching),
    .insert_target_valid (insert_target_valid),
    .insert_target_options(insert_target_options),
    .insert_arrives      (insert_arrives),
    .insert_commit_next  (commit_next),
    .insert_commit       (commit),
    .insert_split        (move.split),
    .insert_lower_moves  (lower_moves),
    .insert_index        (insert_index),
    .last_insert_valid   (last_insert_valid),
    .last_insert_address (written_address(history_move)),
    .request_now         (request_now),
    .stage1_valid        (stage1_valid),
    .outcome_valid       (outcome_valid),
    .extract_now         (extract_now),
    .free_slots          (free_slots),
    .record_valid        (record_valid),
    .record_address      (record_address),
    .record_position     (record_position),
    .record_rest_rank    (record_rest_rank),
    .record_rest_eligibility(record_rest_eligibility),
    .deferred_valid      (deferred_valid),
    .deferred_address    (deferred_address),
    .deferred_rank       (deferred_rank),
    .deferred_eligibility(deferred_eligibility),
    .stage1_held_valid   (stage1_held_valid),
    .stage1_held_address (stage1_held_address),
    .stage2_valid        (stage2_valid),
    .stage2_address      (stage2_address),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .select_read         (select_read),
    .select_address      (select_address),
    .used                (used),
    .occupied            (occupied),
    .address             (address),
    .mask                (mask),
    .engine_descriptor   (engine_descriptor),
    .read_granted        (maintenance_granted),
    .hold_free           (hold_free),
    .hold_lost           (hold_lost),
    .probe_index         (probe_index),
    .read_request        (maintenance_read),
    .read_request_address(maintenance_read_address),
    .scrub               (scrub),
    .hold_push           (hold_push),
    .hold_entry_load     (hold_entry_load),
    .step_active         (step_active),
    .step_write          (step_write),
    .compact_low         (compact_low),
    .step_hole           (step_hole),
    .work_valid          (work_valid),
    .hold_release        (hold_release),
    .hold_drop           (hold_drop),
    .merge_commit        (merge_commit),
    .reclaim_commit      (reclaim_commit),
    .write_commit        (write_commit),
    .scrub_push          (scrub_push),
    .remove              (remove),
    .remove_index        (remove_index),
    .operation_index     (operation_index),
    .first_address       (first_address),
    .first_mask          (first_mask),
    .first_rank          (first_rank),
    .first_eligibility   (first_eligibility),
    .second_address      (second_address),
    .second_mask         (second_mask),
    .second_rank         (second_rank),
    .second_eligibility  (second_eligibility)
  );

  bank_descriptor_commit u_descriptor_commit (
    .time_now               (time_now),
    .time_known             (time_known),
    .commit                 (commit),
    .commit_index           (insert_index),
    .commit_split           (move.split),
    .extract_here           (extract_here),
    .descriptor_lower       (descriptor_lower),
    .descriptor_upper       (descriptor_upper),
    .engine_descriptor      (engine_descriptor),
    .insert_arrives         (insert_arrives),
    .work_valid             (work_valid),
    .merge_commit           (merge_commit),
    .reclaim_commit         (reclaim_commit),
    .write_commit           (write_commit),
    .scrub                  (scrub),
    .operation_index        (operation_index),
    .first_address          (first_address),
    .first_mask             (first_mask),
    .first_rank             (first_rank),
    .first_eligibility      (first_eligibility),
    .second_address         (second_address),
    .second_mask            (second_mask),
    .second_rank            (second_rank),
    .second_eligibility     (second_eligibility),
    .extract_now            (extract_now),
    .outcome_match          (outcome_match),
    .record_position        (record_position),
    .record_rest_rank       (record_rest_rank),
    .record_rest_eligibility(record_rest_eligibility),
    .deferred_valid         (deferred_valid),
    .deferred_rank          (deferred_rank),
    .deferred_eligibility   (deferred_eligibility),
    .take_left              (take_left),
    .take_right             (take_right),
    .take_primary           (take_primary),
    .take_upper             (take_upper),
    .tags_primary           (tags_primary),
    .clear                  (clear),
    .primary                (primary),
    .upper                  (upper),
    .tail_address           (tail_address),
    .defer                  (defer)
  );

  bank_up_link u_up_link (
    .clk             (clk),
    .rst_n           (rst_n),
    .used            (used),
    .occupied        (occupied),
    .min_rank        (min_rank),
    .select_valid    (select_valid),
    .output_held     (output_held),
    .output_found    (output_found),
    .output_candidate(output_candidate),
    .record_flow     (record_flow),
    .record_rank     (record_rank),
    .park_busy       (park_busy),
    .insert_next     (insert_next),
    .external_insert (external_insert),
    .pipeline_count  (insert_count),
    .split_commit    (commit && move.split),
    .merge_commit    (merge_commit),
    .up_kind         (up_kind),
    .up_valid        (up_valid),
    .up_rank         (up_rank),
    .up_flow         (up_flow),
    .up_busy         (up_busy),
    .up_split        (up_split),
    .up_merge        (up_merge)
  );

  // chains are stitched in layout
  assign scan_so = '0;

endmodule
