# Routing

source flow/common.tcl
source flow/macro_edge.tcl
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
    load_stage 4_cts
} else {
    load_stage 5_1_grt
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Leave test_mode's paths to sign-off, as in the clock tree stage
set_false_path -from [get_ports test_mode]
set_dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

file mkdir $results/reports

# Leave room on the lower layers for pin access
# These adjustments apply to global routing only, after placement, so the placer never inflated cells for them.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "global"} {
    # Buffer every SRAM output at the macro's edge
    # The macros' Liberty allows 27.6 fF on an output, and routed nets from the curve macros' port 1 reached 84 fF,
    # which repair does not mend on a macro pin. A buf_4 beside the pin, outside the halo, now drives each net.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round(($::env(MACRO_HALO) + 2) * $dbu)}]
    set sram_buffers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set edges [list [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $halo}] $y] \
                [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $halo}] $y] \
                [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $halo}]] \
                [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $halo}]]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
            set loads {}
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                }
            }
            incr sram_buffers
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -buffer_name sram_out_buffer_$sram_buffers \
                -net_name sram_out_$sram_buffers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    detailed_placement -max_displacement {1500 300}
    puts "SRAM outputs: $sram_buffers buffers"

    # Route globally and read the congestion
    global_route -congestion_iterations 100 -congestion_report_file $results/reports/congestion.rpt -verbose

    # Repair slew, capacitance and setup with global-route parasitics
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

    # Legalize the resized cells before the antenna repair
    # The repair's own legalization otherwise met a flip-flop that had grown over its neighbour and left the
    # overlap in place (DPL-0033).
    detailed_placement -max_displacement {1500 300}
    check_placement -verbose

    # Protect gates from antenna charge, with layer jumpers first and diodes for the rest
    # Diodes alone took about 7,000 cells at a 30% margin, and with the larger spare set some found no site near
    # their pins (DPL-0036 inside the repair). Jumpers need no site, and the diodes then keep a 10% margin, as the
    # repairs after detailed routing do.
    repair_antennas_placed sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -jumper_only
    repair_antennas_placed sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10 -diode_only

    # Repair hold with placement parasitics, after the diodes have loaded the nets
    # With global-route parasitics every hold buffer reroutes its nets, which took over 15 minutes for 57
    # endpoints. Hold at the fast corner rests on cell delays, and a wider margin than placement's covers the
    # wires (with 0.05 ns, routed and extracted hold missed by up to 0.12 ns at ff).
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)

    # Legalize the repairs and route again
    # Diodes of nets beside crowded macro edges found no site within the placer's default 100 rows (DPL-0036).
    # The router does not know the nets of the hold buffers, so an incremental route crashes here. A full route
    # takes about a minute, and the few antennas it brings back are repaired once more.
    detailed_placement -max_displacement {1500 300}
    global_route -congestion_iterations 100 -congestion_report_file $results/reports/congestion_repair.rpt -verbose
    repair_antennas_placed sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 10
    check_placement -verbose
    global_connect

    # Report timing at global route
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -corner ss -format end -group_path_count 5
    report_checks -path_delay min -corner ff -format end -group_path_count 5
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area

    write_guides $results/route.guide
    write_db $results/5_1_grt.odb
    exit
}

# Route in detail on the signal layers that the session set, met1 to met4
# Nothing above met4 carries a signal, because met5 holds the power straps alone.
# The router stops after a set number of iterations, because markers that it has not cleared by then stay.
detailed_route -output_drc $results/reports/route_drc.rpt -output_maze $results/reports/maze.log -drc_report_iter_step 10 \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -save_guide_updates -verbose 1

# Repair the antennas that remain on the routed wires, then route the changes
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas_placed sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $results/reports/antennas.rpt
global_connect

report_design_area
write_db $results/5_route.odb
