# Floorplan

source flow/common.tcl
read_lefs
read_libraries
read_verilog $results/1_synth.v
link_design $::env(TOP)
set block [ord::get_db_block]
set db [ord::get_db]

# Replace every flip-flop by its scan twin
# The scan inputs stay open until the chains are stitched after global placement, and every scan enable joins scan_en.
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp)_(\d+)$} $master_name -> kind drive]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
}
puts "Scan replacement: $replaced flip-flops"

# Size the core from cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set site_width 0.46
set row_height 2.72
set core_height [expr {$row_height * round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
puts [format "Core: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

# Leave a margin of six rows for the core ring and pins
set margin_x [expr {36 * $site_width}]
set margin_y [expr {6 * $row_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Find the macros by master and place them by name
proc macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*/$name/u_macro" [$inst getName]]} {
            return $inst
        }
    }
    error "macro $name not found"
}

# Place a macro at an offset from the core origin, on the site grid and never past the offset
proc place_macro {inst x y orient} {
    global margin_x margin_y
    $inst setOrient $orient
    set x [expr {0.46 * floor(($margin_x + $x) / 0.46 + 1e-6)}]
    set y [expr {0.005 * floor(($margin_y + $y) / 0.005 + 1e-6)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-28s %-6s (%.2f %.2f) (%.2f %.2f)" [$inst getName] $orient \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Lower a macro's top edge to 0.8 um above a multiple of 6.9 um, where SRAM top edges routed
proc routable_top {top} {
    global margin_y
    set die_top [expr {$margin_y + $top}]
    return [expr {6.9 * floor(($die_top - 0.8) / 6.9) + 0.8 - $margin_y}]
}

set curve_width 479.78
set curve_height 397.5
set line_width 683.1
set line_height 416.54
set macro_gap [expr {2 * $::env(MACRO_HALO) + 1.0}]

# Keep edge macros 15 um inside the core, where their halo cuts the rows anyway, to leave room for their rings
set edge 15.0

# Place the curve row in the southwest interior
# Each curve macro has pins on all four edges, so the row keeps channels of at least 80 um on every side.
set curve_x 100.0
set curve_y [expr {[routable_top [expr {500.0 + $curve_height}]] - $curve_height}]
foreach name {u_curve_r u_curve_g u_curve_b} {
    place_macro [macro $name] $curve_x $curve_y R0
    set curve_x [expr {$curve_x + $curve_width + $::env(CURVE_CHANNEL)}]
}

# Place the north row along the core top and east edge, port-0 pins facing south
set north_x [expr {$core_width - $edge - 4 * $line_width - 3 * $macro_gap}]
set north_y [expr {[routable_top [expr {$core_height - $edge}]] - $line_height}]
foreach name {u_hist_s1_a u_hist_s1_b u_hist_s2_a u_hist_s2_b} {
    place_macro [macro $name] $north_x $north_y R0
    set north_x [expr {$north_x + $line_width + $macro_gap}]
}

# Place the accumulators along the core bottom and east edge, mirrored so that port-0 pins face north
set south_x [expr {$core_width - $edge - 2 * $line_width - $macro_gap}]
foreach name {u_acc_i u_acc_c} {
    place_macro [macro $name] $south_x $edge MX
    set south_x [expr {$south_x + $line_width + $macro_gap}]
}

# Place u_hist_s3 on the east edge, midway between the south and north rows, unturned with port-0 pins facing south
# A turn by 90 degrees runs its met4 pins across the met4 direction: a routed trial of the MXR90 placement left 318
# met4 spacing markers along those pin edges. Unturned, its supply pins run north to south like those of the other
# macros and meet the met5 straps across them.
set s3_low [expr {$edge + $line_height + $macro_gap}]
set s3_high [expr {$north_y - $macro_gap - $line_height}]
set s3_y [expr {[routable_top [expr {($s3_low + $s3_high) / 2 + $line_height}]] - $line_height}]
place_macro [macro u_hist_s3] [expr {$core_width - $edge - $line_width}] $s3_y R0

# Cut rows under the macros and their halos, then insert taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Block placement in every halo
# The rows there are cut already, but global placement would still spread cells into them.
set halo_dbu [ord::microns_to_dbu $::env(MACRO_HALO)]
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {max([$box xMin] - $halo_dbu, [$core_box xMin])}] [expr {max([$box yMin] - $halo_dbu, [$core_box yMin])}] \
            [expr {min([$box xMax] + $halo_dbu, [$core_box xMax])}] [expr {min([$box yMax] + $halo_dbu, [$core_box yMax])}]
    }
}

# Keep logic out of the channels between curve macros
# Only the strips between the halos remain, and logic there would crowd the wires that enter the channel.
set halo $::env(MACRO_HALO)
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [list [macro u_curve_r] [macro u_curve_g] [macro u_curve_b]]]
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$west_box xMax] + [ord::microns_to_dbu $halo]}] [$west_box yMin] \
        [expr {[$east_box xMin] - [ord::microns_to_dbu $halo]}] [$west_box yMax]]
    $blockage setSoft
}

# Place the pins by edge
place_all_pins

write_db $results/2_1_floorplan.odb
