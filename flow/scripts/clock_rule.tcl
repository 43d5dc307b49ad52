# Clock tree routing rule

# Give every clock net above the leaf nets double spacing, and the width that the level asks
# Coupling on a branch net moves the arrival at every register below it, so these nets keep
# a track clear on each side. The leaf nets at the registers are many and short, and keep the
# default rule.
set block [ord::get_db_block]
set width_factor $::env(WDB_CLOCK_RULE_WIDTH)
set rule_name clock_${width_factor}w2s
if {[$block findNonDefaultRule $rule_name] eq "NULL"} {
  create_ndr -name $rule_name -width *$width_factor -spacing *2
}

# Collect the register and macro clock pins, where the leaf nets end
set leaf_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set leaf_pins [get_full_name $pin] 1
}

# Rule each clock net that reaches none of them and no slice
set ruled 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $leaf_pins $pin_name] || [[$inst getMaster] isBlock]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    assign_ndr -ndr $rule_name -net [$net getName]
    incr ruled
  }
}
puts "clock rule: $rule_name on $ruled clock nets above the leaves, $leaves leaf nets on the default rule"
