# Feed points of the static drop

source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_floorplan"}]
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Print a point 1 um inside each end of every met5 strap and ring segment, as the [power.sources] table
puts "\[power.sources\]"
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            set x0 [expr {[$box xMin] / double($dbu)}]
            set x1 [expr {[$box xMax] / double($dbu)}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set y1 [expr {[$box yMax] / double($dbu)}]
            if {$x1 - $x0 >= $y1 - $y0} {
                set y [expr {($y0 + $y1) / 2}]
                lappend points [format {["met5", %.3f, %.3f], ["met5", %.3f, %.3f]} [expr {$x0 + 1}] $y [expr {$x1 - 1}] $y]
            } else {
                set x [expr {($x0 + $x1) / 2}]
                lappend points [format {["met5", %.3f, %.3f], ["met5", %.3f, %.3f]} $x [expr {$y0 + 1}] $x [expr {$y1 - 1}]]
            }
        }
    }
    puts "$net = \["
    foreach line [lsort -unique $points] {
        puts "  $line,"
    }
    puts "\]"
}
