# Timing repair on the routed database

source flow/common.tcl
source flow/macro_edge.tcl
source flow/held_nets.tcl
load_stage $::env(ECO_FROM)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Leave test_mode's paths to sign-off, as in the clock tree stage
set_false_path -from [get_ports test_mode]
set_dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

file mkdir $results/reports $results/eco

# Rename the scan port buffers and their nets without brackets
# Sign-off's power run read these escaped names back from the parasitics as other names (STA-1648, STA-1650),
# and stopped.
foreach inst [$block getInsts] {
    if {[regexp {^(scan_(in|out)_buffer)\[([0-9]+)\]$} [$inst getName] -> stem kind index]} {
        $inst rename ${stem}_$index
    }
}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0 && [regexp {^(scan_(in|out)_[a-z_]+)\[([0-9]+)\]$} [$net getName] -> stem kind index]} {
        $net rename ${stem}_$index
    }
}

# Extract the routed wires in a session of its own, the slow corner with the maximum RC and the fast one with
# the minimum
# Extraction reorders the wires of the database it reads and moves some of their ends off the track grid, which
# the detailed router then refuses (DRT-1010), so the repair session never extracts.
# The via resistances are the kit's per-cut values, which the technology LEF of the flow does not carry.
if {$::env(ECO_STEP) eq "extract"} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 rules
    foreach {corner rules} [list ss $::env(RCX_RULES_MAX) ff $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $results/eco/$::env(ECO_FROM)_$corner.spef
    }
    exit
}
foreach corner {ss ff} {
    read_spef -corner $corner $results/eco/$::env(ECO_FROM)_$corner.spef
}
puts "Before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every cell and the pin count of every net
# A net whose pins change, or whose cells move, loses its wires below and is routed again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Remove the antenna diodes that the routed wires do not need, in the first round
# The repair at global routing judged estimated wires over five iterations and put up to 57 diodes on one net,
# where the routed net passes with one (reg_addr[1]: ratio 823 against 2,774 with one diode, 400 with none). Each
# net keeps its first diode, and every further diode goes if the net still passes without it. The nets are then
# routed again, and the repair after routing checks them once more. Clock nets keep theirs: the nets with a
# non-default rule are held as routed through the round (flow/held_nets.tcl), so they are never routed again here.
set surplus 0
foreach net [expr {$::env(ECO_FROM) eq "5_route" ? [$block getNets] : {}}] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[string match ANTENNA_* [[$iterm getInst] getName]]} {
            lappend diodes $iterm
        }
    }
    if {[llength $diodes] < 2} {
        continue
    }
    set extra [lrange $diodes 1 end]
    foreach iterm $extra {
        $iterm disconnect
    }
    if {[check_antennas -net [$net getName]] > 0} {
        foreach iterm $extra {
            $iterm connect $net
        }
        foreach iterm $extra {
            $iterm disconnect
            if {[check_antennas -net [$net getName]] > 0} {
                $iterm connect $net
            }
        }
    }
    foreach iterm $extra {
        if {[$iterm getNet] eq "NULL"} {
            odb::dbInst_destroy [$iterm getInst]
            incr surplus
        }
    }
}

# Number the remaining diodes from zero again
# The repair names a new diode by the count of diodes in the block, and a name that is already taken crashed it.
set kept {}
foreach inst [$block getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} {
        lappend kept $inst
    }
}
foreach inst $kept {
    $inst rename renumbered_[$inst getName]
}
set index 0
foreach inst $kept {
    $inst rename ANTENNA_$index
    incr index
}

# Note the renamed diodes under their new names, so that they count as unchanged cells
foreach name [dict keys $before ANTENNA_*] {
    dict unset before $name
}
foreach inst $kept {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "Antenna diodes: $surplus removed, [llength $kept] kept"

# Drivers of the pins over the slew or capacitance limit, read from the checker's report
# A report line that names a pin the session cannot find stops the stage, so that no violator goes unseen.
proc electrical_violators {} {
    set file [file join $::results reports electrical_violators.rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set drivers [dict create]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "electrical violator $name not found"
        }
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        if {[llength $pin] == 1} {
            dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    close $channel

    # Add the drivers of SRAM inputs over 95% of their 0.5 ns limit
    # The limit comes from the Liberty copy, so the step's lower design limit does not reach it. The final of
    # 8f4d5bf had u_hist_s2_b addr0[6] at 0.623 ns after the step rerouted a neighbour and the antenna repair put
    # 11 diodes on its net.
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
            if {[get_property $pin lib_pin_name] in {clk0 clk1}} {
                continue
            }
            if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 0.5 * 0.95} {
                continue
            }
            set source [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {[llength $source] == 1} {
                dict set drivers [get_full_name [get_cells -of_objects $source]] 1
            }
        }
    }
    return [dict keys $drivers]
}

# Upsize the drivers of slew and capacitance violators, one drive strength a step, up to three steps
# Upsizing keeps every net and its extracted wires, so each step is judged on the routed parasitics. Buffering
# makes new nets, which the session can only estimate by wire load (EST-0027): the second round's repair_design
# once put a clkbuf_1 on a net of 140 fF in this way, and sign-off found it at 2.59 ns against 1.5 ns. Upsizing
# therefore comes first, and buffering only for what it leaves.
proc upsize_violators {} {
    set resized [dict create]
    for {set step 1} {$step <= 3} {incr step} {
        set drivers [electrical_violators]
        set changed 0
        foreach name $drivers {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
                puts "Electrical: $name ($master) has no larger size"
                continue
            }
            set next ""
            foreach candidate [lsort -integer [lmap lib [get_lib_cells -quiet */${family}_*] {regsub {.*_} [get_name $lib] {}}]] {
                if {$candidate > $size && ![get_property [lindex [get_lib_cells */${family}_$candidate] 0] dont_use]} {
                    set next ${family}_$candidate
                    break
                }
            }
            if {$next eq ""} {
                puts "Electrical: $name ($master) has no larger size"
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$next] 0]
            dict set resized $name $next
            incr changed
        }
        puts "Electrical: step $step, [llength $drivers] drivers of violators, $changed upsized"
        if {$changed == 0} {
            break
        }
    }
    dict for {name master} $resized {
        puts "Electrical: $name now $master"
    }
}

# Speed up the latest core clock branches
# The tree is balanced on placement parasitics, and the routed wires left a few branches of delay cells late
# (4.10 ns at global route against 3.99 ns at the tree stage). Each sink later than the target takes the first
# delay or balance cell on its way from the region driver one step faster along the ladder. In the repair rounds
# the target is the insertion CLOCK_TRIM_TARGET. The last electrical step (into 5_eco) takes as target the
# earliest sink's arrival plus CLOCK_SKEW_TRIM, for the skew, since the tree builder balances gated branches with
# delay cells coarsely and the routed wires can leave a gated branch late. The other electrical step changes no
# clock cell.
sta::worst_slack_cmd max
set ladder $::env(CTS_BALANCE_LADDER)
set trimmed [dict create]
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [expr {[[$paths next] arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest ne ""} {
        lappend arrivals [list $pin $latest]
    }
}
set skew_step [expr {$::env(ECO_STEP) eq "electrical" && $::env(ECO_TO) eq "5_eco"}]
if {$skew_step} {
    set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
    set trim_target [expr {$earliest + $::env(CLOCK_SKEW_TRIM)}]
    puts [format "Clock trim: earliest sink %.3f ns, target %.3f ns" $earliest $trim_target]
} else {
    set trim_target $::env(CLOCK_TRIM_TARGET)
}
foreach entry $arrivals {
    lassign $entry pin latest
    if {$latest <= $trim_target || ($::env(ECO_STEP) eq "electrical" && !$skew_step)} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 4 && $iterm ne "NULL"} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^clock_(delay|balance)_buffer_} [$inst getName]] && [lsearch $ladder $master] > 0} {
            dict set trimmed [$inst getName] [lindex $ladder [expr {[lsearch $ladder $master] - 1}]]
            break
        }
        set iterm NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set iterm $input
            }
        }
    }
}
dict for {name master} $trimmed {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
puts "Clock trim: [dict size $trimmed] delay cells one step faster"

# Repair slew, capacitance, setup and hold with the extracted parasitics
# The global router runs here without the layer adjustments of the routing stage: with the routed wires in place
# they left too little room, and the guides that the antenna repair then wrote were marked congested, which the
# detailed router refuses (DRT-0352).
# The electrical step after the last round first upsizes the drivers of slew and capacitance violators, judged
# on the extraction of the last round's wires. A violator that three steps of upsizing leave is then buffered by
# repair_design, whose new nets the session can only estimate; sign-off judges them on their own extraction.
# Setup and hold are then checked on the same parasitics.
global_route -start_incremental
if {$::env(ECO_STEP) eq "electrical"} {
    # Judge the step at 95% of the constraints' slew limit of 1.5 ns
    # An upsized driver's net is rerouted after the step, and the new wires can be longer: the first 1.1 final
    # kept wire17467 at 1.51 to 1.55 ns, upsized once to a clkbuf_2 and then passed at under 1.5 ns on the old
    # wires. The constraints' limit is restored before the step's reports.
    set_max_transition [expr {1.5 * 0.95}] [current_design]
    upsize_violators
    set left [electrical_violators]
    puts "Electrical: [llength $left] drivers of violators left after upsizing"
    if {[llength $left]} {
        repair_design -slew_margin 5 -cap_margin 5
        set left [electrical_violators]
        puts "Electrical: [llength $left] drivers of violators left after repair_design"
    }

    # Put a buffer beside each driver that is still over its limit, to take all its loads
    # repair_design judges a net by its placement estimate, and left the enable net of two pooling clock gate
    # clones at 1.81 ns: 104 fF of routed wire behind a nor3_4, which has no larger size.
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    foreach name $left {
        set driver [$block findInst $name]
        set output ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} {
            puts "Electrical: $name drives a port and is left to sign-off"
            continue
        }
        set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] electrical_buffer_*]]
        set buffer [odb::dbInst_create $block $buffer_master electrical_buffer_$index]
        set loads [odb::dbNet_create $block electrical_buffer_net_$index]
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                $iterm disconnect
                $iterm connect $loads
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $loads
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        puts "Electrical: electrical_buffer_$index takes the loads of $name"
    }
    set_max_transition 1.5 [current_design]
    report_worst_slack -max
    report_worst_slack -min
} else {
    # Keep the overlay quantizer stage's reserve for revision A1 (specification, Revision A1; review row R7)
    # The plan keeps QUANTIZER_RESERVE ns of setup slack at ss on the paths into the overlay code register, for
    # the rounding that A1 adds there with spare gates. Sign-off does not time a reserve, so only the repair sees
    # it: a setup uncertainty at the code registers' clock pins of the clock's own 0.337 ns (constraints/func.sdc)
    # plus the reserve makes repair_timing treat those paths as violating until they keep it. It is taken off
    # again before any report. The final database of ad341de, repaired without it, kept 6.43 ns.
    set code_clocks [get_pins -hierarchical {u_diff/code*/CLK}]
    if {[llength $code_clocks] != 8} {
        error "quantizer reserve: [llength $code_clocks] code register clock pins, 8 expected"
    }
    set_clock_uncertainty -setup [expr {0.337 + $::env(QUANTIZER_RESERVE)}] $code_clocks
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
    unset_clock_uncertainty -setup $code_clocks
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement -max_displacement {1500 300}

# Take the wires off every net that changed
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] $net
        }
    }
}

# Cells beside a changed one can lose the access to their pins, which stops the router (DRT-1231), so their nets
# are routed again too. Changed cells are binned in 20 um squares, and every cell whose box comes within 5 um of
# one is taken.
set bin [expr {20 * [$block getDbUnitsPerMicron]}]
set reach [expr {5 * [$block getDbUnitsPerMicron]}]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
            for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
                dict lappend changed $x,$y [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set near 0
    foreach key [list [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] [expr {[$box xMax] / $bin}],[expr {[$box yMin] / $bin}]] {
        if {[dict exists $changed $key]} {
            foreach area [dict get $changed $key] {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    set near 1
                    break
                }
            }
        }
    }
    if {$near} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set dirty [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins)} {
        dict set dirty $name $net
    }
}
# Keep the clock trunk and H-tree wires unless their own pins changed
# These nets carry a non-default rule of double width and spacing, and the router is held off them during the
# round (flow/held_nets.tcl). Their cells are not moved in this stage (the first round of this flow moved none), so
# a neighbour's change leaves their access intact.
dict for {name net} $dirty {
    if {[$net getNonDefaultRule] ne "NULL" && [dict exists $pins_before $name]
        && [dict get $pins_before $name] == [llength [$net getITerms]] + [llength [$net getBTerms]]} {
        dict unset dirty $name
    }
}
set unwired 0
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}

puts "ECO: [dict size $dirty] nets changed, $unwired of them unwired"

# Write the database unchanged when the round found nothing to repair
if {[dict size $dirty] == 0} {
    global_route -end_incremental
    report_design_area
    write_db $results/$::env(ECO_TO).odb
    exit
}

# Route the changed nets, globally and then in detail
# The detailed router clears the few global overflows that the unwired nets may leave. The routed trunk and H-tree
# nets are held from here to the last detailed route of the round (flow/held_nets.tcl): the router keeps the
# design that it loaded first and only updates it, so the hold does not change between its runs.
global_route -end_incremental -allow_congestion -congestion_report_file $results/reports/congestion_eco.rpt
set held [hold_nets [rule_nets {}]]
detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

# Take the congested mark off the guides of the diode nets
# The antenna repair reroutes the nets that get a diode and marks their guides congested wherever the global
# router sees overflow with every routed wire in place, and the detailed router then refuses to start (DRT-0352).
# The detailed router's own check and the sign-off DRC judge the result.
proc clear_congested_guides {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set redo {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend redo [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm]]
                odb::dbGuide_destroy $guide
            }
        }
        foreach entry $redo {
            lassign $entry layer via_layer box to_term
            set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
            $guide setIsConnectedToTerm $to_term
            incr count
        }
    }
    puts "ECO: $count congested guides cleared"
}

# Check the placement, with the tie cells' padding judged apart
# The padding keeps other cells one site off a tie cell, for the poly of cells such as o21ai_0 and and3_1 beside
# its contacts (npc.2). The antenna repair legalizes a new diode without regard to that padding, and in the second
# round of commit 2822f76 a diode_2, a cell without poly, came to abut the tie cell u_tf/u_curve_b/u_macro_11580,
# and check_placement stopped the stage. The placement is checked without the padding, and every cell closer than
# one site to a tie cell in its row must then be a diode; any other stops the stage.
proc check_placement_ties {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    array set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [[$inst getMaster] getName] [$inst getName]]
    }
    set beside 0
    foreach y [array names rows] {
        set cells [lsort -integer -index 0 $rows($y)]
        for {set k 0} {$k < [llength $cells]} {incr k} {
            lassign [lindex $cells $k] x0 x1 master name
            if {$master ne "sky130_fd_sc_hd__conb_1"} {
                continue
            }
            foreach j [list [expr {$k - 1}] [expr {$k + 1}]] {
                if {$j < 0 || $j >= [llength $cells]} {
                    continue
                }
                lassign [lindex $cells $j] n0 n1 other other_name
                if {($j < $k && $x0 - $n1 < $site) || ($j > $k && $n0 - $x1 < $site)} {
                    if {$other ne "sky130_fd_sc_hd__diode_2"} {
                        error "placement: $other_name ($other) within a site of the tie cell $name"
                    }
                    puts "Placement: diode $other_name beside the tie cell $name"
                    incr beside
                }
            }
        }
    }
    puts "Placement: $beside diodes beside tie cells, no other cell within their padding"
}

# Repair the antennas of the new wires, one iteration before each detailed route
# On routed wires the repair judges the same wires in every iteration until they are routed again, so five
# iterations in a row put up to 57 diodes on a net whose violation the first diode had already cleared, and those
# nets then missed the slew limit. One iteration, then the route, then the check, as the tool advises (GRT-0121).
# One iteration still gives a net a diode at each violating gate pin (870 diodes on 217 nets in the run of b26f780).
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    repair_antennas_placed sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    clear_congested_guides
    detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}
release_nets $held
check_antennas -report_file $results/reports/eco_antennas.rpt
check_placement_ties
global_connect

report_design_area
write_db $results/$::env(ECO_TO).odb
