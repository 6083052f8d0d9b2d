# ============================================================================
# cts.tcl    Clock trees, timing repair and legalization
# ============================================================================

source flow/back.tcl
set_thread_count $back_threads
load_stage $build_dir/3_place.odb 0

set core [[block] getCoreArea]
set dbu  [[block] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock cell thresholds
# ----------------------------------------------------------------------------
# The wrappers instantiate RVT root muxes and unit gates. Every clock gate and
# root mux takes its SLVT twin, which has the same footprint and pins. The
# SLVT ICGx5 is 8 to 10 ps faster than the LVT one at the slow corner with 12
# to 25 fF, and costs more power at each edge. Register gates can stay LVT
# apart (CTS_REGISTER_GATE_VT), which with copies of 16 registers saved
# 0.8 mW at quarter load for 7.8 ps (trials t14 and t18).
set clock_cell_vt [expr {[info exists ::env(CTS_CELL_VT)] ? $::env(CTS_CELL_VT) : "SL"}]
set register_gate_vt [expr {[info exists ::env(CTS_REGISTER_GATE_VT)] ? $::env(CTS_REGISTER_GATE_VT) : $clock_cell_vt}]
set swapped 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match $core_clock_root $name]
        && ![string match $ctrl_clock_root $name]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} continue
    set vt $clock_cell_vt
    if {[string match ICG* $master] && ![string match $unit_gate_pattern $name]} { set vt $register_gate_vt }
    if {$flavour eq $vt} continue
    set twin [[ord::get_db] findMaster ${stem}$vt]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        error "cts: no $vt twin for [$inst getName] ($master)"
    }
    incr swapped
}
puts "clock cells: $swapped moved to $clock_cell_vt"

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

# The root muxes are held beside their pins until the trees exist.
detailed_placement
foreach inst $roots {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock gates split by place
# ----------------------------------------------------------------------------
# Synthesis gives one register gate to each enable, and some enables hold
# hundreds of registers (combiner and hold-queue data, the flit buffer). Each
# register gate is split into copies that share its clock, enable and test
# enable, one for each group of at most register_sinks nearby registers, so
# that every copy drives its registers directly. The groups are as large as
# the clock slew limit allows, because at quarter load the units are enabled
# in nearly every cycle and each copy's clock pin toggles with them. With 24
# registers, 147 register clock pins stood over 60 ps at the typical corner
# on placement (trial x4), with 16 six (trial x7). With the span limit below
# and SLVT copies, 24 registers kept every register clock pin under 42 ps
# there, and against LVT copies of 16 they took 0.4 mW off quarter load and
# put the latest sink 0.8 ps earlier (trial m2t20 against m2t18). Then each
# unit gate is split
# the same way over what it clocks: one copy beside the clock pin of each SRAM
# and one for each group of at most unit_sinks register gates and registers.
# The tree is built to the unit gates' copies and to what hangs on the
# free-running clock, so an idle unit stops everything below its copies.
# Groups come from halving along the longer side of their bounding box, and
# a group is halved again while its sinks span more than copy_extent um
# (half-perimeter of their origins): on run r5 the register clock pins over
# 60 ps at the typical corner all hung on copies whose sinks spanned 60 to
# 100 um, unit gate copies of 5 to 10 sinks among them (74 copies of 2,469
# spanned over 50 um).
set copy_extent    45.0
set register_sinks [expr {[info exists ::env(CTS_REGISTER_SINKS)] ? $::env(CTS_REGISTER_SINKS) : 24}]
set strong_sinks   8
set strong_gate    ICGx5_ASAP7_75t_$register_gate_vt
set unit_sinks     [expr {[info exists ::env(CTS_UNIT_SINKS)] ? $::env(CTS_UNIT_SINKS) : 10}]
set unit_gate      ICGx5_ASAP7_75t_$clock_cell_vt

proc split_by_place {iterms size {extent 0}} {
    if {[llength $iterms] <= 1} {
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
    if {[llength $iterms] <= $size
        && ($extent <= 0 || $width + $height <= $extent * $::dbu)} {
        return [list $iterms]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index $index $keyed] {lindex $item 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
                   [split_by_place [lrange $sorted $half end] $size $extent]]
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

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "cts: no master $name"
    }
    return $master
}

proc is_gate_master {master} {
    return [string match ICG* [$master getName]]
}

proc gate_loads {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Copies of a gate, one for each group of {kind pins} with kind macro or
# sinks; the first group stays on the gate itself. Each copy takes the master
# that the choose proc gives for its group and stands at its group's centre,
# or beside the SRAM's pin. Returns the number of copies made.
proc split_gate {gate groups choose} {
    set gclk [[$gate findITerm GCLK] getNet]
    set copy 0
    foreach entry $groups {
        lassign $entry kind group
        if {$copy == 0} {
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
        }
        $twin swapMaster [find_master [$choose $kind [llength $group]]]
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
        } else {
            $twin setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        }
        $twin setPlacementStatus PLACED
        incr copy
    }
    return [expr {$copy - 1}]
}

proc register_master {kind count} {
    if {$kind eq "macro" || $count > $::strong_sinks} { return $::strong_gate }
    return [[$::current_gate getMaster] getName]
}

proc unit_master {kind count} {
    return $::unit_gate
}

# Register gates first, then the unit gates over their copies
set unit_gates {}
set register_gates {}
foreach gate [[block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[string match $unit_gate_pattern [$gate getName]]} {
        lappend unit_gates $gate
    } else {
        lappend register_gates $gate
    }
}
if {[llength $unit_gates] != 4} {
    error "cts: [llength $unit_gates] unit gates match $unit_gate_pattern, not 4"
}

set register_copies 0
foreach gate $register_gates {
    set sinks {}
    foreach iterm [gate_loads $gate] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            error "cts: register gate [$gate getName] clocks an SRAM"
        }
        lappend sinks $iterm
    }
    set groups [lmap group [split_by_place $sinks $register_sinks $copy_extent] {list sinks $group}]
    set current_gate $gate
    incr register_copies [split_gate $gate $groups register_master]
}

set unit_copies 0
set macro_copies 0
foreach gate $unit_gates {
    set loads [llength [gate_loads $gate]]
    set sinks {}
    set groups {}
    foreach iterm [gate_loads $gate] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend groups [list macro [list $iterm]]
            incr macro_copies
        } else {
            lappend sinks $iterm
        }
    }
    foreach group [split_by_place $sinks $unit_sinks $copy_extent] {
        lappend groups [list sinks $group]
    }
    set copies [split_gate $gate $groups unit_master]
    incr unit_copies $copies
    utl::info FLW 170 "cts: unit gate [$gate getName] in [expr {$copies + 1}] copies over $loads sinks"
}
detailed_placement
puts "clock gates: [llength $register_gates] register gates in $register_copies further copies of at most $register_sinks registers"
puts "clock gates: [llength $unit_gates] unit gates in $unit_copies further copies of at most $unit_sinks sinks, $macro_copies beside SRAM clock pins"

# ----------------------------------------------------------------------------
# Core tree
# ----------------------------------------------------------------------------
# The tree builder's H-tree took four binary levels and a loaded leaf to reach
# the gate copies, 190 ps from the root mux at the slow corner (run cts-n2).
# The core tree is built here instead as a three-level star: leaf buffers over
# groups of nearby sinks, branch buffers over groups of nearby leaves, and one
# centre buffer, which the root mux drives across the 100 um from the west
# clock pin. Sinks are the unit gates' copies, the register gates outside the
# units and the registers on the free-running clock.
set leaf_gate_sinks     8
set leaf_register_sinks 24
set leaf_extent   [expr {[info exists ::env(CTS_LEAF_EXTENT)] ? $::env(CTS_LEAF_EXTENT) : 30.0}]
set centre_drivers [expr {[info exists ::env(CTS_CENTRE_DRIVERS)] ? $::env(CTS_CENTRE_DRIVERS) : 4}]
set leaf_buffer   BUFx12f_ASAP7_75t_SL
set centre_buffer BUFx24_ASAP7_75t_SL
set branch_levels [expr {[info exists ::env(CTS_LEVELS)] ? $::env(CTS_LEVELS) : {BUFx16f_ASAP7_75t_SL 5 BUFx24_ASAP7_75t_SL 4}}]

# A buffer centred on the given point, driven by net, with a new output net
proc tree_buffer {master name x y net} {
    set inst [odb::dbInst_create [block] [find_master $master] $name]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create [block] "${name}_net"]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return [list $inst $out]
}

proc iterm_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set core_mux {}
foreach inst $roots {
    if {[string match $core_clock_root [$inst getName]]} { set core_mux $inst }
}
set core_root [[$core_mux findITerm Y] getNet]
set gate_pins {}
set register_pins_free {}
foreach iterm [$core_root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_gate_master [[$iterm getInst] getMaster]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins_free $iterm
    }
}

# Leaves over the sinks, which move from the root net to their leaf
set leaf_inputs {}
set leaf_count 0
foreach {pins size} [list $gate_pins $leaf_gate_sinks $register_pins_free $leaf_register_sinks] {
    foreach group [split_by_place $pins $size $leaf_extent] {
        lassign [iterm_centre $group] x y
        lassign [tree_buffer $leaf_buffer core_tree_leaf_$leaf_count $x $y $core_root] leaf net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lappend leaf_inputs [$leaf findITerm A]
        incr leaf_count
    }
}

# Branch levels over the leaves, then the centre buffer
set level_inputs $leaf_inputs
set level 0
foreach {master size} $branch_levels {
    set next {}
    set count 0
    foreach group [split_by_place $level_inputs $size] {
        lassign [iterm_centre $group] x y
        lassign [tree_buffer $master core_tree_${level}_$count $x $y $core_root] branch net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lappend next [$branch findITerm A]
        incr count
    }
    puts "core tree: level $level of $count $master"
    set level_inputs $next
    incr level
}
lassign [iterm_centre $level_inputs] x y
lassign [tree_buffer $centre_buffer core_tree_centre $x $y $core_root] centre net

# The top level's buffers move part of the way towards the centre, so that
# the centre's copies drive shorter wires and the top level the longer ones.
set top_pull [expr {[info exists ::env(CTS_TOP_PULL)] ? $::env(CTS_TOP_PULL) : 0.5}]
foreach iterm $level_inputs {
    set inst [$iterm getInst]
    lassign [$inst getLocation] top_x top_y
    $inst setLocation [expr {round($top_x + $top_pull * ($x - $top_x))}] [expr {round($top_y + $top_pull * ($y - $top_y))}]
}
set size [expr {([llength $level_inputs] + $centre_drivers - 1) / $centre_drivers}]
set count 0
foreach group [split_by_place $level_inputs $size] {
    if {$count == 0} {
        set driver_net $net
    } else {
        lassign [tree_buffer $centre_buffer core_tree_centre_$count $x $y $core_root] driver driver_net
    }
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $driver_net
    }
    incr count
}
puts [format "core tree: %d gate and %d register sinks, %d leaves, %d centre buffers at %.1f %.1f um" \
    [llength $gate_pins] [llength $register_pins_free] $leaf_count $count \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]

# ----------------------------------------------------------------------------
# Test-enable fan-out
# ----------------------------------------------------------------------------
# Every copy of a gate shares its gate's test enable, so after the split one
# test-enable net drove up to 105 gate SE pins over some 14 x 56 um. Timing
# repair saw 74 ps of slew there on placement parasitics, while the routed,
# extracted net reached 369.4 ps at the slow corner (run r5, 117 pins over
# the 320 ps limit). Each test-enable net with more than se_sinks loads
# therefore gets a buffer for each group of at most se_sinks nearby loads,
# level by level until its driver sees at most se_sinks loads. The test
# enable is constant in both sign-off modes, so the buffers cost no timing
# there. On the placement of run r5 this took 164 buffers over 204 nets
# with up to 512 gate SE pins each (trial x8).
set se_sinks  16
set se_buffer BUFx4f_ASAP7_75t_R
# The gate SE pins on each net; the scan flops that share some of these nets
# keep the buffers that placement gave them.
set se_pins {}
foreach inst [[block] getInsts] {
    if {![is_gate_master [$inst getMaster]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict lappend se_pins [$net getName] $iterm
    }
}
set se_count 0
set se_worst 0
set se_left 0
dict for {name loads} $se_pins {
    set net [[block] findNet $name]
    set se_worst [expr {max($se_worst, [llength $loads])}]
    set level 0
    while {[llength $loads] > $se_sinks} {
        set next {}
        foreach group [split_by_place $loads $se_sinks] {
            lassign [iterm_centre $group] x y
            set buffer "${name}_se_${level}_$se_count"
            set inst [odb::dbInst_create [block] [find_master $se_buffer] $buffer]
            $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] \
                [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
            $inst setPlacementStatus PLACED
            set out [odb::dbNet_create [block] "${buffer}_net"]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $out
            }
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $out
            lappend next [$inst findITerm A]
            incr se_count
        }
        set loads $next
        incr level
    }
    set se_left [expr {max($se_left, [llength $loads])}]
}
puts "test enable: [dict size $se_pins] nets to gate SE pins, up to $se_worst such pins, $se_count buffers, now at most $se_left gate SE pins or buffers a net"

# ----------------------------------------------------------------------------
# Control tree
# ----------------------------------------------------------------------------
set ctrl_nets {}
foreach inst $roots {
    if {[string match $ctrl_clock_root [$inst getName]]} {
        lappend ctrl_nets [[[$inst findITerm Y] getNet] getName]
    }
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -clk_nets $ctrl_nets \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80

# The control tree's buffers take SLVT like the core tree's, so that both
# trees scale alike between corners.
set trunk 0
foreach inst [[block] getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr trunk
}
puts "control tree: $trunk buffers in SLVT"

# The root mux (AO22x2) drove the wire to the first trunk buffer with about
# 104 ps of slew and 55 ps of delay (run cts-n1), so a strong buffer stands
# beside it.
set root_buffer BUFx16f_ASAP7_75t_SL
foreach inst $roots {
    set net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $root_buffer -net [$net getName] \
        -location [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]] \
        -buffer_name "[$inst getName]_drive"
}

# The control tree's root runs some 260 um from the west clock pin to the
# control registers at the south edge. Unrepeated, that wire took 145 ps at
# the fast corner and a hold repair after global routing made no progress
# against it, so repeaters stand at most ctrl_root_step apart along it.
set ctrl_root_step 60.0
foreach inst $roots {
    if {![string match $ctrl_clock_root [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set drive [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    for {set step 0} {$step < 8} {incr step} {
        set net [[$drive findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} break
        lassign [$drive getLocation] x0 y0
        lassign [iterm_centre $loads] x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$length <= $ctrl_root_step} break
        set share [expr {$ctrl_root_step / $length}]
        insert_buffer -buffer_cell $root_buffer -net [$net getName] \
            -location [list [expr {($x0 + $share * ($x1 - $x0)) / $dbu}] [expr {($y0 + $share * ($y1 - $y0)) / $dbu}]] \
            -buffer_name ctrl_root_repeater_$step
        set drive [[[lindex $loads 0] getNet] getITerms]
        set drive [lindex [lmap iterm $drive {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    }
    puts "control tree: $step repeaters on the root run"
}

# The 100 um from the root buffer to the centre was RC-bound (118 ps of slew
# and 35 ps in the wire on placement parasitics), so a repeater stands
# halfway. Every path of the core tree passes it, so the levels stay equal.
set drive_net [[$centre findITerm A] getNet]
foreach iterm [$drive_net getITerms] {
    if {[$iterm isOutputSignal]} { set drive [$iterm getInst] }
}
lassign [$drive getLocation] x0 y0
lassign [$centre getLocation] x1 y1
insert_buffer -buffer_cell $root_buffer -net [$drive_net getName] \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name core_tree_repeater
detailed_placement

foreach inst $roots {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock net type
# ----------------------------------------------------------------------------
# The estimate gives the clock wire RC only to nets of type CLOCK, and nets
# made by insert_buffer are of type SIGNAL. The root run was then estimated
# at 32 ohm/um in place of 19, which put the centre 7.9 ps later than routing
# did (run r8). Every net from the roots down through buffers and clock
# gates is typed CLOCK, here and again before the database is written.
proc type_clock_nets {} {
    set typed 0
    set queue {}
    foreach inst [[block] getInsts] {
        if {[string match $::core_clock_root [$inst getName]]
            || [string match $::ctrl_clock_root [$inst getName]]} { lappend queue $inst }
    }
    while {[llength $queue]} {
        set inst  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set out [$inst findITerm Y]
        if {$out eq "NULL"} { set out [$inst findITerm GCLK] }
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        if {[$net getSigType] ne "CLOCK"} {
            $net setSigType CLOCK
            incr typed
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend queue [$iterm getInst]
            }
        }
    }
    return $typed
}
set type_clock [expr {[info exists ::env(CTS_TYPE_CLOCK_NETS)] ? $::env(CTS_TYPE_CLOCK_NETS) : 1}]
if {$type_clock} {
    puts "clock nets: [type_clock_nets] typed CLOCK"
}

# ----------------------------------------------------------------------------
# Sinks above the register level
# ----------------------------------------------------------------------------
# Most registers sit two gates below the tree's leaves, a unit gate's copy and
# a register gate's. Three kinds of sink sit higher and would be clocked one or
# two gates early: registers on the free-running clock and register gates
# outside the units, both on leaf buffers of the tree, and registers of a unit
# that have no register gate, on a unit gate's copy. Each such group on one
# net gets buffers in front of it, a round at a time, until the mean latency
# of its registers at the slow corner is within balance_margin of that of the
# registers two gates down. An SRAM's copy drives its clock pin alone and is
# two gates early; it is delayed until it leads the registers by sram_lead,
# which its write data's 50 ps hold time needs and its skew allows.
set balance_buffer BUFx6f_ASAP7_75t_L
set balance_delay  [expr {[info exists ::env(CTS_BALANCE_DELAY)] ? $::env(CTS_BALANCE_DELAY) : "BUFx2_ASAP7_75t_R"}]
set balance_short  [expr {[info exists ::env(CTS_BALANCE_DELAY)] ? $::env(CTS_BALANCE_DELAY) : "BUFx2_ASAP7_75t_SL"}]
set balance_long   45.0
set balance_margin 10.0
set sram_lead      [expr {[info exists ::env(CTS_SRAM_LEAD)] ? $::env(CTS_SRAM_LEAD) : 30.0}]

# Mean latency at the slow corner of the given clock pins, ps
proc pins_latency {pins} {
    set values {}
    set missing {}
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
        } else {
            lappend missing [get_full_name $pin]
        }
    }
    if {[llength $values] != [llength $pins]} {
        error "cts: [expr {[llength $pins] - [llength $values]}] of [llength $pins] clock pins have no arrival: [lrange $missing 0 4]"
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

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_register {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_unit_copy {inst} {
    return [expr {[is_gate $inst] && [string match "$::unit_gate_pattern*" [$inst getName]]}]
}

proc clock_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc register_pins {gate} {
    set pins {}
    foreach iterm [gate_loads $gate] {
        if {[is_register [$iterm getInst]]} { lappend pins [clock_pin $iterm] }
    }
    return $pins
}

# Groups {net kind load_pins register_pins} of the core tree's high sinks,
# and the clock pins of the registers two gates down
proc high_sinks {} {
    set groups {}
    set deep {}
    foreach net [[block] getNets] {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL"} continue
        set on_leaf [regexp {^BUF} [[$driver getMaster] getName]]
        set on_unit [is_unit_copy $driver]
        if {!$on_leaf && !$on_unit} continue
        if {[string match *ctrl* [$net getName]]} continue
        set registers {}
        set gates {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
                set pin [clock_pin $iterm]
                lappend groups [list [$net getName] macro [list $pin] [list $pin]]
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [clock_pin $iterm]
            } elseif {[is_gate $inst] && ![is_unit_copy $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {$on_leaf} {
                    lappend gates $inst
                } else {
                    lappend deep {*}[register_pins $inst]
                }
            }
        }
        if {[llength $registers]} {
            lappend groups [list [$net getName] registers $registers $registers]
        }
        if {[llength $gates]} {
            set below {}
            foreach gate $gates { lappend below {*}[register_pins $gate] }
            if {[llength $below]} {
                lappend groups [list [$net getName] gates \
                    [lmap gate $gates {get_pins "[$gate getName]/CLK"}] $below]
            }
        }
    }
    return [list $groups $deep]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [high_sinks] groups deep
if {![llength $deep]} {
    error "cts: no register found two gates below the tree"
}
report_worst_slack -max
set core_target [pins_latency $deep]
# The first buffer of a group drives its loads; later ones go ahead of it.
# These are RVT BUFx2, which give 39 ps at the slow corner for 0.16 fJ an edge
# at the typical one, where a BUFx6f in a chain gives 24 ps for 0.55 fJ. Most
# of them run at every edge, on the free-running registers. A gap under
# balance_long takes the SLVT BUFx2 (24 ps) instead.
set pending {}
foreach group $groups {
    lappend pending [list {*}$group [lindex $group 2]]
}
set balance_inserted 0
for {set round 0} {$round < 10 && [llength $pending]} {incr round} {
    # Path arrivals are read from the timing graph, which is brought up to
    # date first.
    report_worst_slack -max
    set next {}
    foreach group $pending {
        lassign $group name kind loads registers head
        set gap [expr {$core_target - [pins_latency $registers] - ($kind eq "macro" ? $sram_lead : 0.0)}]
        if {$gap < $balance_margin} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $loads {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $loads]
        set x [expr {$sum_x / $count / $dbu}]
        set y [expr {$sum_y / $count / $dbu}]
        # An SRAM's origin is its corner, far from its clock pin: its buffers
        # stand beside the copy that drives the pin.
        if {$kind eq "macro"} {
            set macro [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
            lassign [[net_driver_inst [[$macro findITerm clk] getNet]] getLocation] x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
        }
        set master $balance_buffer
        if {$head ne $loads} {
            set master [expr {$gap >= $balance_long ? $balance_delay : $balance_short}]
        }
        insert_buffer -buffer_cell $master -load_pins $head \
            -location [list $x $y] \
            -buffer_name balance_$balance_inserted -net_name balance_net_$balance_inserted
        # insert_buffer appends a number to the name, so the new buffer is
        # found as the driver of the pins it was put in front of.
        set pin [lindex $head 0]
        set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set driver [net_driver_inst [[$load findITerm [lindex [split [get_full_name $pin] /] end]] getNet]]
        set head [list [get_pins "[$driver getName]/A"]]
        incr balance_inserted
        lappend next [list $name $kind $loads $registers $head]
    }
    estimate_parasitics -placement
    set pending $next
}
report_worst_slack -max
set worst 0.0
set counts [dict create registers 0 gates 0 macro 0]
foreach group $groups {
    lassign $group name kind loads registers
    dict incr counts $kind
    set gap [expr {$core_target - [pins_latency $registers] - ($kind eq "macro" ? $sram_lead : 0.0)}]
    if {abs($gap) > abs($worst)} { set worst $gap }
}
puts [format "high sinks: %d register groups, %d gate groups, %d SRAMs, %d balance buffers, target %.1f ps, largest gap left %.1f ps" \
    [dict get $counts registers] [dict get $counts gates] [dict get $counts macro] $balance_inserted $core_target $worst]
detailed_placement

# ----------------------------------------------------------------------------
# Arrival window at the leaves and gate copies
# ----------------------------------------------------------------------------
# The levels above balance means, while a register's arrival also depends on
# where its leaf sits in the trunk and on the load and span of the two gate
# copies below it, which add 33 to 87 ps below the leaf (trial t1a). Every
# leaf and then every register gate copy whose earliest register is more
# than window ps before the latest gets delay buffers at its input, as far as
# its own latest register allows. Faster gate copies for the latest
# registers (ICGx8DC, trials t2 and t3c) took 1.7 ps off the latest sink,
# because their clock pins load the copies above them, and were dropped.
set window       [expr {[info exists ::env(CTS_WINDOW)] ? $::env(CTS_WINDOW) : 58.0}]
set window_delay BUFx2_ASAP7_75t_SL
set delay_step   12.0

# Latency at the slow corner of every core register and SRAM clock pin
proc slow_latencies {} {
    set latency {}
    dict for {key entries} [sink_latencies core_clk] {
        if {$key ne [list core_clk [lindex $::slow_corner 0]]} continue
        foreach entry $entries { dict set latency [lindex $entry 0] [lindex $entry 1] }
    }
    return $latency
}

# {inst {earliest latest}} over the register and SRAM clock pins below each
# instance of the core tree from the leaves down
proc tree_windows {} {
    set latency [slow_latencies]
    set windows {}
    dict for {pin value} $latency {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        # An SRAM leads by sram_lead on purpose and counts as on time there.
        if {[[$inst getMaster] isBlock]} {
            set value [expr {$value + $::sram_lead}]
        }
        set net [[$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]] getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set driver [net_driver_inst $net]
            if {$driver eq "NULL"} break
            set name [$driver getName]
            if {[dict exists $windows $name]} {
                lassign [dict get $windows $name] low high
                dict set windows $name [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
            } else {
                dict set windows $name [list $value $value]
            }
            if {[string match core_tree_leaf_* $name]} break
            set input [expr {[is_gate $driver] ? "CLK" : "A"}]
            set iterm [$driver findITerm $input]
            if {$iterm eq "NULL"} break
            set net [$iterm getNet]
        }
    }
    return $windows
}

proc window_span {windows pattern} {
    set low 1e9
    set high 0.0
    dict for {name range} $windows {
        if {![string match $pattern $name]} continue
        set low [expr {min($low, [lindex $range 0])}]
        set high [expr {max($high, [lindex $range 1])}]
    }
    return [list $low $high]
}

set ::clock_tree_built 1
read_constraints $flow_mode
estimate_parasitics -placement
set windows [tree_windows]
lassign [window_span $windows core_tree_leaf_*] first_low first_high
set delayed 0
foreach level {core_tree_leaf_* register} {
    for {set round 0} {$round < 4} {incr round} {
        lassign [window_span $windows core_tree_leaf_*] low_all latest
        set window_low [expr {$latest - $window}]
        set count 0
        dict for {name range} $windows {
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} continue
            if {$level eq "register"} {
                if {![is_gate $inst] || [is_unit_copy $inst]} continue
                set pin CLK
            } else {
                if {![string match $level $name]} continue
                set pin A
            }
            lassign $range low high
            if {min($window_low - $low, $latest - $high) < $delay_step} continue
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $window_delay -load_pins [list [get_pins "$name/$pin"]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name window_delay_$delayed -net_name window_delay_net_$delayed
            incr delayed
            incr count
        }
        if {$count == 0} break
        estimate_parasitics -placement
        set windows [tree_windows]
    }
}
lassign [window_span $windows core_tree_leaf_*] low_all latest
puts [format "window: %d delay buffers; sinks below the leaves %.1f to %.1f ps before, %.1f to %.1f ps after" \
    $delayed $first_low $first_high $low_all $latest]
detailed_placement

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
# their crossings together, in either clock of the root mux. The buffers are
# SLVT like the core tree's, so that the match holds at the fast corner too.
# They do not touch the core tree, so its mean is taken once.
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
set ctrl_delay_buffer BUFx4_ASAP7_75t_SL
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
        insert_buffer -buffer_cell $ctrl_delay_buffer -net [$root_net getName] -location [list \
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
# Scan chain order by clock net
# ----------------------------------------------------------------------------
# Each chain is reordered so that its flops on one clock net follow each
# other (scan_order.tcl); CTS_SCAN_ORDER=0 keeps the order by place alone.
if {![info exists ::env(CTS_SCAN_ORDER)] || $::env(CTS_SCAN_ORDER)} {
    source flow/scan_order.tcl
    restitch_by_clock
}

if {$type_clock} {
    puts "clock nets: [type_clock_nets] more typed CLOCK"
}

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

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
