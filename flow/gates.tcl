# ============================================================================
# gates.tcl    Unit enables folded into the register clock gates
# ============================================================================
#
# The RTL places a unit clock gate at the head of four units, and synthesis
# infers a register clock gate for each enable inside them, so most registers
# sit behind two gates in series. The tree builder then builds three trees one
# under another, and the core tree came out at 640 ps mean insertion and 199 ps
# skew against limits of 350 and 80 ps (runs/cts_first.rst).
#
# Here every register gate under a unit gate takes the unit gate's clock and
# the AND of both enables, so that one gate stands between the root tree and
# each register. A rising edge passes the register gate exactly when both
# enables are high at that edge, as it did through the two gates in series; in
# shift both gates' test enables are scan_en. The unit gates keep the registers
# that have no gate of their own.

# Unit gate instances, by name
set unit_gate_pattern *u_icg
set fold_and_cell     AND2x2_ASAP7_75t_L

proc fold_unit_gates {} {
    set block [ord::get_db_block]
    set and_master [[ord::get_db] findMaster $::fold_and_cell]
    if {$and_master eq "NULL"} {
        error "gates: no master $::fold_and_cell"
    }
    set folded 0
    set units 0
    foreach unit [$block getInsts] {
        if {![string match ICG* [[$unit getMaster] getName]]} continue
        if {![string match $::unit_gate_pattern [$unit getName]]} continue
        incr units
        set unit_clock  [[$unit findITerm CLK] getNet]
        set unit_enable [[$unit findITerm ENA] getNet]
        set unit_gclk   [[$unit findITerm GCLK] getNet]
        if {$unit_clock eq "NULL" || $unit_enable eq "NULL" || $unit_gclk eq "NULL"} {
            error "gates: unit gate [$unit getName] has an open CLK, ENA or GCLK"
        }
        set leaves {}
        foreach iterm [$unit_gclk getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend leaves $inst
            }
        }
        foreach leaf $leaves {
            set leaf_enable [$leaf findITerm ENA]
            set enable_net [$leaf_enable getNet]
            if {$enable_net eq "NULL"} {
                error "gates: register gate [$leaf getName] has an open ENA"
            }
            set name "[$unit getName]_fold_$folded"
            set and [odb::dbInst_create $block $and_master $name]
            set net [odb::dbNet_create $block "${name}_en"]
            [$and findITerm A] connect $enable_net
            [$and findITerm B] connect $unit_enable
            [$and findITerm Y] connect $net
            $leaf_enable disconnect
            $leaf_enable connect $net
            set leaf_clock [$leaf findITerm CLK]
            $leaf_clock disconnect
            $leaf_clock connect $unit_clock
            incr folded
        }
        set left 0
        foreach iterm [$unit_gclk getITerms] {
            if {[$iterm isInputSignal]} { incr left }
        }
        utl::info FLW 160 "gates: [$unit getName] folded into [llength $leaves] register gates, $left sinks left on it"
    }
    if {$units == 0} {
        error "gates: no unit gate matches $::unit_gate_pattern"
    }
    utl::info FLW 161 "gates: $folded register gates take a unit enable"
    return $folded
}
