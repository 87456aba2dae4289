# Common session setup

set results $::env(RESULTS)

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach macro $::env(SRAM_MACROS) {
        read_lef $::env(KIT_COPY)/$macro.lef
    }
}

# Load the slow and fast corners
# The SRAMs have only a typical view, so it serves both corners and the constraints derate it by 10%.
proc read_libraries {} {
    define_corners ss ff
    read_liberty -corner ss $::env(LIB_SLOW)
    read_liberty -corner ff $::env(LIB_FAST)
    foreach macro $::env(SRAM_MACROS) {
        read_liberty -corner ss $::env(KIT_COPY)/$macro.lib
        read_liberty -corner ff $::env(KIT_COPY)/$macro.lib
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::env(RESULTS)/$name.odb
    set_layers
}

proc set_layers {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
}

# Connect cell, tap and SRAM supply pins
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

proc read_constraints {} {
    read_sdc constraints/func.sdc

    # Free the test controls so that repair also sees the scan shift paths, which run at the core period here
    unset_case_analysis [get_ports {scan_en test_mode}]

    # Time scan_en as capture does (capture constraints, Scan enable): capture leaves it free and bounds its delay from
    # the port to every scan enable pin to 11.2 ns, without clock latency, and checks no hold. The functional
    # constraints give it no input delay, since it is constant there, so this bound is its only constraint here.
    set_max_delay 11.2 -ignore_clock_latency -from [get_ports scan_en]
}

proc set_dont_use_cells {} {
    foreach pattern $::env(DONT_USE) {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Pin groups (specification, Floorplan, Pins)
# Each group keeps to its edge and span. The north group stands at a fixed pitch of six met2 tracks (2.76 um), in
# name order from west to east, ending 20 um west of the north macro row; the other groups are spread by the pin
# placer within their spans, at least six tracks apart (2.76 um on met2, 4.08 um on met3), next to their logic.
set pin_pitch_tracks 6
set north_pitch 2.76

proc north_ports {} {
    return [lsort -dictionary [port_names {ctrl_clk ctrl_rst_n reg_* irq test_mode scan_en scan_in* scan_out*}]]
}

# West end of the north macro row, and the widest gap between the macros on the east edge (database units)
proc pin_spans {} {
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    set core [$block getCoreArea]
    set north_row_west [$core xMax]
    set east_edge [list [list [$core yMin] [$core yMin]] [list [$core yMax] [$core yMax]]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax] - $halo} {
            set north_row_west [expr {min($north_row_west, [$box xMin])}]
        }
        if {[$box xMax] > [$core xMax] - $halo} {
            lappend east_edge [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set gap {0 0}
    set reach [$core yMin]
    foreach span [lsort -integer -index 0 $east_edge] {
        lassign $span low high
        if {$low - $reach > [lindex $gap 1] - [lindex $gap 0]} {
            set gap [list $reach $low]
        }
        set reach [expr {max($reach, $high)}]
    }
    return [list $north_row_west {*}$gap]
}

# Keep the south, west and east groups on their edges
# The tile stream takes the widest gap between the macros on the east edge, which lies below u_hist_s3.
proc constrain_pins {} {
    set block [ord::get_db_block]
    set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
    lassign [pin_spans] north_row_west tile_low tile_high
    set tile_low [expr {[ord::dbu_to_microns $tile_low] + 20}]
    set tile_high [expr {[ord::dbu_to_microns $tile_high] - 20}]

    # Video in at the west half of the south edge
    set_io_pin_constraint -region bottom:40-[expr {$die_width / 2}] \
        -pin_names [port_names {core_rst_n s_ref_* s_tst_*}]

    # Overlay out at the west edge, above the curve row
    set_io_pin_constraint -region left:950-1250 -pin_names [port_names {m_ovl_*}]

    # Tile stream at the east edge
    set_io_pin_constraint -region right:$tile_low-$tile_high -pin_names [port_names {m_tile_*}]
}

# Register port, control clock and test ports at a fixed pitch on met2, west of the north macro row
# The first pin stands on a met2 track (offset 0.23 um, pitch 0.46 um), and so does every later one, six tracks on.
proc place_north_pins {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set names [north_ports]
    set count [llength $names]
    set east_end [expr {[ord::dbu_to_microns [lindex [pin_spans] 0]] - 20}]
    set x [expr {0.23 + 0.46 * floor(($east_end - ($count - 1) * $::north_pitch - 0.23) / 0.46)}]
    set y [expr {[ord::dbu_to_microns [$die yMax]] - 1.0}]
    foreach name $names {
        place_pin -pin_name $name -layer met2 -location [list [format %.2f $x] $y] -pin_size {0.28 2.0} \
            -force_to_die_boundary
        set x [expr {$x + $::north_pitch}]
    }
}

proc place_all_pins {} {
    constrain_pins

    # Put the core clock at the southwest corner, beside the aligner
    place_pin -pin_name core_clk -layer met2 -location {20.01 1.0} -pin_size {0.28 2.0} -force_to_die_boundary
    place_north_pins
    place_pins -hor_layers met3 -ver_layers met2 -min_distance $::pin_pitch_tracks -min_distance_in_tracks
}
