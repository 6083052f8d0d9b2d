# ============================================================================
# views.tcl    Hand-off views of the finished block
# ============================================================================

# VIEW is slow, typical or fast for that corner's SPEF and its late and early
# timing models, each in a session of its own, layout for the LEF and
# netlists, or func or shift for that mode's SDC. With several corners
# loaded, every model would take the slow corner's clock-to-output and hide
# hold misses at the top.

source flow/back.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $back_threads}]

set view_dir  $build_dir/views
set view      $::env(VIEW)
set libraries {slow SS typical TT fast FF func TT shift TT layout TT}
if {![dict exists $libraries $view]} {
    error "views: VIEW is slow, typical, fast, layout, func or shift"
}
file mkdir $view_dir
open_session [list [list $view [dict get $libraries $view]]]

# Supply shapes of one net on one layer, as LEF rectangles
proc supply_rects {net layer} {
    set dbu  [[block] getDbUnitsPerMicron]
    set rects {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    return [lsort -unique $rects]
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Every table of a model written by write_timing_model, as its line index,
# pin, related pin, timing type, table name and values
proc liberty_tables {lines} {
    set tables {}
    set pin ""
    set related ""
    set type ""
    set name ""
    set index 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\) \{} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> name]} {
        } elseif {[regexp {^\s*values\("([^"]*)"\);} $line -> values]} {
            lappend tables [list $index $pin $related $type $name [split [string map {" " ""} $values] ,]]
        }
        incr index
    }
    return $tables
}

switch -- $view {
    layout {
        # --------------------------------------------------------------------
        # Netlists
        # --------------------------------------------------------------------
        read_db $build_dir/6_final.odb
        write_verilog -remove_cells [physical_cells] $view_dir/$design.v
        write_verilog -include_pwr_gnd $view_dir/${design}_physical.v

        # --------------------------------------------------------------------
        # Abstract
        # --------------------------------------------------------------------
        # write_abstract_lef gives the signal pins as placed, but its supply
        # pins hold only the M9 straps, and its obstructions stop at the top
        # strap (264.96 um of the 266.76 um height) and cover M8 and M9 over
        # the pins. The supply pins are written again with every M8 and M9
        # strap, and M1 to M7 are obstructed over the whole outline, so the
        # top level can reach the grid on both mesh layers and routes nothing
        # through the block's signal layers.
        set raw_lef $view_dir/${design}_abstract.lef
        write_abstract_lef $raw_lef
        set handle [open $raw_lef]
        set text [read $handle]
        close $handle
        file delete $raw_lef

        set dbu    [[block] getDbUnitsPerMicron]
        set die    [[block] getDieArea]
        set width  [expr {double([$die xMax]) / $dbu}]
        set height [expr {double([$die yMax]) / $dbu}]
        set supply_nets {}
        foreach net [[block] getNets] {
            if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]]} {
                lappend supply_nets $net
            }
        }
        if {[llength $supply_nets] != 2} {
            error "views: [llength $supply_nets] supply nets with block pins, VDD and VSS expected"
        }
        foreach net $supply_nets {
            set name [$net getName]
            set lines [list "  PIN $name" "    DIRECTION INOUT ;" "    USE [$net getSigType] ;" "    PORT"]
            foreach layer {M8 M9} {
                set rects [supply_rects $net $layer]
                if {![llength $rects]} { error "views: $name has no $layer strap" }
                lappend lines "      LAYER $layer ;" {*}$rects
            }
            lappend lines "    END" "  END $name"
            set pattern "\n  PIN $name\n.*?\n  END $name\n"
            if {![regsub $pattern $text "\n[join $lines \n]\n" text]} {
                error "views: write_abstract_lef gave no pin $name"
            }
        }

        set lines [list "  OBS"]
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            lappend lines "    LAYER $layer ;" [format "      RECT  0 0 %.3f %.3f ;" $width $height]
        }
        lappend lines "  END"
        if {![regsub "\n  OBS\n.*?\n  END\n" $text "\n[join $lines \n]\n" text]} {
            error "views: write_abstract_lef gave no obstructions"
        }
        regsub "\n  CLASS BLOCK ;\n" $text "\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n" text

        set handle [open $view_dir/$design.lef w]
        puts -nonewline $handle $text
        close $handle
        puts "views: $view_dir/$design.lef, $design.v and ${design}_physical.v written"
    }
    func -
    shift {
        # --------------------------------------------------------------------
        # Constraints of one mode, on the typical parasitics
        # --------------------------------------------------------------------
        read_db $build_dir/6_final.odb
        read_spef $view_dir/${design}_typical.spef
        set ::clock_tree_built 1
        read_constraints $view
        write_sdc -no_timestamp $view_dir/${design}_$view.sdc
        puts "views: $view_dir/${design}_$view.sdc written"
    }
    slow -
    typical -
    fast {
        # --------------------------------------------------------------------
        # Parasitics
        # --------------------------------------------------------------------
        # The platform has one set of extraction rules, so the three SPEF
        # files hold the same parasitics.
        read_db $build_dir/6_final.odb
        extract $view_dir/${design}_$view.spef
        read_spef $view_dir/${design}_$view.spef

        # --------------------------------------------------------------------
        # Timing models
        # --------------------------------------------------------------------
        # The models are written in the functional mode from a copy of the SDC
        # without drivers, loads and derates. A driver on the clock port would
        # be counted into every arc. write_timing_model sets loads and derates
        # aside for the input checks, but takes each clock-to-output arc from
        # the arrivals of the last timing update, which with the SDC's 10 fF
        # loads and 5% late derate read 30 ps slow at SS. The latency of the
        # routed trees stays in the arcs, and the top level applies its own
        # OCV to them.
        set model_sdc $view_dir/${design}_model.sdc
        set handle [open $sdc_file]
        set text [read $handle]
        close $handle
        set text [regsub -all -line {^\s*(set_driving_cell|set_load|set_timing_derate)\s.*$} $text \
            "# left out for the timing model"]
        if {[regexp -line {^\s*(set_driving_cell|set_load|set_timing_derate)\s} $text]} {
            error "views: a driver, load or derate is still in $model_sdc"
        }
        write_text $model_sdc $text

        set ::clock_tree_built 1
        set ::MODE func
        set ::env(MODE) func
        read_sdc $model_sdc
        set_clock_latency -source 0 [all_clocks]
        report_worst_slack -max
        report_worst_slack -min
        set model_lib   $view_dir/${design}_$view.lib
        set early_lib   $view_dir/${design}_${view}_early.lib
        set scratch_lib $view_dir/${design}_${view}_scratch.lib
        write_timing_model -library_name ${design}_$view -cell_name $design $scratch_lib
        set lines [split [read_text $scratch_lib] \n]

        # Earliest and latest arrival at each output
        # write_timing_model builds every clock-to-output arc from the latest
        # arrival (its min_max_ is fixed at max), so hold read from the model
        # was up to 28 ps late at SS. The early model, which the top level
        # reads with read_liberty -min, moves each arc by the earliest less the
        # latest arrival, by clock edge and output edge.
        set clock_of_port [dict create]
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                dict set clock_of_port [get_full_name $source] [get_name $clock]
            }
        }
        report_worst_slack -min
        set arrivals [dict create]
        foreach port [all_outputs] {
            set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
            foreach edge {rise fall} {
                foreach side {min max} {
                    set paths [$vertex path_iterator $edge $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ \S\S+ (\S+) (\^|v) } [$path tag] -> clock clock_edge]
                            || ![llength [get_clocks -quiet $clock]]} continue
                        set time [expr {[sta::time_sta_ui [$path arrival]] \
                            - [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]]}]
                        set key [list [get_full_name $port] $clock $clock_edge $edge $side]
                        if {![dict exists $arrivals $key]
                            || ($side eq "min" && $time < [dict get $arrivals $key])
                            || ($side eq "max" && $time > [dict get $arrivals $key])} {
                            dict set arrivals $key $time
                        }
                    }
                    $paths finish
                }
            }
        }

        # Input checks by input transition
        # write_timing_model takes each input check at the slew set on the
        # pin, so with none it missed the driver's slew and its effect along
        # the port wire (lnk_data[0] was 19 ps short of setup at SS). Models
        # are written at each transition of the cell libraries' constraint
        # axis, and every check becomes a table over the data pin's slew.
        set check_slews {5 10 20 40 80 160 320}
        set data_inputs {}
        foreach port [all_inputs] {
            if {![dict exists $clock_of_port [get_full_name $port]]} { lappend data_inputs $port }
        }
        set checks [dict create]
        foreach slew $check_slews {
            set_input_transition $slew $data_inputs
            write_timing_model -library_name ${design}_$view -cell_name $design $scratch_lib
            foreach table [liberty_tables [split [read_text $scratch_lib] \n]] {
                lassign $table index pin related type name values
                if {[regexp {^(setup|hold)_} $type]} {
                    dict lappend checks [list $pin $related $type $name] {*}$values
                }
            }
        }
        set_input_transition 0 $data_inputs
        file delete $scratch_lib

        foreach table [liberty_tables $lines] {
            lassign $table index pin related type name values
            if {![regexp {^(setup|hold)_} $type]} continue
            set key [list $pin $related $type $name]
            if {![dict exists $checks $key] || [llength [dict get $checks $key]] != [llength $check_slews]} {
                error "views: $pin $type $name from $related not written at every input transition"
            }
            set indent [lindex [regexp -inline {^\s*} [lindex $lines $index]] 0]
            lset lines [expr {$index - 1}] [regsub {\(scalar\)} [lindex $lines [expr {$index - 1}]] {(input_transition)}]
            lset lines $index "${indent}index_1(\"[join $check_slews {, }]\");\n${indent}values(\"[join [dict get $checks $key] {, }]\");"
        }
        set late_lines $lines

        # Early clock-to-output arcs
        foreach table [liberty_tables $lines] {
            lassign $table index pin related type name values
            if {$type ni {rising_edge falling_edge} || $name ni {cell_rise cell_fall}} continue
            set clock_edge [expr {$type eq "rising_edge" ? "^" : "v"}]
            set edge [expr {$name eq "cell_rise" ? "rise" : "fall"}]
            set key [list $pin [dict get $clock_of_port $related] $clock_edge $edge]
            if {![dict exists $arrivals [list {*}$key min]] || ![dict exists $arrivals [list {*}$key max]]} {
                error "views: no earliest and latest arrival at $pin ($edge) from $related"
            }
            set shift [expr {[dict get $arrivals [list {*}$key min]] - [dict get $arrivals [list {*}$key max]]}]
            set indent [lindex [regexp -inline {^\s*} [lindex $lines $index]] 0]
            lset lines $index "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
        }
        set early_lines $lines

        # Both models get their own library name and the checks' template.
        # The supply ports come out as signal inputs, so they are turned into
        # supply pins at the corner's voltage.
        set template "  lu_table_template(input_transition) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $check_slews {, }]\");\n  }"
        foreach {path library lines} [list $model_lib ${design}_$view $late_lines $early_lib ${design}_${view}_early $early_lines] {
            set text [join $lines \n]
            if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> volts]} {
                error "views: no nom_voltage in $path"
            }
            regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);\n\n$template" text
            if {![regsub -line {^library \(\S+\) \{$} $text "library ($library) \{" text]} {
                error "views: no library line in $path"
            }
            foreach {name type} {VDD primary_power VSS primary_ground} {
                set pattern "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n"
                set supply "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
                if {![regsub $pattern $text $supply text]} {
                    error "views: no signal pin $name to turn into a supply pin in $path"
                }
            }
            write_text $path $text
        }
        puts "views: $model_lib, [file tail $early_lib] and ${design}_$view.spef written"
    }
}
