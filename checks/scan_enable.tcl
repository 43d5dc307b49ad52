# scan_en timing of one level

# Check the settings of the session
foreach name {SCAN_LEVEL SCAN_CORNER SCAN_LIBS SCAN_NETLIST SCAN_SPEF SCAN_SDC SCAN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_enable: FAIL, $name is not set"
        exit 1
    }
}
set level $::env(SCAN_LEVEL)
set corner $::env(SCAN_CORNER)

proc fail {message} {
    puts "scan_enable: FAIL, $::level $::corner: $message"
    exit 1
}

# Read the corner's Liberty, the routed netlist and sign-off's parasitics
foreach path [list $::env(SCAN_LIBS) $::env(SCAN_NETLIST) $::env(SCAN_SPEF) $::env(SCAN_SDC)] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
set handle [open $::env(SCAN_LIBS)]
set libs [regexp -all -inline {\S+} [read $handle]]
close $handle
if {![llength $libs]} {
    fail "the Liberty list is empty"
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(SCAN_NETLIST)
link_design $level
read_spef $::env(SCAN_SPEF)

# Time the shift mode with the tree built, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
puts "scan_enable: $level $corner: read [llength $libs] Liberty files, the netlist, parasitics and $::env(SCAN_SDC)"

# Measure insertion to every SE pin, of scan flops, of clock gates and, at the top, of the
# slice instances
source [file join [file dirname [info script]] scan_enable_paths.tcl]
set enable [get_ports scan_en]
if {[catch {measure_scan_enable $enable} measured]} {
    fail $measured
}
set gates [dict get $measured gates]
if {![dict get $measured flops]} {
    fail "scan_en reaches no scan flop"
}

# Write the figures, the worst paths from scan_en and the worst path to a clock gate
set report [open $::env(SCAN_OUT) w]
puts $report "scan_enable $level $corner"
puts $report "endpoints scan_flops [dict get $measured flops] clock_gates [llength $gates] slice_pins [llength [dict get $measured slices]]"
puts $report [format "insertion_ps min %.1f max %.1f" [dict get $measured insertion_min] [dict get $measured insertion_max]]
foreach {side label} {max setup min hold} {
    set path [find_timing_paths -path_delay $side -from $enable -group_path_count 1]
    if {![llength $path]} {
        fail "no $label path from scan_en"
    }
    set path [worst_path $path]
    puts $report [format "%s_slack_ps %.1f %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
if {[llength $gates]} {
    foreach side {max min} {
        set path [worst_path [find_timing_paths -path_delay $side -from $enable -to $gates -group_path_count 1]]
        report_checks -path_delay $side -from $enable -to [get_property $path endpoint] -format full_clock \
            -digits 1 >> $::env(SCAN_OUT)
    }
}
puts "scan_enable: [string map {\n {; }} [string trim [exec head -n 5 $::env(SCAN_OUT)]]]"
