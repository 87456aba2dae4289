# Hold routed nets fixed while the detailed router works on a routed database
#
# The detailed router of a repair or ECO round rips up and reroutes neighbours of the changed nets, the clock trunk
# and H-tree nets with their non-default rule among them, and neither wire type FIXED nor dont_touch stops it. In
# the first repair round after routing it left 76 H-tree nets open: the met4 leg of clock_htree_6_2 came back as a
# single point between its two vias, while its met1 stub had been rerouted 88 um outside its guides. The router
# reported no break then, and stopped on them in the next round (DRT-0206, checkConnectivity).
#
# hold_nets turns each given net into a special net for the duration: its wire is detached from the net (kept
# in the block, not destroyed), and every segment of the wire becomes a rectangle, and every via a via, of a
# special wire.
# The router routes no special net. release_nets removes the rectangles, clears the special mark and attaches
# the original wire and guides again, so the database carries the same wire, vias and non-default rule as before
# the round. The first round held so (commit b26f780) left every net whole, but sign-off then found 43 shorts
# between held nets and rerouted nets, which the router had not reported, and 77 spacing markers: it does not
# keep other nets out of every held shape, so the method is not yet sound.

# Returns a dictionary of net name to the detached wire and the guides, to hand back to release_nets
proc hold_nets {nets} {
    set held [dict create]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set boxes 0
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
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$rect getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
                }
                incr boxes
            }
        }
        odb::delete_dbWirePathShape $shape
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathItr $paths
        if {$boxes == 0} {
            odb::dbSWire_destroy $swire
            continue
        }
        # The router reads the guides of a special net as well and stops when they meet none of its pins
        # (DRT-0218), so the guides are kept aside with the wire
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
        $wire detach
        $net setSpecial
        dict set held [$net getName] [list $wire $guides]
    }
    puts "Held nets: [dict size $held] made special for the detailed router"
    return $held
}

proc release_nets {held} {
    set block [ord::get_db_block]
    dict for {name entry} $held {
        lassign $entry wire guides
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach entry $guides {
            lassign $entry layer via_layer box congested to_term
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsConnectedToTerm $to_term
        }
    }
    puts "Held nets: [dict size $held] released with their own wires"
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

# Route in detail with the routed nets of a non-default rule held
# The router computes no pin access for a special net, and then stops where it writes the access points of the
# pins back (DRT-0300). Pin access therefore runs first on the whole block, before the nets are held, and the
# router reads it from the database.
proc detailed_route_held {args} {
    pin_access
    set held [hold_nets [rule_nets {}]]
    detailed_route -no_pin_access {*}$args
    release_nets $held
}
