# Spare cells

source flow/common.tcl
load_stage 3_1_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# Map the free sites of every row
# A site is taken by a fixed cell (taps) or by a spare cell already placed. Global placement has not legalized the
# logic yet, so the detailed placer moves it off the spare cells later.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex $rows 0 4] getSite] getWidth]
array set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED PLACED}} {
        continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        set taken([$box yMin],$x) 1
    }
}

# Find the nearest free run of sites for a cell, in rows within 30 um of the target, else 150 um, else anywhere
# The channel strips between the curve macros are open to spare cells, because repair puts repeaters there on the
# wires through the channels, 141 um from the nearest spare cell in a placement run.
proc find_spot {x y width {limit 30000}} {
    global rows site_width taken
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    set best {}
    set best_cost 1e18
    foreach row $rows {
        lassign $row row_y row_x0 row_x1 orient
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $limit || $dy >= $best_cost} {
            continue
        }
        set sites [expr {($width + $site_width - 1) / $site_width}]
        set start [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
        for {set step 0} {$step < 400} {incr step} {
            foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                if {$candidate < $row_x0 || $candidate + $sites * $site_width > $row_x1} {
                    continue
                }
                set free 1
                for {set k 0} {$k < $sites} {incr k} {
                    if {[info exists taken($row_y,[expr {$candidate + $k * $site_width}])]} {
                        set free 0
                        break
                    }
                }
                if {!$free} {
                    continue
                }
                set cost [expr {$dy + abs($candidate - $x)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $candidate $row_y $orient]
                }
                break
            }
            if {$best ne "" && $step * $site_width > $best_cost} {
                break
            }
        }
    }
    if {$best eq "" && $limit < 150000} {
        return [find_spot $x $y $width 150000]
    }
    if {$best eq "" && $limit < 1e9} {
        return [find_spot $x $y $width 1e12]
    }
    if {$best eq ""} {
        error "no free sites near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    return $best
}

set flop_master [$db findMaster sky130_fd_sc_hd__sdfxtp_1]
set clock_net [$block findNet core_clk]
# The spare flip-flops take scan_en behind its port buffer, as every scan flip-flop does, so that the port drives
# one buffer input: on the port net itself they added 74.9 fF of wire to the chip's driver in the first 1.1 final.
set scan_enable ""
foreach iterm [[$block findNet scan_en] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set scan_enable [$output getNet]
            }
        }
    }
}
if {$scan_enable eq "" || $scan_enable eq "NULL" || [llength [[$block findNet scan_en] getITerms]] != 1} {
    error "scan_en: no single port buffer found on the port net"
}
set spare_count 0

# Place one spare cell at the nearest free sites, supplies connected and inputs tied low
# A tie cell keeps one free site on either side, the padding that the detailed placer gives it.
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
proc add_spare {name master x y tie} {
    global block taken site_width power_net ground_net tie_master
    set pad [expr {$master eq $tie_master ? $site_width : 0}]
    lassign [find_spot $x $y [expr {[$master getWidth] + 2 * $pad}]] spot_x spot_y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {$spot_x + $pad}] $spot_y
    $inst setPlacementStatus FIRM
    for {set k 0} {$k < [$master getWidth] + 2 * $pad} {incr k $site_width} {
        set taken($spot_y,[expr {$spot_x + $k}]) 1
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        switch [$mterm getSigType] {
            POWER {
                $iterm connect $power_net
            }
            GROUND {
                $iterm connect $ground_net
            }
            SIGNAL {
                if {[$mterm getIoType] eq "INPUT" && $tie ne ""} {
                    $iterm connect $tie
                }
            }
        }
    }
    return $inst
}

# Keep the spare cells binned by the reach, by one cell of each cluster, so each distance test looks at the
# neighbouring bins only
set reach [expr {$::env(SPARE_REACH) * $dbu}]
array set spare_bins {}
proc note_spare {inst} {
    global spare_bins reach
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend spare_bins([expr {int(floor(double($x) / $reach))}],[expr {int(floor(double($y) / $reach))}]) [list $x $y]
}
proc nearest {x y} {
    global spare_bins reach
    set i [expr {int(floor(double($x) / $reach))}]
    set j [expr {int(floor(double($y) / $reach))}]
    set best 1e18
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {![info exists spare_bins($key)]} {
                continue
            }
            foreach point $spare_bins($key) {
                set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$d < $best} {
                    set best $d
                }
            }
        }
    }
    return $best
}

# Build a cluster: a tie cell, one gate of each kind, a diode and a scan flip-flop on the core clock
# The flip-flop stays free of dont_touch and movable, because the clock tree builder refuses a dont_touch sink
# and repair buffers the chain and scan enable nets through it, and may size it.
set cluster_gates {xor2_1 and2_1 nand2_1 or2_1 nor2_1 mux2_1 inv_1 a21oi_1}
proc add_cluster {x y} {
    global block db tie_master flop_master clock_net scan_enable spare_count cluster_gates
    set index [incr spare_count]
    set tie_inst [add_spare spare_${index}_tie $tie_master $x $y ""]
    set tie_net [odb::dbNet_create $block spare_${index}_low]
    [$tie_inst findITerm LO] connect $tie_net
    $tie_inst setDoNotTouch 1
    foreach gate $cluster_gates {
        set inst [add_spare spare_${index}_[lindex [split $gate _] 0] [$db findMaster sky130_fd_sc_hd__$gate] $x $y $tie_net]
        $inst setDoNotTouch 1
    }
    set diode [add_spare spare_${index}_diode [$db findMaster sky130_fd_sc_hd__diode_2] $x $y ""]
    $diode setDoNotTouch 1
    set flop [add_spare spare_${index}_flop $flop_master $x $y ""]
    $flop setPlacementStatus PLACED
    note_spare $flop
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $scan_enable
    $tie_net setDoNotTouch 1
}

# Collect logic cell centres
set logic {}
set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
}

# Size the spare population for its share of the cell area
set cluster_area 0
foreach gate [concat $cluster_gates diode_2 sdfxtp_1] {
    set master [$db findMaster sky130_fd_sc_hd__$gate]
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight]}]
}
set share [expr {$::env(SPARE_SHARE) / 100.0}]
set wanted [expr {int(ceil($share * $logic_area / (1.0 - $share) / $cluster_area))}]
puts "Spare cells: $wanted clusters of [format %.1f [expr {$cluster_area / $dbu / $dbu}]] um2 wanted"

# Put the larger group beside the overlay quantizer
# The quantizer drives the output registers of m_ovl_tdata, which buffers may stand in front of.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc register_behind {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [driver $net]
        if {$inst eq "" || [$inst findITerm D] ne "NULL"} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set quantizer {}
foreach bterm [$block getBTerms] {
    if {[string match m_ovl_tdata* [$bterm getName]]} {
        set output [register_behind [$bterm getNet]]
        if {$output ne ""} {
            set source [driver [[$output findITerm D] getNet]]
            if {$source ne ""} {
                lappend quantizer [$source getBBox]
            }
        }
    }
}
if {![llength $quantizer]} {
    error "overlay quantizer registers not found"
}
set qx 0
set qy 0
foreach box $quantizer {
    set qx [expr {$qx + ([$box xMin] + [$box xMax]) / 2}]
    set qy [expr {$qy + ([$box yMin] + [$box yMax]) / 2}]
}
set qx [expr {$qx / [llength $quantizer]}]
set qy [expr {$qy / [llength $quantizer]}]
set group_tie [add_spare spare_quantizer_tie $tie_master $qx $qy ""]
set group_net [odb::dbNet_create $block spare_quantizer_low]
[$group_tie findITerm LO] connect $group_net
$group_tie setDoNotTouch 1
foreach gate {xor2_1 and2_1 or2_1} {
    for {set k 0} {$k < 8} {incr k} {
        set inst [add_spare spare_quantizer_[lindex [split $gate _] 0]_$k [$db findMaster sky130_fd_sc_hd__$gate] $qx $qy $group_net]
        $inst setDoNotTouch 1
    }
}
note_spare $group_tie
$group_net setDoNotTouch 1
puts [format "Spare group beside the quantizer at (%.1f, %.1f)" [expr {$qx / $dbu}] [expr {$qy / $dbu}]]

# Line every macro halo with clusters
# Repair puts repeaters beside the SRAM pins, just outside the halos, where a grid over the placed logic may have
# no cluster near enough. Points half a pitch apart, outside every keep-out, get a cluster unless one lies
# within 80% of the reach.
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
    }
}
set pitch [expr {int(sqrt($free_area / $wanted))}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {$::env(MACRO_HALO) * $dbu}]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc in_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set outside [expr {($::env(MACRO_HALO) + 5) * $dbu}]
set lined 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $outside}]
    set y0 [expr {[$box yMin] - $outside}]
    set x1 [expr {[$box xMax] + $outside}]
    set y1 [expr {[$box yMax] + $outside}]
    foreach edge [list [list $x0 $y0 $x1 $y0] [list $x0 $y1 $x1 $y1] [list $x0 $y0 $x0 $y1] [list $x1 $y0 $x1 $y1]] {
        lassign $edge ax ay bx by
        set steps [expr {int(ceil(hypot($bx - $ax, $by - $ay) / ($pitch / 2.0)))}]
        for {set k 0} {$k <= $steps} {incr k} {
            set x [expr {$ax + ($bx - $ax) * $k / double($steps)}]
            set y [expr {$ay + ($by - $ay) * $k / double($steps)}]
            if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] || [in_keepout $x $y]} {
                continue
            }
            if {[nearest $x $y] > 0.8 * $reach} {
                add_cluster $x $y
                incr lined
            }
        }
    }
}
puts "Spare cells: $lined clusters along the halos"

# Mark the places where later stages add cells: the clock trunk and H-tree nodes of the clock tree stage, and the
# pins, where repair puts port and hold buffers. Points inside a macro's halo are left to the halo clusters.
set planned {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend planned [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {max([$pin_box xMin], [$core xMin] + 10 * $dbu)}]
for {set y [$pin_box yMin]} {$y < $centre_y} {incr y [expr {50 * $dbu}]} {
    lappend planned [list $trunk_x $y]
}
for {set x $trunk_x} {$x < $centre_x} {incr x [expr {50 * $dbu}]} {
    lappend planned [list $x $centre_y]
}
proc htree_points {level x y width height} {
    lappend ::planned [list [expr {int($x)}] [expr {int($y)}]]
    if {$level == $::env(CTS_HTREE_LEVELS)} {
        return
    }
    if {$level % 2 == 0} {
        htree_points [expr {$level + 1}] [expr {$x - $width / 4}] $y [expr {$width / 2}] $height
        htree_points [expr {$level + 1}] [expr {$x + $width / 4}] $y [expr {$width / 2}] $height
    } else {
        htree_points [expr {$level + 1}] $x [expr {$y - $height / 4}] $width [expr {$height / 2}]
        htree_points [expr {$level + 1}] $x [expr {$y + $height / 4}] $width [expr {$height / 2}]
    }
}
htree_points 0 $centre_x $centre_y [expr {double([$core dx])}] [expr {double([$core dy])}]
set added 0
foreach point $planned {
    lassign $point x y
    if {![in_keepout $x $y] && [nearest $x $y] > 0.9 * $reach} {
        add_cluster $x $y
        incr added
    }
}
puts "Spare cells: $added clusters at pins and clock tree nodes"


# Cover the free core area
# Repair puts repeaters wherever a long net runs, also where placement left no logic: the first 1.1 final had a
# buf_16 106 um from every spare cell, in the empty corner west of the north macro row. Points on a grid of a
# quarter of the reach, outside every keep-out, get a cluster unless one lies within 90% of the reach. The grid
# over the logic below then shares out the rest of the wanted count.
set step [expr {int($reach / 4)}]
set covered 0
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        if {![in_keepout $x $y] && [nearest $x $y] > 0.9 * $reach} {
            add_cluster $x $y
            incr covered
        }
    }
}
puts "Spare cells: $covered clusters to cover the free core area"

# Spread the other clusters on a grid over the placed logic
# Every grid cell that holds logic and no cluster yet gets one at the centre of its logic. The pitch grows or
# shrinks until the clusters reach the wanted count.
proc grid_points {pitch} {
    global core reach
    array set sums {}
    foreach point $::logic {
        lassign $point x y
        set key [expr {int(floor(double($x - [$core xMin] + $pitch / 2) / $pitch))}],[expr {int(floor(double($y - [$core yMin] + $pitch / 2) / $pitch))}]
        if {[info exists sums($key)]} {
            lassign $sums($key) sum_x sum_y count
            set sums($key) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
        } else {
            set sums($key) [list $x $y 1]
        }
    }
    set points {}
    foreach key [lsort [array names sums]] {
        lassign $sums($key) sum_x sum_y count
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        if {[nearest $x $y] > $pitch / 2} {
            lappend points [list $x $y]
        }
    }
    return $points
}
while {[llength [set points [grid_points $pitch]]] > $wanted - $spare_count && $pitch < $reach * 2} {
    set pitch [expr {int($pitch * 1.03)}]
}
while {[llength [set points [grid_points $pitch]]] < $wanted - $spare_count} {
    set pitch [expr {int($pitch * 0.97)}]
}
foreach point $points {
    add_cluster {*}$point
}
puts "Spare cells: [llength $points] clusters on a [format %.1f [expr {double($pitch) / $dbu}]] um grid"

# Add clusters where logic is still farther than 90% of the reach from every spare cell
set added 0
foreach point $logic {
    lassign $point x y
    if {[nearest $x $y] > 0.9 * $reach} {
        add_cluster $x $y
        incr added
    }
}
puts "Spare cells: $added clusters added for reach"

# Report the spare share
set spare_area 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]] && [$master getName] ne "sky130_fd_sc_hd__conb_1"} {
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "Spare cells: %d clusters, %.0f um2, %.2f%% of the cell area" $spare_count \
    [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $cell_area}]]

connect_supplies
write_db $results/3_2_spares.odb
