# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the placed partition
# ----------------------------------------------------------------------------

source flow/open.tcl

# Every layer that the partition uses is closed over its whole area, so the
# top routes over it only above M6.
write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef

estimate_parasitics -placement
write_timing_model -library_name ${level}_ss $level_dir/views/${level}_SS.lib
