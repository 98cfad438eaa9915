# ECO on the routed sixteen-channel top: hold repair on the extracted layout,
# in the functional constraints and then in the shift constraints, with the
# slew of the repaired nets mended after it
# As in the 900 MHz spare top, the routed database is extracted and hold is
# repaired at both corners with a 10 ps margin. Only new and resized cells
# move, and only the nets on their pins are routed again.

read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
source flow/propagation_emulator/corners.tcl
source $::env(LAYOUT_HOOKS)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file dirname $::env(STAGE_OUT)]/7_hold_extracted.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

extract
set stream [open $reports/7_hold.rpt w]
puts $stream [format "hold wns before %8.2f ps, setup wns %8.2f ps" [worst_slack -min] [worst_slack -max]]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 5

# scan_en is free and untimed in the flow's constraints, so no stage repairs
# its hold. The spare flops near the south strip take it through few
# buffers, and in the first sign-off eight of them missed hold at their SE
# pins in shift by up to 35.6 ps at SS. The shift constraints, read on top,
# time scan_en from the clocks' mean arrival.
foreach {scene corner} $::scene_corners {
    set_mode $scene
    set ::SIGNOFF_MODE shift
    set ::SIGNOFF_CORNER $corner
    set ::SIGNOFF_ROLE $scene
    read_sdc $::env(SHIFT_SDC)
}
set_mode slow
repair_timing -hold -hold_margin 10 -setup_margin 5
set_dont_use $delay_cells

# A hold buffer at a band output's driver, 46 um from its pin, drove the pin
# at 115 ps in the first layout. The slew and load of the repaired nets are
# mended before they are routed.
repair_design
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend added $inst
    }
}

if {[llength $added]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/7_hold_congestion.rpt
if {[llength $added]} {
    detailed_route -top_routing_layer M7 -output_drc $reports/7_hold_drc.rpt -verbose 1
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

extract
puts $stream "cells added or resized [llength $added], nets routed again [expr {[llength $added] ? [llength $touched] : 0}]"
foreach inst $added {
    puts $stream [format "  %-40s %s" [$inst getName] [[$inst getMaster] getName]]
}
puts $stream [format "hold wns after %8.2f ps, setup wns %8.2f ps" [worst_slack -min] [worst_slack -max]]
close $stream
puts "hold eco: [llength $added] cells added or resized"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
