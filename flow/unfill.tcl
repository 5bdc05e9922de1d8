# LLRT fill removal

# Take the fill out of a routed database for another repair
# Its legalization locks every unchanged cell, fill included, so a filled
# row leaves the new buffers no site (DPL-0036 with 335 hold buffers in
# run 019). The route that follows the repair places fill again.
read_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_IN)
set before [llength [[ord::get_db_block] getInsts]]
remove_fillers
utl::info FLW 725 "Removed [expr { $before - [llength [[ord::get_db_block] getInsts]] }] fill cells."
write_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_OUT)
