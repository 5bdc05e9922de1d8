# LLRT routed parasitics

read_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_IN)

# Extract in a session of its own
# The ECO's repair reads this SPEF. Extracting in the repair's own session
# was followed by a detailed route that laid a second copy of every wire
# (runs/008).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(LLRT_ECO_SPEF)
