# ============================================================================
# eco.tcl    Timing and slew ECO on the routed block
# ============================================================================

source flow/back.tcl
set eco_threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 6}]
set_thread_count $eco_threads

# ECO_STEP extract writes the routed block's SPEF and nothing else; repair
# reads it with a fresh copy of the routed database.
set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$eco_step ni {extract repair}} {
    error "eco: ECO_STEP is extract or repair"
}

# ----------------------------------------------------------------------------
# Net names apart from instance names
# ----------------------------------------------------------------------------
# Port nets named like their registers (m_axi_wstrb[57]) read as register
# pins in a SPEF (STA-1652). Both steps rename them the same way, so that the
# SPEF of the first step matches the database of the second.
proc separate_net_names {} {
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
    puts "eco: $renamed nets renamed apart from instances"
}

proc router_markers {report} {
    if {![file exists $report]} {
        error "eco: router report $report missing"
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Setup and hold per corner, worst slew and worst register clock pin slew
proc eco_figures {} {
    set figures {}
    foreach corner [list [lindex $::slow_corner 0] [lindex $::fast_corner 0]] {
        set scene [sta::find_scene $corner]
        foreach {key check} {setup max hold min} {
            dict set figures $corner,$key,wns [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
            dict set figures $corner,$key,tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
        }
    }
    set limit [sta::max_slew_check_limit]
    set slack [sta::max_slew_check_slack]
    dict set figures slew [sta::time_sta_ui [expr {$limit - $slack}]]
    dict set figures slew_slack [sta::time_sta_ui $slack]
    set worst 0.0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        foreach side {rise fall} {
            set value [get_property $pin slew_max_$side]
            if {$value ne "" && $value > $worst} { set worst $value }
        }
    }
    dict set figures clock_pin_slew $worst
    return $figures
}

# ============================================================================
# Extraction of the routed block
# ============================================================================
# Extraction reorders every wire of the block and drops the router's patches,
# so the database it ran on is never routed or written. The eco-1 run routed
# such a database and met millions of violations.
if {$eco_step eq "extract"} {
    load_stage $build_dir/5_2_route.odb
    separate_net_names
    extract $build_dir/5_3_eco_before.spef
    exit
}

# ============================================================================
# Repair
# ============================================================================
load_stage $build_dir/5_2_route.odb
routing_layers
separate_net_names
foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
    read_spef -corner $corner $build_dir/5_3_eco_before.spef
}
report_clocks "routed, extracted"
report_slack "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set before_figures [eco_figures]
set before_markers [router_markers $report_dir/5_2_route_drc.rpt]

set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Ties, slew and timing
# ----------------------------------------------------------------------------
# Clock cells are left as routed: the register clock pins pass sign-off since
# run r6, and an upsized clock driver would move the skew that the hold
# repair below works against. The hold misses of r6 are scan hops (QN to SI)
# whose capture register is clocked up to 62 ps after the launch register,
# and the setup miss a split gate's enable; both need cells on the routed
# block, which the threshold-swap stage cannot add.
# Setup keeps 5 ps in hand for the rerouted nets and hold 3 ps. The stages'
# 10 ps hold margin on extracted parasitics asked for 8,216 buffers (eco-2).
set eco_setup_margin 5
set eco_hold_margin  3
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# ----------------------------------------------------------------------------
# Legalization of changed cells
# ----------------------------------------------------------------------------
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
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set touched {}
set added 0
set resized 0
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] eq $state} {
        continue
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        incr resized
        puts "eco: resized $name [lindex [dict get $before $name] 0] -> [lindex $state 0]"
    } else {
        incr moved
        puts "eco: moved $name [$inst getPlacementStatus] [dict get $before $name] -> $state"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed [expr {[dict size $before] + $added - [llength [[block] getInsts]]}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $touched] nets rerouted"

dict for {name net} $touched {
    set pins [llength [$net getITerms]]
    if {$pins > 20} { puts "eco: rerouted net $name has $pins pins" }
}
if {[info exists ::env(ECO_STOP)]} {
    write_db $build_dir/5_3_eco_placed.odb
    exit
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt

# The detailed router takes every net with guides as its own. Guides stay
# only on the changed nets, so the rest of the wiring is kept exactly.
set guided 0
foreach net [[block] getNets] {
    if {[dict exists $touched [$net getName]]} {
        incr guided
    } elseif {[$net getWire] ne "NULL"} {
        $net clearGuides
    }
}
puts "eco: guides kept on $guided nets"

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
set after_markers [router_markers $report_dir/5_3_eco_drc.rpt]
puts "eco detailed route: $after_markers DRC markers"
if {$after_markers > 0 || ![design_is_routed]} {
    write_db $build_dir/5_3_eco_failed.odb
    error "eco: $after_markers DRC markers or open nets after the ECO's routing"
}
if {[check_antennas -report_file $report_dir/5_3_eco_antennas.rpt]} {
    write_db $build_dir/5_3_eco_failed.odb
    error "eco: antenna violations on the rerouted nets"
}
write_db $build_dir/5_3_eco.odb

# ============================================================================
# Timing after the ECO
# ============================================================================
# Extraction comes after the database is written, for the reason above.
extract $build_dir/5_3_eco.spef
foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
report_clocks "eco, extracted"
report_slack "eco, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set after_figures [eco_figures]

puts "eco summary (ps)"
puts [format "  %-26s %10s %10s" figure before after]
foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
    foreach key {setup,wns setup,tns hold,wns hold,tns} {
        puts [format "  %-26s %10.1f %10.1f" "$corner [string map {, { }} $key]" \
            [dict get $before_figures $corner,$key] [dict get $after_figures $corner,$key]]
    }
}
puts [format "  %-26s %10.1f %10.1f" "max slew" [dict get $before_figures slew] [dict get $after_figures slew]]
puts [format "  %-26s %10.1f %10.1f" "max slew slack" [dict get $before_figures slew_slack] [dict get $after_figures slew_slack]]
puts [format "  %-26s %10.1f %10.1f" "register clock pin slew" [dict get $before_figures clock_pin_slew] [dict get $after_figures clock_pin_slew]]
puts [format "  %-26s %10d %10d" "router markers" $before_markers $after_markers]
puts [format "  %-26s %10s %10d" "cells added" - $added]
puts [format "  %-26s %10s %10d" "cells resized" - $resized]
