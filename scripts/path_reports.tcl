# Worst path excerpts

source flow/common.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "6_final"}]
set parasitics [expr {[info exists ::env(PATHS_PARASITICS)] ? $::env(PATHS_PARASITICS) : "spef"}]
set constraints [expr {[info exists ::env(PATHS_CONSTRAINTS)] ? $::env(PATHS_CONSTRAINTS) : "constraints"}]
set database $results/$stage.odb
set report $::env(PATHS_OUT)
if {$parasitics ni {spef placement}} {
    error "path_reports: PATHS_PARASITICS is spef or placement, not $parasitics"
}

# Load both corners' libraries once, for the scenes below
puts "path_reports: reading $database"
read_lefs
set files [dict create ss $::env(LIB_SLOW) ff $::env(LIB_FAST)]
foreach macro $::env(SRAM_MACROS) {
    dict lappend files ss $::env(KIT_COPY)/$macro.lib
    dict lappend files ff $::env(KIT_COPY)/$macro.lib
}
foreach file [lsort -unique [concat {*}[dict values $files]]] {
    read_liberty $file
}

# Name each corner's libraries, which a scene takes by library name
set library_names [dict create]
foreach library [get_libs *] {
    dict set library_names [get_property $library filename] [get_name $library]
}
set libraries [dict map {corner names} $files {
    lmap file $names {dict get $library_names $file}
}]
read_db $database

# Take each corner's parasitics of this database: the hand-off views, else an earlier run of this script
# A file older than the database belongs to an earlier layout and is passed over.
set spefs [dict create]
if {$parasitics eq "spef"} {
    foreach corner {ss ff} {
        foreach candidate [list $results/views/$::env(DESIGN)_$corner.spef $results/paths/${stage}_$corner.spef] {
            if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $database]} {
                dict set spefs $corner $candidate
                break
            }
        }
    }
}

# Extract the missing corners as the repair stage does
# The slow corner takes the maximum RC rules and the fast corner the minimum, with the kit's per-cut via
# resistances, which the technology LEF of the flow does not carry.
if {$parasitics eq "spef" && [dict size $spefs] < 2} {
    puts "path_reports: extracting parasitics into $results/paths"
    file mkdir $results/paths
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 rules
    foreach {corner rules} [list ss $::env(RCX_RULES_MAX) ff $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $results/paths/${stage}_$corner.spef
        dict set spefs $corner $results/paths/${stage}_$corner.spef
    }
}
dict for {corner spef} $spefs {
    puts "path_reports: reading $spef"
    read_spef -name $corner $spef
}

# Make a scene of each mode and corner, and read each mode's constraints
# A mode's scenes are made before its constraints are read, because read_sdc writes into the mode of the scene made
# last. The port budget helper that the constraints source refuses a second input delay with a reference pin on a
# port, and keeps that record for the whole session. Each mode holds its own delays, so the record is cleared first.
set modes {func shift}
if {[file exists $constraints/capture.sdc]} {
    lappend modes capture
}
set ::clock_tree_built [expr {$parasitics eq "spef"}]
foreach mode $modes {
    set_mode $mode
    foreach corner {ss ff} {
        set spef_option [expr {$parasitics eq "spef" ? [list -spef $corner] : {}}]
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] {*}$spef_option
    }
    if {[namespace exists ::clock_arrival]} {
        set ::clock_arrival::referenced {}
    }
    read_sdc $constraints/$mode.sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Estimate the wires of a database before routing
# The layer resistances and capacitances are set per scene, so only once every scene exists.
if {$parasitics eq "placement"} {
    set_layers
    estimate_parasitics -placement
}

# Keep the report free of the note that the two clocks share no period
# Every crossing between them is bounded by set_max_delay, so the note carries no finding.
suppress_message STA 1010

# Write the heading
if {$parasitics eq "spef"} {
    set wires "parasitics [dict get $spefs ss] (ss) and [dict get $spefs ff] (ff)"
} else {
    set wires "parasitics estimated from placement"
}
file mkdir $results/paths
set partial $results/paths/[file tail $report].partial
set channel [open $partial w]
set built [expr {[info exists ::env(PATHS_LAYOUT_COMMIT)] ? ", built at commit $::env(PATHS_LAYOUT_COMMIT)," : ""}]
puts $channel "scripts/path_reports.tcl wrote this file at commit $::env(PATHS_COMMIT) from $database$built with $wires."
puts $channel "Constraints: [join [lmap mode $modes {string cat $constraints/$mode.sdc}] {, }], one scene per mode and corner\
    (ss: [file tail $::env(LIB_SLOW)], ff: [file tail $::env(LIB_FAST)], SRAMs: their typical view at both)."
puts $channel "Each excerpt is the worst path of its item, as report_checks prints it."
close $channel

proc note {text} {
    set channel [open $::partial a]
    puts $channel $text
    close $channel
}

# Find the worst path end of some selections over some scenes: its slack, scene, startpoint and endpoint
proc worst_end {scenes delay selections} {
    set worst ""
    foreach selection $selections {
        foreach scene $scenes {
            set end [lindex [find_timing_paths {*}$selection -scenes $scene -path_delay $delay -sort_by_slack \
                -group_path_count 1] 0]
            if {$end ne "" && ($worst eq "" || [get_property $end slack] < [lindex $worst 0])} {
                set worst [list [get_property $end slack] $scene [get_property $end startpoint] \
                    [get_property $end endpoint]]
            }
        }
    }
    return $worst
}

# Report the worst path with report_checks
# report_checks gives the worst path of every path group, so the report is narrowed to the worst end's scene,
# startpoint and endpoint.
proc report_worst {title scenes delay selections format} {
    note ""
    note "== $title"
    set worst [worst_end $scenes $delay $selections]
    if {$worst eq ""} {
        note "No constrained path."
        puts "path_reports: $title: no constrained path"
        return
    }
    lassign $worst slack scene start end
    puts [format "path_reports: %s: %.3f ns in %s" $title $slack $scene]
    report_checks -scenes $scene -path_delay $delay -from $start -to $end -group_path_count 1 \
        -format $format -fields {slew cap} -digits 3 >> $::partial
}

# Report the worst setup path at ss and hold path at ff of each mode, with the clock tree
foreach mode $modes {
    report_worst "$mode mode, setup at ss" ${mode}_ss max {{}} full_clock_expanded
    report_worst "$mode mode, hold at ff" ${mode}_ff min {{}} full_clock_expanded
}

# Collect the SRAM inputs with their port names
set macros [get_cells -hierarchical */u_macro]
if {[llength $macros] != 10} {
    error "path_reports: [llength $macros] SRAM macros found, 10 expected"
}
set sram_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    lappend sram_inputs [list [regsub {\[.*} [get_property $pin lib_pin_name] ""] $pin]
}
set address [lmap entry $sram_inputs {expr {[lindex $entry 0] in {addr0 addr1} ? [lindex $entry 1] : [continue]}}]

# Report the worst paths into an SRAM address pin
set slow_scenes [lmap mode $modes {string cat ${mode}_ss}]
set fast_scenes [lmap mode $modes {string cat ${mode}_ff}]
report_worst "SRAM address pins, setup at ss" $slow_scenes max [list [list -to $address]] full
report_worst "SRAM address pins, hold at ff" $fast_scenes min [list [list -to $address]] full

# Report the worst paths of each port interface, from its inputs or to its outputs
foreach {interface patterns} {
    "Video in ports" {s_ref_* s_tst_*}
    "Overlay ports" {m_ovl_*}
    "Tile stream ports" {m_tile_*}
    "Register port" {reg_* irq}
} {
    set selections {}
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        lappend selections [list -from $inputs]
    }
    if {[llength $outputs]} {
        lappend selections [list -to $outputs]
    }
    set title "$interface ([join $patterns {, }])"
    report_worst "$title, setup at ss" $slow_scenes max $selections full
    report_worst "$title, hold at ff" $fast_scenes min $selections full
}

# Measure the slew of every SRAM input but the clocks at ss
# The slew of a pin is the larger of its rise and fall over the slow scenes of every mode.
set scene_objects [concat {*}[lmap scene $slow_scenes {sta::find_scenes $scene}]]
set slews {}
foreach entry $sram_inputs {
    lassign $entry port pin
    if {$port in {clk0 clk1}} {
        continue
    }
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene_objects max 0 6])}]
        }
    }
    lappend slews [list $port $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 1 $slews]

# Count the pins over 0.3 and 0.5 ns by port
note ""
note "== SRAM input slew at ss"
note "Every input pin of the ten macros but clk0 and clk1, the larger of rise and fall over the slow scenes (ns)."
note [format "%-8s %5s %9s %9s %7s  %s" port pins "over 0.3" "over 0.5" worst "worst pin"]
foreach port [concat [lsort -unique [lmap row $slews {lindex $row 0}]] all] {
    set rows [expr {$port eq "all" ? $slews : [lsearch -all -inline -index 0 $slews $port]}]
    set over_03 [llength [lmap row $rows {expr {[lindex $row 1] > 0.3 ? 1 : [continue]}}]]
    set over_05 [llength [lmap row $rows {expr {[lindex $row 1] > 0.5 ? 1 : [continue]}}]]
    lassign [lindex $rows 0] name slew pin
    note [format "%-8s %5d %9d %9d %7.3f  %s" $port [llength $rows] $over_03 $over_05 $slew $pin]
    if {$port eq "all"} {
        puts [format "path_reports: SRAM inputs over 0.3 ns: %d, over 0.5 ns: %d, worst %.3f ns at %s" \
            $over_03 $over_05 $slew $pin]
    }
}

# Add the worst pin as report_slews prints it, which takes no redirection of its own
note "The worst pin as report_slews prints it (rise and fall, min:max):"
sta::redirect_file_append_begin $partial
report_slews -scenes $slow_scenes -digits 3 [lindex $slews 0 2]
sta::redirect_file_end

file rename -force $partial $report
puts "path_reports: wrote $report"
