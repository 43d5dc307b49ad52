# Extraction copy of a crosstalk bound

# Return the extraction to read for a level: the sign-off file itself, or under a bound its
# copy with scaled coupling, whose first comment must name that file and the bound's factor
proc coupling_copy {level spef summary} {
    if {![info exists ::env(CHECK_COUPLING)] || $::env(CHECK_COUPLING) eq ""} {
        return $spef
    }
    set factor $::env(CHECK_COUPLING)
    if {![string is double -strict $factor] || $factor < 0} {
        fail "CHECK_COUPLING must be a factor of zero or more, not '$factor'"
    }
    if {![info exists ::env(CHECK_COUPLING_DIR)]} {
        fail "CHECK_COUPLING_DIR does not name the folder of the scaled extractions"
    }
    set copy [file join $::env(CHECK_COUPLING_DIR) ${level}_$::corner.spef]
    if {![file readable $copy]} {
        fail "the scaled extraction $copy is missing"
    }
    set handle [open $copy]
    gets $handle
    gets $handle header
    close $handle
    if {![regexp {^// coupling capacitance scaled by (\S+) from (\S+)$} $header -> scaled source]
        || $scaled != $factor || [file normalize $source] ne [file normalize $spef]} {
        fail "$copy is not $spef with its coupling scaled by $factor ('$header')"
    }
    puts $summary "coupling_factor $factor"
    puts $summary "coupling_copy $level $copy"
    return $copy
}
