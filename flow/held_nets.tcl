# Hold routed nets fixed while the detailed router works on a routed database
#
# The detailed router of a repair or ECO round rips up and reroutes neighbours of the changed nets, the clock trunk
# and H-tree nets with their non-default rule among them, and neither wire type FIXED nor dont_touch stops it. In
# the first repair round after routing it left 76 H-tree nets open: the met4 leg of clock_htree_6_2 came back as a
# single point between its two vias, while its met1 stub had been rerouted 88 um outside its guides. The router
# reported no break then, and stopped on them in the next round (DRT-0206, checkConnectivity).
#
# hold_nets takes each given net off its pins and ports, sets its wire and guides aside (detached, not destroyed),
# and puts a routing obstruction over every shape of the wire: each segment, and each layer of each via above
# li1. The router then has nothing of the net to route or rip up, treats the obstructions as fixed metal, and keeps
# every routed net at the layer's spacing from them. release_nets removes the obstructions and connects the pins,
# the wire and the guides again, so the database carries the same wire, vias and non-default rule as before.
# A round holds its nets once, before its first detailed route, and releases them after its last one.
#
# This is the second form of the hold. The first (commit b26f780) made each net special, with its wire copied
# into special-wire shapes, and ran pin access first, since the router stops on a special net's pins (DRT-0300).
# But the router keeps the design that pin access loaded and only updates it, and it keeps a net's old routing
# when the database still calls the net routed, which a special net always is: the held nets stayed ordinary
# routed nets inside the router, which ripped them up and rerouted them, while the database kept the old wires.
# Sign-off then found 43 shorts and 77 spacing markers where neighbours had taken the old wires' place, and the
# router ran every iteration on 1,127 met3 spacing markers, most likely from the same double view. In a trial
# on that database (84 neighbour nets unwired, 219 nets held) the second form routed to no marker in five
# iterations and 313 seconds.

# Returns a dictionary of net name to the held state, to hand to release_nets
proc hold_nets {nets} {
    set block [ord::get_db_block]
    set held [dict create]
    set obstructions 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set rects {}
        set paths [odb::new_dbWirePathItr]
        $paths begin $wire
        set path [odb::new_dbWirePath]
        set shape [odb::new_dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set rect [odb::dbWirePathShape_shape_get $shape]
                if {[$rect isVia]} {
                    set via [$rect getTechVia]
                    if {$via eq "NULL"} {
                        set via [$rect getVia]
                    }
                    lassign [$rect getViaXY] x y
                    foreach box [$via getBoxes] {
                        lappend rects [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    }
                } else {
                    lappend rects [list [$rect getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        odb::delete_dbWirePathShape $shape
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathItr $paths
        set made {}
        foreach entry $rects {
            set layer [lindex $entry 0]
            # The cell pins are on li1, which the router does not use: their own shapes stand for them
            if {[$layer getName] ne "li1"} {
                lappend made [odb::dbObstruction_create $block $layer {*}[lrange $entry 1 end]]
            }
        }
        incr obstructions [llength $made]
        # The guides are kept aside with the wire, so that the router meets no guide of a net it does not route
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
        # The pins are taken off the net, so that the router has nothing of it to route
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        set iterms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend iterms [list $iterm [$inst isDoNotTouch]]
            $inst setDoNotTouch 0
            $iterm disconnect
        }
        set bterms [$net getBTerms]
        foreach bterm $bterms {
            $bterm disconnect
        }
        $wire detach
        dict set held [$net getName] [list $wire $guides $made $iterms $bterms $touch]
    }
    puts "Held nets: [dict size $held] taken off their pins and wires for the detailed router, under $obstructions obstructions"
    return $held
}

proc release_nets {held} {
    set block [ord::get_db_block]
    dict for {name entry} $held {
        lassign $entry wire guides made iterms bterms touch
        set net [$block findNet $name]
        foreach obstruction $made {
            odb::dbObstruction_destroy $obstruction
        }
        # The router writes no wire for a net without pins; a wire that it wrote all the same is not kept
        if {[$net getWire] ne "NULL"} {
            puts "Held nets: $name came back with a wire of its own, removed"
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
        foreach item $iterms {
            lassign $item iterm inst_touch
            $iterm connect $net
            [$iterm getInst] setDoNotTouch $inst_touch
        }
        foreach bterm $bterms {
            $bterm connect $net
        }
        $net setDoNotTouch $touch
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach entry $guides {
            lassign $entry layer via_layer box congested to_term
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsConnectedToTerm $to_term
        }
    }
    puts "Held nets: [dict size $held] released with their own pins and wires"
}

# The routed nets that carry a non-default rule, apart from those given (the nets that a round reroutes)
proc rule_nets {except} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $except [$net getName]] && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}
