# ============================================================================
# ena_endpoints.tcl    Setup violators by endpoint kind after repair_design
# ============================================================================

source flow/back.tcl
set_thread_count 3
load_stage $build_dir/4_1_cts_tree.odb
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement

# Endpoint kinds among the setup violators at the slow corner
set kinds [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
        set kind [expr {[string match *_gate.u_icg* $name] ? "unit gate ENA" : "register gate ENA"}]
    } elseif {[string match SDF* $cell]} {
        set kind "flop"
    } else {
        set kind "other ($cell)"
    }
    dict incr kinds $kind
    set slack [get_property $path slack]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
}
dict for {kind count} $kinds {
    puts [format "violators %-22s %5d worst %8.1f" $kind $count [dict get $worst $kind]]
}

# Scan enable to the clock gates and flops, timed in the merged session only
report_checks -path_delay max -from [get_ports scan_en] -corner slow -format end -group_path_count 3 -digits 1
report_checks -path_delay min -from [get_ports scan_en] -corner fast -format end -group_path_count 3 -digits 1
report_checks -path_delay max -from [get_ports scan_en] -to [get_pins -hierarchical */SE] -corner slow -digits 1
