# Power grid

source flow/common.tcl
load_stage 2_1_floorplan
set block [ord::get_db_block]

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with met1 rails and met4 and met5 straps
# Only met5 carries block pins, because signals may use met1 to met4. The met5 straps come in pairs, VSS then VDD
# 3.4 um above it, and cross the met4 supply pins of every macro, which all run north to south.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_ring -grid core -layers {met4 met5} -widths {3.2 3.2} -spacings {1.6 1.6} -core_offsets {2.0 2.0}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $::env(MET5_WIDTH) -spacing $::env(MET5_SPACING) \
    -pitch $::env(MET5_PITCH) -offset $::env(MET5_OFFSET) -starts_with GROUND -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM supply pins to the met5 straps that pass over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) -halo {5.0 5.0 5.0 5.0}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
write_db $results/2_floorplan.odb
