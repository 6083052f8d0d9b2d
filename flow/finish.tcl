# ============================================================================
# finish.tcl    Timing ECO on the routed block, fill, final database and GDS
# ============================================================================

source flow/back.tcl
set_thread_count $back_threads
load_stage $build_dir/5_2_route.odb
routing_layers

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The first sign-off run of the routed block found a tie cell's net running
# from the south edge to a scheduler register (2.16 ns slew), some nets over
# the 320 ps slew limit, register clock pins over the 60 ps clock slew limit,
# and setup and hold a few ps short (runs/signoff_first.rst). The ECO below
# upsizes slow clock drivers, gives each tie a cell of its own, repairs slew
# and timing on extracted parasitics and reroutes the touched nets. Its first
# run (eco-1) added 790 cells and took 1,557 nets off, and the detailed
# router then counted 2,174,327 violations at 70% of its first iteration, so
# it was stopped and the ECO is off (finish_eco 0) until the cause is found.
set finish_eco 0

if {$finish_eco} {
    # ----------------------------------------------------------------------------
    # Extracted parasitics
    # ----------------------------------------------------------------------------
    # The routed wires are extracted with the platform's rules, as sign-off does,
    # and read for both corners.
    extract $build_dir/5_3_eco_before.spef
    foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
        read_spef -corner $corner $build_dir/5_3_eco_before.spef
    }
    report_clocks "routed, extracted"
    report_slack "routed, extracted"

    # ----------------------------------------------------------------------------
    # ECO
    # ----------------------------------------------------------------------------
    # The first sign-off run of the routed block found a tie cell's net running
    # from the south edge to a scheduler register (2.16 ns slew), some nets over
    # the 320 ps slew limit, and setup and hold a few ps short (runs/signoff_first.rst).
    # Each tie gets a cell of its own beside its load, then the electrical and
    # timing repairs run on the extracted parasitics. Only new and resized cells
    # move; the rest are locked while the placer legalizes.
    set before {}
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental

    # Clock pins: sign-off holds their slew to 60 ps at the typical corner, which
    # 183 register pins passed (98 ps at worst), behind the delay buffers of the
    # free-running registers and the more loaded gates. Each driver of a register
    # clock pin slower than clock_slew_target at the slow corner takes the
    # strongest cell of its kind.
    set clock_slew_target 70.0
    set strong_cells {BUF BUFx12_ASAP7_75t_L ICG ICGx5_ASAP7_75t_L}
    set weak_drivers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew 0.0
        foreach side {rise fall} {
            set value [get_property $pin slew_max_$side]
            if {$value ne "" && $value > $slew} { set slew $value }
        }
        if {$slew <= $clock_slew_target} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            dict set weak_drivers [$inst getName] $inst
        }
    }
    set upsized 0
    dict for {name inst} $weak_drivers {
        set master [[$inst getMaster] getName]
        foreach {prefix strong} $strong_cells {
            if {[string match ${prefix}* $master] && $master ne $strong} {
                $inst swapMaster [[ord::get_db] findMaster $strong]
                incr upsized
                break
            }
        }
    }
    puts "eco: $upsized clock drivers of slow register clock pins upsized"

    repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
    repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
    repair_design
    repair_timing -setup -setup_margin $setup_margin -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose

    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The wires of every net on a new, resized or moved cell are removed, so the
    # routers take them afresh.
    set touched {}
    set added 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $added cells added, [dict size $touched] nets rerouted"
    global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
    detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
    set markers 0
    if {[file exists $report_dir/5_3_eco_drc.rpt]} {
        set handle [open $report_dir/5_3_eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    puts "eco detailed route: $markers DRC markers"
    if {$markers > 0 || ![design_is_routed]} {
        write_db $build_dir/5_3_eco_failed.odb
        error "finish: $markers DRC markers or open nets after the ECO's routing"
    }


}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: decaps placed after routing can break spacing to wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Net names apart from instance names
# ----------------------------------------------------------------------------
# An output register keeps its port's name (m_axi_wstrb[57]), and so does the
# port's net. In a SPEF, the net's internal node m_axi_wstrb[57]:10 then reads
# as pin 10 of that register (STA-1652), and 699 port nets lost their wiring
# in the first sign-off run. Each net named like an instance takes a name of
# its own; wiring, pins and connections stay as they are.
# Instance names carry escapes (m_axi_wstrb\[57\]) that net names lack, so
# both are compared without them.
set inst_names [dict create]
foreach inst [[block] getInsts] {
    dict set inst_names [string map {\\ {}} [$inst getName]] 1
}
set renamed 0
foreach net [[block] getNets] {
    set name [$net getName]
    if {![dict exists $inst_names [string map {\\ {}} $name]]} continue
    set base "[regsub -all {[\\\[\]]+} $name _]net"
    set new $base
    set suffix 0
    while {[[block] findNet $new] ne "NULL" || [dict exists $inst_names $new]} {
        set new "${base}_[incr suffix]"
    }
    $net rename $new
    incr renamed
}
puts "nets: $renamed renamed apart from instances"
if {$renamed == 0} {
    error "finish: no net shares an instance's name, so the check above did not work"
}

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
write_db      $build_dir/6_1_finish.odb
write_def     $build_dir/6_1_finish.def
write_verilog -remove_cells [physical_cells] $build_dir/6_1_finish.v
report_design_area

# The GDS is streamed by the ECO stage (flow/eco_swap.tcl), which writes the
# final database.

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it comes after the database is
# written. With the ECO on, its extraction has defined the process corner.
if {$finish_eco} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $build_dir/6_1_finish.spef
} else {
    extract $build_dir/6_1_finish.spef
}
foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
    read_spef -corner $corner $build_dir/6_1_finish.spef
}
report_clocks "final, extracted"
report_slack "final, extracted"
