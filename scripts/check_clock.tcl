# Core clock insertion and skew check

source flow/common.tcl
set stage $::env(CLOCK_CHECK_STAGE)
set max_insertion 4.0
set max_skew 0.6

# Load the slow corner alone, as sign-off does
puts "check_clock: reading $results/$stage.odb at the slow corner"
read_lefs
read_liberty $::env(LIB_SLOW)
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(KIT_COPY)/$macro.lib
}
read_db $results/$stage.odb
set_layers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires with the maximum RC rules
puts "check_clock: extracting parasitics"
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
file mkdir $results/clock_check
write_spef $results/clock_check/$stage.max.spef
read_spef $results/clock_check/$stage.max.spef

# Collect the latest rising arrival of core_clk at every register and SRAM clock pin
sta::worst_slack_cmd max
set times {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"] {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest ne ""} {
        lappend times [list [expr {$latest * 1e9}] [get_full_name $pin]]
    }
}
if {[llength $times] == 0} {
    puts "check_clock: FAIL, no core_clk sink has a propagated arrival"
    exit 1
}
set times [lsort -real -index 0 $times]
set earliest [lindex $times 0 0]
set latest [lindex $times end 0]
set skew [expr {$latest - $earliest}]

# Report each figure against its limit
puts [format "check_clock: %d core_clk sinks" [llength $times]]
foreach entry [lrange $times 0 4] {
    puts [format "check_clock: early %.3f ns at %s" {*}$entry]
}
foreach entry [lrange $times end-4 end] {
    puts [format "check_clock: late  %.3f ns at %s" {*}$entry]
}
set middle [lindex $times [expr {[llength $times] / 2}] 0]
puts [format "check_clock: median arrival %.3f ns" $middle]
set failed 0
foreach {name value limit} [list insertion $latest $max_insertion skew $skew $max_skew] {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    puts [format "check_clock: %-9s %.3f ns (limit %.1f ns) %s" $name $value $limit $verdict]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}
exit $failed
