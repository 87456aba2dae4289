# Global placement

source flow/common.tcl
source flow/macro_edge.tcl
load_stage 2_floorplan
read_constraints
set_dont_use_cells

# Spread the cells without the pins, then move each pin group next to its logic
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_all_pins

# Buffer every port before placing with timing
# The buffers then take their place now, and the spare cells inserted after this stage reach them too.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Place again with timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Put the drivers of the SRAM inputs at the macro pins, before the spare cells and the scan chains take their places
place_macro_drivers

# Bring each port buffer back to its pin
# Timing-driven placement pulled some of them far inside: the register port's input buffers stood about 1.4 mm
# from their pins, and the chip's driver then saw some 245 fF of the block's wire instead of one buffer input.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set_center $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend port_buffers $inst
}
puts "Port buffers: [llength $port_buffers] moved to their pins"
move_out_of_blockages $port_buffers

# Connect the buffers that timing-driven placement and the macro drivers added
connect_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $results/3_1_global_place.odb
