# Detailed placement with repair

source flow/common.tcl
source flow/macro_edge.tcl
load_stage 3_3_scan
read_constraints
set_dont_use_cells
estimate_parasitics -placement

# Keep tie cells a site apart from their neighbours
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the npc.2 spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Give each tied input its own tie cell, and repair slew, capacitance and fanout
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Bring the ties of macro pins out of the halos next to their pins
# The placer otherwise took a tie of an outer-edge pin to the first open row it met, up to 1.46 mm away, and the
# tie net then needed a diode at a pin with no row nearby.
move_out_of_blockages [macro_ties]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalize, then repair setup at the slow corner and hold at the fast corner
# Repair can put a buffer of a long wire over a macro, more than the placer's default 100 rows from a free site.
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize the repairs
connect_supplies
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose

# Report setup, worst at the slow corner, and hold, worst at the fast corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner ss -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/3_place.odb
write_def $results/3_place.def
