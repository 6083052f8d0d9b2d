# ============================================================================
# scan.tcl    Scan flop replacement and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Flop replacement, at the floorplan
# ----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name,
# with SE on scan_en. Clock gates take scan_en on SE as well. SI stays open
# until the chains are stitched after global placement.
proc replace_scan_flops {} {
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
                error "scan: no scan replacement for [$inst getName] ($master_name)"
            }
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
        }

        set name  [$inst getName]
        set nets  {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}__flop"
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_en
        odb::dbInst_destroy $inst
        incr swapped
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] ne $scan_en} {
            $test_enable disconnect
            $test_enable connect $scan_en
        }
        incr gates
    }

    remove_dangling_ties
    utl::info FLW 101 "scan: $swapped flops replaced, $gates clock gates on scan_en"
}

# Tie cells left without loads once the clock gates' SE moved to scan_en
proc remove_dangling_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[lindex [output_iterms $inst] 0] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# ----------------------------------------------------------------------------
# Chain stitching, after global placement
# ----------------------------------------------------------------------------
# The clock root that drives a flop: the instance name of the tree's mux,
# found by walking back from CLK through gates, buffers and inverters.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master_name [[$cell getMaster] getName]
        if {[string match $::core_clock_root [$cell getName]] ||
            [string match $::ctrl_clock_root [$cell getName]]} {
            return [$cell getName]
        }
        if {[string match ICG* $master_name]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The flop that a synchronizer's first stage feeds, through buffers or inverters
proc next_stage {inst} {
    set frontier [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set master_name [[$cell getMaster] getName]
                if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
                    return $cell
                }
                if {[regexp {^(BUF|INV)} $master_name]} {
                    lappend next [[lindex [output_iterms $cell] 0] getNet]
                }
            }
        }
        set frontier $next
    }
    error "scan: no second stage found after [$inst getName]"
}

# Order flops along horizontal bands of the given height in um, alternating
# direction, so that each link of a chain is short.
proc serpentine {insts band} {
    set band_dbu [expr {$band * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band_dbu)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Cut an ordered list into count chains of near-equal length, never between
# a synchronizer's stages.
proc cut_chains {ordered count pairs} {
    set total  [llength $ordered]
    set chains {}
    set start  0
    for {set k 0} {$k < $count} {incr k} {
        set end [expr {($k + 1) * $total / $count}]
        if {$k == $count - 1} {
            set end $total
        }
        if {$end < $total && [dict exists $pairs [lindex $ordered [expr {$end - 1}]]]} {
            incr end
        }
        lappend chains [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

proc connect_chain {chain index} {
    set block  [ord::get_db_block]
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last   {}
    foreach inst $chain {
        set here [$inst getLocation]
        if {[llength $last]} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]__scan"]
            [$inst findITerm QN] connect $source
        }
    }
    drive_scan_out $index $source
    return [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# scan_out is tied low in the RTL. It now carries the chain's last flop
# through an AND with test_mode, so that it stays low in functional mode as
# the RTL has it, and needs no budget there. The tie, or the buffer that it
# feeds, takes the gate instead.
proc drive_scan_out {index source} {
    set block  [ord::get_db_block]
    set port   [$block findBTerm "scan_out\[$index\]"]
    set driver [net_driver [$port getNet]]
    if {$driver eq "NULL"} {
        error "scan: scan_out\[$index\] has no driver"
    }

    set gate  [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    [$gate findITerm Y] connect $gated
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core    [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match TIE* $master_name]} {
        $port disconnect
        $port connect $gated
    } elseif {[string match BUF* $master_name]} {
        set input [$cell findITerm A]
        set tie [net_driver [$input getNet]]
        if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
            error "scan: scan_out\[$index\] is driven by [$cell getName], not a tie"
        }
        $input disconnect
        $input connect $gated
    } else {
        error "scan: scan_out\[$index\] is driven by [$cell getName] ($master_name)"
    }
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set core_flops {}
    set ctrl_flops {}
    set second_stages {}
    set pairs {}

    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root $inst]
        if {[string match $::core_clock_root $root]} {
            lappend core_flops $inst
        } elseif {[string match $::ctrl_clock_root $root]} {
            lappend ctrl_flops $inst
        } else {
            error "scan: [$inst getName] is on neither clock tree"
        }
        if {[string match $::sync_first_stage [$inst getName]]} {
            set second [next_stage $inst]
            dict set pairs $inst $second
            lappend second_stages $second
        }
    }

    set chains {}
    foreach {flops count} [list $core_flops [expr {$::scan_chains - 1}] $ctrl_flops 1] {
        set ordered {}
        foreach inst [serpentine $flops $::scan_band] {
            if {$inst in $second_stages} continue
            lappend ordered $inst
            if {[dict exists $pairs $inst]} {
                lappend ordered [dict get $pairs $inst]
            }
        }
        lappend chains {*}[cut_chains $ordered $count $pairs]
    }

    set index 0
    foreach chain $chains {
        if {[dict exists $pairs [lindex $chain end]]} {
            error "scan: chain $index ends on a synchronizer's first stage"
        }
        set length [connect_chain $chain $index]
        utl::info FLW 102 [format "scan: chain %d has %d flops, %.0f um from flop to flop" $index [llength $chain] $length]
        incr index
    }
}
