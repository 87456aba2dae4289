# Finishing

source flow/common.tcl
load_stage 5_eco
set block [ord::get_db_block]

# Fill the empty sites with filler cells
# Fillers carry only the rails, so they go in after routing without touching a wire.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Add metal fill by the kit's rules
density_fill -rules $::env(FILL_RULES)

# Write the database and the DEF before anything extracts parasitics
write_db $results/6_final.odb
write_def $results/6_final.def

# Write the netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[llength [$master getMTerms]] > 0 && [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/6_final.v
report_design_area
