# After global placement

# Stitch the scan chains by location, then add the spare cells
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
