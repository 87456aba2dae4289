# Timing repair on the routed database

source flow/common.tcl
load_stage 5_route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Leave the test ports' own paths to sign-off, as in the clock tree stage
set_false_path -from [get_ports {scan_en test_mode}]
set_dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $results/reports $results/eco

# Extract the routed wires, the slow corner with the maximum RC and the fast one with the minimum
define_process_corner -ext_model_index 0 rules
foreach {corner rules} [list ss $::env(RCX_RULES_MAX) ff $::env(RCX_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $results/eco/$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $results/eco/$corner.spef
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

# Repair slew, capacitance, setup and hold with the extracted parasitics
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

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
foreach net [$block getNets] {
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins)} {
        dict set dirty $name $net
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

# Route the changed nets, globally and then in detail
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $results/reports/congestion_eco.rpt
detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

# Repair the antennas of the new wires
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $results/reports/eco_antennas.rpt
check_placement -verbose
global_connect

report_design_area
write_db $results/5_eco.odb
