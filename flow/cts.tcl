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
# Register clock gates split by place, one gate for each SRAM
# ----------------------------------------------------------------------------
# Synthesis gives one gate to each enable, and some enables hold hundreds of
# registers (combiner and hold-queue data, the window's unit registers). Each
# gate is split into copies that share its clock, enable and test enable: one
# beside the clock pin of each SRAM that it clocks, and one for each group of
# at most clone_sinks nearby registers. The tree is then built to the gates
# and the registers without a gate, and each gate drives its registers
# directly, so that a register sits at most one gate below the leaf level of
# the tree. Register groups come from halving along the longer side of their
# bounding box. A copy with more than strong_sinks registers, or an SRAM,
# takes the stronger gate.
set clone_sinks  16
set strong_sinks 8
set strong_gate  ICGx4_ASAP7_75t_L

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

# The point beside an SRAM's clock pin, outside its halo, for a cell of the
# given width
proc beside_pin {iterm width} {
    set inst [$iterm getInst]
    set box  [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set core_box  [[block] getCoreArea]
    set halo [expr {round(($::macro_halo + 0.5) * $::dbu)}]
    if {$pin_x <= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - $halo - $width}]
    } else {
        set x [expr {[$macro_box xMax] + $halo}]
    }
    set y [expr {max([$core_box yMin], min([$core_box yMax] - 2000, $pin_y))}]
    return [list $x $y]
}

set strong_master [[ord::get_db] findMaster $strong_gate]
if {$strong_master eq "NULL"} {
    error "cts: no master $strong_gate"
}
set clones 0
set split_gates 0
set macro_gates 0
foreach gate [[block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    set macro_pins {}
    foreach iterm [$gclk getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
        } else {
            lappend sinks $iterm
        }
    }
    set groups {}
    foreach iterm $macro_pins {
        lappend groups [list macro [list $iterm]]
    }
    foreach group [split_by_place $sinks $clone_sinks] {
        if {[llength $group]} { lappend groups [list registers $group] }
    }
    if {[llength $groups] <= 1 && [llength $macro_pins] == 0} {
        if {[llength $sinks] > $strong_sinks} { $gate swapMaster $strong_master }
        continue
    }
    incr split_gates
    set copy 0
    foreach entry $groups {
        lassign $entry kind group
        if {$copy == 0} {
            # The first group stays on the gate itself.
            set twin $gate
            set net  $gclk
        } else {
            set name "[$gate getName]_split_$copy"
            set twin [odb::dbInst_create [block] [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create [block] "${name}_gclk"]
            $net setSigType CLOCK
            [$twin findITerm GCLK] connect $net
            incr clones
        }
        if {$kind eq "macro" || [llength $group] > $strong_sinks} {
            $twin swapMaster $strong_master
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            if {$copy > 0} {
                $iterm disconnect
                $iterm connect $net
            }
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {$kind eq "macro"} {
            $twin setLocation {*}[beside_pin [lindex $group 0] [[$twin getMaster] getWidth]]
            incr macro_gates
        } else {
            $twin setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        }
        $twin setPlacementStatus PLACED
        incr copy
    }
}
detailed_placement
puts "clock gates: $split_gates split into $clones further copies, $macro_gates beside SRAM clock pins, at most $clone_sinks registers each"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The trees are built on the root muxes' output nets only. The gates and the
# registers without a gate are their sinks, and each gate drives its own
# registers or SRAM.
set root_nets {}
foreach inst $roots {
    lappend root_nets [[[$inst findITerm Y] getNet] getName]
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -clk_nets $root_nets \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 \
    -repair_clock_nets

# The buffers above the leaf level, which every path from a root passes in
# equal number, take SLVT, as the specification allows for the trunk when
# the insertion limit needs it. Leaf and delay buffers stay LVT.
set trunk 0
foreach inst [[block] getInsts] {
    if {![regexp {^clkbuf_[0-9]+_} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr trunk
}
puts "clock trees: $trunk trunk buffers in SLVT"

foreach inst $roots {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Registers without a gate
# ----------------------------------------------------------------------------
# The few registers on the free-running clock (credit counters, CAM valid
# bits, the flit buffer, the scheduler's reservations) hang on leaf buffers
# beside the gates, so they are clocked a gate's delay and more ahead of the
# rest. Each such group on a leaf net gets buffers in front of it, a round at
# a time, until its mean latency at the slow corner is within free_margin of
# the core tree's mean.
set free_buffer BUFx4_ASAP7_75t_L
set free_margin 12.0

# Mean latency at the slow corner of the given clock pins, ps
proc pins_latency {pins} {
    set values {}
    foreach pin $pins {
        set times {}
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
                if {$corner ne [lindex $::slow_corner 0]} continue
                lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
            }
            $paths finish
        }
        if {[llength $times]} {
            lappend values [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
        }
    }
    if {[llength $values] != [llength $pins]} {
        error "cts: [expr {[llength $pins] - [llength $values]}] of [llength $pins] clock pins have no arrival"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean latency of one clock's sinks at one corner
proc mean_latency {clock corner} {
    foreach row [clock_summary $clock] {
        lassign $row name where sinks low mean high
        if {$name eq $clock && $where eq $corner} { return $mean }
    }
    error "cts: no latency for $clock at $corner"
}

proc free_groups {} {
    set groups [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![string match SDF* [$master getName]]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        if {[string match *ctrl* [$net getName]]} continue
        dict lappend groups [$net getName] [list $inst [get_pins "[$inst getName]/CLK"]]
    }
    return $groups
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_target [mean_latency core_clk [lindex $slow_corner 0]]
set groups [free_groups]
set pending [dict keys $groups]
set free_inserted 0
for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
    # Path arrivals are read from the timing graph, which is brought up to
    # date first.
    report_worst_slack -max
    set next {}
    foreach name $pending {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach member [dict get $groups $name] {
            lassign $member inst pin
            lappend pins $pin
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set gap [expr {$core_target - [pins_latency $pins]}]
        if {$gap < $free_margin} continue
        set location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]]
        insert_buffer -buffer_cell $free_buffer -load_pins $pins -location $location \
            -buffer_name free_delay_$free_inserted -net_name free_delay_net_$free_inserted
        incr free_inserted
        lappend next $name
    }
    estimate_parasitics -placement
    set pending $next
}
set worst 0.0
report_worst_slack -max
dict for {name members} $groups {
    set pins [lmap member $members {lindex $member 1}]
    set gap [expr {$core_target - [pins_latency $pins]}]
    if {abs($gap) > abs($worst)} { set worst $gap }
}
puts [format "free-running registers: %d groups, %d delay buffers, core mean %.1f ps, largest gap left %.1f ps" \
    [dict size $groups] $free_inserted $core_target $worst]
detailed_placement

# ----------------------------------------------------------------------------
# SRAM gates one level up
# ----------------------------------------------------------------------------
# An SRAM's gate stands in a pin channel at the end of a leaf net and drives
# the SRAM's 25 fF clock pin, so the SRAM was clocked about 47 ps after the
# registers that write it at the fast corner, and its 50 ps hold time left
# the write data short by up to 38 ps (run cts-t4). Each SRAM gate moves to
# the net that feeds its leaf buffer, one buffer earlier. A read then also
# starts earlier, which its setup gains.
set raised 0
foreach inst [macros] {
    set gate [net_driver_inst [[$inst findITerm clk] getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: SRAM [$inst getName] is not clocked by a gate"
    }
    set leaf [net_driver_inst [[$gate findITerm CLK] getNet]]
    if {$leaf eq "NULL" || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
        error "cts: the gate of SRAM [$inst getName] is not on a leaf buffer"
    }
    set parent [[$leaf findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $parent
    incr raised
}
puts "SRAM gates: $raised moved one buffer up the tree"

# ----------------------------------------------------------------------------
# Control tree delay
# ----------------------------------------------------------------------------
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

# The control tree is small, so its root gets delay buffers until its mean
# latency meets the core tree's at the slow corner. Both trees then launch
# their crossings together, in either clock of the root mux. The buffers do
# not touch the core tree, so its mean is taken once.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
