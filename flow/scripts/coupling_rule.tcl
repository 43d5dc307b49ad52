# Spacing rule on the nets that couple most into late paths

# Give the nets from each source register or pin, through its buffer and inverter tree, a
# track clear on each side. These are the long buses and broadcast nets whose paths lose
# most under the crosstalk bound, so halving their side coupling pays where it is needed.
set block [ord::get_db_block]
set rule_name signal_2s
if {[$block findNonDefaultRule $rule_name] eq "NULL"} {
  create_ndr -name $rule_name -spacing *2
}

# Find the source pins by their instance and pin names
set sources {}
foreach pattern $::env(COUPLING_RULE_SOURCES) {
  lassign [split $pattern /] inst_pattern pin_pattern
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $inst_pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [string match $pin_pattern [[$iterm getMTerm] getName]]} {
        lappend sources $iterm
        incr found
      }
    }
  }
  if {!$found} {
    error "coupling rule: no output pin matches $pattern"
  }
}

# Follow each source through buffers and inverters, and rule every net on the way
# The scan chain's own buffers are left out, since their nets run to the ports on the west edge.
set ruled [dict create]
set pending {}
foreach iterm $sources {
  if {[$iterm getNet] ne "NULL"} {
    lappend pending [$iterm getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $ruled [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict set ruled [$net getName] 1
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
        || [string match scan_* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
dict for {name value} $ruled {
  assign_ndr -ndr $rule_name -net $name
}
puts "coupling rule: $rule_name on [dict size $ruled] nets from [llength $sources] source pins"
