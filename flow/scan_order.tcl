# ============================================================================
# scan_order.tcl    Scan chain order by clock net, after the clock trees
# ============================================================================
# A chain ordered by place alone hops between registers on different clock
# nets at nearly every step, and a scan hop has no data cell, so each hop
# whose capture register is clocked later than its launch register by more
# than the flop's clock-to-output time misses hold: on the tree of trial
# m2t20, 4,730 scan inputs missed hold at the fast corner (worst -40.3 ps).
# Each chain keeps its flops, its length and its ports; its flops are
# reordered so that all flops on one clock net follow each other, and the
# clock nets follow each other along horizontal bands by the centre of their
# flops. Only the hops between clock nets then see skew. A synchronizer's
# two stages stay together, first stage first.

# The SI pins fed by a net, directly or through buffers
proc scan_inputs_on {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach n $frontier {
            foreach iterm [$n getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                } elseif {[regexp {^(BUF|HB)} $master_name]} {
                    set out [[lindex [scan_order_outputs $inst] 0] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Each chain as {head_net flops}: the net that feeds its first SI and its
# flops in order
proc scan_chains_now {} {
    set block [ord::get_db_block]
    set chains {}
    set total 0
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set inputs [scan_inputs_on $port_net]
        if {[llength $inputs] != 1} {
            error "scan: scan_in\[$index\] reaches [llength $inputs] SI pins"
        }
        set head_net [[lindex $inputs 0] getNet]
        set flops {}
        while {[llength $inputs]} {
            if {[llength $inputs] != 1} {
                error "scan: chain $index forks after [llength $flops] flops"
            }
            set inst [[lindex $inputs 0] getInst]
            lappend flops $inst
            if {[llength $flops] > 100000} {
                error "scan: chain $index does not end"
            }
            set inputs [scan_inputs_on [[$inst findITerm QN] getNet]]
        }
        incr total [llength $flops]
        lappend chains [list $head_net $flops]
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    if {$total != $scan_flops} {
        error "scan: the chains hold $total flops of $scan_flops"
    }
    return $chains
}

proc restitch_by_clock {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band_dbu [expr {$::scan_band * $dbu}]
    set index 0
    set hops_between 0
    foreach chain [scan_chains_now] {
        lassign $chain head_net flops
        # units of one flop, or a synchronizer's two stages
        set units {}
        for {set k 0} {$k < [llength $flops]} {incr k} {
            set inst [lindex $flops $k]
            if {[string match $::sync_first_stage [$inst getName]]} {
                lappend units [list $inst [lindex $flops [incr k]]]
            } else {
                lappend units [list $inst]
            }
        }
        # units by the clock net of their first flop
        set groups [dict create]
        foreach unit $units {
            dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
        }
        set keyed {}
        dict for {net members} $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach unit $members {
                lassign [[lindex $unit 0] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set n [llength $members]
            set row [expr {int($sum_y / $n / $band_dbu)}]
            set key [expr {$row % 2 ? -$sum_x / $n : $sum_x / $n}]
            lappend keyed [list $row $key $members]
        }
        set ordered {}
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            foreach unit [lindex $item 2] { lappend ordered {*}$unit }
        }
        set hops_between [expr {$hops_between + [dict size $groups] - 1}]
        if {[llength $ordered] != [llength $flops]} {
            error "scan: chain $index lost flops while reordering"
        }
        # stitch
        set source $head_net
        foreach inst $ordered {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $source
            set source [[$inst findITerm QN] getNet]
        }
        set gate_input [[$block findInst scan_out_gate_$index] findITerm A]
        $gate_input disconnect
        $gate_input connect $source
        incr index
    }
    # buffers that fed only scan inputs now drive nothing
    set removed 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set dead {}
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set out [[lindex [scan_order_outputs $inst] 0] getNet]
            if {$out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] <= 1} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set out [[lindex [scan_order_outputs $inst] 0] getNet]
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            incr removed
        }
    }
    utl::info FLW 103 "scan: $index chains reordered by clock net, $hops_between hops between clock nets, $removed buffers left without loads removed"
}

proc scan_order_outputs {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    return $outputs
}
