# NO-UPDATE BIT
# The bit rides with the resilient bit, whose registers synthesis removed from the base because
# nothing reads them. Each new register therefore takes the enable of the partition count's bit 1,
# which follows the same rule, and only its data differs.
register u_ingest.pending_no_update -like {u_ingest.pending_count[1]} \
  -data {u_ingest.head_record[1] u_ingest.head_record[4]}
register u_ingest.started_no_update -like {u_ingest.started_count[1]} \
  -data {u_ingest.pending_count[1] u_ingest.pending_no_update}
register u_ingest.frame_no_update -like {u_ingest.frame_count[1]} \
  -data {u_ingest.pending_count[1] u_ingest.pending_no_update u_ingest.started_count[1] u_ingest.started_no_update}

# Synthesis flattens the descriptor queue's count array with entry 1 in entry_count[2:0] and entry 0
# in entry_count[5:3], and the no-update array with entry 1 in bit 0 and entry 0 in bit 1. Entry 0
# is the head, which loads from entry 1 when that one is valid.
register {u_frame_ctrl.entry_no_update[0]} -like {u_frame_ctrl.entry_count[1]} \
  -data {u_ingest.frame_count[1] u_ingest.frame_no_update}
register {u_frame_ctrl.entry_no_update[1]} -like {u_frame_ctrl.entry_count[4]} \
  -data {u_ingest.frame_count[1] u_ingest.frame_no_update u_frame_ctrl.entry_count[1] {u_frame_ctrl.entry_no_update[0]}}

# The search's own count register is gone from the base too, so the search start's hold term
# (low when a search starts) is taken from the gate in front of search_start.
register u_frame_ctrl.search_no_update -hold [driver_input u_frame_ctrl.search_start A sg13g2_nor2b_1] \
  -load {u_frame_ctrl.entry_no_update[1]}

# DECISION
register_clear {u_search.g_lane[0].u_lane.decide_update} -when u_frame_ctrl.search_no_update
