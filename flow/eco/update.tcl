# Functional ECO on the routed top
# The routed database takes on the target netlist, which is the new synthesis
# with the routed scan chains. New flops become scan flops, spliced into
# chain 16 in front of the nearest clk_core flop on their clock leaf. New
# cells are placed at the mean location of the cells they connect and
# legalized with every other cell locked. The nets whose pins changed are
# routed again incrementally, then the layout is extracted, repaired for
# setup, hold and slew on the ECO's own cells and nets, and routed again where
# the repair changed it.

read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
source flow/propagation_emulator/corners.tcl
source flow/channel_group/clock_nets.tcl
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Start state, with each scan flop's clock, scan and enable nets and each
# scan output's net
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc scan_state {} {
    set block [ord::get_db_block]
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] \
                [pin_net $inst CLK] [pin_net $inst SI] [pin_net $inst SE]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            dict set state [$bterm getName] [[$bterm getNet] getName]
        }
    }
    return $state
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
set start_scan [scan_state]

# Netlist update
remove_fillers
global_route -start_incremental
set changed_nets [update_to_netlist $::env(TARGET)]
read_constraints

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set removed {}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts "eco update: $changed_nets nets changed, [llength $new_cells] cells added, [llength $removed] removed"

# The update must leave the release scan structure alone: every scan flop
# keeps its master and its clock, scan and enable nets, and every scan
# output its net. The target netlist carries them for that.
set updated_scan [scan_state]
set scan_changes {}
dict for {name entry} $start_scan {
    if {![dict exists $updated_scan $name] || [dict get $updated_scan $name] ne $entry} {
        lappend scan_changes $name
    }
}
if {[llength $removed] || [llength $scan_changes]} {
    error "eco update: release cells removed: [lrange $removed 0 9]; scan flops or outputs changed: [lrange $scan_changes 0 9]"
}

# Other cells on the nets of a cell
proc neighbours {inst} {
    set found [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} {
                dict set found $other_inst 1
            }
        }
    }
    return [dict keys $found]
}

# Hub members
# As in the floorplan, the band combiner's registers and the gates that feed
# the hub alone join its region.
set hub_region [$block findRegion hub]
proc in_hub {inst} {
    set group [$inst getRegion]
    return [expr {$group ne "NULL" && [$group getName] eq "hub"}]
}
foreach inst $new_cells {
    if {[string match u_band_combiner* [$inst getName]]} {
        $hub_region addInst $inst
    }
}
set grown 1
while {$grown} {
    set grown 0
    foreach inst $new_cells {
        if {[in_hub $inst] || [[$inst getMaster] isSequential]} {
            continue
        }
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                    if {![in_hub [$load getInst]]} {
                        incr outside
                    }
                }
            }
        }
        if {$loads && !$outside} {
            $hub_region addInst $inst
            set grown 1
        }
    }
}
set hub_box [lindex [$hub_region getBoundaries] 0]

# Placement of the new cells
# Each cell goes to the mean location of the cells it connects, new ones
# included, a few rounds over, and hub members stay inside the hub.
set new_names [lmap inst $new_cells {$inst getName}]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [neighbours $inst] {
            set box [$other getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {!$count} {
            continue
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        if {[in_hub $inst]} {
            set x [expr {max([$hub_box xMin], min([$hub_box xMax] - 2000, $x))}]
            set y [expr {max([$hub_box yMin], min([$hub_box yMax] - 300, $y))}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# New flops
# Each new flop becomes a scan flop. Its clock is the leaf net of the
# nearest release flop of its own module, the east output registers aside,
# which hang on the early branch for their port budget. It is spliced into
# chain 16 in front of the nearest clk_core scan flop on that same leaf, as
# the release chains run leaf by leaf, and shares that flop's scan enable
# net. A hop within one leaf shares the whole clock path and needs no hold
# cell.
set core_flops [dict create]
foreach cell [all_registers -clock clk_core -cells] {
    dict set core_flops [string map {\\ {}} [get_full_name $cell]] 1
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc nearest {inst candidates} {
    set best ""
    set best_distance 0
    foreach other $candidates {
        set d [distance $inst $other]
        if {$best eq "" || $d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    return $best
}

set chain_flops {}
set module_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $new_names} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $core_flops $name]} {
        lappend chain_flops $inst
    }
    set module [lindex [split $name .] 0]
    if {![regexp {^u_band_combiner\.output_} $name]} {
        dict lappend module_flops $module $inst
    }
}

set spliced {}
set scan_cells {}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set region [$inst getRegion]
    set nets [dict create]
    foreach pin {D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $region addInst $scan
    }
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    if {[dict get $nets QN] eq "NULL"} {
        set net [odb::dbNet_create $block [string map {\\ {}} $name]_scan]
        [$scan findITerm QN] connect $net
    }
    set module [lindex [split [string map {\\ {}} $name] .] 0]
    set clock_source [nearest $scan [dict get $module_flops $module]]
    [$scan findITerm CLK] connect [[$clock_source findITerm CLK] getNet]

    set clock_net [[$clock_source findITerm CLK] getNet]
    set next [nearest $scan [lmap flop $chain_flops {
        expr {[[$flop findITerm CLK] getNet] eq $clock_net ? $flop : [continue]}
    }]]
    if {$next eq ""} {
        error "eco update: no clk_core scan flop on [$clock_net getName] for $name"
    }
    set into [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$scan findITerm SI] connect $into
    [$next findITerm SI] connect [[$scan findITerm QN] getNet]
    [$scan findITerm SE] connect [[$next findITerm SE] getNet]
    lappend spliced [list $name [$next getName] [$clock_source getName]]
    lappend scan_cells $scan
}
set new_cells [lmap name $new_names {$block findInst $name}]

# Legalization with the release cells locked
proc legalize {free} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize $new_cells

# Nets to route again: those on the new cells' pins, and those whose pins
# the update changed
proc touched_nets {cells} {
    set found [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set found $net 1
            }
        }
    }
    return [dict keys $found]
}
set rerouted [dict create]
foreach net [touched_nets $new_cells] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
}

# Routing
# The release layers hold: trunks on M6 and M7, leaves on M2 to M5.
set_routing_layers -signal M2-M7 -clock M6-M7
keep_net_layers M2-M5 [lmap net [clock_nets leaf] {$net getName}]
keep_net_layers M6-M7 [lmap net [clock_nets trunk] {$net getName}]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -top_routing_layer M7 -output_drc $reports/eco_route_drc.rpt -verbose 1

# Repair on the extracted layout
proc extract {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file dirname $::env(STAGE_OUT)]/$name.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
extract eco_routed
set stream [open $reports/eco_timing_routed.rpt w]
puts $stream [format "setup wns ps  %9.2f" [worst_slack -max]]
puts $stream [format "hold wns ps   %9.2f" [worst_slack -min]]
puts $stream [format "slew misses   %9d" [sta::max_slew_violation_count]]
close $stream
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    >> $reports/eco_timing_routed.rpt

# Repair is confined to the ECO: release cells and the nets that the ECO
# left alone are held, so only new cells can be resized and only the ECO's
# nets can take buffers. The release layout met every limit at sign-off.
set before_repair [dict create]
set held_cells {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
    if {[$inst getName] ni $new_names && ![[$inst getMaster] isBlock]} {
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $rerouted [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        lappend held_nets $net
    }
}
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
repair_design -slew_margin 40
repair_timing -setup -setup_margin 5
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
    }
}
puts "eco update: repair changed [llength $repaired] cells"
if {[llength $repaired]} {
    global_route -start_incremental
    legalize $repaired
    foreach net [touched_nets $repaired] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] 1
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -top_routing_layer M7 -output_drc $reports/eco_route_drc.rpt -verbose 1
}

# Paths of the new flops after the repair, on a fresh extraction
extract eco_repaired
set new_flops [lmap entry $spliced {lindex $entry 0}]
set stream [open $reports/eco_paths.rpt w]
puts $stream [format "setup wns ps  %9.2f" [worst_slack -max]]
puts $stream [format "hold wns ps   %9.2f" [worst_slack -min]]
close $stream
foreach flop $new_flops {
    set name [string map {\\ {}} $flop]
    foreach {delay scene} {max slow min fast} {
        report_checks -path_delay $delay -scenes $scene -to [get_pins $name/D] -format full_clock_expanded >> $reports/eco_paths.rpt
        report_checks -path_delay $delay -scenes $scene -from [get_pins $name/CLK] -format full_clock_expanded >> $reports/eco_paths.rpt
    }
}

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

# Record
set moved {}
set resized {}
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    lassign $entry master location
    if {[$inst getLocation] ne $location} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend added [$inst getName] [[$inst getMaster] getName]
    }
}
set stream [open $reports/eco_update.rpt w]
puts $stream "nets changed by the update $changed_nets"
puts $stream "cells added [expr {[llength $added] / 2}]"
puts $stream "cells removed [llength $removed]"
puts $stream "cells resized [llength $resized]"
puts $stream "cells moved [llength $moved]"
puts $stream "nets routed again [dict size $rerouted]"
puts $stream "new flops, each with the flop it precedes on its chain and the flop whose clock net it takes:"
foreach entry $spliced {
    puts $stream "  [join $entry {  }]"
}
puts $stream "added:"
foreach {name master} $added {
    puts $stream "  $name $master"
}
foreach {title names} [list removed $removed resized $resized moved $moved] {
    puts $stream "$title:"
    foreach name $names {
        puts $stream "  $name"
    }
}
close $stream
