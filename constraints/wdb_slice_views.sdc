# Flathead-WDB slice, functional mode for its timing views

# Read the functional constraints without input drivers. A driver on the clock port
# would add its delay to every arc of the view, and the top's timing adds it again.
set ::slice_views 1
source [file join [file dirname [info script]] wdb_slice_func.sdc]

# Leave scan_en free, so that the views carry its setup and hold arcs for the top's shift mode
unset_case_analysis [get_ports scan_en]
