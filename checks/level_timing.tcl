# Timing of one level alone

# Check the settings of the session
foreach name {CHECK_LEVEL CHECK_CORNER CHECK_MODE CHECK_MANIFEST CHECK_LIBS CHECK_SDC CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "level_timing: FAIL, $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_OUT)
set start [clock seconds]
file mkdir $out_dir

proc progress {message} {
    puts "level_timing: $::level $::corner $::mode: $message ([expr {[clock seconds] - $::start}] s)"
    flush stdout
}

proc fail {message} {
    puts "level_timing: FAIL, $::level $::corner $::mode: $message"
    exit 1
}

proc capture {args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} result]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$args: $result"
    }
    return $text
}

# Find the level's netlist and parasitics, and the slice's view of the corner, in the manifest
if {![file readable $::env(CHECK_MANIFEST)]} {
    fail "no manifest $::env(CHECK_MANIFEST)"
}
set netlist ""
set spef ""
set view ""
set handle [open $::env(CHECK_MANIFEST)]
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    lassign $words kind name
    if {$kind eq "netlist" && $name eq $level} {
        set netlist [lindex $words 2]
    } elseif {$kind eq "spef" && $name eq $level && [lindex $words 2] eq $corner} {
        set spef [lindex $words 3]
        set spef_source [lrange $words 4 end]
    } elseif {$kind eq "view" && $name eq "wdb_slice" && [lindex $words 2] eq $corner} {
        set view [lindex $words 3]
    } elseif {$kind eq "run" && $name eq $level} {
        set run [lrange $words 2 end]
    }
}
close $handle
if {![info exists run]} {
    fail "the manifest names no sign-off run of $level"
}
foreach {what path} [list netlist $netlist parasitics $spef] {
    if {$path eq "" || ![file readable $path]} {
        fail "the manifest gives no readable $what of $level for the $corner corner"
    }
}
if {[lindex $spef_source 0] ne "sign-off"} {
    fail "the parasitics of $level are not sign-off's own extraction"
}
if {$level eq "wdb_top" && ($view eq "" || ![file readable $view])} {
    fail "the manifest gives no readable slice view for the $corner corner"
}

# Read the cells and macros, and the slice's view at the top
set handle [open $::env(CHECK_LIBS)]
set libs [regexp -all -inline {\S+} [read $handle]]
close $handle
if {![llength $libs]} {
    fail "the Liberty list $::env(CHECK_LIBS) is empty"
}
if {$level eq "wdb_top"} {
    lappend libs $view
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
progress "linked $level with [llength [get_cells *]] cells"

# Read the parasitics, from a copy with its coupling capacitance scaled under a crosstalk bound
set summary [open $out_dir/summary.txt w]
puts $summary "session $level $corner $mode"
puts $summary "run $level $run"
source [file join [file dirname [info script]] coupling_copy.tcl]
read_spef [coupling_copy $level $spef $summary]
puts $summary "parasitics $level $spef $spef_source"
set text [capture report_parasitic_annotation]
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "the annotation report has no count of unannotated drivers"
}
puts $summary "unannotated_count $count"
progress "read the parasitics, $count drivers without parasitics"

# Read the level's constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts $summary "sdc $::env(CHECK_SDC)"

# Group the paths between registers and at the ports, and write the worst of each group
set registers [all_registers -cells]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
group_path -name internal -from $registers -to $registers
group_path -name input_to_register -from $inputs -to $registers
group_path -name register_to_output -from $registers -to $outputs
group_path -name input_to_output -from $inputs -to $outputs
foreach {side label} {max setup min hold} {
    puts $summary "${label}_worst [string trim [capture report_worst_slack -$side -digits 3]]"
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
        puts $summary [join [list path $label [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] "\t"]
        incr count
    }
    if {!$count} {
        fail "no $label path was timed"
    }
}
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $out_dir/hold_paths.txt
progress "done"
