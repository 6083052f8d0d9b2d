# ============================================================================
# hold_classes.tcl    Hold misses of a tree-stage database by kind
# ============================================================================
# ODB=<tree-stage database> FLOW=<its folder> openroad -exit -no_init runs/hold_classes.tcl
source flow/back.tcl
set_thread_count 8
load_stage $::env(ODB)
estimate_parasitics -placement
set counts [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 40000 -endpoint_path_count 1 -corner fast] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set pin [lindex [split $end /] end]
    set cls "other $pin"
    if {[string match *flit_q* $end]} { set cls "flit_q $pin" }
    if {$pin eq "SI"} { set cls "scan SI" }
    if {[string match *u_macro* $end]} { set cls "sram $pin" }
    if {[llength [get_ports -quiet $start]]} { set cls "$cls from port" }
    dict incr counts $cls
    if {![dict exists $worst $cls] || $slack < [dict get $worst $cls]} { dict set worst $cls $slack }
}
dict for {cls n} $counts { puts [format "hold class %-30s %6d worst %s" $cls $n [dict get $worst $cls]] }
