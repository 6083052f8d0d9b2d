# ============================================================================
# ir_drop.tcl    Static IR drop per rail at 1.25 times full load
# ============================================================================
#
# Run from the project's root with ODB, SPEF, SAIF (the workload run's) and
# ENABLES (SRAM enable rates of that run) set:
#   openroad -exit -no_init scripts/ir_drop.tcl
# Failed once on purpose with the bumps moved off the die (BUMP_ORIGIN far
# outside), which the check refuses (runs/back_scripts.rst).
#
# With SOURCES=FILE and ODB alone, it only writes each rail's feed points under
# the bumps to FILE as sign-off's [power] table, and stops; signoff/rrwc.toml
# holds that table, generated so.

source flow/back.tcl

proc fail {message} {
    puts "FAIL ir_drop: $message"
    exit 1
}

set sources_only [info exists ::env(SOURCES)]
foreach name [expr {$sources_only ? {ODB} : {ODB SPEF SAIF ENABLES}}] {
    if {![info exists ::env($name)]} { fail "$name is not set" }
    if {![file exists $::env($name)]} { fail "missing $::env($name)" }
}

# ----------------------------------------------------------------------------
# Limits and bumps
# ----------------------------------------------------------------------------
set limit_pct    3.0
set load_scale   1.25
set bump_pitch   50.0
set pad_size     16.0
set bump_layer   [expr {[info exists ::env(BUMP_LAYER)] ? $::env(BUMP_LAYER) : "M9"}]
set macro_full_w 0.004
set work_dir     [file dirname [expr {$sources_only ? $::env(SOURCES) : $::env(ENABLES)}]]

# ----------------------------------------------------------------------------
# Design, parasitics and the workload's activity
# ----------------------------------------------------------------------------
if {[catch {
    open_session [list {typical TT}]
    read_db $::env(ODB)
    if {!$sources_only} {
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
        read_constraints func
        read_saif -scope rrwc_tb/dut $::env(SAIF)
    }
} message]} {
    fail "cannot load the design: $message"
}

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# The platform's values: per um of minimum width for M1 to M7, per cut for
# the vias. M8 and M9 have none in the kit, so they take M7's per square and
# V8's per cut.
source $rc_script
set handle [open $rc_script]
set rc_text [read $handle]
close $handle
set tech [ord::get_db_tech]
proc layer_width {layer} {
    set tech [ord::get_db_tech]
    return [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
}
if {![regexp -line {set_layer_rc\s+-layer\s+M7\s+-resistance\s+(\S+)} $rc_text -> m7]} {
    fail "no M7 resistance in $rc_script"
}
set m7_per_square [expr {$m7 * [layer_width M7]}]
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [expr {$m7_per_square / [layer_width $layer]}]
}
puts [format "ir_drop: M7, M8 and M9 at %.3f ohm per square" [expr {$m7_per_square * 1e3}]]

# ----------------------------------------------------------------------------
# SRAM power
# ----------------------------------------------------------------------------
# The SRAM model has no power data: each macro draws 4 mW at one access per
# cycle, scaled by its enable rate in the workload run.
if {$sources_only} {
    set handle [open $::env(SOURCES) w]
    puts $handle "\[power\]"
    close $handle
} else {
set handle [open $::env(ENABLES)]
set rates {}
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
        dict set rates [string map {\\ "" " " ""} [lindex $line 0]] [lindex $line 1]
    }
}
close $handle
set macro_power 0
foreach inst [macros] {
    set key [string map {\\ "" " " ""} [$inst getName]]
    if {![dict exists $rates $key]} { fail "no enable rate for macro [$inst getName]" }
    set watts [expr {$macro_full_w * [dict get $rates $key]}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_power [expr {$macro_power + $watts}]
}
puts [format "ir_drop: %d macros, %.2f mW of SRAM power" [llength [macros]] [expr {$macro_power * 1e3}]]
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# A 50 um grid centred on the die, VDD and VSS alternating in a checkerboard
# with VDD at the centre. Each bump feeds the straps of its net that lie
# under its 16 um pad.
set die [[block] getDieArea]
set dbu [[block] getDbUnitsPerMicron]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
if {[info exists ::env(BUMP_ORIGIN)]} {
    lassign $::env(BUMP_ORIGIN) centre_x centre_y
} else {
    set centre_x [expr {($die_x0 + $die_x1) / 2}]
    set centre_y [expr {($die_y0 + $die_y1) / 2}]
}
set bumps {VDD {} VSS {}}
for {set i -10} {$i <= 10} {incr i} {
    for {set j -10} {$j <= 10} {incr j} {
        set x [expr {$centre_x + $i * $bump_pitch}]
        set y [expr {$centre_y + $j * $bump_pitch}]
        if {$x < $die_x0 || $x > $die_x1 || $y < $die_y0 || $y > $die_y1} continue
        dict lappend bumps [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}] [list $x $y]
    }
}

# The pads must land on straps of their own net on the bump layer. Each
# strap under a pad gives one feed point, at the middle of its overlap.
proc straps_under {net x y half} {
    set layer [[ord::get_db_tech] findLayer $::bump_layer]
    set dbu [[block] getDbUnitsPerMicron]
    set points {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            set x0 [expr {max([$box xMin] / double($dbu), $x - $half)}]
            set x1 [expr {min([$box xMax] / double($dbu), $x + $half)}]
            set y0 [expr {max([$box yMin] / double($dbu), $y - $half)}]
            set y1 [expr {min([$box yMax] / double($dbu), $y + $half)}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    return $points
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
# Static drop is linear in the load current, so the drop at 1.25 times the
# workload's power is 1.25 times the drop solved at the workload's power.
set handle [open [lindex $corner_libs(TT) 0]]
regexp {nom_voltage\s*:\s*([0-9.]+)} [read $handle] -> nominal
close $handle
set failed 0
foreach net {VDD VSS} {
    set points [dict get $bumps $net]
    if {![llength $points]} { fail "no $net bump lies on the die" }
    set source_file $work_dir/bumps_$net.loc
    set handle [open $source_file w]
    set volts [expr {$net eq "VDD" ? $nominal : 0.0}]
    set landed 0
    set feeds {}
    foreach bump $points {
        puts $handle [format "%.3f,%.3f,%.3f,%.4f" {*}$bump $pad_size $volts]
        set under [straps_under $net {*}$bump [expr {$pad_size / 2}]]
        if {[llength $under]} { incr landed }
        foreach point $under {
            lappend feeds [format {["%s", %.3f, %.3f]} $bump_layer {*}$point]
        }
    }
    close $handle
    puts "ir_drop: feed points of $net, as sign-off's power.sources: sources.$net = \[[join $feeds {, }]\]"
    if {$landed != [llength $points]} {
        fail "[expr {[llength $points] - $landed}] of [llength $points] $net pads have no $bump_layer strap of $net under them"
    }
    if {$sources_only} {
        set handle [open $::env(SOURCES) a]
        puts $handle "sources.$net = \[[join $feeds {, }]\]"
        close $handle
        continue
    }

    set voltage_file $work_dir/voltage_$net.csv
    if {[catch {analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file} message]} {
        fail "analyze_power_grid on $net: $message"
    }
    set handle [open $voltage_file]
    gets $handle
    set worst 0.0
    set where ""
    set pins 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set value [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $nominal - $value : $value}]
        incr pins
        if {$drop > $worst} {
            set worst $drop
            set where "[lindex $fields 0]/[lindex $fields 1] at [lindex $fields 3] [lindex $fields 4] um"
        }
    }
    close $handle
    if {$pins == 0} { fail "no supply pin voltage in $voltage_file" }
    set scaled [expr {$worst * $load_scale}]
    set pct [expr {100.0 * $scaled / $nominal}]
    set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s ir_drop %s: %.2f mV (%.2f%%) at 1.25 times full load, %.2f mV at full load, %d bumps, worst at %s, limit %.1f%%" \
        $verdict $net [expr {$scaled * 1e3}] $pct [expr {$worst * 1e3}] [llength $points] $where $limit_pct]
}
if {$sources_only} {
    puts "ir_drop: feed points written to $::env(SOURCES)"
    exit 0
}
if {$failed} {
    puts "FAIL ir_drop: $failed rails over the limit"
    exit 1
}
puts "PASS ir_drop: both rails within $limit_pct% at 1.25 times full load"
