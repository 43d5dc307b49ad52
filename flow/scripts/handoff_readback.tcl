# Read-back of the hand-off views

set kind $::env(READBACK_KIND)
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set label "$level $corner"
if {$kind in {netlist inputs}} {
    append label " $::env(READBACK_MODE)"
}

proc fail {message} {
    puts "handoff_readback: FAIL, $::label: $message"
    exit 1
}

proc words {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [regexp -all -inline {\S+} $text]
}

# Read the LEFs and the corner's Liberty, the views of the slice and of this level among them
define_corners $corner
foreach lef [words $::env(READBACK_LEFS)] {
    read_lef $lef
}
foreach lib [words $::env(READBACK_LIBS)] {
    read_liberty -corner $corner $lib
}
puts "handoff_readback: $label: read the LEFs and Liberty"

# Find the ports of the level in its netlist
proc netlist_ports {path top} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp "module\\s+$top\\s*\\((.*?)\\);(.*?)\\n\\s*\\S+\\s+\\S+\\s*\\(" $text -> names body]} {
        fail "$path has no module $top"
    }
    set ports {}
    foreach {-> direction range name} [regexp -all -inline {(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $body] {
        lappend ports [list $direction [string trim $range] $name]
    }
    return $ports
}

# Time each hold group's inputs with no driver, at the minimum input delays of the standalone
# constraints. The header of the constraints names the groups by prefix and states each delay.
proc input_hold {} {
    set handle [open $::env(READBACK_SDC)]
    set lines [split [read $handle] "\n"]
    close $handle
    set budgets {}
    set delays {}
    set kept {}
    foreach line $lines {
        if {[regexp {^# hold group (\S+): minimum input delay ([-\d.]+) ps} $line -> group delay]} {
            dict set budgets $group $delay
        } elseif {[regexp {^set_input_delay (\S+) -clock .* -min .*\[get_ports \{([^\}]*)\}\]$} $line -> delay names]} {
            foreach name $names {
                dict set delays $name $delay
            }
        }
        if {![string match "set_driving_cell *" $line]} {
            lappend kept $line
        }
    }
    if {![dict size $budgets]} {
        fail "the constraints state no hold group"
    }

    # Check that every minimum input delay is its group's
    set members {}
    dict for {name delay} $delays {
        set found {}
        foreach group [dict keys $budgets] {
            if {[string match "$group*" $name]} {
                set found $group
            }
        }
        if {$found eq ""} {
            fail "the input $name has a minimum delay but belongs to no hold group"
        }
        if {abs($delay - [dict get $budgets $found]) > 0.001} {
            fail "the input $name has a minimum delay of $delay ps, its group $found states [dict get $budgets $found] ps"
        }
        dict lappend members $found $name
    }

    # Read the constraints without their drivers
    set copy [file rootname $::env(READBACK_REPORT)].sdc
    set handle [open $copy w]
    puts $handle [join $kept "\n"]
    close $handle
    puts "handoff_readback: $::label: reading $copy, the constraints without drivers"
    read_sdc $copy
    puts "handoff_readback: $::label: read the constraints"

    # Report the worst hold path of each group
    set misses {}
    set texts {}
    dict for {group delay} $budgets {
        if {![dict exists $members $group]} {
            fail "no input of the hold group $group has a minimum delay"
        }
        set ports [get_ports [dict get $members $group]]
        set worst {}
        foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq ""} {
            fail "the hold group $group times no hold path"
        }
        set text [format "%s minimum input delay %.1f ps, %d inputs, hold %.1f ps from %s to %s" \
            $group $delay [llength $ports] $worst $start $end]
        puts "handoff_readback: group $::label $text"
        lappend texts "group $text"
        if {$worst < 0} {
            lappend misses "$group by [format %.1f [expr {-$worst}]] ps at $start"
        }
    }
    set handle [open $::env(READBACK_REPORT) w]
    puts $handle [join $texts "\n"]
    close $handle
    dict for {group names} $members {
        report_checks -path_delay min -from [get_ports $names] >> $::env(READBACK_REPORT)
    }
    if {[llength $misses]} {
        fail "input hold missed with no driver: [join $misses {; }]"
    }
    puts "handoff_readback: result $::label inputs: [dict size $budgets] hold groups met with no driver"
}

# Time the routed netlist with its parasitics and the standalone constraints of the mode
if {$kind in {netlist inputs}} {
    read_verilog $::env(READBACK_NETLIST)
    link_design $level
    set instances [get_cells *]
    set unbound {}
    foreach instance $instances {
        if {![llength [get_lib_cells -quiet -of_objects $instance]]} {
            lappend unbound "[get_full_name $instance] ([get_property $instance ref_name])"
        }
    }
    if {[llength $unbound]} {
        fail "[llength $unbound] instances have no Liberty cell, such as [lrange $unbound 0 4]"
    }
    set slices [get_cells -quiet -filter "ref_name == wdb_slice" *]
    puts "handoff_readback: $label: linked $level, [llength $instances] instances, [llength $slices] of wdb_slice"
    if {$level eq "wdb_top" && [llength $slices] != 4} {
        fail "the top places [llength $slices] slices, not 4"
    }

    # Count the drivers with loads that the parasitics leave out
    read_spef -corner $corner $::env(READBACK_SPEF)
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        fail "the annotation report has no count of unannotated drivers"
    }
    set loaded {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]]]
            if {[llength $pins] > 1} {
                lappend loaded $name
            }
        }
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded drivers have no parasitics, such as [lrange $loaded 0 4]"
    }
    puts "handoff_readback: $label: read $::env(READBACK_SPEF), $count drivers without parasitics, none with loads"
    if {$kind eq "inputs"} {
        input_hold
        exit 0
    }

    # Read the constraints as they stand, with no variable of the flow set
    puts "handoff_readback: $label: reading $::env(READBACK_SDC)"
    read_sdc $::env(READBACK_SDC)
    puts "handoff_readback: $label: read the constraints"
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    if {![llength $clocks]} {
        fail "the constraints define no clock"
    }

    # Report the checks
    report_checks -path_delay max -group_path_count 5 -format end > $::env(READBACK_REPORT)
    report_checks -path_delay min -group_path_count 5 -format end >> $::env(READBACK_REPORT)
    report_checks -path_delay max >> $::env(READBACK_REPORT)
    report_checks -path_delay min >> $::env(READBACK_REPORT)
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "handoff_readback: result %s clocks %s setup %.1f ps hold %.1f ps" $label [join $clocks ,] $setup $hold]
    exit 0
}

# Place the level's own LEF and Liberty view in a wrapper with the netlist's ports
set ports [netlist_ports $::env(READBACK_NETLIST) $level]
if {![llength $ports]} {
    fail "no ports found in $::env(READBACK_NETLIST)"
}
set handle [open $::env(READBACK_WRAPPER) w]
puts $handle "module handoff_chip ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction $range $name;"
}
puts $handle "  $level u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $::env(READBACK_WRAPPER)
link_design handoff_chip
set block [get_cells u_block]
set lib_cell [get_lib_cells -quiet -of_objects $block]
if {![llength $lib_cell] || [get_name $lib_cell] ne $level} {
    fail "u_block is not bound to the Liberty cell $level"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "the LEF has no macro $level"
}

# Compare the pins of the LEF, the Liberty view and the netlist bit by bit
set netlist_bits {}
foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend netlist_bits "$name\[$bit\]"
        }
    } else {
        lappend netlist_bits $name
    }
}
set lef_bits [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    $term getName
}]
set lib_bits [lmap pin [get_pins u_block/*] {file tail [get_full_name $pin]}]
foreach {name bits} [list LEF $lef_bits Liberty $lib_bits] {
    set missing [lmap bit $netlist_bits {expr {$bit in $bits ? [continue] : $bit}}]
    set extra [lmap bit $bits {expr {$bit in $netlist_bits ? [continue] : $bit}}]
    if {[llength $missing] || [llength $extra]} {
        fail "the $name pins differ from the netlist: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    }
}
puts "handoff_readback: $label: $level LEF, Liberty and netlist have the same [llength $netlist_bits] pins"

# Time the view against the port budgets of the functional constraints. A budget there counts
# from a reference register inside the level, which the view does not have, so the mean
# register clock arrival at this corner is added to each input delay and taken from each
# output delay. The clocks are propagated, since with ideal clocks the view's clock tree
# delay is taken off its arcs.
set handle [open $::env(READBACK_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set lags {}
foreach line $lines {
    if {[regexp {^# (\S+): (.*)$} $line -> clock figures] && [regexp "$corner (\[-\\d.\]+) ps" $figures -> lag]} {
        dict set lags $clock $lag
    }
}
set budgets 0
foreach line $lines {
    if {[regexp {^create_clock -name (\S+) } $line -> clock]} {
        eval $line
        set_propagated_clock [get_clocks $clock]
        if {![dict exists $lags $clock]} {
            fail "the constraints give no mean arrival of $clock at the $corner corner"
        }
    } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*)$} $line -> command delay clock rest]} {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest {} rest
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        eval $command [expr {$delay + $sign * [dict get $lags $clock]}] -clock [list [get_clocks $clock]] $rest
        incr budgets
    } elseif {[regexp {^(set_clock_uncertainty|set_load|set_driving_cell) } $line]} {
        eval $line
    }
}
if {![llength [all_clocks]] || !$budgets} {
    fail "the functional constraints give no clock or no port delay"
}
report_checks -path_delay max -group_path_count 5 -format end > $::env(READBACK_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(READBACK_REPORT)
report_checks -path_delay max >> $::env(READBACK_REPORT)
report_checks -path_delay min >> $::env(READBACK_REPORT)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup > 1e20 || $hold > 1e20} {
    fail "the view times no path through $level"
}
puts [format "handoff_readback: result %s view setup %.1f ps hold %.1f ps, %d port budgets from the mean clock arrival" \
    $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $budgets]
