# ============================================================================
# ena_repair_timing.tcl    Unit gate enable slack after setup repair
# ============================================================================

source flow/back.tcl
set_thread_count 3
load_stage $build_dir/4_1_cts_tree.odb
estimate_parasitics -placement

proc unit_slacks {label} {
    foreach unit {unpack window commit egress} {
        set pins [get_pins u_${unit}_gate.u_icg*/ENA]
        set worst 1e9
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack < $worst} { set worst $slack }
        }
        puts [format "%s %-7s copies %3d worst ENA slack %8.1f" $label $unit [llength $pins] $worst]
    }
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
unit_slacks design
report_worst_slack -max -digits 1

repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
estimate_parasitics -placement
unit_slacks setup
report_worst_slack -max -digits 1
report_checks -path_delay max -to [get_pins u_commit_gate.u_icg*/ENA] -corner slow -format full_clock_expanded -digits 1
