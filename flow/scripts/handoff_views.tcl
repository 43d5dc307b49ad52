# Timing view of one corner, and the abstract

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# Read the corner's libraries alone, since with several corners loaded every view gets
# the slow clock-to-output
define_corners $corner
set handle [open $::env(HANDOFF_LIBS)]
foreach lib [regexp -all -inline {\S+} [read $handle]] {
    read_liberty -corner $corner $lib
}
close $handle
read_db $::env(HANDOFF_DB)
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Time the level with the views' constraints, which have no input drivers
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts [format "handoff_views: %s %s: setup slack %.1f ps, hold slack %.1f ps, with no input drivers" $level $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the timing view, and the LEF once
write_timing_model -scene $corner -library_name ${level}_$corner $::env(HANDOFF_LIB_OUT)
puts "handoff_views: $level $corner: wrote $::env(HANDOFF_LIB_OUT)"
if {[info exists ::env(HANDOFF_LEF_OUT)] && $::env(HANDOFF_LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
    puts "handoff_views: $level: wrote $::env(HANDOFF_LEF_OUT)"
}
