# Floorplan and scan check

source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_scan"}]
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok what} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} {
        incr ::failures
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}
puts "Checking $results/$stage.odb"

# Check the flow settings against the targets
result [near $::env(CORE_UTILIZATION) 46 0] "utilization setting $::env(CORE_UTILIZATION)%"
result [near $::env(CORE_ASPECT) 1.5 0] "aspect setting $::env(CORE_ASPECT)"
result [expr {$::env(MACRO_HALO) >= 30}] "macro halo setting $::env(MACRO_HALO) um"
result [expr {$::env(CURVE_CHANNEL) >= 80}] "curve channel setting $::env(CURVE_CHANNEL) um"
result [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}] \
    "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
result [expr {$::env(CORE_CHAINS) == 7 && $::env(CTRL_CHAINS) == 1}] "chains $::env(CORE_CHAINS) core and $::env(CTRL_CHAINS) control"

# Check utilization with macros counted, from the cells that entered placement
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match spare_* [$inst getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result [near $utilization 46.0 0.5] [format "starting utilization %.2f%% with macros counted" $utilization]

# Check the outline
set aspect [expr {double([$core dx]) / [$core dy]}]
result [near $aspect 1.5 0.015] [format "core %.1f x %.1f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# Check the macros: count, place, grid and overlap
result [expr {[llength $macros] == 10}] "[llength $macros] macros"
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result [expr {$inside && $on_grid && $fixed}] "[$inst getName] inside the core, on the 5 nm grid and fixed"
}
proc gap {a b} {
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], 0)}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax], 0)}]
    return [expr {hypot($dx, $dy) / $::dbu}]
}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} {
            continue
        }
        set distance [gap [$a getBBox] [$b getBBox]]
        set need [expr {2 * $::env(MACRO_HALO)}]
        if {[string match */u_curve_* [$a getName]] || [string match */u_curve_* [$b getName]]} {
            set need [expr {max($need, 80)}]
        }
        if {$distance < $need - 0.01} {
            result 0 [format "%s and %s %.1f um apart, %d needed" [$a getName] [$b getName] $distance $need]
        }
    }
}
result 1 "macro spacing checked (halos 30 um, curve channels 80 um)"

# Check the keep-out: no cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        if {[gap $box [$macro getBBox]] < $::env(MACRO_HALO) - 1.0} {
            incr intruders
            if {$intruders <= 5} {
                puts "     [$inst getName] lies within the halo of [$macro getName]"
            }
            break
        }
    }
}
result [expr {$intruders == 0}] "no cell within a halo ($intruders found)"

# Check orientation, and that port-0 pins face the logic
array set expected {
    u_curve_r {R0 south} u_curve_g {R0 south} u_curve_b {R0 south}
    u_hist_s1_a {R0 south} u_hist_s1_b {R0 south} u_hist_s2_a {R0 south} u_hist_s2_b {R0 south}
    u_acc_i {MX north} u_acc_c {MX north} u_hist_s3 {R0 south}
}
foreach inst $macros {
    regexp {/(u_[a-z0-9_]+)/u_macro$} [$inst getName] -> name
    lassign $expected($name) orient side
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[regexp {^(din0|dout0)} [[$iterm getMTerm] getName]]} {
            set pin_box [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
            incr pins
        }
    }
    set dx [expr {$sum_x / $pins}]
    set dy [expr {$sum_y / $pins}]
    set facing [expr {abs($dx) > abs($dy) ? ($dx > 0 ? "east" : "west") : ($dy > 0 ? "north" : "south")}]
    result [expr {[$inst getOrient] eq $orient && $facing eq $side}] \
        "$name [$inst getOrient], port-0 data pins facing $facing"
}

# Check pin groups against the specification's edges, spans and pitches (Floorplan, Pins)
set die [$block getDieArea]
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set north_row_west [$core xMax]
set east_blocked {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] - $halo} {
        set north_row_west [expr {min($north_row_west, [$box xMin])}]
    }
    if {[$box xMax] > [$core xMax] - $halo} {
        lappend east_blocked [list [expr {[$box yMin] - $halo - 20 * $dbu}] [expr {[$box yMax] + $halo + 20 * $dbu}]]
    }
}
set groups {
    south {^(core_rst_n|s_ref_|s_tst_)} met2 2.76 0
    west  {^m_ovl_}                     met3 4.08 0
    east  {^m_tile_}                    met3 4.08 0
    north {^(ctrl_clk|ctrl_rst_n|reg_|irq$|test_mode$|scan_en$|scan_in|scan_out)} met2 2.76 1
}
set counts {south 69 west 11 east 35 north 96}
set placed [dict create]
set wrong 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$y <= [$die yMin] + 1000 ? "south" : $y >= [$die yMax] - 1000 ? "north" : $x <= [$die xMin] + 1000 ? "west" : "east"}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$name eq "core_clk"} {
        if {$edge ne "south" || $x > [$die xMin] + 100 * $dbu || $layer ne "met2"} {
            incr wrong
            puts "     core_clk on the $edge edge at x [um $x] on $layer, wanted the southwest corner"
        }
        continue
    }
    set want ""
    foreach {group pattern group_layer pitch exact} $groups {
        if {[regexp $pattern $name]} {
            set want $group
            break
        }
    }
    if {$want eq "" || $edge ne $want || $layer ne $group_layer} {
        incr wrong
        puts "     $name on the $edge edge on $layer, wanted [expr {$want eq "" ? "no group" : "$want on $group_layer"}]"
        continue
    }
    set along [expr {$want in {south north} ? $x : $y}]
    set inside 1
    switch $want {
        south {
            set inside [expr {$x >= [$die xMin] + 40 * $dbu && $x <= ([$die xMin] + [$die xMax]) / 2}]
        }
        west {
            set inside [expr {$y >= 950 * $dbu && $y <= 1250 * $dbu}]
        }
        east {
            foreach span $east_blocked {
                if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                    set inside 0
                }
            }
            set inside [expr {$inside && $y >= [$core yMin] && $y <= [$core yMax]}]
        }
        north {
            set inside [expr {$x <= $north_row_west - 20 * $dbu + $dbu / 100}]
        }
    }
    if {!$inside} {
        incr wrong
        puts "     $name at [um $along] um on the $edge edge, outside its span"
    }
    dict lappend placed $want [list $along $name]
}
result [expr {$wrong == 0}] "pins by edge, span and layer, core_clk at the southwest corner"

# Check each group's count and pitch along its edge
# The north group stands at exactly 2.76 um in name order and ends 20 um west of the north row; the others keep
# at least their pitch.
foreach {group pattern group_layer pitch exact} $groups {
    set pins [lsort -integer -index 0 [expr {[dict exists $placed $group] ? [dict get $placed $group] : {}}]]
    set ok [expr {[llength $pins] == [dict get $counts $group]}]
    set smallest ""
    set largest ""
    foreach previous [lrange $pins 0 end-1] next [lrange $pins 1 end] {
        set gap [um [expr {[lindex $next 0] - [lindex $previous 0]}]]
        set smallest [expr {$smallest eq "" ? $gap : min($smallest, $gap)}]
        set largest [expr {$largest eq "" ? $gap : max($largest, $gap)}]
    }
    if {$smallest eq "" || $smallest < $pitch - 0.005 || ($exact && $largest > $pitch + 0.005)} {
        set ok 0
    }
    if {$exact && [llength $pins]} {
        set names [lmap pin $pins {lindex $pin 1}]
        if {$names ne [lsort -dictionary $names]} {
            set ok 0
            puts "     $group pins not in name order"
        }
        set east_end [um [lindex $pins end 0]]
        if {abs($east_end - ([um $north_row_west] - 20)) > 0.46} {
            set ok 0
            puts "     $group row ends at $east_end um, [um $north_row_west] - 20 um wanted"
        }
    }
    result $ok [format "%s group: %d pins (%d wanted), pitch %s to %s um (%s %.2f um)" $group [llength $pins] \
        [dict get $counts $group] $smallest $largest [expr {$exact ? "exactly" : "at least"}] $pitch]
}

# Check the supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr unconnected
            }
        }
    }
}
result [expr {$unconnected == 0}] "every supply pin on VDD or VSS ($unconnected not)"
foreach net {VDD VSS} {
    result [expr {![catch {check_power_grid -net $net -floorplanning}]}] "$net grid connected"
}

# Check the chains: every flip-flop a scan flip-flop, in one chain of its own clock
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|dlx|dlr|edf)} $master]} {
        incr plain
    }
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
        lappend scan_flops [$inst getName]
    }
}
result [expr {$plain == 0}] "[llength $scan_flops] scan flip-flops, $plain plain ones"

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set pin [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $pin] getNet]
    }
    return none
}

# Follow a net through buffers to the scan inputs that it feeds
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads $inst
        } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $loads
}

array set chained {}
set chain_counts {core_clk 0 ctrl_clk 0}
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {[llength [set loads [scan_loads $net]]] == 1} {
        set inst [lindex $loads 0]
        if {[info exists chained([$inst getName])]} {
            break
        }
        set chained([$inst getName]) $index
        lappend clocks [clock_port $inst]
        set last $inst
        set net [[$inst findITerm Q] getNet]
        incr length
    }
    set ends_at_port 0
    set probes [list $net]
    for {set depth 0} {$depth < 8 && !$ends_at_port && [llength $probes]} {incr depth} {
        set next {}
        foreach probe $probes {
            foreach bterm [$probe getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    set ends_at_port 1
                }
            }
            foreach iterm [$probe getITerms] {
                if {![$iterm isOutputSignal] && [regexp {__(buf|clkbuf)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        set probes $next
    }
    set clocks [lsort -unique $clocks]
    set ends_on_stage1 [expr {$last ne "" && [string match */stage1* [$last getName]]}]
    result [expr {$ends_at_port && [llength $clocks] == 1 && !$ends_on_stage1}] \
        "chain $index: $length flip-flops on $clocks, [expr {$ends_at_port ? "ends" : "does not end"}] at scan_out\[$index\]"
    if {[llength $clocks] == 1} {
        dict incr chain_counts $clocks
    }
}
result [expr {[dict get $chain_counts core_clk] == 7 && [dict get $chain_counts ctrl_clk] == 1}] \
    "chains by clock: $chain_counts"
set missing 0
foreach name $scan_flops {
    if {![info exists chained($name)]} {
        incr missing
    }
}
result [expr {$missing == 0}] "every scan flip-flop in a chain ($missing not)"

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
