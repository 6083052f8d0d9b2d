# ============================================================================
# chain_length.tcl    Scan chain length from flop to flop
# ============================================================================
# ODB=<database> FLOW=<its folder> openroad -exit -no_init runs/chain_length.tcl
source flow/back.tcl
source flow/scan_order.tcl
load_stage $::env(ODB)
set dbu [[block] getDbUnitsPerMicron]
set total 0.0
set n 0
foreach chain [scan_chains_now] {
    set last {}
    foreach inst [lindex $chain 1] {
        set here [$inst getLocation]
        if {[llength $last]} { set total [expr {$total + abs([lindex $here 0]-[lindex $last 0]) + abs([lindex $here 1]-[lindex $last 1])}] }
        set last $here
        incr n
    }
}
puts [format "chains: %d flops, %.0f um flop to flop" $n [expr {$total / $dbu}]]
