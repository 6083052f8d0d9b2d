# ============================================================================
# route.tcl    Global routing, repair, antennas and detailed routing
# ============================================================================

source flow/back.tcl
set_thread_count $back_threads

# ROUTE_STEP global stops after global routing and its repair; detail starts
# from that database.
set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]
if {$route_step ni {global detail all}} {
    error "route: ROUTE_STEP is global, detail or all"
}

if {$route_step in {global all}} {
    load_stage $build_dir/4_cts.odb
    routing_layers

    # ------------------------------------------------------------------------
    # Global routing
    # ------------------------------------------------------------------------
    # A quarter of each layer is held back for the detailed router, as in the
    # platform's own setting.
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    pin_access
    global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $report_dir/5_1_congestion.rpt
    estimate_parasitics -global_routing
    report_clocks "global route"
    report_slack "global route"

    # ------------------------------------------------------------------------
    # Repair on global-route parasitics
    # ------------------------------------------------------------------------
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent -verbose
    repair_hold_routing_drift $route_hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

    # ------------------------------------------------------------------------
    # Antennas
    # ------------------------------------------------------------------------
    # The kit has no diode cell, so violations are mended by layer jumpers.
    if {[check_antennas -report_file $report_dir/5_1_antennas.rpt]} {
        repair_antennas -jumper_only
        check_antennas -report_file $report_dir/5_1_antennas_repaired.rpt
    }

    estimate_parasitics -global_routing
    report_clocks "global route, repaired"
    report_slack "global route, repaired"
    report_vt_share "global route"
    check_placement -verbose
    write_guides $build_dir/5_1_route.guide
    write_db $build_dir/5_1_grt.odb
}

if {$route_step in {detail all}} {
    if {$route_step eq "detail"} {
        load_stage $build_dir/5_1_grt.odb
        routing_layers
    }

    # ------------------------------------------------------------------------
    # Detailed routing
    # ------------------------------------------------------------------------
    detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
        -output_maze $build_dir/5_2_maze.log -drc_report_iter_step 5 -verbose 1
    if {[check_antennas -report_file $report_dir/5_2_antennas.rpt]} {
        repair_antennas -jumper_only
        detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
        if {[check_antennas -report_file $report_dir/5_2_antennas.rpt]} {
            error "route: antenna violations remain after repair"
        }
    }

    # The router's own marker count, from its report
    set markers 0
    if {[file exists $report_dir/5_2_route_drc.rpt]} {
        set handle [open $report_dir/5_2_route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    puts "detailed route: $markers DRC markers"
    # A database with markers or open nets is kept under another name for
    # inspection and repair, and the stage fails.
    if {$markers > 0} {
        write_db $build_dir/5_2_route_failed.odb
        error "route: $markers DRC markers after detailed routing"
    }
    if {![design_is_routed]} {
        write_db $build_dir/5_2_route_failed.odb
        error "route: unrouted nets remain"
    }
    write_db $build_dir/5_2_route.odb
}
