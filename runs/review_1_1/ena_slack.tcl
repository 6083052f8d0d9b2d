# ============================================================================
# ena_slack.tcl    Unit gate enable slack before and after repair
# ============================================================================

source flow/back.tcl
set_thread_count 4
load_stage $build_dir/4_1_cts_tree.odb
estimate_parasitics -placement

set units {unpack window commit egress}

proc unit_report {label} {
    foreach unit $::units {
        set pins [get_pins u_${unit}_gate.u_icg*/ENA]
        set worst 1e9
        set worst_pin ""
        foreach pin $pins {
            set slack [get_property $pin slack_max]
            if {$slack < $worst} { set worst $slack; set worst_pin [get_full_name $pin] }
        }
        set clock_pins [get_pins u_${unit}_gate.u_icg*/CLK]
        puts [format "%s %-7s copies %3d worst ENA slack %8.1f at %s" $label $unit [llength $pins] $worst $worst_pin]
        puts "=== $label $unit worst path, slow corner"
        report_checks -path_delay max -to $pins -corner slow -format full_clock_expanded \
            -fields {fanout cap slew input_pins} -digits 1
        puts "=== $label $unit ten worst endpoints, slow corner"
        report_checks -path_delay max -to $pins -corner slow -group_path_count 10 -endpoint_path_count 1 \
            -format end -digits 1
    }
}

unit_report tree
report_worst_slack -max -digits 1

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
unit_report repaired
report_worst_slack -max -digits 1
