# Flat timing across both levels

# Check the settings of the session
foreach name {CHECK_CORNER CHECK_MODE CHECK_MANIFEST CHECK_LIBS CHECK_SDC CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL, $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_OUT)
set start [clock seconds]
file mkdir $out_dir

proc progress {message} {
    puts "flat_timing: $::corner $::mode: $message ([expr {[clock seconds] - $::start}] s)"
    flush stdout
}

proc fail {message} {
    puts "flat_timing: FAIL, $::corner $::mode: $message"
    exit 1
}

# Return what a command reports, and stop on its error
proc capture {args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} result]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$args: $result"
    }
    return $text
}

# Read the manifest of copied inputs
if {![file readable $::env(CHECK_MANIFEST)]} {
    fail "no manifest $::env(CHECK_MANIFEST)"
}
set manifest [dict create]
set handle [open $::env(CHECK_MANIFEST)]
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        netlist { dict set manifest netlist [lindex $words 1] [lindex $words 2] }
        spef {
            if {[lindex $words 2] eq $corner} {
                dict set manifest spef [lindex $words 1] [lindex $words 3]
                dict set manifest spef_source [lindex $words 1] [lrange $words 4 end]
            }
        }
        run { dict set manifest run [lindex $words 1] [lrange $words 2 end] }
    }
}
close $handle
foreach {kind level} {netlist wdb_slice netlist wdb_top spef wdb_slice spef wdb_top} {
    if {![dict exists $manifest $kind $level]} {
        fail "the manifest names no $kind of $level for the $corner corner"
    }
    set path [dict get $manifest $kind $level]
    if {![file readable $path]} {
        fail "$kind $path of $level is missing"
    }
}
foreach level {wdb_slice wdb_top} {
    if {![dict exists $manifest run $level]} {
        fail "the manifest names no sign-off run of $level"
    }
    if {[lindex [dict get $manifest spef_source $level] 0] ne "sign-off"} {
        fail "the parasitics of $level are not sign-off's own extraction"
    }
}

# Check that each parasitics file belongs to its level
foreach level {wdb_slice wdb_top} {
    set path [dict get $manifest spef $level]
    set handle [open $path]
    set head [read $handle 4096]
    close $handle
    if {![regexp {\*DESIGN\s+"([^"]+)"} $head -> design]} {
        fail "$path has no *DESIGN line"
    }
    if {$design ne $level} {
        fail "$path is the parasitics of $design, not of $level"
    }
}

# Read the Liberty of every cell and macro at the corner
if {![file readable $::env(CHECK_LIBS)]} {
    fail "no Liberty list $::env(CHECK_LIBS)"
}
set handle [open $::env(CHECK_LIBS)]
set libs [regexp -all -inline {\S+} [read $handle]]
close $handle
if {![llength $libs]} {
    fail "the Liberty list $::env(CHECK_LIBS) is empty"
}
foreach lib $libs {
    if {[string match *wdb_slice* [file tail $lib]]} {
        fail "$lib is a timing view of the slice, which flat timing replaces by its netlist"
    }
    read_liberty $lib
}
progress "read [llength $libs] Liberty files"

# Link both routed netlists, so that the slices are gates
read_verilog [dict get $manifest netlist wdb_slice]
read_verilog [dict get $manifest netlist wdb_top]
link_design wdb_top
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
set summary [open $out_dir/summary.txt w]
puts $summary "session $corner $mode"
foreach level {wdb_slice wdb_top} {
    puts $summary "run $level [dict get $manifest run $level]"
}
foreach instance $instances {
    set cells [llength [get_cells -quiet $instance/*]]
    if {$cells == 0} {
        fail "$instance has no cells, so the slice netlist was not linked"
    }
    puts $summary "instance $instance $cells"
}
progress "linked wdb_top with [llength [get_cells *]] top cells"

# Read the top's parasitics and the slice's once for each instance
# Under a crosstalk bound each level's extraction is read from a copy whose coupling
# capacitance is scaled by the bound's factor (CHECK_COUPLING, copies in CHECK_COUPLING_DIR).
source [file join [file dirname [info script]] coupling_copy.tcl]
set spef_top [coupling_copy wdb_top [dict get $manifest spef wdb_top] $summary]
set spef_slice [coupling_copy wdb_slice [dict get $manifest spef wdb_slice] $summary]
read_spef $spef_top
progress "read the top's parasitics from $spef_top"
foreach instance $instances {
    read_spef -path $instance $spef_slice
    progress "read the slice's parasitics into $instance"
}
puts $summary "parasitics wdb_top [dict get $manifest spef wdb_top] [dict get $manifest spef_source wdb_top]"
puts $summary "parasitics wdb_slice [dict get $manifest spef wdb_slice] [dict get $manifest spef_source wdb_slice]"

# List every driver without parasitics, with its cell
set text [capture report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "the annotation report has no count of unannotated drivers"
}
puts $summary "unannotated_count $count"
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        set port [get_ports -quiet $name]
        if {[llength $pin]} {
            set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
            set loads [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] - 1}]
        } elseif {[llength $port]} {
            set cell port
            set loads [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
        } else {
            fail "the annotation report names $name, which is no pin or port"
        }
        puts $summary "unannotated $name $cell [expr {max($loads, 0)}]"
    }
}
progress "$count drivers without parasitics"

# Read the top's constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts $summary "sdc $::env(CHECK_SDC)"
foreach clock [all_clocks] {
    puts $summary "period [get_name $clock] [get_property $clock period]"
}
progress "read $::env(CHECK_SDC)"

# Take the derates of the slice's own library cells from its constraints of the mode, since the
# top's constraints derate only the macros of the top
if {![info exists ::env(CHECK_SLICE_SDC)] || ![file readable $::env(CHECK_SLICE_SDC)]} {
    fail "no slice constraints to take the cell derates from (CHECK_SLICE_SDC)"
}
set handle [open $::env(CHECK_SLICE_SDC)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_timing_derate .*\[get_lib_cells [^]]+\]$} $line]} {
        eval $line
        puts $summary "slice_derate $line"
    }
}
close $handle

# Measure the scan_en tree in shift, which the constraints leave free as sign-off reads them.
# Insertion counts from the pins that the port drives to every SE pin, of scan flops and of
# clock gates alike.
if {$mode eq "shift"} {
    source [file join [file dirname [info script]] scan_enable_paths.tcl]
    set enable [get_ports scan_en]
    if {[catch {measure_scan_enable $enable} measured]} {
        fail $measured
    }
    set flops [dict get $measured flops]
    set gates [dict get $measured gates]
    set slice_gates {}
    foreach pin $gates {
        if {[lindex [split [get_full_name $pin] /] 0] in $instances} {
            lappend slice_gates $pin
        }
    }
    set insertion_min [dict get $measured insertion_min]
    set insertion_max [dict get $measured insertion_max]
    if {!$flops || ![llength $slice_gates]} {
        fail "scan_en reaches $flops scan flops and [llength $slice_gates] slice clock gates"
    }
    puts $summary "scan_enable pins $flops [llength $gates] [llength $slice_gates]"
    puts $summary [format "scan_enable insertion %.1f %.1f" $insertion_min $insertion_max]

    # Worst setup and hold from scan_en, and one path to a slice clock gate, each the worst of
    # its path groups
    foreach {side label} {max setup min hold} {
        set path [find_timing_paths -path_delay $side -from $enable -group_path_count 1]
        if {![llength $path]} {
            fail "no $label path from scan_en"
        }
        set path [worst_path $path]
        puts $summary [format "scan_enable %s %.1f %s" $label [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        set path [find_timing_paths -path_delay $side -from $enable -to $slice_gates -group_path_count 1]
        if {![llength $path]} {
            fail "no $label path from scan_en to a slice clock gate"
        }
        set path [worst_path $path]
        puts $summary [format "scan_enable gate_%s %.1f %s" $label [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay $side -from $enable -to [get_property $path endpoint] -format full_clock \
            -digits 1 >> $out_dir/scan_enable_gate.txt
    }
    progress [format "scan_en reaches %d scan flops and %d clock gates, insertion %.1f to %.1f ps" \
        $flops [llength $gates] $insertion_min $insertion_max]
}

# Report worst slack and total negative slack
foreach {side label} {max setup min hold} {
    puts $summary "${label}_worst [string trim [capture report_worst_slack -$side -digits 3]]"
    puts $summary "${label}_tns [string trim [capture report_tns -$side -digits 3]]"
}
close $summary
write_sdc $out_dir/constraints.sdc
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/setup_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/hold_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $out_dir/hold_paths.txt
progress "wrote the slack summary"

# Group the paths by where they start and end: the top's registers and macros, the slices'
# and ports. Paths into clock gates stay in their clock's group. The summary script sorts the
# worst paths of every group into classes by their pin names, clock gates included.
proc report_classes {} {
    set top_registers {}
    set slice_registers {}
    foreach cell [all_registers -cells] {
        if {[lindex [split [get_full_name $cell] /] 0] in $::instances} {
            lappend slice_registers $cell
        } else {
            lappend top_registers $cell
        }
    }
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    group_path -name top_only -from $top_registers -to $top_registers
    group_path -name top_to_slice -from $top_registers -to $slice_registers
    group_path -name slice_to_top -from $slice_registers -to $top_registers
    group_path -name slice_internal -from $slice_registers -to $slice_registers
    group_path -name input_to_register -from $inputs -to [concat $top_registers $slice_registers]
    group_path -name register_to_output -from [concat $top_registers $slice_registers] -to $outputs
    group_path -name input_to_output -from $inputs -to $outputs
    progress "grouped [llength $top_registers] top and [llength $slice_registers] slice registers"

    set handle [open $::out_dir/paths.txt w]
    foreach side {max min} {
        set count 0
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 40 -endpoint_path_count 1] {
            set start [get_full_name [get_property $path_end startpoint]]
            set end [get_full_name [get_property $path_end endpoint]]
            puts $handle [join [list $side [get_property $path_end slack] $start $end] "\t"]
            incr count
        }
        if {!$count} {
            fail "no timed path was found for [expr {$side eq "max" ? "setup" : "hold"}]"
        }
    }
    close $handle
    progress "wrote the worst paths of each group"
}

# Boundary paths and clock arrivals come from the functional mode
if {$mode ne "func"} {
    report_classes
    progress "done"
    exit 0
}

# Write arrival and setup and hold slack at the slice side of every slice pin, with the registers
# or ports at the far side. A hierarchical pin has no timing of its own, so the first cell
# inside stands for it.
set boundary [open $out_dir/boundary.txt w]
set pin_count 0
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set port [file tail [get_full_name $pin]]
        if {$port eq "core_clk"} {
            continue
        }
        set direction [get_property $pin direction]
        set leaves 0
        foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
            if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} {
                continue
            }
            if {$direction eq "input"} {
                set far [get_fanin -to $leaf -startpoints_only -flat]
            } else {
                set far [get_fanout -from $leaf -endpoints_only -flat]
            }
            set times {}
            foreach property {arrival_max_rise arrival_max_fall slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                lappend times [get_property $leaf $property]
            }
            set far_names [join [lmap item $far {get_full_name $item}] " "]
            puts $boundary [join [list $direction [get_full_name $pin] [get_full_name $leaf] {*}$times $far_names] "\t"]
            incr leaves
        }
        if {!$leaves} {
            puts $boundary "unconnected\t[get_full_name $pin]"
        }
        incr pin_count
    }
    progress "wrote the boundary timing of $instance"
}
close $boundary
if {$pin_count == 0} {
    fail "no slice pins were found"
}

# Write setup and hold slack at every data port
set port_file [open $out_dir/ports.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set times {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend times [get_property $port $property]
    }
    puts $port_file [join [list [get_property $port direction] [get_full_name $port] {*}$times] "\t"]
}
close $port_file

# Write the clock arrival at every rising-edge register and at each slice's clock root
set arrivals [open $out_dir/clock_arrivals.txt w]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    puts $arrivals "register [get_full_name $pin] $cell [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
foreach instance $instances {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            puts $arrivals "root $instance [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
        }
    }
}
close $arrivals
report_classes
progress "done, $pin_count slice pins"
