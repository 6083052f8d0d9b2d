# ============================================================================
# hold_margins.tcl    Hold endpoints under a margin, by kind and clock derate
# ============================================================================
# ODB=<tree-stage database> FLOW=<its folder> openroad -exit -no_init runs/hold_margins.tcl
source flow/back.tcl
set_thread_count 4
load_stage $::env(ODB)
estimate_parasitics -placement
foreach {early late margin} {0.95 1.05 15 0.95 1.05 5 0.75 1.25 5 0.70 1.30 5 0.65 1.35 5} {
    set_timing_derate -early $early -clock -net_delay
    set_timing_derate -late $late -clock -net_delay
    set counts [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 40000 -endpoint_path_count 1 -corner fast] {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set pin [lindex [split $end /] end]
        set cls other
        if {[string match *flit_q* $end]} { set cls flit }
        if {$pin eq "SI"} { set cls SI }
        if {[string match *u_macro* $end]} { set cls sram }
        if {[llength [get_ports -quiet $start]]} { set cls "$cls/port" }
        dict incr counts $cls
    }
    puts "derate $early $late margin $margin: $counts"
}
