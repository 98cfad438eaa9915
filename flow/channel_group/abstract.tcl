# Abstract and timing views of channel_group for the top
# VIEW is lef, or the corner of a Liberty view: slow, fast or typical.

read_db $::env(STAGE_IN).odb
set view $::env(VIEW)

# Abstract
# Every layer that the partition uses is closed over the whole outline, so
# the top crosses it on M7 alone. The pins keep their placed shapes, and the
# M6 straps of the grid are the supply pins.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
    exit
}

# Kit and macro views of this corner alone
# With several corners loaded, every view takes the slow corner's clock to
# output, and the fast view then hides hold misses at the top.
set corner [dict get {slow SS fast FF typical TT} $view]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        if {$vt eq "SLVT" && $group eq "SEQ"} {
            continue
        }
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Clock tree and wires
# A database with a clock tree is timed with propagated clocks. A routed one
# reads the parasitics that its own stage wrote beside it, or is extracted.
# Until then the views come from the placement.
set clock_tree 0
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk_core]]] {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set clock_tree 1
    }
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $clock_tree

# Constraints without the port drivers
# write_timing_model counts the driver of the clock port into every arc, so
# the set_driving_cell lines are dropped from a copy of the functional SDC.
# The copy still sources the derates and slew limits beside the original.
set sdc_dir [file dirname $::env(SDC)]
set source_file [open $::env(SDC)]
set kept {}
foreach line [split [read $source_file] \n] {
    if {![regexp {^\s*set_driving_cell\s.*-lib_cell} $line]} {
        lappend kept [string map [list {[file dirname [info script]]} $sdc_dir] $line]
    }
}
close $source_file
set view_sdc $::env(STAGE_OUT).sdc
set copy [open $view_sdc w]
puts $copy [join $kept \n]
close $copy

set SIGNOFF_MODE func
set SIGNOFF_CORNER $corner
set SIGNOFF_ROLE $view
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The scan inputs keep their checks, so that the top times its shift paths
# into the partition too. Each mode holds scan_en constant at the top.
unset_case_analysis [get_ports scan_en]

if {$clock_tree} {
    set_propagated_clock [all_clocks]
}
set parasitics $::env(STAGE_IN).spef
if {$routed && [file exists $parasitics]} {
    read_spef $parasitics
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
puts "abstract: $view view, clock tree $clock_tree, routed $routed"

write_timing_model -library_name channel_group_$view -cell_name channel_group $::env(STAGE_OUT).lib
