source $::env(PROJECT)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT)/flow/te_top/lockup.tcl
