source flow/settings.tcl
source flow/procs.tcl
read_views
read_def $::env(DEF)
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
