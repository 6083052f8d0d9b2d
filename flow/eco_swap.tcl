# ============================================================================
# eco_swap.tcl    Threshold-swap timing ECO on the finished block
# ============================================================================

source flow/back.tcl
set_thread_count $back_threads

# The detailed router holds the whole routed block in memory (23 GB at 10% of
# its first pass for 135 changed nets, runs/eco.rst), so this ECO changes no
# wire: each repair swaps a cell for its twin of another threshold flavour,
# which has the same footprint and pins. Setup misses take faster twins (L to
# SL, R to L), hold misses slower ones (SL to L, L to R) where the cell's
# setup slack allows. The GDS, DEF and netlist are written again.
set eco_in  [expr {[info exists ::env(ECO_IN)]  ? $::env(ECO_IN)  : "$build_dir/6_2_slew"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/6_final"}]
foreach suffix {odb spef} {
    if {![file exists $eco_in.$suffix]} {
        error "eco: $eco_in.$suffix is missing"
    }
}

# Sign-off counts the port budgets from a register near the mean clock
# arrival, which put an input path of run r12 13 ps below the flow's own
# reading, so setup keeps more than that here.
set eco_setup_margin 16.0
set eco_hold_margin  4.0
set eco_rounds       12
# A cell on a hold path takes a slower twin only if its setup slack stays
# above this after the swap; the swap adds a few ps at the slow corner.
set eco_setup_keep   40.0

load_stage $eco_in.odb
foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
    read_spef -corner $corner $eco_in.spef
}
report_clocks "finished, extracted"
report_slack "finished, extracted"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc corner_slack {corner check} {
    set scene [sta::find_scene $corner]
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
}

proc corner_tns {corner check} {
    set scene [sta::find_scene $corner]
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
}

proc eco_figures {} {
    set figures {}
    foreach corner [list [lindex $::slow_corner 0] [lindex $::fast_corner 0]] {
        foreach {key check} {setup max hold min} {
            dict set figures $corner,$key,wns [corner_slack $corner $check]
            dict set figures $corner,$key,tns [corner_tns $corner $check]
        }
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Threshold twins
# ----------------------------------------------------------------------------
# Faster and slower flavour of each suffix; clock cells are left alone.
set faster {R L L SL}
set slower {SL L L R}

proc twin {inst direction} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return NULL }
    set table [expr {$direction eq "faster" ? $::faster : $::slower}]
    if {![dict exists $table $flavour]} { return NULL }
    return [[ord::get_db] findMaster ${stem}[dict get $table $flavour]]
}

proc is_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $master]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Data-path instances of the given paths, each once. A path's points start
# at the clock source, so points up to the launching pin are skipped.
proc path_cells {paths} {
    set cells [dict create]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set data 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {!$data} {
                if {[get_full_name $pin] eq $start} { set data 1 }
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {![llength $cell]} continue
            set inst [sta::sta_to_db_inst $cell]
            if {[is_clock_cell $inst]} continue
            dict set cells [$inst getName] $inst
        }
    }
    return [dict values $cells]
}

# A hold miss with no data cell left to slow (SRAM write data behind RVT
# cells, run r9) is answered at its launching register too, whose slower twin
# has a longer clock-to-output and leaves the clock tree as built.
proc launch_flops {paths} {
    set flops [dict create]
    foreach path $paths {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {![llength $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        dict set flops [$inst getName] $inst
    }
    return [dict values $flops]
}

proc worst_setup_through {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $worst} { set worst $value }
    }
    return $worst
}

set before [eco_figures]
set swaps {}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
set slow [lindex $slow_corner 0]
for {set round 0} {$round < $eco_rounds} {incr round} {
    if {[corner_slack $slow max] >= $eco_setup_margin} break
    set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
        -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set count 0
    foreach inst [path_cells $paths] {
        set master [twin $inst faster]
        if {$master eq "NULL"} continue
        dict lappend swaps [$inst getName] [[$inst getMaster] getName]
        $inst swapMaster $master
        incr count
    }
    puts [format "eco setup round %d: %d paths, %d cells faster, slow setup WNS %.1f ps" \
        $round [llength $paths] $count [corner_slack $slow max]]
    if {$count == 0} break
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
proc worst_hold {} {
    return [expr {min([corner_slack [lindex $::slow_corner 0] min], [corner_slack [lindex $::fast_corner 0] min])}]
}

for {set round 0} {$round < $eco_rounds} {incr round} {
    if {[worst_hold] >= $eco_hold_margin} break
    set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
        -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set count 0
    foreach inst [concat [path_cells $paths] [launch_flops $paths]] {
        if {[worst_setup_through $inst] < $eco_setup_keep} continue
        set master [twin $inst slower]
        if {$master eq "NULL"} continue
        # A swap that costs setup anywhere below the margin is taken back.
        set old [$inst getMaster]
        set setup_before [corner_slack $slow max]
        set hold_before [worst_hold]
        $inst swapMaster $master
        set setup_after [corner_slack $slow max]
        if {$setup_after < min($setup_before, $eco_setup_margin) || [worst_hold] < $hold_before} {
            $inst swapMaster $old
            puts [format "eco: %s back to %s (setup %.1f ps, hold %.1f ps)" [$inst getName] \
                [$old getName] $setup_after [worst_hold]]
            continue
        }
        dict lappend swaps [$inst getName] [$old getName]
        incr count
    }
    puts [format "eco hold round %d: %d paths, %d cells slower, hold WNS %.1f ps" \
        $round [llength $paths] $count [worst_hold]]
    if {$count == 0} break
}

# ----------------------------------------------------------------------------
# Clock skew on the remaining misses
# ----------------------------------------------------------------------------
# A scan hop (QN to SI) has no data cell to slow, and a split gate's enable
# path may already run through the fastest cells. Both remain when the
# routed tree puts the two registers of a path behind different branches.
# The clock cells of the capture branch of a setup miss, below the point
# where the two clock paths part, take a slower twin of the same footprint,
# one at a time from the register upwards. Each swap is timed at once and
# kept only if the miss improves, no other slack falls below its margin or
# its previous value, the worst hold and setup slack do not fall, and no
# register below the cell ends later than eco_insertion_margin before the
# specification's insertion limit. Hold misses are never answered by a
# slower clock cell, because that moved the latest sink from 360.4 to
# 377.6 ps in release 1.0; they are left to the data path.
set clock_cell_pattern {^(BUF[^_]*|ICG[^_]*)_ASAP7_75t_(R|L|SL)$}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        if {$name in {A CLK}} { return $iterm }
    }
    return NULL
}

# Clock cells from the register's clock pin up to the clock source, nearest
# first
proc clock_chain {register} {
    set chain {}
    set iterm NULL
    foreach candidate [$register getITerms] {
        if {[[$candidate getMTerm] getName] eq "CLK"} { set iterm $candidate }
    }
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp $::clock_cell_pattern [[$inst getMaster] getName]]} break
        lappend chain $inst
        set iterm [clock_input $inst]
    }
    return $chain
}

proc path_register {path side} {
    set pin [get_property $path $side]
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} { return NULL }
    return [sta::sta_to_db_inst $cell]
}

# Clock cells of one side below the point where the two clock paths part
proc own_branch {path side} {
    set launch [path_register $path startpoint]
    set capture [path_register $path endpoint]
    if {$launch eq "NULL" || $capture eq "NULL"} { return {} }
    set launch_chain [clock_chain $launch]
    set capture_chain [clock_chain $capture]
    set shared [dict create]
    foreach inst [expr {$side eq "startpoint" ? $capture_chain : $launch_chain}] {
        dict set shared [$inst getName] 1
    }
    set own {}
    foreach inst [expr {$side eq "startpoint" ? $launch_chain : $capture_chain}] {
        if {[dict exists $shared [$inst getName]]} break
        lappend own $inst
    }
    return $own
}

proc slack_state {} {
    set slow [lindex $::slow_corner 0]
    set fast [lindex $::fast_corner 0]
    return [list [corner_slack $slow max] [worst_hold] \
        [corner_tns $slow max] [expr {[corner_tns $slow min] + [corner_tns $fast min]}]]
}

set eco_insertion_margin 10.0

# Latest slow-corner latency of the register and SRAM clock pins below a
# clock cell, ps
proc below_latest {inst} {
    set pins {}
    set nets [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set name [[$iterm getMTerm] getName]
                if {[[$load getMaster] isBlock] || [string match SDF* [[$load getMaster] getName]]} {
                    if {$name in {CLK clk}} { lappend pins [get_pins "[$load getName]/$name"] }
                } elseif {[regexp $::clock_cell_pattern [[$load getMaster] getName]] && $name in {A CLK}} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    set latest 0.0
    foreach pin $pins {
        set times {}
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
                if {$corner ne [lindex $::slow_corner 0] || $clock ne "core_clk"} continue
                lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
            }
            $paths finish
        }
        if {[llength $times]} {
            set latest [expr {max($latest, ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0)}]
        }
    }
    return $latest
}

# Try each clock cell of the capture branch in turn; keep the first swap
# that helps.
proc clock_swap {branch} {
    lassign [slack_state] setup_before hold_before setup_tns_before hold_tns_before
    foreach inst $branch {
        set master [twin $inst slower]
        if {$master eq "NULL"} continue
        set old [$inst getMaster]
        $inst swapMaster $master
        lassign [slack_state] setup_after hold_after setup_tns_after hold_tns_after
        set better [expr {$setup_tns_after > $setup_tns_before + 0.05 && $setup_after >= $setup_before}]
        set kept [expr {$hold_after >= min($hold_before, $::eco_hold_margin)
                        && $hold_tns_after >= $hold_tns_before - 0.05}]
        if {$better && $kept && [below_latest $inst] <= $::core_insertion_limit - $::eco_insertion_margin} {
            dict lappend ::swaps [$inst getName] [$old getName]
            puts [format "eco clock setup: %s %s -> %s, setup %.1f ps, hold %.1f ps" \
                [$inst getName] [$old getName] [$master getName] $setup_after $hold_after]
            return 1
        }
        $inst swapMaster $old
    }
    return 0
}

set eco_clock_swaps 0
for {set round 0} {$round < 4 * $eco_rounds} {incr round} {
    set changed 0
    # Paths go stale with the first swap, so their branches are read first.
    if {[corner_slack $slow max] < $eco_setup_margin} {
        set branches {}
        foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
                          -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
            lappend branches [own_branch $path endpoint]
        }
        foreach branch $branches {
            if {[clock_swap $branch]} { incr changed; break }
        }
    }
    incr eco_clock_swaps $changed
    if {$changed == 0} break
}
puts [format "eco clock rounds: %d clock cells slower, setup WNS %.1f ps, hold WNS %.1f ps" \
    $eco_clock_swaps [corner_slack $slow max] [worst_hold]]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# A net whose loads see more than the slew target at the slow corner takes the
# fastest twin of its driver, which keeps the footprint and the wires. The
# target sits below the 320 ps limit for the sign-off extraction. A swap that
# costs hold below its margin is taken back.
set eco_slew_target 300.0
set eco_slew_swaps  0
foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] < 2} continue
    set worst 0.0
    foreach pin $loads {
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {$value ne "" && $value > $worst} { set worst $value }
        }
    }
    if {$worst <= $eco_slew_target} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -quiet -of_objects $driver]
    if {![llength $cell]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[is_clock_cell $inst]} continue
    set old [$inst getMaster]
    set hold_before [worst_hold]
    while {[set master [twin $inst faster]] ne "NULL"} {
        $inst swapMaster $master
    }
    if {[$inst getMaster] eq $old} continue
    if {[worst_hold] < min($hold_before, $eco_hold_margin)} {
        $inst swapMaster $old
        continue
    }
    dict lappend swaps [$inst getName] [$old getName]
    incr eco_slew_swaps
    puts [format "eco slew: %s %s -> %s, worst load slew %.1f ps" [get_full_name $net] \
        [$old getName] [[$inst getMaster] getName] $worst]
}
puts "eco slew: $eco_slew_swaps drivers faster"

# Slack is read once more after a full timing update, which the figures
# below use.
set incremental [eco_figures]
sta::find_timing_cmd 1
set after [eco_figures]
dict for {key value} $after {
    if {abs($value - [dict get $incremental $key]) > 0.5} {
        puts [format "eco: %s reads %.1f ps after a full update, %.1f ps before" $key $value [dict get $incremental $key]]
    }
}
puts "eco: [dict size $swaps] cells swapped"
foreach name [lrange [dict keys $swaps] 0 39] {
    puts "  $name [dict get $swaps $name] -> [[[[block] findInst $name] getMaster] getName]"
}
report_slack "after the threshold swaps"

puts "eco summary (ps, extracted wires of the finished block)"
puts [format "  %-26s %10s %10s" figure before after]
foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
    foreach key {setup,wns setup,tns hold,wns hold,tns} {
        puts [format "  %-26s %10.1f %10.1f" "$corner [string map {, { }} $key]" \
            [dict get $before $corner,$key] [dict get $after $corner,$key]]
    }
}
puts [format "  %-26s %10s %10d" "cells swapped" - [dict size $swaps]]
puts "  wires changed: none"

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and GDS
# ----------------------------------------------------------------------------
write_db      $eco_out.odb
write_def     $eco_out.def
write_verilog -remove_cells [physical_cells] $eco_out.v
file copy -force $eco_in.spef $eco_out.spef
stream_gds $eco_out.def $eco_out.gds
puts "gds: $eco_out.gds written"
