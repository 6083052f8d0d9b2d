# ============================================================================
# back.tcl    Loading and reports shared by the back-end stages
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Back-end settings
# ----------------------------------------------------------------------------
set back_threads     12
set flow_mode        merged
set sdc_file         constraints/rrwc.sdc
set clock_buffer     BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set delay_buffer     BUFx4_ASAP7_75t_L
# Routed and extracted, sign-off found setup 1.8 ps and hold 9 ps worse than
# global route (runs/signoff_first.rst), so repair keeps margins over both.
set setup_margin       10
set hold_margin        5
set route_hold_margin  5

# Hold drift with routing sits in the clock wires below the point where launch
# and capture part. On run r8 the 20 worst hold paths lost 30 ps on average
# and 36 ps at most from global route to the extracted block, all of them
# parting at the centre net, which the router branched unevenly
# (runs/clock_drift_r8.rst). A flat 30 ps margin asked for a hold buffer at
# 29,623 endpoints at global route, most of them scan hops between flops on
# one clock net, which see no such drift (run cts-m3). Hold repair at global
# route therefore times the clock wires hold_wire_derate early and late
# beyond the derates of the constraints, so that a path gains margin in
# proportion to the clock wire that its launch and capture do not share.
set hold_wire_derate   0.25

proc repair_hold_routing_drift {margin} {
    set_timing_derate -early [expr {0.95 - $::hold_wire_derate}] -clock -net_delay
    set_timing_derate -late  [expr {1.05 + $::hold_wire_derate}] -clock -net_delay
    repair_timing -hold -hold_margin $margin -verbose
    set_timing_derate -early 0.95 -clock -net_delay
    set_timing_derate -late  1.05 -clock -net_delay
}

# Share of the violating endpoints that setup repair works on; a first pass
# far from closure can take less with TNS_END_PERCENT.
set tns_end_percent  [expr {[info exists ::env(TNS_END_PERCENT)] ? $::env(TNS_END_PERCENT) : 100}]
set fill_cells       {}
foreach flavour {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}

# Limits of the specification, ps
set core_insertion_limit 350
set ctrl_insertion_limit 420
set skew_limit           80

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# Both corners in one session: setup is repaired at the slow one, hold at
# both. flow/open.tcl reads the Liberty of each and defines read_constraints.
proc open_session {corners} {
    set ::analysis_corners $corners
    uplevel #0 source flow/open.tcl
}

# The platform estimates clock wires at 51 ohm/um. The trees are routed on M5
# and above, which has 19.
proc load_stage {odb {tree_built 1}} {
    open_session [list $::slow_corner $::fast_corner]
    read_db $odb
    set ::clock_tree_built $tree_built
    read_constraints $::flow_mode
    source $::rc_script
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use
}

proc routing_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Fill and tap masters, which the netlists leave out
proc physical_cells {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend names [$master getName] }
        }
    }
    return $names
}

proc block {} {
    return [ord::get_db_block]
}

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Clock latency at the sinks
# ----------------------------------------------------------------------------
# The latency of a sink is the mean of its early and late arrival, which takes
# out the derates. The result is {clock {corner {pin latency ...}}} in ps.
proc sink_latencies {{clocks {}}} {
    report_worst_slack -max
    if {[llength $clocks]} {
        set sinks [all_registers -edge_triggered -clock_pins -clock $clocks]
    } else {
        set sinks [all_registers -edge_triggered -clock_pins]
    }
    foreach inst [macros] {
        set pin [get_pins -quiet "[$inst getName]/clk"]
        if {[llength $pin] && [lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
    }
    set found {}
    foreach pin $sinks {
        set times {}
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
                set edge [[sta::find_clock $clock] time rise]
                dict lappend times [list $clock $corner] [expr {([$path arrival] - $edge) * 1e12}]
            }
            $paths finish
        }
        dict for {key values} $times {
            lassign $key clock corner
            set mid [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
            dict lappend found $key [list [get_full_name $pin] $mid]
        }
    }
    return $found
}

# {clock corner sinks min mean max skew} for every clock and corner, or for
# the clocks given
proc clock_summary {{clocks {}}} {
    set rows {}
    dict for {key entries} [sink_latencies $clocks] {
        set values {}
        foreach entry $entries { lappend values [lindex $entry 1] }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [list {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    return [lsort -index 1 [lsort -index 0 $rows]]
}

proc report_clocks {title} {
    puts "clock tree ($title)"
    puts [format "  %-9s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
    foreach row [clock_summary] {
        puts [format "  %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
    }
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
proc report_slack {title} {
    puts "timing ($title)"
    foreach corner [list [lindex $::slow_corner 0] [lindex $::fast_corner 0]] {
        puts [format "  %-6s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" $corner \
            [expr {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]}] \
            [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]}] \
            [expr {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]}] \
            [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]}]]
    }
}

proc report_vt_share {title} {
    array set count {R 0 L 0 SL 0}
    set cells 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            incr count($flavour)
            incr cells
        }
    }
    if {$cells == 0} { return }
    puts [format "threshold share (%s): LVT %.1f%%  RVT %.1f%%  SLVT %.1f%% of %d cells" $title \
        [expr {100.0 * $count(L) / $cells}] [expr {100.0 * $count(R) / $cells}] \
        [expr {100.0 * $count(SL) / $cells}] $cells]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Like sign-off's extraction, vias take the platform's resistances, which the
# technology LEF lacks. They are read from the platform's RC settings (kohm).
proc via_resistances {} {
    set handle [open $::rc_script]
    set text [read $handle]
    close $handle
    set found 0
    foreach {line layer value} [regexp -all -inline -line {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
        incr found
    }
    if {$found == 0} { error "extract: no via resistance in $::rc_script" }
}

proc extract {spef} {
    via_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the DEF with the platform's layer map and replaces each LEF
# cell by its GDS cell, so cells stay instances. The technology file names its
# LEFs relative to the DEF's folder, or the vias are lost with only a warning.
proc stream_gds {def gds} {
    set folder [file dirname $def]
    set tech_file $folder/klayout.lyt
    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $::platform_dir/KLayout/asap7.lyt --output $tech_file \
        --lef-files $::tech_lef {*}$::cell_lefs $::macro_lef --reference-dir $folder >@ stdout 2>@ stderr
    set cell_gds {}
    foreach flavour {L R SL} {
        lappend cell_gds $::platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
    }

    # The SRAM has no layout in the kit, so its cell stays empty (a black box).
    set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
    exec klayout -zz -rd design_name=$::design -rd in_def=$def \
        -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
        -rd out_file=$gds -rd tech_file=$tech_file \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
    puts "gds: $gds written"
}
