# ECO on the routed top: slew repair on the extracted layout
# Sign-off reads the slew of every net, those that a mode holds constant
# (test_mode, scan_en) too, while the flow's repair skips held nets. So the
# routed database is extracted, both test inputs are set free, and the
# driver of each net whose slew reads over the margin at the slow corner is
# upsized within its own family and threshold flavour. Only the resized
# cells move, and only the nets on their pins are routed again. The stage
# passes the database through unchanged where nothing is over the margin.

read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
source flow/propagation_emulator/corners.tcl
source $::env(LAYOUT_HOOKS)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# The limit of the specification is 90 ps; the ECO aims 15% below it, since
# sign-off's extraction and this one differ by a few picoseconds.
set slew_limit 90.0
set slew_target [expr {0.85 * $slew_limit}]

proc free_test_inputs {} {
    foreach {scene corner} $::scene_corners {
        set_mode $scene
        unset_case_analysis [get_ports test_mode]
        unset_case_analysis [get_ports scan_en]
    }
    set_mode slow
}

proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file dirname $::env(STAGE_OUT)]/6_eco_extracted.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Output pins of cells that drive a net with a load over the target at the
# slow corner, worst first, as {pin slew}
proc slew_drivers {target} {
    set worst [dict create]
    foreach net [get_nets *] {
        set driver {}
        set net_worst 0.0
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
            if {$slew > $net_worst} {
                set net_worst $slew
            }
        }
        if {$driver ne "" && $net_worst > $target} {
            dict set worst [get_full_name $driver] $net_worst
        }
    }
    return [lsort -real -decreasing -stride 2 -index 1 $worst]
}

# The next larger master of the same family and flavour, or nothing
# Names read FAMILYxSIZE_ASAP7_75t_FLAVOUR; sizes with a 'p' are barred by
# the flow's don't-use list, and an 'f' variant counts at its own size.
proc next_size {master_name} {
    if {![regexp {^(.+x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> family size fast flavour]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [$::db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^[string map {. \\.} $family](\[0-9\]+)(f?)$flavour\$" $name -> other other_fast]} {
                continue
            }
            if {$other <= $size || [llength [get_lib_cells -quiet $name]] == 0} {
                continue
            }
            if {[get_property [lindex [get_lib_cells $name] 0] dont_use]} {
                continue
            }
            if {$best eq "" || $other < $best_size} {
                set best $name
                set best_size $other
            }
        }
    }
    return $best
}

extract
free_test_inputs

set changes {}
set resized {}
for {set round 1} {$round <= 4} {incr round} {
    set over [slew_drivers $slew_target]
    puts "eco: round $round, [expr {[llength $over] / 2}] nets over $slew_target ps at the slow corner"
    if {![llength $over]} {
        break
    }
    set changed 0
    foreach {pin slew} $over {
        set inst_name [get_full_name [get_cells -of_objects [get_pins $pin]]]
        set inst [$block findInst $inst_name]
        set master [[$inst getMaster] getName]
        set bigger [next_size $master]
        if {$bigger eq ""} {
            puts "eco: $pin reads [format %.1f $slew] ps and $master has no larger size"
            continue
        }
        replace_cell $inst_name $bigger
        lappend changes [list $inst_name $master $bigger [format %.1f $slew]]
        if {$inst_name ni $resized} {
            lappend resized $inst_name
        }
        incr changed
    }
    if {!$changed} {
        break
    }
}

set stream [open $reports/6_eco.rpt w]
puts $stream "slew target ps $slew_target (limit $slew_limit), test_mode and scan_en free"
foreach change $changes {
    puts $stream [format "%-40s %-24s -> %-24s %8s ps" {*}$change]
}

if {[llength $resized]} {
    # Legalise the resized cells alone, then route the nets on their pins
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach name $resized {
        foreach iterm [[$block findInst $name] getITerms] {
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
    global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
    detailed_route -top_routing_layer M7 -output_drc $reports/6_eco_drc.rpt -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
        FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
    global_connect
    check_placement -verbose
    puts $stream "resized cells [llength $resized], nets routed again [llength $touched]"

    # Slew after the ECO, on a fresh extraction
    extract
    free_test_inputs
}
set left [slew_drivers $slew_limit]
puts $stream "nets over $slew_limit ps after the ECO: [expr {[llength $left] / 2}]"
set near [slew_drivers 60.0]
puts $stream "nets over 60 ps after the ECO: [expr {[llength $near] / 2}], worst first"
foreach {pin slew} [lrange $near 0 9] {
    puts $stream [format "  %-40s %8.1f ps" $pin $slew]
}
close $stream
puts "eco: [llength $resized] cells resized, [expr {[llength $left] / 2}] nets over $slew_limit ps"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
