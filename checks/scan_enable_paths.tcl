# scan_en paths in the shift mode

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

# Measure insertion from the pins that scan_en drives to every SE pin, of scan flops and of
# clock gates, and to the scan_en pins of hardened slices. Returns a dict of the flop count,
# the clock gate pins, the slice pins and the least and greatest insertion, or an error.
proc measure_scan_enable {enable} {
    # Search every arrival first, since the pins' properties read only what a search has found
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set sources [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $enable]]]
    if {![llength $sources]} {
        error "scan_en drives no pin"
    }
    set source_max [tcl::mathfunc::max {*}[lmap pin $sources {get_property $pin arrival_max_rise}] \
        {*}[lmap pin $sources {get_property $pin arrival_max_fall}]]
    set source_min [tcl::mathfunc::min {*}[lmap pin $sources {get_property $pin arrival_min_rise}] \
        {*}[lmap pin $sources {get_property $pin arrival_min_fall}]]
    set result [dict create flops 0 gates {} slices {} insertion_min 1e30 insertion_max -1e30]
    foreach pin [get_fanout -from $enable -endpoints_only -flat] {
        set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        set port [lindex [split [get_full_name $pin] /] end]
        if {$cell eq "wdb_slice" && $port eq "scan_en"} {
            dict lappend result slices $pin
        } elseif {$port ne "SE"} {
            continue
        } elseif {[string match ICG* $cell]} {
            dict lappend result gates $pin
        } else {
            dict incr result flops
        }
        foreach edge {rise fall} {
            dict set result insertion_max [expr {max([dict get $result insertion_max], \
                [get_property $pin arrival_max_$edge] - $source_max)}]
            dict set result insertion_min [expr {min([dict get $result insertion_min], \
                [get_property $pin arrival_min_$edge] - $source_min)}]
        }
    }
    return $result
}
