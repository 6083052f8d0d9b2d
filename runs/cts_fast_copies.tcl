# ============================================================================
# cts_fast_copies.tcl    Removed tree-stage phase of trials t2 and t3c
# ============================================================================
# The phase of flow/cts.tcl that gave the latest gate copies the ICGx8DC in
# trials t2 and t3c, kept for the record and not used by the flow
# (runs/tree_release_1_1.rst). It stood at the start of the section on the
# arrival window and used that section's procs. Trial t2 took the unit copies
# first, with window_high 325 ps and latencies that mixed in test_clk's;
# trial t3c took the register gate copies first, with 335 ps and core_clk's
# latencies only.

set window_high     [expr {[info exists ::env(CTS_WINDOW_HIGH)] ? $::env(CTS_WINDOW_HIGH) : 325.0}]
set fast_units_max  60
set fast_copies_max 160
set fast_gate       ICGx8DC_ASAP7_75t_SL

set windows [tree_windows]
set fast_units 0
set fast_copies 0
foreach kind {register unit} {
    set late {}
    dict for {name range} $windows {
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || ![is_gate $inst]} continue
        if {[is_unit_copy $inst] != ($kind eq "unit")} continue
        if {[lindex $range 1] > $window_high} { lappend late [list $name [lindex $range 1]] }
    }
    set limit [expr {$kind eq "unit" ? $fast_units_max : $fast_copies_max}]
    foreach entry [lrange [lsort -real -decreasing -index 1 $late] 0 [expr {$limit - 1}]] {
        [[block] findInst [lindex $entry 0]] swapMaster [find_master $fast_gate]
        if {$kind eq "unit"} { incr fast_units } else { incr fast_copies }
    }
    estimate_parasitics -placement
    set windows [tree_windows]
}
