# Cells at macro edges

# Move cells that stand in a macro's halo, or off the core, to the nearest point outside every hard blockage
# The detailed placer searches a window of rows around a cell, and a cell at a pin on a macro's outer edge has no
# free row within it, because the macros there stand flush with the core's edge. The placer then gave up
# (DPL-0036), or with a wider window put the cell over a millimetre away. The nearest open point is found here by
# stepping off the blockage at each of its sides, and the placer then legalizes around it.
proc move_out_of_blockages {insts} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set moved 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![point_blocked $x $y $boxes $core]} {
            continue
        }

        # Step off the blockages breadth first, up to three in a row
        set best {}
        set front [list [list $x $y]]
        for {set depth 0} {$depth < 3 && $best eq ""} {incr depth} {
            set next {}
            foreach point $front {
                lassign $point px py
                foreach b $boxes {
                    lassign $b x0 y0 x1 y1
                    if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} {
                        continue
                    }
                    foreach candidate [list [list [expr {$x0 - $margin}] $py] [list [expr {$x1 + $margin}] $py] \
                            [list $px [expr {$y0 - $margin}]] [list $px [expr {$y1 + $margin}]]] {
                        lassign $candidate cx cy
                        if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
                            continue
                        }
                        if {[point_blocked $cx $cy $boxes $core]} {
                            lappend next $candidate
                        } else {
                            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                            if {$best eq "" || $distance < [lindex $best 0]} {
                                set best [list $distance $cx $cy]
                            }
                        }
                    }
                }
                # Pull a point off the core into it first
                if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
                    lappend next [list [expr {min(max($px, [$core xMin] + $margin), [$core xMax] - $margin)}] \
                        [expr {min(max($py, [$core yMin] + $margin), [$core yMax] - $margin)}]]
                }
            }
            set front $next
        }
        if {$best eq ""} {
            puts "Macro edge: no open point found for [$inst getName]"
            continue
        }
        lassign $best distance cx cy
        set master [$inst getMaster]
        $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "Macro edge: $moved cells moved out of macro halos"
    return $moved
}

proc point_blocked {x y boxes core} {
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 1
    }
    foreach b $boxes {
        lassign $b x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Tie cells that drive macro pins
proc macro_ties {} {
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    lappend ties $inst
                    break
                }
            }
        }
    }
    return [lsort -unique $ties]
}

# Repair antennas, and legalize the diodes that found no site
# The repair puts each diode at its pin and legalizes within the placer's default 100 rows. A pin on a macro's outer
# edge has no row that near (DPL-0036), so those diodes are moved to the nearest open point and legalized again.
proc repair_antennas_placed {args} {
    if {[catch {repair_antennas {*}$args} message]} {
        puts "Antenna repair: $message"
        set diodes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match ANTENNA_* [$inst getName]]} {
                lappend diodes $inst
            }
        }
        move_out_of_blockages $diodes
        detailed_placement
        check_placement -verbose
    }
}

# Place the drivers of the SRAM inputs at their pins
# Every data, address, mask, select and enable input of a macro is held to 0.5 ns of slew (the run-time Liberty
# copy; Makefile). A flip-flop whose output goes to pins of one macro only moves to the middle of those pins. Any
# other net gets a buf_2 for each macro at the middle of its pins there: a gate moved to the pin took the long wire
# onto its input instead, and passed its slow input edge on (a nand2_1 at 33 um from addr0 gave 0.55 ns). Each cell
# is then moved to the nearest open point outside the halo, so that the wire from driver to pin crosses little more
# than the halo. Tie cells are left to repair_tie_fanout and macro_ties, and clock pins to the tree.
proc place_macro_drivers {} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
                continue
            }
            if {[string match clk* [$mterm getName]]} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    set moved {}
    set buffers 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
            puts "Macro drivers: $name has no driving cell"
            continue
        }
        set driver_inst [$driver getInst]
        if {[string match sky130_fd_sc_hd__conb_* [[$driver_inst getMaster] getName]]} {
            continue
        }
        # Group the macro pins of the net by macro, and see whether other cells load it too
        set groups [dict create]
        set other_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                dict lappend groups [$load getName] $iterm
            } else {
                incr other_loads
            }
        }
        if {[dict size $groups] == 1 && $other_loads == 0 && [[$driver_inst getMaster] isSequential]} {
            set_center $driver_inst [pins_center [lindex [dict values $groups] 0]]
            lappend moved $driver_inst
            continue
        }
        dict for {macro iterms} $groups {
            set index [incr buffers]
            set inst [odb::dbInst_create $block $buffer macro_driver_$index]
            set out [odb::dbNet_create $block macro_driver_net_$index]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $out
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $out
            set_center $inst [pins_center $iterms]
            lappend moved $inst
        }
    }
    puts "Macro drivers: [expr {[llength $moved] - $buffers}] flip-flops moved to their macro pins, $buffers buffers added"
    move_out_of_blockages $moved
    return $moved
}

proc pins_center {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc set_center {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
