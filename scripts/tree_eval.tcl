# ============================================================================
# tree_eval.tcl    Tree-stage clock latency and register clock slew
# ============================================================================
#
# One corner a session, on placement parasitics as the tree stage sees them:
#   CORNER=slow ODB=build/flow/4_1_cts_tree.odb openroad -exit -no_init scripts/tree_eval.tcl
# CORNER is slow, typical or fast. SLEW_LIMIT defaults to the tree stage's aim.

source flow/back.tcl
set_thread_count 4

set corner $::env(CORNER)
set lib [dict get {slow SS typical TT fast FF} $corner]
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 55.0}]

open_session [list [list $corner $lib]]
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints merged
source $::rc_script
set_wire_rc -clock -layer $::clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clocks "tree stage, $corner"

# Register clock pins
set worst 0.0
set worst_pin ""
set over 0
set pins [all_registers -edge_triggered -clock_pins]
foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $slew_limit} { incr over }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "register clock pin slew %s: worst %.1f ps at %s, %d of %d over %.0f ps" \
    $corner $worst $worst_pin $over [llength $pins] $slew_limit]
