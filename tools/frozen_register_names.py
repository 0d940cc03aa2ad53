# Copy of a synthesized netlist of the bank in which each register instance takes its name at the RTL
# freeze (3857b11), for the equivalence proof of the split RTL against the frozen RTL.
# python3 tools/frozen_register_names.py NETLIST COPY FROZEN_REGISTER_LIST
import re, sys
source, target, frozen_list = sys.argv[1:4]
pairs = """
u_link_input.link_valid in_valid
u_link_input.link_operation in_op
u_link_input.link_late in_late
u_link_input.link_payload in_payload
u_link_input.outcome_valid outcome_valid
u_link_input.outcome_taken outcome_taken
u_link_input.time_now time_now
u_link_input.time_known time_known
u_link_input.delayed_valid dly_valid
u_link_input.delayed_entry dly_entry
u_request_search.stage1_valid s1_valid
u_request_search.stage1_held_valid s1_held_valid
u_request_search.stage1_time s1_time
u_request_search.stage1_flags s1_flags
u_request_search.stage1_held_address s1_held_addr
u_request_search.stage1_held_position s1_held_pos
u_request_search.stage1_held_occupied s1_held_ne
u_request_search.stage1_held_eligibility s1_held_elig
u_request_search.stage2_valid s2_valid
u_request_search.stage2_request s2_any
u_request_search.stage2_time s2_time
u_request_search.stage2_address s2_addr
u_request_search.stage2_mask s2_mask
u_request_search.stage2_held_valid s2_held_valid
u_request_search.stage2_held_before s2_held_before
u_request_search.stage2_held_in_read s2_held_in_read
u_request_search.stage2_held_position s2_held_pos
u_select.read_valid rd_valid
u_select.read_request rd_any
u_select.read_time rd_time
u_select.read_address rd_addr
u_select.read_mask rd_mask
u_select.read_held_valid rd_held_valid
u_select.read_held_before rd_held_before
u_select.read_held_in_read rd_held_in_read
u_select.read_held_position rd_held_pos
u_select.select_valid sel_valid
u_select.select_read sel_read
u_select.select_address sel_addr
u_select.select_held_valid sel_held_valid
u_select.select_held_before sel_held_before
u_select.select_held_in_read sel_held_in_read
u_select.select_held_position sel_held_pos
u_select.select_kept_found sel_found_a
u_select.select_taken_found sel_found_b
u_select.select_kept_position sel_pos_a
u_select.select_taken_position sel_pos_b
u_select.select_kept_candidate sel_cand_a
u_select.select_taken_candidate sel_cand_b
u_select.select_rest sel_stats
u_select.select_quad_future_valid sel_t2v
u_select.select_quad_future sel_t2
u_held_candidate.record_valid rec_valid
u_held_candidate.record_pending rec_pending
u_held_candidate.record_address rec_addr
u_held_candidate.record_position rec_pos
u_held_candidate.record_flow rec_flow
u_held_candidate.record_rank rec_rank
u_held_candidate.record_rest_count rec_rest_cnt
u_held_candidate.record_rest_rank rec_rest_rank
u_held_candidate.record_rest_eligibility rec_rest_elig
u_held_candidate.deferred_valid pend_valid
u_held_candidate.deferred_address pend_addr
u_held_candidate.deferred_rank pend_rank
u_held_candidate.deferred_eligibility pend_elig
u_held_candidate.history_valid hist_valid
u_held_candidate.history_age hist_age
u_held_candidate.history_move hist_x
u_held_candidate.history_rest_lower hist_st_lo
u_held_candidate.history_rest_upper hist_st_hi
u_held_candidate.history_record_live hist_rec_live
u_held_candidate.last_insert_valid last_valid
u_held_candidate.last_insert_index last_idx
u_held_candidate.last_insert_mask last_mask
u_insert_search.stage1_valid is1_valid
u_insert_search.stage1_entry is1_entry
u_insert_search.stage1_at_or_below is1_cond
u_insert_search.stage1_commit is1_seen
u_insert_search.stage1_relaunch is1_int
u_insert_search.stage2_valid is2_valid
u_insert_search.stage2_entry is2_entry
u_insert_search.stage2_index is2_idx
u_insert_search.stage2_commit is2_seen
u_insert_search.stage2_relaunch is2_int
u_insert_search.insert_valid es_valid
u_insert_search.insert_age es_age
u_insert_search.insert_read_done es_read_done
u_insert_search.insert_entry es_entry
u_insert_search.insert_index es_idx
u_insert_search.insert_address es_addr
u_insert_search.insert_relaunch es_int
u_store_port.read_for_engine rdq_eng
u_store_port.read_hit rdq_hit
u_store_port.read_slot rdq_slot
u_store_port.upper_pending upper_pend
u_store_port.upper_address upper_addr
u_store_port.u_write_buffer.valid u_write_buffer.valid
u_store_port.u_write_buffer.age u_write_buffer.age
u_store_port.u_write_buffer.address u_write_buffer.addr
u_sublist_engine.target eng_base
u_sublist_engine.move_split eng_split
u_sublist_engine.move_low eng_lo
u_sublist_engine.move_high eng_hi
u_sublist_engine.move_up eng_up
u_sublist_engine.move_bound eng_bound
u_sublist_engine.move_word_eligible eng_el
u_sublist_engine.move_new_eligible eng_eln
u_sublist_engine.move_pair_future_valid eng_t1v
u_sublist_engine.move_pair_future eng_t1
u_sublist_engine.move_time eng_time
u_sublist_engine.engine_valid eng_valid
u_maintenance.state bg_state
u_maintenance.operation_index bg_idx
u_maintenance.operation bg_op
u_maintenance.first_address bg_addr_a
u_maintenance.second_address bg_addr_b
u_maintenance.first_last_slot bg_last_a
u_maintenance.dirty bg_dirty
u_maintenance.scan_index scan_idx
u_maintenance.scrub_index scrub_idx
u_maintenance.scrub_wait scrub_wait
u_maintenance.previous_valid scan_prev_valid
u_maintenance.scan_rest scan_rest
u_maintenance.previous_used scan_prev_used
u_maintenance.previous_address scan_prev_addr
u_maintenance.previous_mask scan_prev_mask
u_maintenance.second_mask bgb_mask
u_maintenance.second_rank bgb_rank
u_maintenance.second_eligibility bgb_elig
u_park_queue.count pq_count
u_park_queue.in_flight pq_inflight
u_park_queue.entries pq_entry
u_up_link.report_valid rep_valid
u_up_link.report_rank rep_rank
u_up_link.up_kind up_kind
u_up_link.up_valid up_valid
u_up_link.up_rank up_rank
u_up_link.up_flow up_flow
u_up_link.up_busy up_busy
u_up_link.up_split up_split
u_up_link.up_merge up_merge
"""
table = dict(line.split() for line in pairs.strip().splitlines())
patterns = [
    (re.compile(r"^u_descriptor_array\.g_descriptor\[(\d+)\]\.(used_q|address_q|mask_q|rank_q|eligibility_q)$"),
     lambda m: f"u_descriptors.g_desc[{m.group(1)}]." + {"address_q": "addr_q", "eligibility_q": "elig_q"}.get(m.group(2), m.group(2))),
    (re.compile(r"^u_store_port\.u_write_buffer\.g_slot\[(\d+)\]\.word_q$"), lambda m: f"u_write_buffer.g_slot[{m.group(1)}].word_q"),
    (re.compile(r"^u_sublist_engine\.g_slot\[(\d+)\]\.slot_q$"), lambda m: f"g_eng_slot[{m.group(1)}].slot_q"),
]
def old_base(base):
    if base in table:
        return table[base]
    for pattern, make in patterns:
        m = pattern.match(base)
        if m:
            return make(m)
    return None
text = open(source).read()
unmapped = set()
used = set()
def rename(m):
    name, index, suffix = m.group(1), m.group(2), m.group(3)
    base = name
    extra = index
    # an unpacked element such as entries[0] is part of the base
    old = old_base(base)
    if old is None:
        unmapped.add(base)
        return m.group(0)
    used.add(old)
    return "\\" + old + extra + suffix + " "
text = re.sub(r"\\((?:[^\s\[]|\[\d+\]\.)+)((?:\[\d+\])*)(\$_[A-Z0-9_]+_) ", rename, text)
open(target, "w").write(text)
frozen = set(open(frozen_list).read().split())
print("unmapped new registers:", sorted(unmapped))
missing = sorted(b for b in frozen if re.sub(r"\[\d+\]$", "", b) not in used and b not in used)
print("frozen register names not produced:", missing[:20], len(missing))
