# ============================================================================
# view_check.tcl    Hand-off views against the layout and flat timing
# ============================================================================
#
# Run from the project's root in OpenROAD, with FLOW set as for make:
#   openroad -exit -no_init scripts/view_check.tcl
# VIEWS names another views folder (default $FLOW/views), WORK the folder for
# the harness and the timing runs, THREADS the thread count.
# Failed once on purpose on copies of the route-r1 views, with lnk_valid moved
# 2.016 um in the LEF and core_clk's latest latency raised 20 ps in the slow
# Liberty, each caught by its own FAIL line (runs/views.rst). The late and
# early models of run r6 were failed the same way, with an early model left
# out, a clock-to-output, a hold and a setup value raised 20 ps and a pin
# renamed in an early model.

source flow/settings.tcl

set view_dir  [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set work_dir  [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build_dir/view_check"}]
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set corners   {slow SS typical TT fast FF}

# Model against flat, ps. The model's driver sees the port wire as one
# lumped load where flat timing sees its resistance, which moves the figures
# by a few ps on the longer port wires.
set tolerance 10.0

# Interface paths of the harness, each through one flop outside the block
set input_paths  {lnk_valid lnk_data[0] lnk_data[511] rr_valid rr_id[5]
                  m_axi_awready m_axi_wready m_axi_bvalid m_axi_arready
                  s_axil_awvalid s_axil_wdata[0] s_axil_rready}
set output_paths {lnk_ready m_axi_awvalid m_axi_wdata[0] m_axi_wstrb[63] m_axi_bready
                  m_axi_arvalid m_axi_araddr[47] s_axil_awready s_axil_rvalid s_axil_rdata[0]}
set harness_flop   DFFHQNx1_ASAP7_75t_L
set harness_driver BUFx2_ASAP7_75t_R

proc path_clock {port} {
    return [expr {[string match s_axil_* $port] ? "ctrl_clk" : "core_clk"}]
}

# ============================================================================
# Timing run of the harness (OpenSTA, one corner, model or flat)
# ============================================================================
if {[info exists ::env(VIEW_CHECK_RUN)]} {
    lassign $::env(VIEW_CHECK_RUN) corner lib_corner kind
    set result_file $work_dir/${corner}_$kind.result
    file delete $result_file

    proc ps {value} {
        return [format %.2f [sta::time_sta_ui $value]]
    }

    # Worst slack and data arrival of the paths given
    proc worst {side args} {
        set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $ends]} { return {} }
        set slack ""
        foreach end $ends {
            set value [$end slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
                set arrival [$end data_arrival_time]
            }
        }
        return [list [ps $slack] [ps $arrival]]
    }

    # Rise-to-rise latency of one clock, as report_clock_latency gives it
    proc clock_latency {clock} {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -include_internal_latency -digits 2
        set text [sta::redirect_string_end]
        if {![regexp {rise -> rise\n.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> low high]} {
            error "no rise latency of $clock in: $text"
        }
        return [list $low $high]
    }

    foreach lib $corner_libs($lib_corner) {
        read_liberty $lib
    }
    if {$kind eq "model"} {
        read_liberty -max $view_dir/rrwc_$corner.lib
        read_liberty -min $view_dir/rrwc_${corner}_early.lib
        set results [dict create]
        foreach {library key} [list rrwc_$corner lib_ports rrwc_${corner}_early early_ports] {
            foreach port [get_lib_pins -of_objects [get_lib_cells $library/rrwc]] {
                if {[$port is_bus]} continue
                dict lappend results $key [list [get_name $port] [get_property $port direction]]
            }
        }
    } else {
        read_verilog $view_dir/rrwc.v
        set results [dict create]
    }
    read_verilog $work_dir/harness.v
    link_design rrwc_harness
    if {$kind eq "flat"} {
        read_spef -path u_block $view_dir/rrwc_$corner.spef
        read_spef $work_dir/harness_$corner.spef
    }

    # Harness constraints
    # The harness flops have clocks of their own, equal to the block's, so
    # that the block's latency report counts the block's sinks alone.
    create_clock -name core_clk         -period 943  -waveform {0 471.5} [get_ports core_clk]
    create_clock -name ctrl_clk         -period 1886 -waveform {0 943}   [get_ports ctrl_clk]
    create_clock -name harness_core_clk -period 943  -waveform {0 471.5} [get_ports harness_core_clk]
    create_clock -name harness_ctrl_clk -period 1886 -waveform {0 943}   [get_ports harness_ctrl_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {test_mode scan_en test_clk scan_in[*]}]

    # Paths and latencies, without derates as the model is written, then
    # flat with the specification's OCV for the record
    set passes [expr {$kind eq "flat" ? {plain ocv} : {plain}}]
    foreach pass $passes {
        if {$pass eq "ocv"} {
            set_timing_derate -early 0.95 -cell_delay -net_delay
            set_timing_derate -late  1.05 -cell_delay -net_delay
            set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
            set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
            set_timing_derate -early 1.0 -cell_delay [get_cells {launch_* drive_* capture_*}]
            set_timing_derate -late  1.0 -cell_delay [get_cells {launch_* drive_* capture_*}]
        }
        set index 0
        foreach port $input_paths {
            set from [get_pins launch_$index/CLK]
            dict set results $pass in $port setup [worst max -from $from]
            dict set results $pass in $port hold  [worst min -from $from]
            incr index
        }
        set index 0
        foreach port $output_paths {
            set to [get_pins capture_$index/D]
            dict set results $pass out $port setup [worst max -to $to]
            dict set results $pass out $port hold  [worst min -to $to]
            incr index
        }
        foreach clock {core_clk ctrl_clk} {
            dict set results $pass latency $clock [clock_latency $clock]
        }
    }
    set handle [open $result_file w]
    puts $handle $results
    close $handle
    exit 0
}

# ============================================================================
# Checks (OpenROAD)
# ============================================================================
set failures 0
proc verdict {passed text} {
    if {$passed} {
        puts "PASS view_check $text"
    } else {
        puts "FAIL view_check $text"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "FAIL view_check: $::failures checks failed"
        exit 1
    }
    puts "PASS view_check: LEF, Liberty and timing model agree with the layout and flat timing"
    exit 0
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
set files [list $build_dir/6_final.odb $build_dir/6_final.gds $view_dir/rrwc.lef $view_dir/rrwc.v \
    $view_dir/rrwc_physical.v $view_dir/rrwc_func.sdc $view_dir/rrwc_shift.sdc]
foreach {corner lib_corner} $corners {
    lappend files $view_dir/rrwc_$corner.lib $view_dir/rrwc_${corner}_early.lib $view_dir/rrwc_$corner.spef
}
set missing {}
foreach path $files {
    if {![file exists $path] || [file size $path] == 0} { lappend missing $path }
}
verdict [expr {![llength $missing]}] "files: [expr {[llength $files] - [llength $missing]}] of [llength $files] views present[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
if {[llength $missing]} { finish }

# ----------------------------------------------------------------------------
# Database and abstract
# ----------------------------------------------------------------------------
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[catch {read_lef -library $view_dir/rrwc.lef} message]} {
    verdict 0 "lef: cannot read $view_dir/rrwc.lef: $message"
    finish
}
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster rrwc]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    verdict 0 "lef: no macro rrwc in $view_dir/rrwc.lef"
    finish
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {box} {
    return "[[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Edge of the outline that a rectangle touches
proc box_edge {box} {
    set die [$::block getDieArea]
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    return [expr {[llength $edges] ? [join $edges +] : "inside"}]
}

# Size
set die [$block getDieArea]
set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
    "lef size: [um [$master getWidth]] x [um [$master getHeight]] um, database [um $width] x [um $height] um"

# Signal pins: name, direction, layer, rectangle and edge
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [box_text $box] [box_edge $box]]
        }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set signal_pins 0
set wrong {}
set edge_count [dict create]
set db_supply {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend db_supply $name
        continue
    }
    incr signal_pins
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [box_text $box] [box_edge $box]]
            dict incr edge_count "[box_edge $box] [[$box getTechLayer] getName]"
        }
    }
    if {![dict exists $lef_pins $name]} {
        lappend wrong "$name missing"
        continue
    }
    lassign [dict get $lef_pins $name] direction use lef_shapes
    if {$direction ne [$bterm getIoType]} {
        lappend wrong "$name direction $direction, database [$bterm getIoType]"
    } elseif {$lef_shapes ne [lsort $shapes]} {
        lappend wrong "$name at [join $lef_shapes {, }], database [join [lsort $shapes] {, }]"
    }
    dict unset lef_pins $name
}
foreach name $db_supply {
    if {![dict exists $lef_pins $name]} { lappend wrong "supply pin $name missing" }
}
foreach name [dict keys $lef_pins] {
    if {$name ni $db_supply} { lappend wrong "$name not in the database" }
}
verdict [expr {![llength $wrong]}] "lef pins: $signal_pins signal pins by name, direction, layer, rectangle and edge[expr {[llength $wrong] ? ", [llength $wrong] wrong, first: [lindex $wrong 0]" : ""}]"
dict for {key count} $edge_count {
    puts "view_check: $count pins on the $key"
}

# Supply pins: every M8 and M9 strap of the net
foreach name $db_supply {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} { lappend straps [box_text $box] }
        }
    }
    set shapes {}
    if {[dict exists $lef_pins $name]} {
        lassign [dict get $lef_pins $name] direction use lef_shapes
        foreach shape $lef_shapes { lappend shapes [lindex $shape 0] }
        set use_ok [expr {$use eq [$net getSigType]}]
    } else {
        set use_ok 0
    }
    set straps [lsort -unique $straps]
    set shapes [lsort -unique $shapes]
    set layers {}
    foreach shape $shapes { dict incr layers [lindex $shape 0] }
    verdict [expr {$use_ok && [llength $straps] && $shapes eq $straps}] \
        "lef supply $name: [llength $shapes] rectangles ([join [lmap {layer count} $layers {string cat "$count on $layer"}] {, }]), database [llength $straps] straps on M8 and M9"
}

# Obstructions over the signal layers
set covered {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set uncovered {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} { lappend uncovered $layer }
}
verdict [expr {![llength $uncovered]}] "lef obstructions: outline covered on [join [lsort -unique $covered] { }][expr {[llength $uncovered] ? ", not on [join $uncovered { }]" : ""}]"

# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
# Every port of the block is a port of the harness of the same name, and the
# interface paths pass through one flop each on their way.
file mkdir $work_dir
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict set widths $base [expr {max([dict exists $widths $base] ? [dict get $widths $base] : 0, $bit + 1)}]
    } else {
        set base $name
        dict set widths $base 0
    }
    dict set directions $base [string tolower [$bterm getIoType]]
}
foreach port [concat $input_paths $output_paths] {
    if {![dict exists $directions [regsub {\[.*} $port {}]]} {
        verdict 0 "harness: the block has no port $port"
        finish
    }
}

set lines [list "module rrwc_harness ([join [concat harness_core_clk harness_ctrl_clk [dict keys $widths]] {, }]);"]
lappend lines "  input harness_core_clk;" "  input harness_ctrl_clk;"
dict for {base width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "  [dict get $directions $base] $range$base;"
}
set index 0
foreach port $input_paths {
    lappend lines "  wire launch_q_$index;" "  wire drive_y_$index;"
    lappend lines "  $harness_flop launch_$index (.CLK(harness_[path_clock $port]), .D($port), .QN(launch_q_$index));"
    lappend lines "  $harness_driver drive_$index (.A(launch_q_$index), .Y(drive_y_$index));"
    set through($port) drive_y_$index
    incr index
}
set index 0
foreach port $output_paths {
    lappend lines "  wire capture_d_$index;"
    lappend lines "  $harness_flop capture_$index (.CLK(harness_[path_clock $port]), .D(capture_d_$index), .QN($port));"
    set through($port) capture_d_$index
    incr index
}
set connections {}
dict for {base width} $widths {
    if {$width == 0} {
        set bits [list $base]
    } else {
        set bits {}
        for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits "$base\[$bit\]" }
    }
    set wires [lmap bit $bits {expr {[info exists through($bit)] ? $through($bit) : $bit}}]
    lappend connections "    .$base\([expr {$width ? "{[join $wires {, }]}" : [lindex $wires 0]}]\)"
}
lappend lines "  rrwc u_block (" "[join $connections ",\n"]" "  );" "endmodule"
set handle [open $work_dir/harness.v w]
puts $handle [join $lines \n]
close $handle

# ----------------------------------------------------------------------------
# Model against flat timing, by corner
# ----------------------------------------------------------------------------
set db_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend db_ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
}
set db_ports [lsort $db_ports]

proc compare {corner what model_value flat_value} {
    if {$model_value eq "" || $flat_value eq ""} {
        verdict 0 "$corner $what: no path (model [expr {$model_value eq "" ? "none" : $model_value}], flat [expr {$flat_value eq "" ? "none" : $flat_value}])"
        return
    }
    set difference [expr {$model_value - $flat_value}]
    verdict [expr {abs($difference) <= $::tolerance}] [format "%s %s: model %.1f ps, flat %.1f ps, difference %+.1f ps (tolerance %.0f)" \
        $corner $what $model_value $flat_value $difference $::tolerance]
}

foreach {corner lib_corner} $corners {
    # The harness's input nets take the block's port wires.
    set arguments {}
    set index 0
    foreach port $input_paths {
        lappend arguments --net $port drive_y_$index drive_$index:Y $harness_driver
        incr index
    }
    if {[catch {exec python3 scripts/view_check_spef.py $view_dir/rrwc_$corner.spef $work_dir/harness_$corner.spef \
            --instance u_block {*}$arguments} message]} {
        verdict 0 "$corner harness parasitics: $message"
        continue
    }

    set runs [dict create]
    foreach kind {model flat} {
        set result_file $work_dir/${corner}_$kind.result
        set log $work_dir/${corner}_$kind.log
        set ::env(VIEW_CHECK_RUN) [list $corner $lib_corner $kind]
        set ::env(VIEWS) $view_dir
        set ::env(WORK) $work_dir
        set status [catch {exec sta -no_init -no_splash -exit -threads $threads scripts/view_check.tcl > $log 2>@1}]
        unset ::env(VIEW_CHECK_RUN)
        if {$status || ![file exists $result_file]} {
            verdict 0 "$corner $kind: the timing run failed, see $log"
            continue
        }
        set handle [open $result_file]
        dict set runs $kind [read $handle]
        close $handle
    }
    if {[dict size $runs] != 2} continue
    set model [dict get $runs model]
    set flat  [dict get $runs flat]

    # Liberty ports of the late and the early model
    foreach key {lib_ports early_ports} title {liberty "early liberty"} {
        set lib_ports [lsort [expr {[dict exists $model $key] ? [dict get $model $key] : {}}]]
        set extra   [lmap port $lib_ports {expr {$port in $db_ports ? [continue] : $port}}]
        set absent  [lmap port $db_ports {expr {$port in $lib_ports ? [continue] : $port}}]
        verdict [expr {![llength $extra] && ![llength $absent]}] \
            "$corner $title: [llength $lib_ports] pins read by OpenSTA, database [llength $db_ports] signal ports[expr {[llength $extra] ? ", not in the database: [join [lrange $extra 0 3] {, }]" : ""}][expr {[llength $absent] ? ", missing: [join [lrange $absent 0 3] {, }]" : ""}]"
    }

    # OpenSTA maps the early model onto the late one by pin and arc, and only
    # warns where one is missing, then times that pin with the late model.
    set handle [open $work_dir/${corner}_model.log]
    set unmatched [regexp -all -inline -line {^Warning [0-9]+: cell rrwc_\S+ .* not found in cell rrwc_\S+\.$} [read $handle]]
    close $handle
    verdict [expr {![llength $unmatched]}] "$corner early model: [expr {[llength $unmatched] ? "[llength $unmatched] pins or arcs without a match in the late model, first: [lindex $unmatched 0]" : "every pin and arc matches the late model"}]"

    # Input setup and hold slack, clock-to-output at the capture flop
    foreach port $input_paths {
        foreach side {setup hold} {
            compare $corner "input $port $side slack" \
                [lindex [dict get $model plain in $port $side] 0] [lindex [dict get $flat plain in $port $side] 0]
        }
    }
    foreach port $output_paths {
        foreach side {setup hold} bound {max min} {
            compare $corner "output $port clock-to-output $bound" \
                [lindex [dict get $model plain out $port $side] 1] [lindex [dict get $flat plain out $port $side] 1]
        }
    }

    # Latency
    foreach clock {core_clk ctrl_clk} {
        lassign [dict get $model plain latency $clock] model_low model_high
        lassign [dict get $flat plain latency $clock] flat_low flat_high
        compare $corner "$clock earliest latency" $model_low $flat_low
        compare $corner "$clock latest latency" $model_high $flat_high
    }

    # OCV that the model leaves to the top level
    set margins {}
    foreach direction {in out} ports [list $input_paths $output_paths] {
        foreach port $ports {
            foreach side {setup hold} {
                set plain [lindex [dict get $flat plain $direction $port $side] 0]
                set ocv   [lindex [dict get $flat ocv $direction $port $side] 0]
                if {$plain ne "" && $ocv ne ""} { lappend margins [expr {$plain - $ocv}] }
            }
        }
    }
    if {[llength $margins]} {
        puts [format "view_check: %s flat OCV (5%%, 10%% on the SRAM) costs %.1f to %.1f ps of slack on these paths" \
            $corner [tcl::mathfunc::min {*}$margins] [tcl::mathfunc::max {*}$margins]]
    }
}
finish
