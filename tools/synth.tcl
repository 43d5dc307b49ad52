# Synthesis of one level

# Take the top, folder, platform, threads, constraints, parameters, macro views and sources
lassign $argv top out platform threads sdc parameters macro_libs
set sources [lrange $argv 7 end]
file mkdir $out
puts "synth: $top into $out, $threads threads, parameters {$parameters}"

# Read the slow corner: LVT first, which sets the units and gives every flop and clock
# gate, then SLVT logic for the paths that need it. RVT is read for the port driver of the
# constraints and is barred below.
set kit $platform/lib/NLDM
foreach flavour {LVT SLVT RVT} {
    read_liberty $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read the macro views last, since their Liberty counts in ns and pF
foreach view $macro_libs {
    read_liberty $view
}

# Read the layout's wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Bar the cells that the layout flow bars, the scan flops, which the flow swaps in, the
# flops without a scan twin and RVT. Only ICGx1 may gate clocks.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_L
set_thread_count $threads

# Read the RTL; the top level takes the slice partition as a black box with its view
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
if {$top eq "wdb_top"} {
    lappend options -blackbox wdb_slice
}
read_rtl -top $top {*}$options $sources

# Keep every register under its own name and value, so that the proof against the RTL and
# the scan swap find them, before the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clock of register banks that share an enable
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Time the ports from the registers' clock edge, as sign-off counts the port budgets from
# the mean clock arrival. A given latency stops the tree estimate from shifting the ports.
set_clock_latency 1 [all_clocks]

# Build, with the stages and hints that guide the equivalence proof
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/mapped.v

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Wire the test enable of each inferred clock gate to scan_en. Synthesis ties it low, and
# scan shift needs every gate open.
set tied {}
set text [read [set channel [open $out/mapped.v]]]
close $channel
foreach {all net} [regexp -all -inline {TIELOx\S+ \S+ \(\s*\.L\(([^)]+)\)} $text] {
    dict set tied [string trim $net] 1
}
set lines {}
set gate 0
set wired 0
foreach line [split $text \n] {
    if {[regexp {^\s*ICGx\S+ } $line]} {
        set gate 1
    }
    if {$gate && [regexp {^(\s*\.SE\()([^)]+)(\).*)$} $line -> head net tail]} {
        if {[dict exists $tied [string trim $net]] || [string trim $net] eq "1'b0"} {
            set line "${head}scan_en$tail"
            incr wired
        }
    }
    if {[string match {*);*} $line]} {
        set gate 0
    }
    lappend lines $line
}

# Drop the tie cells that now drive nothing
set text [join $lines \n]
dict for {net flag} $tied {
    if {![regexp {^\w+$} $net] || [regexp -all "\\m$net\\M" $text] > 2} continue
    regsub "\n\\s*TIELOx\\S+ \\S+ \\(\\s*\\.L\\($net\\)\\s*\\);" $text {} text
    regsub "\n\\s*wire $net;" $text {} text
}
set channel [open $out/synth.v w]
puts -nonewline $channel $text
close $channel
puts "synth: $wired clock gates take their test enable from scan_en"

# Count cells, flops and flavours
set macro_options {}
foreach view $macro_libs {
    lappend macro_options -macro_lib $view
}
write_cell_counts -netlist $out/synth.v -top $top {*}$macro_options $out/cells.txt
set figures [dict create cells 0 area 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 macro_area 0 slvt 0 lvt 0 rvt 0]
set channel [open $out/cells.txt]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} continue
    lassign $line count area cell
    if {![string is integer -strict $count] || $cell eq "cells"} continue
    dict incr figures cells $count
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {![string match *_ASAP7_75t_* $cell]} {
        dict incr figures macros $count
        dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        continue
    }
    switch -glob $cell {
        BUF* { dict incr figures buffers $count }
        TIE* { dict incr figures ties $count }
        DFF* - SDF* { dict incr figures flops $count }
        ICG* { dict incr figures clock_gates $count }
    }
    switch -glob $cell {
        *_SL { dict incr figures slvt $count }
        *_L { dict incr figures lvt $count }
        *_R { dict incr figures rvt $count }
    }
}
close $channel
set standard [expr {[dict get $figures cells] - [dict get $figures macros]}]
dict set figures logic [expr {[dict get $figures cells] - [dict get $figures buffers] - [dict get $figures ties]}]
dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $figures slvt] / max(1, $standard)}]]
dict set figures worst_slack_ps [format %.1f [worst_slack -max]]
set channel [open $out/summary.txt w]
dict for {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.1f $value]
    }
    puts $channel "$name $value"
}
close $channel
puts "synth: [dict get $figures cells] cells, [dict get $figures logic] without buffers and ties,\
    [dict get $figures flops] flops, [dict get $figures slvt_pct]% SLVT,\
    worst slack [dict get $figures worst_slack_ps] ps"
