# ============================================================================
# cts.tcl    Clock trees, timing repair and legalization
# ============================================================================

source flow/back.tcl
set_thread_count $back_threads
load_stage $build_dir/3_place.odb 0

set core [[block] getCoreArea]
set dbu  [[block] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock cells to LVT
# ----------------------------------------------------------------------------
# The wrappers instantiate RVT root muxes and unit gates. Every clock gate and
# root mux takes its LVT twin, which has the same footprint and pins.
set swapped 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match $core_clock_root $name]
        && ![string match $ctrl_clock_root $name]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|SL)$} $master -> stem flavour]} continue
    set twin [[ord::get_db] findMaster ${stem}L]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        error "cts: no LVT twin for [$inst getName] ($master)"
    }
    incr swapped
}
puts "clock cells: $swapped moved to LVT"

# ----------------------------------------------------------------------------
# Root muxes at the clock pins
# ----------------------------------------------------------------------------
# Each root mux goes just inside the core edge beside its functional clock
# pin, so that the port drives no long wire and the tree starts at the pin.
set roots {}
foreach pattern [list $core_clock_root $ctrl_clock_root] {
    foreach inst [[block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set port_net [[$inst findITerm A1] getNet]
        set bterms [$port_net getBTerms]
        if {[llength $bterms] != 1} {
            error "cts: [$inst getName] A1 is not on a clock pin"
        }
        set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set new_x [$core xMin]
        $inst setLocation $new_x $pin_y
        lappend roots $inst
        puts [format "root mux %s beside %s at %.2f %.2f um" [$inst getName] [$port_net getName] \
            [expr {double($new_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    }
}

# The tree builder moves clock gates toward their sinks; the root muxes are
# held beside their pins until the trees exist. The unit gates stay where the
# placer put them: after flow/gates.tcl they drive only the registers that
# have no gate of their own, like any register gate.
detailed_placement
foreach inst $roots {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their registers. Their clock pins are held apart here and join
# the register tree below.
set macro_clocks {}
foreach inst [macros] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: macro [$inst getName] has no clock"
    }
    lappend macro_clocks [list $inst $net]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Register clock gates split by place
# ----------------------------------------------------------------------------
# Synthesis gives one gate to each enable, and some enables hold hundreds of
# registers (combiner and hold-queue data, the window's unit registers). The
# tree builder then builds two or three levels under such a gate while other
# gates drive their registers directly, and delays every other branch to
# match. Each gate with more than clone_sinks registers is split into copies
# that share its clock, enable and test enable, one for each group of nearby
# registers, so that every gate drives its registers from the leaf level of
# the tree. Groups come from halving the registers along the longer side of
# their bounding box until each holds at most clone_sinks.
set clone_sinks 24

proc split_by_place {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list $x $y $iterm]
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index $index $keyed] {lindex $item 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_by_place [lrange $sorted $half end] $size]]
}

set gate_nets [dict create]
set clones 0
set split_gates 0
foreach gate [[block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    dict set gate_nets [$gate getName] [list $gclk]
    set sinks {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] <= $clone_sinks} continue
    set groups [split_by_place $sinks $clone_sinks]
    incr split_gates
    set copy 0
    foreach group [lrange $groups 1 end] {
        set name "[$gate getName]_split_$copy"
        set twin [odb::dbInst_create [block] [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create [block] "${name}_gclk"]
        $net setSigType CLOCK
        [$twin findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $twin setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $twin setPlacementStatus PLACED
        dict lappend gate_nets [$gate getName] $net
        incr copy
        incr clones
    }
    # The first group stays on the gate, which moves to its centre.
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups 0] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
}
detailed_placement
puts "clock gates: $split_gates split into $clones further copies of at most $clone_sinks registers each"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Clusters of up to 30 sinks within 80 um gave 23 ps less mean latency and
# 22 ps less skew than the defaults at the slow corner.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
    -repair_clock_nets

foreach inst $roots {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Macros onto the register tree
# ----------------------------------------------------------------------------
# The nets below a clock net, through buffers and inverters, that reach
# registers
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|CKBUF|INV|CKINV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isSequential] || [string match SDF* [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# A leaf net's driver and the net that feeds it, for each leaf net under the
# macro's gate and its copies
proc leaf_parents {nets} {
    set found {}
    foreach root $nets {
        foreach net [leaf_nets $root] {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} continue
                set parent [[$driver findITerm A] getNet]
                if {$parent ne "NULL"} { lappend found [list $driver $parent] }
            }
        }
    }
    return $found
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer under its own gate, so that it is
# clocked one buffer below that net like the registers of the leaf, and the
# leaf nets carry no SRAM pin or long wire.
set macro_buffers 0
foreach entry $macro_clocks {
    lassign $entry inst root
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set roots [list $root]
    set root_driver [net_driver_inst $root]
    if {$root_driver ne "NULL" && [dict exists $gate_nets [$root_driver getName]]} {
        set roots [dict get $gate_nets [$root_driver getName]]
    }
    set best $root
    set best_distance -1
    foreach pair [leaf_parents $roots] {
        lassign $pair driver parent
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_buffer] "macro_clkbuf_$macro_buffers"]
    set net [odb::dbNet_create [block] "macro_clk_$macro_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # Beside the pin, inside the core and outside the macro's halo
    set core_box [[block] getCoreArea]
    set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
    set macro_box [$inst getBBox]
    set x [expr {$pin_x <= ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $halo - [[$buffer getMaster] getWidth] : [$macro_box xMax] + $halo}]
    set y [expr {max([$core_box yMin], min([$core_box yMax] - 2000, $pin_y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "macro %s clock on buffer %s from %s, %.1f um from the leaf buffer" [$inst getName] \
        [$buffer getName] [$best getName] [expr {double(max($best_distance, 0)) / $dbu}]]
    incr macro_buffers
}
detailed_placement

# ----------------------------------------------------------------------------
# Control tree delay
# ----------------------------------------------------------------------------
# The control tree is small, so its root gets delay buffers until its mean
# latency meets the core tree's at the slow corner. Both trees then launch
# their crossings together, in either clock of the root mux. The buffers do
# not touch the core tree, so its mean is taken once.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean latency of one clock's sinks at one corner
proc mean_latency {clock corner} {
    foreach row [clock_summary $clock] {
        lassign $row name where sinks low mean high
        if {$name eq $clock && $where eq $corner} { return $mean }
    }
    error "cts: no latency for $clock at $corner"
}

set slow [lindex $slow_corner 0]
set root_mux {}
foreach inst [[block] getInsts] {
    if {[string match $ctrl_clock_root [$inst getName]]} { lappend root_mux $inst }
}
if {[llength $root_mux] != 1} {
    error "cts: [llength $root_mux] instances match $ctrl_clock_root"
}
set root_net [[$root_mux findITerm Y] getNet]
set inserted 0
set step_delay 20.0
set core_mean [mean_latency core_clk $slow]
set first_gap [expr {$core_mean - [mean_latency ctrl_clk $slow]}]
set gap $first_gap
for {set round 0} {$round < 10} {incr round} {
    set count [expr {int(floor($gap / $step_delay + 0.5))}]
    if {$count <= 0} break
    # Two single buffers first, since the first of a chain is faster than
    # the rest, then all but one of the estimate, then single buffers again.
    if {$round < 2} {
        set count 1
    } elseif {$count > 2} {
        incr count -1
    } else {
        set count 1
    }
    for {set k 0} {$k < $count} {incr k} {
        lassign [driver_location $root_net] x y
        insert_buffer -buffer_cell $delay_buffer -net [$root_net getName] -location [list \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ctrl_root_delay_$inserted
        incr inserted
    }
    estimate_parasitics -placement
    set before $gap
    set gap [expr {$core_mean - [mean_latency ctrl_clk $slow]}]
    set step_delay [expr {max(($before - $gap) / $count, 1.0)}]
    puts [format "control tree: %d buffers of %.1f ps each, gap %.1f ps" $inserted $step_delay $gap]
}
puts [format "control tree: %d delay buffers, mean latency gap %.1f ps before, %.1f ps after" \
    $inserted $first_gap $gap]
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SDC is read again now that the trees exist, so that port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $flow_mode
estimate_parasitics -placement
report_clocks "after the tree"
report_slack "before repair"
write_db $build_dir/4_1_cts_tree.odb
# A trial of the trees alone stops here.
if {[info exists ::env(CTS_TREE_ONLY)]} {
    exit
}

repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clocks "after repair"
report_slack "after repair"
report_vt_share "after repair"
foreach row [clock_summary] {
    lassign $row clock corner sinks low mean high skew
    if {$corner ne [lindex $slow_corner 0]} continue
    set limits [list core_clk $core_insertion_limit ctrl_clk $ctrl_insertion_limit]
    set limit [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : ""}]
    if {$limit ne "" && $high > $limit} {
        utl::warn FLW 140 [format "cts: %s insertion %.1f ps over the specification's %s ps" $clock $high $limit]
    }
    if {$skew > $skew_limit} {
        utl::warn FLW 141 [format "cts: %s skew %.1f ps over the specification's %s ps" $clock $skew $skew_limit]
    }
}
report_design_area
write_db $build_dir/4_cts.odb
