# Scan chain stitching

source flow/common.tcl
load_stage 3_2_spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a flip-flop's clock back through clock gates to its port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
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
            break
        }
        set net [[$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
    }
    error "no clock port found for [$inst getName]"
}

# Sort the flip-flops of each clock
set flops(core_clk) {}
set flops(ctrl_clk) {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops([clock_port $inst]) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach clock {core_clk ctrl_clk} {
    puts "Scan: [llength $flops($clock)] flip-flops on $clock"
}

# Order a group of flip-flops in a serpentine of 40 um bands, north to south or south to north
proc serpentine {group direction} {
    set band [expr {40 * $::dbu}]
    set keyed {}
    foreach flop $group {
        lassign $flop inst x y
        set row [expr {$direction * int(floor(double($y) / $band))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Order a strip down its west half and up its east half
# Both ends of the chain then lie at the north of the core, near the scan ports in the northwest corner, so the
# long wires to the ports run along the logic below the north macro row, where spare cells are.
proc strip_order {group} {
    set group [lsort -integer -index 1 $group]
    set half [expr {[llength $group] / 2}]
    return [concat [serpentine [lrange $group 0 [expr {$half - 1}]] -1] [serpentine [lrange $group $half end] 1]]
}

# Cut the core flip-flops into vertical strips of equal count, one chain each
set chains {}
set core_flops [lsort -integer -index 1 $flops(core_clk)]
set count [llength $core_flops]
for {set chain 0} {$chain < $::env(CORE_CHAINS)} {incr chain} {
    set first [expr {$chain * $count / $::env(CORE_CHAINS)}]
    set last [expr {($chain + 1) * $count / $::env(CORE_CHAINS) - 1}]
    lappend chains [strip_order [lrange $core_flops $first $last]]
}
lappend chains [strip_order $flops(ctrl_clk)]

# Find the driver of a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Remove a net that feeds nothing, with the cells that drive only it
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                return
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead $input
    }
}

# Put a port buffer beside a pin, on the core edge nearest to it
proc add_port_buffer {name bterm input output} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
    $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}] \
        [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
}

# Stitch each chain from scan_in to scan_out, each port behind a buffer
# A chain must not end on the first stage of a synchronizer, whose output may feed one flip-flop only, so such a
# last flip-flop trades places with the one before it. The buffer that placement gave scan_out, driven by the
# RTL's tie, is moved over to the chain's end.
set index 0
foreach chain $chains {
    set last [lindex $chain end 0]
    if {[string match */stage1* [$last getName]]} {
        set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
    }

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
    add_port_buffer "scan_in_buffer\[$index\]" $in_port $port_net $previous

    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_[$inst getName]"]
            $output connect $previous
        }
    }

    set out_port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$out_port getNet]
    set buffer [driver $port_net]
    if {$buffer ne "" && [string match *__buf_* [[$buffer getMaster] getName]]} {
        set old [[$buffer findITerm A] getNet]
        [$buffer findITerm A] connect $previous
        remove_dead $old
    } else {
        $out_port disconnect
        set output_net [odb::dbNet_create $block "scan_out_buffered\[$index\]"]
        $out_port connect $output_net
        add_port_buffer "scan_out_buffer\[$index\]" $out_port $previous $output_net
        remove_dead $port_net
    }
    puts "Scan: chain $index has [llength $chain] flip-flops, last [[lindex $chain end 0] getName]"
    incr index
}
connect_supplies

# Legalize, so that the floorplan checks see cells clear of the halos
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the npc.2 spacing rule, so tie cells keep a site apart.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# Check that the functional constraints leave no endpoint unconstrained, now that every scan input is driven
read_sdc constraints/func.sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    puts $unconstrained
    error "unconstrained endpoints in functional mode"
}
puts "Scan: no unconstrained endpoint in functional mode"

write_db $results/3_3_scan.odb
