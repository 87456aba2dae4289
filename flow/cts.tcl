# Clock tree

source flow/common.tcl
load_stage 3_place
read_constraints
set_dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Locate a sink at its cell centre, or at the pin for an SRAM
proc location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return [centre [$iterm getBBox]]
    }
    return [centre [$inst getBBox]]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
}

# Split located items into groups of at most size by halving along the longer side
# Items are {object x y}. The groups come out in the order of the cuts, so neighbours in the list lie close.
# A group whose box is wider and taller than span together (half its perimeter) is halved too, whatever its size.
proc bisect {items size {span ""}} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && ($span eq "" || [llength $items] < 2 || $width + $height <= $span)} {
        return [list $items]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set parts [expr {max(2, int(ceil([llength $items] / double($size))))}]
    set cut [expr {int(ceil($parts / 2.0)) * [llength $items] / $parts}]
    return [concat [bisect [lrange $sorted 0 $cut-1] $size $span] [bisect [lrange $sorted $cut end] $size $span]]
}

# Move a point out of every macro and its halo, to the nearest edge
set halo [um $::env(MACRO_HALO)]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
proc free_point {x y} {
    global macros halo
    foreach box $macros {
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set low [expr {[$box yMin] - $halo}]
        set high [expr {[$box yMax] + $halo}]
        if {$x > $left && $x < $right && $y > $low && $y < $high} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $low}] $x $low] [list [expr {$high - $y}] $x $high]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + [um 10]), [$core xMax] - [um 10])}]
    set y [expr {min(max($y, [$core yMin] + [um 3]), [$core yMax] - [um 3])}]
    return [list $x $y]
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Place a new clock cell centred on a point, with its input and output nets
proc add_cell {name master x y input output} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $inst
}

proc move_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Collect the sinks of the core clock pin
set clock_net [$block findNet core_clk]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set trunk_master [$db findMaster $::env(CTS_TREE_CELL)]
set leaf_master [$db findMaster $::env(CTS_LEAF_CELL)]
set balance_master [$db findMaster $::env(CTS_BALANCE_CELL)]
set gates {}
set registers {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } else {
        lappend registers $iterm
    }
}
puts "Core clock: [llength $gates] gates, [llength $registers] ungated registers, [llength $macro_pins] SRAM clock pins"

# Divide the core into the H-tree's leaf regions
# The first split is across x, then the splits alternate, so the leaves form a grid of 2^ceil(L/2) columns and
# 2^floor(L/2) rows.
set levels $::env(CTS_HTREE_LEVELS)
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_w [$core dx]
set core_h [$core dy]
set columns [expr {1 << (($levels + 1) / 2)}]
set rows [expr {1 << ($levels / 2)}]
proc region {x y} {
    global core_x core_y core_w core_h columns rows
    set column [expr {min(max(0, int(($x - $core_x) * $columns / $core_w)), $columns - 1)}]
    set row [expr {min(max(0, int(($y - $core_y) * $rows / $core_h)), $rows - 1)}]
    return $column,$row
}
puts [format "Core clock: %d leaf regions of %.0f x %.0f um" [expr {$columns * $rows}] \
    [expr {$core_w / double($columns * $dbu)}] [expr {$core_h / double($rows * $dbu)}]]

# Give each group of registers a leaf buffer at its centre
# Every register clock pin is driven by a leaf buffer, gated or not, so that every sink sees the same stages.
set leaf_count 0
set leaf_size $::env(CTS_LEAF_SIZE)
proc add_leaves {group feed} {
    global leaf_count leaf_master
    set points {}
    foreach item $group {
        lassign $item iterm x y
        lappend points [list $x $y]
    }
    lassign [centroid $points] x y
    incr leaf_count
    set net [add_net clock_leaf_$leaf_count]
    set inst [add_cell clock_leaf_buffer_$leaf_count $leaf_master $x $y $feed $net]
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    return [list $inst $x $y]
}

# Split a region's registers into leaf groups, and the leaf groups into runs for one driver each
# A leaf group also spans at most CTS_LEAF_SPAN um of width and height together. On the final database of the
# previous tree (sign-off's tt parasitics), clkbuf_16 leaves whose registers spanned up to 250 um gave at most
# 137 ps at their clock pins, and 6 of the 68 that spanned more passed 150 ps (up to 194 ps).
proc driver_runs {items} {
    set leaves [bisect $items $::leaf_size [um $::env(CTS_LEAF_SPAN)]]
    set runs {}
    for {set first 0} {$first < [llength $leaves]} {incr first $::env(CTS_DRIVER_LEAVES)} {
        lappend runs [lrange $leaves $first [expr {$first + $::env(CTS_DRIVER_LEAVES) - 1}]]
    }
    return $runs
}

# Hang a run of leaf groups from a driver's output net, and put the driver at the centre of its leaves
proc hang_run {driver net run} {
    set points {}
    foreach group $run {
        lassign [add_leaves $group $net] leaf x y
        lappend points [list $x $y]
    }
    move_cell $driver {*}[centroid $points]
}

# Clone each clock gate for every run of leaf groups in every region
# Each clone shares the gate's enable and test enable, so the registers see the same gating.
set clone_count 0
set mid_cells {}
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    array unset groups
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [location $iterm] x y
        lappend groups([region $x $y]) [list $iterm $x $y]
    }
    set first 1
    foreach key [lsort [array names groups]] {
        foreach run [driver_runs $groups($key)] {
            if {$first} {
                set driver $gate
                set net $gated_net
                set first 0
            } else {
                incr clone_count
                set driver [odb::dbInst_create $block $gate_master [$gate getName]_clone_$clone_count]
                [$driver findITerm CLK] connect $clock_net
                [$driver findITerm GATE] connect [[$gate findITerm GATE] getNet]
                [$driver findITerm SCE] connect [[$gate findITerm SCE] getNet]
                set net [add_net [$gated_net getName]_clone_$clone_count]
                [$driver findITerm GCLK] connect $net
            }
            hang_run $driver $net $run
            lappend mid_cells [$driver findITerm CLK]
        }
    }
}
puts "Core clock: $clone_count gate clones"

# Drive the ungated registers and the SRAM clock pins through balance buffers
# A balance buffer stands where a clock gate stands on the gated registers, with about its delay.
set balance_count 0
proc add_balance {name} {
    global balance_master clock_net
    set net [add_net ${name}_net]
    set inst [add_cell $name $balance_master 0 0 $clock_net $net]
    return [list $inst $net]
}
array unset groups
foreach iterm $registers {
    lassign [location $iterm] x y
    lappend groups([region $x $y]) [list $iterm $x $y]
}
foreach key [lsort [array names groups]] {
    foreach run [driver_runs $groups($key)] {
        incr balance_count
        lassign [add_balance clock_balance_buffer_$balance_count] driver net
        hang_run $driver $net $run
        lappend mid_cells [$driver findITerm A]
    }
}
foreach iterm $macro_pins {
    lassign [location $iterm] x y
    lassign [free_point $x $y] x y
    $iterm disconnect
    incr balance_count
    lassign [add_balance clock_balance_buffer_$balance_count] driver net
    hang_run $driver $net [list [list [list $iterm $x $y]]]
    lappend mid_cells [$driver findITerm A]
}
puts "Core clock: $balance_count balance buffers, $leaf_count leaf buffers"

# Give every gate, clone and balance buffer to its region
array unset members
foreach iterm $mid_cells {
    $iterm disconnect
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend members([region $x $y]) $iterm
}

# Build the H-tree from the core centre down to the region drivers
# Each node has one tree cell for each branch, which drives that branch's wire to the next node, so every region
# driver sits behind the same number of stages and the same length of wire. One cell driving both branches took
# 0.56 ns at the root with 0.42 pF, against about 0.38 ns for a branch alone. A branch that no region below it
# needs is left out. A region with more loads than CTS_REGION_LOADS gets a driver for each group of them.
set tree_nets {}
set node_count 0
set region_count 0
proc build_node {level column row span_columns span_rows x y} {
    global levels members trunk_master tree_nets node_count region_count dbu
    if {$level == $levels} {
        if {![info exists members($column,$row)]} {
            return {}
        }
        set items {}
        foreach iterm $members($column,$row) {
            lappend items [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
        }
        set drivers {}
        foreach group [bisect $items $::env(CTS_REGION_LOADS)] {
            incr region_count
            set net [add_net clock_region_$region_count]
            lassign [free_point {*}[centroid [lmap item $group {lrange $item 1 2}]]] x y
            lappend drivers [add_cell clock_region_buffer_$region_count $trunk_master $x $y [lindex $::unconnected 0] $net]
            foreach item $group {
                [lindex $item 0] connect $net
            }
        }
        return $drivers
    }
    if {$level % 2 == 0} {
        set half [expr {$span_columns / 2}]
        set offset [expr {$::core_w * $half / double($::columns) / 2}]
        set children [list [list [expr {$column}] $row $half $span_rows [expr {$x - $offset}] $y] \
            [list [expr {$column + $half}] $row $half $span_rows [expr {$x + $offset}] $y]]
    } else {
        set half [expr {$span_rows / 2}]
        set offset [expr {$::core_h * $half / double($::rows) / 2}]
        set children [list [list $column $row $span_columns $half $x [expr {$y - $offset}]] \
            [list $column [expr {$row + $half}] $span_columns $half $x [expr {$y + $offset}]]]
    }
    lassign [free_point $x $y] x y
    set width [$trunk_master getWidth]
    set branches {}
    foreach child $children side {-1 1} {
        set loads [build_node [expr {$level + 1}] {*}[lmap value $child {expr {int($value)}}]]
        if {![llength $loads]} {
            continue
        }
        incr node_count
        set net [add_net clock_htree_$level\_$node_count]
        lappend tree_nets $net
        lappend branches [add_cell clock_htree_buffer_$level\_$node_count $trunk_master \
            [expr {$x + $side * $width / 2}] $y [lindex $::unconnected 0] $net]
        foreach load $loads {
            [$load findITerm A] disconnect
            [$load findITerm A] connect $net
        }
    }
    return $branches
}
set unconnected [list [add_net clock_unconnected]]
set centre_x [expr {$core_x + $core_w / 2}]
set centre_y [expr {$core_y + $core_h / 2}]
set roots [build_node 0 0 0 $columns $rows $centre_x $centre_y]
puts "Core clock: $node_count H-tree buffers, $region_count region drivers"

# Run the trunk from the clock pin to the root, with a repeater every segment
# The trunk rises north from the southwest pin to the centre height, then runs east to the root.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
lassign [centre $pin_box] pin_x pin_y
set trunk_x [expr {max($pin_x, $core_x + [um 10])}]
set length [expr {abs($centre_y - $pin_y) + abs($centre_x - $trunk_x)}]
set segments [expr {int(ceil($length / double([um $::env(CTS_TRUNK_SEGMENT)])))}]

# Keep the count of inverting stages from the pin to the clock gates even
if {[string match *inv* $::env(CTS_TREE_CELL)] && ($segments + $levels + 1) % 2} {
    incr segments
}
proc trunk_point {along} {
    global pin_y centre_y trunk_x centre_x
    set rise [expr {$centre_y - $pin_y}]
    if {$along <= $rise} {
        return [list $trunk_x [expr {$pin_y + $along}]]
    }
    return [list [expr {$trunk_x + $along - $rise}] $centre_y]
}
set feed $clock_net
for {set index 0} {$index < $segments} {incr index} {
    set along [expr {$index == 0 ? [um 8] : $length * $index / $segments}]
    set net [add_net clock_trunk_$index]
    lappend tree_nets $net
    add_cell clock_trunk_buffer_$index $trunk_master {*}[free_point {*}[trunk_point $along]] $feed $net
    set feed $net
}
foreach root $roots {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $feed
}
odb::dbNet_destroy [lindex $unconnected 0]
puts "Core clock: $segments trunk buffers over [expr {$length / $dbu}] um"

# Route the trunk and the H-tree at double width and spacing
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $tree_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# Build the control clock tree with the tree builder, from the port
set ctrl_port_net [$block findNet ctrl_clk]
set ctrl_nets [list [$ctrl_port_net getName]]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $ctrl_port_net} {
        lappend ctrl_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $ctrl_nets " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -apply_ndr none \
    -sink_clustering_size $::env(CTS_LEAF_SIZE) -sink_clustering_max_diameter 100

# Buffer the control clock at its pin, after the tree is built
# Left to the tree builder, the port net ran to two roots 300 um and 1 mm from the northwest pin (the first 1.1
# final), and the chip's clock driver saw 234 fF of the block's wire: 1.05 ns of slew at ss from the buf_4 that the
# constraints give it. A clkbuf_16 beside the pin now takes every load of the port net once the tree stands. Put
# in before the tree builder (final of 1a1d40f), it left the builder a net that starts inside the block, and the
# tree built from that net got no balancing buffers: the control port registers spread 0.705 ns around their mean
# at ss, against 0.6 ns. The pin buffer adds the same delay ahead of every control sink, so it leaves the skew as
# the builder made it.
set ctrl_root_net [add_net clock_ctrl_root]
foreach iterm [$ctrl_port_net getITerms] {
    $iterm disconnect
    $iterm connect $ctrl_root_net
}
set ctrl_pin_point [free_point {*}[centre [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]]]
set ctrl_port_buffer [add_cell clock_ctrl_port_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16] \
    {*}$ctrl_pin_point $ctrl_port_net $ctrl_root_net]

# Split the control clock's wide leaves
# The tree builder clusters no registers on a gated net of few sinks: behind u_regs/access_clk (51 registers over
# 306 x 810 um) it stopped its H-tree at leaves of up to 15 registers, and two of them spanned 868 and 619 um and
# gave 289 ps at tt. A leaf net whose registers span more than CTS_LEAF_SPAN um of width and height together is
# cut by the core tree's halving, and each further part gets a copy of the leaf buffer, fed from the same net, so
# that every register keeps the same number of stages. The builder's dummy loads (clkload*) go with their part.
set split_count 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clock_* [$net getName]]} {
        continue
    }
    set leaf [$driver getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$leaf getMaster] getName]]} {
        continue
    }
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend items [list $iterm {*}[centre [[$iterm getInst] getBBox]]]
        }
    }
    set others [lmap item $items {
        set iterm [lindex $item 0]
        if {[string match clkload* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        set iterm
    }]
    if {![llength $items] || [llength $others]} {
        continue
    }
    set parts [bisect $items [llength $items] [um $::env(CTS_LEAF_SPAN)]]
    if {[llength $parts] < 2} {
        continue
    }
    set feed [[$leaf findITerm A] getNet]
    move_cell $leaf {*}[centroid [lmap item [lindex $parts 0] {lrange $item 1 2}]]
    foreach group [lrange $parts 1 end] {
        incr split_count
        set part [add_net [$net getName]_split_$split_count]
        add_cell [$leaf getName]_split_$split_count [$leaf getMaster] {*}[centroid [lmap item $group {lrange $item 1 2}]] $feed $part
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $part
        }
    }
    puts "Control clock: [$net getName] ([llength $items] registers) split in [llength $parts]"
}
puts "Control clock: $split_count leaf buffers added by the split"
set_propagated_clock [all_clocks]
detailed_placement

# Return the latest rising clock arrival at a pin, in ns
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

# Collect the latest arrival of each leaf buffer's sinks
proc leaf_arrivals {} {
    sta::worst_slack_cmd max
    set latest [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
        set time [arrival $pin]
        if {$time eq ""} {
            continue
        }
        set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        if {![dict exists $latest $leaf] || [dict get $latest $leaf] < $time} {
            dict set latest $leaf $time
        }
    }
    return $latest
}

proc driver_of {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return [[[$input getNet] getFirstOutput] getInst]
}

# Swap a cell to the next slower master of its ladder, if there is one
set ladders [dict create \
    leaf {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8} \
    gate {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1} \
    balance $::env(CTS_BALANCE_LADDER)]
# A leaf buffer steps down to clkbuf_8 only for up to 12 registers within CTS_STEP_SPAN um of width and height
# together. Smaller leaves buy almost no delay, and clkbuf_2 with three registers 100 um apart already passes
# 150 ps of slew at tt. On the final database of the previous tree, clkbuf_8 leaves of up to 12 registers within
# 200 um gave at most 129 ps at tt, and 10 of the 39 wider ones 151 to 195 ps.
proc sink_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [centre [[$iterm getInst] getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc slow_down {inst ladder} {
    set names [dict get $::ladders $ladder]
    set index [lsearch $names [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $names] - 1} {
        return 0
    }
    if {$ladder eq "leaf"} {
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] - 1 > 12 || [sink_span $net] > [um $::env(CTS_STEP_SPAN)]} {
            return 0
        }
    }
    $inst swapMaster [$::db findMaster [lindex $names [expr {$index + 1}]]]
    return 1
}

# Put a delay cell in front of a leaf buffer, where it drives no clock pin
set delay_count 0
proc add_delay {leaf} {
    incr ::delay_count
    set input [$leaf findITerm A]
    set feed [$input getNet]
    set net [add_net clock_delay_$::delay_count]
    lassign [centre [$leaf getBBox]] x y
    $input disconnect
    $input connect $net
    return [add_cell clock_delay_buffer_$::delay_count [$::db findMaster [lindex [dict get $::ladders balance] 0]] $x $y $feed $net]
}

# Take a delay cell out again
proc remove_delay {cell leaf} {
    set input [$leaf findITerm A]
    set net [$input getNet]
    set feed [[$cell findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $input connect $feed
    incr ::delay_count -1
}

# Slow the early groups down one step a pass, drivers first, toward the latest sink of the first pass
# A driver steps only when every leaf behind it is early, and a leaf only once its driver can step no further. A
# step that makes a group later than the target is taken back, and that cell keeps its master.
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set frozen [dict create]
set last_steps {}
set added {}
proc take_back {latest} {
    set undone 0
    foreach {cell master leaves} $::last_steps {
        foreach leaf $leaves {
            if {[dict get $latest $leaf] > $::target + $::tolerance / 2} {
                $cell swapMaster $master
                dict set ::frozen $cell 1
                incr undone
                break
            }
        }
    }
    foreach {cell leaf} $::added {
        if {[dict get $latest $leaf] > $::target + $::tolerance / 2} {
            remove_delay $cell $leaf
            dict set ::frozen $leaf 1
            incr undone
        }
    }
    set ::last_steps {}
    set ::added {}
    return $undone
}
for {set pass 1} {$pass <= 20} {incr pass} {
    estimate_parasitics -placement
    set latest [leaf_arrivals]
    set times [dict values $latest]
    if {$pass == 1} {
        set target [tcl::mathfunc::max {*}$times]
        set order [lsort -real -decreasing -stride 2 -index 1 $latest]
        foreach {leaf time} [lrange $order 0 9] {
            set driver [driver_of $leaf]
            puts [format "Late group %.3f ns: %s (%d pins) behind %s %s" $time [$leaf getName] \
                [llength [[[$leaf findITerm X] getNet] getITerms]] [[$driver getMaster] getName] [$driver getName]]
        }
    }
    puts [format "Balance pass %d: leaf groups %.3f to %.3f ns, target %.3f ns" $pass \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]

    # Take back the steps that overshot
    if {[take_back $latest]} {
        continue
    }

    set least [dict create]
    set behind [dict create]
    dict for {leaf time} $latest {
        set driver [driver_of $leaf]
        set early [expr {$target - $time}]
        dict lappend behind $driver $leaf
        if {![dict exists $least $driver] || [dict get $least $driver] > $early} {
            dict set least $driver $early
        }
    }
    set changes 0
    set stepped [dict create]
    dict for {driver early} $least {
        if {$early > $tolerance && ![dict exists $frozen $driver]} {
            set master [$driver getMaster]
            set ladder [expr {[string match *sdlclkp* [$master getName]] ? "gate" : "balance"}]
            if {[slow_down $driver $ladder]} {
                lappend last_steps $driver $master [dict get $behind $driver]
                dict set stepped $driver 1
                incr changes
            }
        }
    }
    dict for {leaf time} $latest {
        if {$target - $time > $tolerance && ![dict exists $stepped [driver_of $leaf]] && ![dict exists $frozen $leaf]} {
            set master [$leaf getMaster]
            if {[slow_down $leaf leaf]} {
                lappend last_steps $leaf $master [list $leaf]
                incr changes
            } elseif {$target - $time > $::env(CTS_DELAY_STEP) && ![string match clock_delay_* [[driver_of $leaf] getName]]} {
                lappend added [add_delay $leaf] $leaf
                incr changes
            }
        }
    }
    if {$changes == 0} {
        break
    }
}
estimate_parasitics -placement
take_back [leaf_arrivals]
puts "Balance: $delay_count delay cells ahead of leaf buffers"

# Legalize the delay cells
detailed_placement

# Read the constraints again now that the tree is built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Leave test_mode's paths to sign-off
# test_mode is constant in every mode (0 in func, 1 in shift and capture), so sign-off times no path from it. Free in
# the flow, its input delays now count from the mean clock arrival, and repair would chase paths that never toggle.
# scan_en keeps the capture bound of read_constraints.
set_false_path -from [get_ports test_mode]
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
