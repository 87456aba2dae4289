# Clock tree

source flow/common.tcl
load_stage 3_place
read_constraints
set_dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the sinks of the core clock pin
# Register and clock gate clock pins count at the cell centre, SRAM clock pins at the pin itself.
set clock_net [$block findNet core_clk]
proc location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return [centre [$iterm getBBox]]
    }
    return [centre [$inst getBBox]]
}
proc clock_sinks {} {
    set sinks {}
    foreach iterm [$::clock_net getITerms] {
        lappend sinks [list $iterm {*}[location $iterm]]
    }
    return $sinks
}
set sinks [clock_sinks]
puts "Core clock: [llength $sinks] sinks on the pin net"

# Find the height of the spine from the registers of the core clock domain
set heights {}
foreach register [all_registers -clock core_clk -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    lappend heights [lindex [centre [$inst getBBox]] 1]
}
set heights [lsort -integer $heights]
set spine_y [lindex $heights [expr {[llength $heights] / 2}]]

# Move a point out of every macro and its halo, to the nearer of the lower and upper edge
set halo [um $::env(MACRO_HALO)]
proc free_point {x y} {
    global block halo
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set low [expr {[$box yMin] - $halo}]
        set high [expr {[$box yMax] + $halo}]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > $low && $y < $high} {
            set y [expr {$y - $low < $high - $y ? $low : $high}]
        }
    }
    return [list $x $y]
}

# Lay out the spine from the clock pin
# It runs north from the southwest pin to the median register height, then east along the data flow. A column of
# taps crosses it every pitch, fed by a rib north and a rib south, so that each tap serves a square of about one
# pitch and the local trees stay shallow. A routed trial with taps on the spine alone, each serving a strip the
# height of the core, reached 6.6 ns of insertion at ss.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
lassign [centre $pin_box] pin_x pin_y
set core [$block getCoreArea]
set spine_x [expr {max($pin_x, [$core xMin] + [um 5])}]
set pitch [um $::env(CTS_TAP_PITCH)]
set east_end 0
foreach sink $sinks {
    set east_end [expr {max($east_end, [lindex $sink 1])}]
}
set columns {}
for {set x $spine_x} {$x - $pitch / 2 <= $east_end} {incr x $pitch} {
    lappend columns $x
}
set rows {}
for {set y [expr {$spine_y - $pitch * int(($spine_y - [$core yMin]) / $pitch)}]} {$y <= [$core yMax]} {incr y $pitch} {
    lappend rows $y
}

# Clone each core clock gate for every square that its registers occupy
# A gate whose registers spread over much of the core needs a deep tree of its own, and in a trial these trees
# set the insertion (5.6 ns before balance). A clone in each square keeps every gated tree inside one square.
# Each clone shares the gate's enable and test enable, so the registers see the same gating.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set square [um $::env(CTS_GATE_SQUARE)]
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clock_net} {
        lappend gates $inst
    }
}

# Put a gate at the centre of the registers that it drives, where the tap of their square collects it
proc move_to_loads {gate iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [location $iterm] load_x load_y
        set x [expr {$x + $load_x / double([llength $iterms])}]
        set y [expr {$y + $load_y / double([llength $iterms])}]
    }
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
}
set clone_count 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    array unset groups
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [location $iterm] x y
        lappend groups([expr {$x / $square}],[expr {$y / $square}]) $iterm
    }
    set keys [lsort -command {apply {{a b} {expr {[llength $::groups($b)] - [llength $::groups($a)]}}}} [array names groups]]
    move_to_loads $gate $groups([lindex $keys 0])
    foreach key [lrange $keys 1 end] {
        incr clone_count
        set name [$gate getName]_clone_$clone_count
        set clone [odb::dbInst_create $block $gate_master $name]
        [$clone findITerm CLK] connect $clock_net
        [$clone findITerm GATE] connect [[$gate findITerm GATE] getNet]
        [$clone findITerm SCE] connect [[$gate findITerm SCE] getNet]
        set net [odb::dbNet_create $block [$gated_net getName]_clone_$clone_count]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $groups($key) {
            $iterm disconnect
            $iterm connect $net
        }
        move_to_loads $clone $groups($key)
    }
}
puts "Core clock: [llength $gates] gates, $clone_count clones in squares of $::env(CTS_GATE_SQUARE) um"
set sinks [clock_sinks]

# Give every sink to its nearest tap
array set members {}
foreach sink $sinks {
    lassign $sink iterm x y
    set column [expr {min(max(0, round(double($x - $spine_x) / $pitch)), [llength $columns] - 1)}]
    set row [expr {min(max(0, round(double($y - [lindex $rows 0]) / $pitch)), [llength $rows] - 1)}]
    lappend members($column,$row) $iterm
}

# Build the spine, ribs and taps from clkbuf_16
# The spine is repeated every segment of its length, its rise included, and the ribs hang from it between
# repeaters. In a trial with repeaters only at the columns, the first buffer drove 2.4 mm (0.57 pF) in 0.78 ns at
# ss, and its slow edge cost the next stage 1.0 ns.
set spine_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
proc add_buffer {name x y input output} {
    global block spine_master
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block $spine_master $name]
    $inst setLocation [expr {$x - [$spine_master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}
proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}
set segment [um $::env(CTS_SPINE_SEGMENT)]
set rise [expr {$spine_y - $pin_y}]
proc spine_point {along} {
    global rise spine_x spine_y pin_y
    if {$along <= $rise} {
        return [list $spine_x [expr {$pin_y + $along}]]
    }
    return [list [expr {$spine_x + $along - $rise}] $spine_y]
}
set feed $clock_net
set trunk_nets {}
set tap_nets {}
set repeat_at [um 10]
set tap_count 0
for {set column 0} {$column < [llength $columns]} {incr column} {
    set x [lindex $columns $column]
    set along [expr {$rise + $x - $spine_x}]
    while {$repeat_at <= $along} {
        set spine_net [add_net clock_spine_[llength $trunk_nets]]
        add_buffer clock_spine_buffer_[llength $trunk_nets] {*}[spine_point $repeat_at] $feed $spine_net
        lappend trunk_nets $spine_net
        set feed $spine_net
        set repeat_at [expr {$repeat_at + $segment}]
    }
    foreach side {south north} {
        set row_list {}
        for {set row 0} {$row < [llength $rows]} {incr row} {
            set y [lindex $rows $row]
            if {($side eq "south") == ($y < $spine_y) && [info exists members($column,$row)]} {
                lappend row_list [list $row $y]
            }
        }
        if {![llength $row_list]} {
            continue
        }
        set rib_net [add_net clock_rib_${column}_$side]
        add_buffer clock_rib_buffer_${column}_$side $x [expr {$spine_y + ($side eq "north" ? [um 2.72] : -[um 2.72])}] \
            $feed $rib_net
        lappend trunk_nets $rib_net
        foreach entry $row_list {
            lassign $entry row y
            set tap_net [add_net clock_tap_${column}_$row]
            add_buffer clock_tap_buffer_${column}_$row $x $y $rib_net $tap_net
            foreach iterm $members($column,$row) {
                $iterm disconnect
                $iterm connect $tap_net
            }
            lappend tap_nets [$tap_net getName]
            incr tap_count
            puts [format "Tap %2d,%-2d at (%7.1f %7.1f): %4d sinks" $column $row [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] [llength $members($column,$row)]]
        }
    }
}
puts "Core clock: $tap_count taps in [llength $columns] columns"

# Route the spine and ribs at double width and spacing
create_ndr -name clock_spine -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $trunk_nets {
    assign_ndr -ndr clock_spine -net [$net getName]
}

# Collect the gated clock nets of both clocks
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}

# Give every clock gate the strongest drive
# The gate is a stage in the clock path of nearly every register, so its delay adds to the insertion of them all.
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Hang the local trees from the taps, and the control clock tree from its pin
# The net names go in as one plain string, because a Tcl list would brace the escaped bus names.
clock_tree_synthesis -clk_nets [join [concat $tap_nets ctrl_clk $gated_nets] " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -apply_ndr none \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the latest clock arrival at a pin, in ns
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return [expr {$latest eq "" ? "" : $latest * 1e9}]
}

# Find the clock gate and the tap above a sink pin
proc sink_roots {iterm} {
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match clock_tap_buffer_* $name]} {
            return [list $gate $inst]
        }
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            set gate $inst
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return [list $gate ""]
}

# Delay the loads on the given pins by a chain of cells
# The first cell of a group is a buffer that drives the loads, so the clock pins keep a sharp edge. Its delay
# depends on the loads, so the rest of the chain goes in ahead of it in the next pass, sized with the longest delays
# seen at the slow corner so that it falls short rather than overshoots. Every cell is placed at the centre of
# its loads.
set pad_count 0
set pad_delays {sky130_fd_sc_hd__clkdlybuf4s50_1 0.95 sky130_fd_sc_hd__clkdlybuf4s25_1 0.58 sky130_fd_sc_hd__clkbuf_2 0.16}
proc insert_pad {iterms cell} {
    global pad_count dbu
    set pins {}
    foreach iterm $iterms {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [centre [[$iterm getInst] getBBox]] load_x load_y
        set x [expr {$x + $load_x / double([llength $iterms])}]
        set y [expr {$y + $load_y / double([llength $iterms])}]
    }
    incr pad_count
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clock_pad_$pad_count -net_name clock_pad_$pad_count \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    return [[[[[lindex $iterms 0] getNet] getFirstOutput] getInst] findITerm A]
}
proc chain {head deficit} {
    global pad_delays
    set inserted 0
    foreach {cell delay} $pad_delays {
        while {$deficit >= $delay} {
            set head [insert_pad [list $head] $cell]
            set deficit [expr {$deficit - $delay}]
            incr inserted
        }
    }
    return $inserted
}
# Buffers inserted on a pin inside a module take the module's name as a prefix.
proc pad {iterms deficit} {
    set net [[lindex $iterms 0] getNet]
    set driver [$net getFirstOutput]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$driver ne "NULL" && [string match *clock_pad_* [[$driver getInst] getName]] && [llength $iterms] == $loads} {
        return [chain [[$driver getInst] findITerm A] $deficit]
    }
    insert_pad $iterms sky130_fd_sc_hd__clkbuf_4
    return 1
}

# Measure every core clock sink, in ns
proc sink_times {pins} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times [list [sta::sta_to_db_pin $pin] $time]
        }
    }
    return $times
}

# Legalize the tree before it is measured
detailed_placement
estimate_parasitics -placement

# Balance the core clock sinks against the latest one
# Whole taps are delayed first, then each clock gate against its latest register, and last each group of registers
# and SRAM clock pins on one leaf net against the latest of the group. The target stays that of the first pass.
# Leaf groups are cut into squares of 150 um, because one buffer for sinks spread wider than that is slow enough to
# overshoot.
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set bin [um 150]
set sink_pins [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"]
set times [sink_times $sink_pins]
set times_by_pin [dict create {*}[concat {*}$times]]
set target [tcl::mathfunc::max {*}[lmap entry $times {lindex $entry 1}]]
set phase taps
for {set pass 1} {$pass <= 20} {incr pass} {
    set earliest [tcl::mathfunc::min {*}[lmap entry $times {lindex $entry 1}]]
    set latest [tcl::mathfunc::max {*}[lmap entry $times {lindex $entry 1}]]
    puts [format "Balance pass %d (%s): arrival %.3f to %.3f ns" $pass $phase $earliest $latest]
    array unset late
    array unset early
    foreach entry $times {
        lassign $entry iterm time
        lassign [sink_roots $iterm] gate tap
        if {$tap eq ""} {
            continue
        }
        switch $phase {
            taps {set group $tap}
            gates {set group $gate}
            leaves {
                lassign [centre [[$iterm getInst] getBBox]] x y
                set group [[$iterm getNet] getName]@[expr {$x / $bin}],[expr {$y / $bin}]
            }
        }
        if {$group eq ""} {
            continue
        }
        set late($group) [expr {max($time, [info exists late($group)] ? $late($group) : $time)}]
        if {$target - $time > $tolerance} {
            lappend early($group) $iterm
        }
    }
    set changes 0
    foreach group [array names late] {
        set deficit [expr {$target - $late($group)}]
        switch $phase {
            taps {
                if {$deficit > $tolerance} {
                    incr changes [chain [$group findITerm A] $deficit]
                }
            }
            gates {
                if {$deficit > $tolerance} {
                    incr changes [pad [list [$group findITerm CLK]] $deficit]
                }
            }
            leaves {
                if {[info exists early($group)]} {
                    set least inf
                    foreach iterm $early($group) {
                        set least [expr {min($least, $target - [dict get $times_by_pin $iterm])}]
                    }
                    if {$least > $tolerance} {
                        incr changes [pad $early($group) $least]
                    }
                }
            }
        }
    }
    if {$changes == 0} {
        if {$phase eq "leaves"} {
            break
        }
        set phase [dict get {taps gates gates leaves} $phase]
        continue
    }
    estimate_parasitics -placement
    set times [sink_times $sink_pins]
    set times_by_pin [dict create {*}[concat {*}$times]]
}
puts "Balance: $pad_count delay cells"


# Read the constraints again now that the tree is built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Leave the test ports' own paths to sign-off
# Both modes hold scan_en and test_mode constant, so sign-off never times a path from these ports. Free in the
# flow, their input delays now count from the mean clock arrival, and repair would chase paths that do not exist.
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Legalize the tree, repair the slew of the enables that the gate clones share, then repair setup at the slow
# corner and hold at the fast corner together
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report setup, worst at the slow corner, and hold, worst at the fast corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner ss -format end -group_path_count 5
report_checks -path_delay min -corner ff -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/4_cts.odb
