# ECO routing of the changed nets alone

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set results $::env(RESULTS_DIR)
read_def $results/eco_patched.def
set block [ord::get_db_block]

# Read the nets to route
set changed [dict create]
set names [open $results/eco_nets.txt]
while {[gets $names name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name in eco_patched.def"
  }
  dict set changed $name 1
}
close $names

# Hold every other net: its wires become special wires of the same net, which the router
# treats as fixed shapes and never moves. A routed net that the router may touch is free to
# move, even with FIXED wires or dont_touch.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# Route the changed nets on the lower layers only, so the upper layers stay as they were
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
set drc_report $results/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1

# Count the router's violations, and stop on a report that can't be read
if {![file exists $drc_report]} {
  error "eco route: the router wrote no report $drc_report"
}
set report_file [open $drc_report]
set drc_text [read $report_file]
close $report_file
set violations [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
if {$violations == 0 && [string trim $drc_text] ne ""} {
  error "eco route: $drc_report holds no violation that can be counted"
}
puts "eco route: $violations router violations"

# Check that every changed net is routed
set unrouted {}
dict for {name -} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {$unrouted ne {}} {
  error "eco route: [llength $unrouted] changed nets have no wires, first [lindex $unrouted 0]"
}
write_def $results/eco_routed.def
puts "eco route: wrote eco_routed.def, $violations violations"
