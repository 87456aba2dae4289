# Pin table

# Read the database after global placement, which places the pins again next to their logic
set results $::env(RESULTS)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_1_global_place"}]
if {![file exists $results/$stage.odb]} {
    puts "Pin table: no database $results/$stage.odb"
    exit 1
}
read_db $results/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "Pin table: read $stage.odb, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# Clock of each port, in the order of the constraints
# The first matching pattern wins. A port that matches none stops the script, so a new port gets a row here first.
set clocks {
    core_clk                                          "clock"
    ctrl_clk                                          "clock"
    {core_rst_n ctrl_rst_n}                           "asynchronous"
    {s_ref_* s_tst_* m_ovl_* m_tile_*}                "core_clk"
    {reg_* irq}                                       "ctrl_clk"
    {scan_in[7] scan_out[7]}                          "ctrl_clk (shift)"
    {scan_in* scan_out*}                              "core_clk (shift)"
    {scan_en test_mode}                               "both (static in func)"
}
proc port_clock {name} {
    foreach {patterns clock} $::clocks {
        foreach pattern $patterns {
            if {$name eq $pattern || [string match $pattern $name]} {
                return $clock
            }
        }
    }
    return ""
}

# Find the edge, layer and centre of every signal pin
set unknown {}
set rows [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set clock [port_clock $name]
    if {$clock eq ""} {
        lappend unknown $name
        continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
        puts "Pin table: $name has [llength $boxes] pin shapes"
        exit 1
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set position $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position $y
    } else {
        puts "Pin table: $name is not on the die edge"
        exit 1
    }

    # Group the bits of a bus that share edge, layer and clock
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit ""
    }
    set direction [string tolower [$bterm getIoType]]
    set key [list $base $edge $layer $clock $direction]
    dict lappend rows $key [list $bit $position]
}
if {[llength $unknown]} {
    puts "Pin table: no clock for [llength $unknown] ports: [lrange [lsort $unknown] 0 9]"
    exit 1
}

# Order the groups by edge, then along it
set edge_order {south 0 west 1 east 2 north 3}
set groups {}
dict for {key pins} $rows {
    set positions [lsort -real [lmap pin $pins {lindex $pin 1}]]
    set bits [lsort -integer [lmap pin $pins {expr {[lindex $pin 0] eq "" ? -1 : [lindex $pin 0]}}]]
    lappend groups [list [dict get $edge_order [lindex $key 1]] [lindex $positions 0] $key $positions $bits]
}
set groups [lsort -real -index 1 $groups]
set groups [lsort -integer -index 0 $groups]

# Write the table as reStructuredText
proc um {value} {
    set text [format %.2f $value]
    regexp {^(\d+)(\d{3})(\..*)$} $text -> thousands rest fraction
    if {[info exists thousands]} {
        return "$thousands,$rest$fraction"
    }
    return $text
}
set target [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "$results/pin_table.rst"}]
set out [open $target w]
puts $out ".. list-table:: Signal pins of ``$stage.odb`` (made by ``make pin-table`` with ``scripts/pin_table.tcl``)"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {Port Direction Edge Layer "Position (um)" Clock} {
    puts $out "   [expr {$heading eq "Port" ? "*" : " "}] - $heading"
}
set count 0
foreach group $groups {
    lassign $group order first key positions bits
    lassign $key base edge layer clock direction
    set name "``$base``"
    if {[lindex $bits 0] >= 0} {
        set low [lindex $bits 0]
        set high [lindex $bits end]
        set name [expr {$low == $high ? "``$base\[$low\]``" : "``$base\[$high:$low\]``"}]
    }
    set axis [expr {$edge in {south north} ? "x" : "y"}]
    set place "$axis = [um [lindex $positions 0]]"
    if {[llength $positions] > 1} {
        set place "$place to [um [lindex $positions end]]"
    }
    puts $out "   * - $name"
    puts $out "     - $direction"
    puts $out "     - $edge"
    puts $out "     - $layer"
    puts $out "     - $place"
    puts $out "     - $clock"
    incr count [llength $positions]
}
close $out
puts "Pin table: [llength $groups] rows for $count signal pins written to $target"

# Summarize the supply pins
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        puts "Pin table: no supply pin $net"
        exit 1
    }
    set widths [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set key "[[$box getTechLayer] getName] [format %.2f [expr {min([$box getDX], [$box getDY]) / double($dbu)}]] um"
            dict incr widths $key
        }
    }
    dict for {key number} $widths {
        puts "Pin table: $net $number shapes on $key"
    }
}
