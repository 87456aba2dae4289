# Hand-off views

source flow/common.tcl
set views $results/views
file mkdir $views
set design $::env(DESIGN)
set step $::env(VIEW_STEP)

if {$step eq "layout"} {
    load_stage 6_final
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]

    # Write the abstract with the used layers blocked
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Take met5 out of the obstructions
    # The abstract blocks every layer that the block uses, met5 included, and so covers the met5 supply pins, to
    # which the chip grid connects. Every met5 shape of the block is one of those supply straps or the ring, so
    # met5 carries pins only, and the obstructions stay on li1 to met4. A file without a met5 obstruction stops
    # the stage, since the writer's output is then not what this step expects.
    set channel [open $views/$design.lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set in_obs 0
    set skipping 0
    set removed 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [string trim $line] eq "END"} {
            set in_obs 0
            set skipping 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [expr {$layer eq "met5"}]
            incr removed $skipping
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    if {$removed != 1} {
        error "abstract: expected one met5 obstruction, found $removed"
    }
    set channel [open $views/$design.lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel

    # Extract each corner with its own rules
    # Slow timing takes the maximum RC, fast timing the minimum.
    define_process_corner -ext_model_index 0 rules
    foreach {corner rules} [list ss $::env(RCX_RULES_MAX) tt $::env(RCX_RULES_NOM) ff $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $views/${design}_$corner.spef
    }
    exit
}

# Write one mode's constraints with the port budgets resolved
# The budgets follow the mean clock arrival of the routed tree, which the project's SDC computes from the
# extracted parasitics, so the written copy holds plain numbers that any timer reads.
if {$step eq "sdc"} {
    load_stage 6_final
    set ::clock_tree_built 1
    foreach corner {ss ff} {
        read_spef -corner $corner $views/${design}_$corner.spef
    }
    read_sdc constraints/$::env(VIEW_MODE).sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${design}_$::env(VIEW_MODE).sdc
    exit
}

# Write one corner's timing model in a session of its own
# With several corners loaded, the fast model would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict create ss $::env(LIB_SLOW) tt $::env(LIB_TYPICAL) ff $::env(LIB_FAST)]
read_lefs
read_liberty [dict get $libraries $corner]
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(KIT_COPY)/$macro.lib
}
read_db $results/6_final.odb
set_layers
set ::clock_tree_built 1

# Read the constraints without the input driving cell
# write_timing_model would count the driver's delay into every input arc, and the chip's own driver comes on top.
set channel [open constraints/func.sdc]
set constraints [read $channel]
close $channel
set channel [open $views/liberty.sdc w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $channel $line
    }
}
close $channel
read_sdc $views/liberty.sdc
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef

# Keep the source latency out of the model, which holds the tree's own latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $::env(TOP) $views/${design}_$corner.lib
