# ============================================================================
# clock_tree.tcl    Insertion delay, skew and clock slew per clock
# ============================================================================
#
# Run from the project's root, one session for each corner:
#   CORNER=slow ODB=... SPEF=... openroad -exit -no_init scripts/clock_tree.tcl
# CORNER is slow, typical or fast. Failed once on purpose with a skew limit
# of 5 ps, under the measured skew (runs/back_scripts.rst).

source flow/back.tcl

proc fail {message} {
    puts "FAIL clock_tree: $message"
    exit 1
}

foreach name {CORNER ODB SPEF} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set view_corner $::env(CORNER)
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $view_corner]} { fail "CORNER is slow, typical or fast" }
if {[info exists ::env(SKEW_LIMIT)]} { set skew_limit $::env(SKEW_LIMIT) }

# The merged mode of the flow leaves test_mode and scan_en free, so every
# clock reaches every register it can clock in either sign-off mode. With
# scan_en held at 1, OpenSTA would pass no edge through the clock gates.
set mode merged
foreach name {ODB SPEF} {
    if {![file exists $::env($name)]} { fail "missing $::env($name)" }
}

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------------
if {[catch {
    open_session [list [list $view_corner [dict get $corners $view_corner]]]
    read_db $::env(ODB)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_constraints $mode
} message]} {
    fail "cannot load the design: $message"
}

# Every driver with a load must be annotated, or the figures rest on guesses.
set annotation [file join [file dirname $::env(SPEF)] clock_tree_annotation_$view_corner.txt]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set unannotated 0
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
close $handle
if {$unannotated} { fail "$unannotated loaded drivers have no parasitics in $::env(SPEF)" }

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Insertion is the latest sink, skew the spread over every register and
# macro clock pin of the clock. Insertion is held to its limit at the slow
# corner, skew at every corner.
set limits [dict create core_clk $core_insertion_limit ctrl_clk $ctrl_insertion_limit]
set failed 0
set rows [clock_summary]
if {![llength $rows]} { fail "no propagated clock reaches a register in $mode mode" }
foreach row $rows {
    lassign $row clock where sinks low mean high skew
    set verdict PASS
    set notes {}
    if {$skew > $skew_limit} {
        set verdict FAIL
        lappend notes "skew over $skew_limit"
    }
    if {$view_corner eq "slow" && [dict exists $limits $clock]} {
        set limit [dict get $limits $clock]
        if {$high > $limit} {
            set verdict FAIL
            lappend notes "insertion over $limit"
        }
        lappend notes "insertion limit $limit"
    }
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s clock_tree %s %s %s: %d sinks, insertion %.1f ps (mean %.1f, earliest %.1f), skew %.1f ps (limit %s)%s" \
        $verdict $clock $view_corner $mode $sinks $high $mean $low $skew $skew_limit \
        [expr {[llength $notes] ? ", [join $notes {, }]" : ""}]]
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Judged only where the SDC limits the slew on clock paths: then every pin of
# every tree (buffers, gates, muxes and clock pins) is held to that limit.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set slew_lines [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $text]
if {![llength $slew_lines]} {
    puts "clock_tree: the SDC sets no slew limit on clock paths, so clock slew is not judged"
} else {
    set limit ""
    foreach line $slew_lines {
        if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> value]} {
            fail "cannot read the limit in: [string trim $line]"
        }
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
    set pins {}
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend pending [get_full_name $source]
        }
    }
    set seen {}
    while {[llength $pending]} {
        set name [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set pin [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        }
        lappend pins $pin
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins $load
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|CKBUF|INV|CKINV|HB|ICG|AO22|MUX)} $master]} {
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    lappend pending [get_full_name $output]
                }
            }
        }
    }
    set worst 0
    set worst_pin ""
    foreach pin $pins {
        foreach side {rise fall} {
            set slew [get_property $pin slew_max_$side]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    set verdict [expr {$worst > $limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s clock_tree slew %s %s: worst %.1f ps at %s over %d tree pins (limit %s ps)" \
        $verdict $view_corner $mode $worst $worst_pin [llength $pins] $limit]
}

if {$failed} {
    puts "FAIL clock_tree: $failed checks missed at $view_corner, $mode mode"
    exit 1
}
puts "PASS clock_tree: $view_corner, $mode mode"
