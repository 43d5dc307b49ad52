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

# Return the worst of the paths, one for each path group
proc worst_path {paths} {
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Measure insertion from the pins that scan_en drives to every SE pin, of scan flops, of clock
# gates and, at the top, of the slice instances
set enable [get_ports scan_en]
set sources [get_pins -quiet -of_objects [get_nets -quiet scan_en]]
if {![llength $sources]} {
    fail "scan_en drives no pin"
}
set source_max [tcl::mathfunc::max {*}[lmap pin $sources {get_property $pin arrival_max_rise}] \
    {*}[lmap pin $sources {get_property $pin arrival_max_fall}]]
set source_min [tcl::mathfunc::min {*}[lmap pin $sources {get_property $pin arrival_min_rise}] \
    {*}[lmap pin $sources {get_property $pin arrival_min_fall}]]
set counts [dict create flop 0 gate 0 slice 0]
set gates {}
set insertion_max -1e30
set insertion_min 1e30
foreach pin [get_fanout -from $enable -endpoints_only -flat] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set port [lindex [split [get_full_name $pin] /] end]
    if {$cell eq "wdb_slice" && $port eq "scan_en"} {
        dict incr counts slice
    } elseif {$port ne "SE"} {
        continue
    } elseif {[string match ICG* $cell]} {
        dict incr counts gate
        lappend gates $pin
    } else {
        dict incr counts flop
    }
    foreach edge {rise fall} {
        set insertion_max [expr {max($insertion_max, [get_property $pin arrival_max_$edge] - $source_max)}]
        set insertion_min [expr {min($insertion_min, [get_property $pin arrival_min_$edge] - $source_min)}]
    }
}
if {![dict get $counts flop]} {
    fail "scan_en reaches no scan flop"
}

# Write the figures, the worst paths from scan_en and the worst path to a clock gate
set report [open $::env(SCAN_OUT) w]
puts $report "scan_enable $level $corner"
puts $report "endpoints scan_flops [dict get $counts flop] clock_gates [dict get $counts gate] slice_pins [dict get $counts slice]"
puts $report [format "insertion_ps min %.1f max %.1f" $insertion_min $insertion_max]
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
