# ============================================================================
# eco_slew.tcl    Slew ECO on the finished, routed block
# ============================================================================

source flow/back.tcl
set_thread_count $back_threads

# Placement repair drives some scan-enable and data nets of the order window
# with one buffer for 36 to 66 loads. Placement parasitics read their slew
# well under the limit, while the routed, extracted wires read up to 360.1 ps
# at the slow corner, where the specification allows 320 ps (run r12: 29
# scan-enable pins of one net failed sign-off at 345.5 ps, three more nets
# read 307 to 331 ps in the flow's extraction). Each net whose loads see more
# than eco_slew_target at the slow corner on the extracted block is split:
# its loads are grouped by place into groups of at most eco_slew_pins, the
# driver keeps the group nearest to it, and each other group gets a copy of
# the driver at its centre, fed from the driver's input net. The copies add
# no logic level. Only new cells move; the wires of the split nets and of the
# drivers' input nets are routed again, the rest of the wiring stays.
set eco_slew_target 290.0
set eco_slew_pins   16
set eco_slew_limit  320.0

set slew_in  $build_dir/6_1_finish
set slew_out $build_dir/6_2_slew
foreach suffix {odb spef} {
    if {![file exists $slew_in.$suffix]} {
        error "eco_slew: $slew_in.$suffix is missing"
    }
}

load_stage $slew_in.odb
routing_layers
foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
    read_spef -corner $corner $slew_in.spef
}
report_slack "finished, extracted"

# ----------------------------------------------------------------------------
# Nets over the target
# ----------------------------------------------------------------------------
proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {$value ne "" && $value > $worst} { set worst $value }
        }
    }
    return $worst
}

# Nets of the block with a load slew over the given value,
# {name slew database-net ...}
proc slow_nets {threshold} {
    set found {}
    foreach net [get_nets *] {
        set slew [worst_load_slew $net]
        if {$slew > $threshold} {
            lappend found [get_full_name $net] $slew [sta::sta_to_db_net $net]
        }
    }
    return $found
}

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

proc group_centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set count [llength $iterms]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set slow_before [slow_nets $eco_slew_target]
puts "eco_slew: [expr {[llength $slow_before] / 3}] nets over $eco_slew_target ps at the slow corner"
foreach {name slew net} $slow_before {
    puts [format "  %-40s %7.1f ps" $name $slew]
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
remove_fillers

set touched {}
set copies 0
set skipped 0
foreach {name slew net} $slow_before {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "eco_slew: $name has no driver in the block, left as it is"
        incr skipped
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
        puts "eco_slew: $name is driven by [$inst getName] ([$master getName]), not a buffer; left as it is"
        incr skipped
        continue
    }
    set input [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set groups [split_by_place $loads $eco_slew_pins]
    # The driver keeps the group whose centre is nearest to it.
    lassign [$inst getLocation] dx dy
    set keep 0
    set best -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [group_centre [lindex $groups $i]] gx gy
        set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set keep $i
        }
    }
    for {set i 0} {$i < [llength $groups]} {incr i} {
        if {$i == $keep} continue
        set group [lindex $groups $i]
        set copy_name "[$inst getName]_slew_$i"
        set copy [odb::dbInst_create [block] $master $copy_name]
        lassign [group_centre $group] gx gy
        $copy setLocation [expr {round($gx - [$master getWidth] / 2)}] [expr {round($gy - [$master getHeight] / 2)}]
        $copy setPlacementStatus PLACED
        set out [odb::dbNet_create [block] "${copy_name}_net"]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $out
        }
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $out
        dict set touched [$out getName] $out
        incr copies
    }
    dict set touched [$net getName] $net
    dict set touched [$input getName] $input
    puts [format "eco_slew: %s (%s, %d loads, %.1f ps) split into %d groups" $name [$master getName] \
        [llength $loads] $slew [llength $groups]]
}
global_connect
if {$copies == 0} {
    error "eco_slew: no net was split ($skipped left as they are)"
}

# ----------------------------------------------------------------------------
# Legalization of the copies
# ----------------------------------------------------------------------------
set locked {}
foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
        puts "eco_slew: $name moved or changed: [dict get $before $name]"
    }
}
if {$moved > 0} {
    error "eco_slew: $moved cells of the routed block moved while the copies were legalized"
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc router_markers {report} {
    if {![file exists $report]} {
        error "eco_slew: router report $report missing"
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Nets that an earlier try of this stage listed after DRT-1231 (below)
set reroute_file $build_dir/6_2_slew_reroute.txt
if {[file exists $reroute_file]} {
    set handle [open $reroute_file]
    foreach name [split [string trim [read $handle]] "\n"] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            error "eco_slew: $reroute_file names $name, which is not in the block"
        }
        dict set touched $name $net
        puts "eco_slew: $name routed again, as listed by an earlier try"
    }
    close $handle
}
destroy_wires [dict values $touched]
puts "eco_slew: $copies copies placed, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/6_2_slew_congestion.rpt

# Every net keeps its guides from the routing stage. With the guides of the
# unchanged nets cleared, the router could not move their wires, and a trial
# on run r12 ended each of its 64 iterations with the same 180 markers between
# changed and unchanged nets.

# On a routed block the router can stop with DRT-1231 on a pin that has no
# access point, on a net that was not touched (the cell-insertion ECO of
# runs/eco.rst met it on a scan flop's SE pin, and so did the trials of this
# stage on run r12). The stage then appends that pin's net to the reroute
# file and fails; make runs it again from the finished block (flow/back.mk),
# and that try removes the listed nets' wires too, so that the router takes
# them afresh along their guides. A second detailed_route in the session
# that stopped read the stopped run's partial wiring and went from 162 to
# 23,628 markers in its first iteration, so the retry is a new session.
set route_log $report_dir/6_2_slew_route.log
set_thread_count 8
file delete -force $report_dir/6_2_slew_drc.rpt
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $report_dir/6_2_slew_drc.rpt -verbose 1} message]
utl::teeFileEnd
if {$failed} {
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} {
        set inst [[block] findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
            set handle [open $reroute_file a]
            puts $handle [$net getName]
            close $handle
            error "eco_slew: DRT-1231 at $inst_name/$pin_name; its net [$net getName] is listed in $reroute_file for the next try"
        }
    }
    error "eco_slew: detailed routing failed: $message"
}
set_thread_count $back_threads
set markers [router_markers $report_dir/6_2_slew_drc.rpt]
puts "eco_slew detailed route: $markers DRC markers"
if {$markers > 0 || ![design_is_routed]} {
    write_db $build_dir/6_2_slew_failed.odb
    error "eco_slew: $markers DRC markers or open nets after the ECO's routing"
}
if {[check_antennas -report_file $report_dir/6_2_slew_antennas.rpt]} {
    write_db $build_dir/6_2_slew_failed.odb
    error "eco_slew: antenna violations on the rerouted nets"
}

write_db      $slew_out.odb
write_def     $slew_out.def
write_verilog -remove_cells [physical_cells] $slew_out.v

# ----------------------------------------------------------------------------
# Slew and timing on the extracted block
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it comes after the database is
# written.
extract $slew_out.spef
foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
    read_spef -corner $corner $slew_out.spef
}
report_slack "slew ECO, extracted"
set slow_after [slow_nets $eco_slew_target]
puts "eco_slew: [expr {[llength $slow_after] / 3}] nets over $eco_slew_target ps after the ECO"
set over 0
foreach {name slew net} $slow_after {
    puts [format "  %-40s %7.1f ps" $name $slew]
    if {$slew > $eco_slew_limit} { incr over }
}
puts "eco_slew summary: [expr {[llength $slow_before] / 3}] nets over $eco_slew_target ps before,\
    [expr {[llength $slow_after] / 3}] after, $copies driver copies, $markers DRC markers"
if {$over > 0} {
    error "eco_slew: $over nets still over the $eco_slew_limit ps limit"
}
