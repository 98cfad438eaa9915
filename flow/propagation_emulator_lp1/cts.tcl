# Clock trees of the 32-channel top from release 1.6, with timing and hold
# repair behind them: the release 1.0 top's script with the derivative's
# repair of clock nets near the transition limit

read_db $::env(STAGE_IN).odb
source flow/propagation_emulator/corners.tcl
source flow/channel_group/clock_nets.tcl
source flow/propagation_emulator/clock_arrival.tcl
source flow/propagation_emulator/clock_copy.tcl
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# Trunk layers
# Clock nets that reach no register or partition run on M6 and M7: M7
# crosses the partitions and M6 runs along the horizontal channels.
set_routing_layers -signal M2-M7 -clock M6-M7

# Sinks of the core clock
set core_net [$block findNet clk_core]
$core_net setSigType CLOCK
[$block findNet clk_reg] setSigType CLOCK
set partition_pins [dict create]
set register_pins {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {u_group(\d+)$} [$inst getName] -> group
        dict set partition_pins $group $iterm
    } else {
        lappend register_pins $iterm
    }
}

# Port registers
# Registers on a path from or to a port take the early branch. Sign-off
# holds them within 62.5 ps of the mean arrival of all registers, and their
# budgets count from that mean. The clocks and the pins under case analysis
# in the modes are left out.
set port_registers [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_reg scan_en test_mode}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only]
    } else {
        set ends [get_fanin -to $port -startpoints_only]
    }
    foreach pin $ends {
        set inst [get_property $pin instance]
        if {$inst ne ""} {
            dict set port_registers [get_full_name $inst] 1
        }
    }
}
set early_pins {}
set late_pins {}
foreach iterm $register_pins {
    if {[dict exists $port_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
        lappend early_pins $iterm
    } else {
        lappend late_pins $iterm
    }
}
foreach iterm [concat [dict values $partition_pins] $register_pins] {
    $iterm disconnect
}
puts "cts: [llength $early_pins] port registers, [llength $late_pins] other registers, [dict size $partition_pins] partitions"

# Hand-built part of the tree
# The buffer's output net takes its name with _out, since a netlist reader
# refuses a cell and a net of one name.
proc clock_buffer {name master x y input} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

# Distribution to the partitions
# The clock port is on the south edge. Its buffer drives the M7 trunk up the
# middle column to the centre buffer in the channel above the south row,
# which feeds one buffer for each row of partitions. Along each row's channel
# M6 runs from the middle column to repeaters halfway out and on to a
# buffer below each partition's clock pin. The middle partitions of the south
# and north rows are fed from a pad buffer beside the west repeater, so that
# their wire is as long as that of the outer ones, and the middle row, which
# has only groups 3 and 4, from its west repeater. Every partition pin is
# five buffers from the port, and the pads and the middle row's buffer are
# sized below to even out the rest.
set pin_x [dict create]
set pin_y [dict create]
dict for {group iterm} $partition_pins {
    set box [$iterm getBBox]
    dict set pin_x $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict set pin_y $group [expr {[$box yMin] / double($dbu)}]
}
set middle [dict get $pin_x 1]
set west [expr {([dict get $pin_x 0] + $middle) / 2}]
set east [expr {([dict get $pin_x 2] + $middle) / 2}]
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

# The row buffers stand in the south strip and in the channels below the
# middle and north rows, the others 1.6 um below the pins, clear of the halo.
set trunk_net [clock_buffer clock_port BUFx16f_ASAP7_75t_L $port_x 1.0 $core_net]
set channel_y [expr {[dict get $pin_y 3] - 7.0}]
set centre_net [clock_buffer clock_centre BUFx16f_ASAP7_75t_L $middle $channel_y $trunk_net]
set row_groups {0 {0 1 2} 1 {3 4} 2 {5 6 7}}
dict for {row groups} $row_groups {
    set y [expr {[dict get $pin_y [lindex $groups 0]] - 1.6}]
    set row_net [clock_buffer clock_row$row BUFx16f_ASAP7_75t_L $middle [expr {$row == 0 ? 12.0 : $y - 2.0}] $centre_net]
    set west_net [clock_buffer clock_row${row}_west BUFx12f_ASAP7_75t_L $west $y $row_net]
    if {$row == 1} {
        set feeds [dict create 3 $west_net 4 $west_net]
    } else {
        set east_net [clock_buffer clock_row${row}_east BUFx12f_ASAP7_75t_L $east $y $row_net]
        set pad_net [clock_buffer clock_row${row}_pad BUFx12f_ASAP7_75t_L [expr {$west + 2.0}] $y $row_net]
        set feeds [dict create [lindex $groups 0] $west_net [lindex $groups 1] $pad_net [lindex $groups 2] $east_net]
    }
    dict for {group feed} $feeds {
        set net [clock_buffer clock_group$group BUFx8_ASAP7_75t_L [dict get $pin_x $group] $y $feed]
        [dict get $partition_pins $group] connect $net
    }
}

# Register trees
# Both hang on the centre buffer. The port registers get the early tree and
# all others the late one, which the delay buffers below align with the
# registers inside the partitions.
set late_net [clock_buffer clock_late BUFx16f_ASAP7_75t_L [expr {$middle - 6.0}] $channel_y $centre_net]
set early_net [clock_buffer clock_early BUFx16f_ASAP7_75t_L [expr {$middle + 6.0}] $channel_y $centre_net]
foreach iterm $late_pins {
    $iterm connect $late_net
}
foreach iterm $early_pins {
    $iterm connect $early_net
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trees of the registers and of the register clock
build_clock_trees 20 45 {clock_late_out clock_early_out clk_reg}
report_cts > $reports/4_cts_tree.rpt
global_connect
detailed_placement
estimate_parasitics -placement

# Clock nets near the transition limit
# A net whose edges come within a sixth of the 60 ps limit on the placement's
# wire estimate gets a stronger driver, or is split once its driver is the
# strongest and it has two loads or more, the copy standing halfway between
# the driver and the loads it takes, clear of the cells of the nets it joins
# (clock_copy.tcl). The hand-built buffers above are only sized: their
# topology sets the partitions' arrivals, and a copy of the port buffer would
# load the port's own net, which no round can repair. Each round ends with the
# placement legalised, and the next round judges every net again where its
# cells then stand: the nets that feed a copy too, which the legaliser can
# move far from the point asked for where the rows there are full. The rounds
# go on until one finds nothing to repair; the stage stops if a twelfth round
# still does.
proc split_clock_net {net driver} {
    global block
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $loads]
    lassign [$driver getLocation] driver_x driver_y
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
    set middle [lindex $ordered $half $axis]
    set driver_side [expr {$axis == 1 ? $driver_x : $driver_y}]
    set far [expr {$driver_side < $middle ? $high : $low}]
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split[incr ::split_count]]
    set copy_net [odb::dbNet_create $block [$net getName]_split$::split_count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $copy_net
    }
    set far_x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
    set far_y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
    place_clock_copy $copy [expr {($far_x + $driver_x) / 2}] [expr {($far_y + $driver_y) / 2}]
    return [llength $far]
}

set split_count 0
set stronger {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set max_rounds 12
for {set round 1} {1} {incr round} {
    estimate_parasitics -placement
    set repaired 0
    set copies [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set driver NULL
        set load_count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
                incr load_count
            }
        }
        if {$driver eq "NULL" || $worst <= 50.0} {
            continue
        }
        set size [lsearch $stronger [string map {_ASAP7_75t_L {}} [[$driver getMaster] getName]]]
        if {$size >= 0 && $size < [llength $stronger] - 1} {
            set master [[ord::get_db] findMaster [lindex $stronger $size+1]_ASAP7_75t_L]
            puts [format "cts: round %d: %s drives %s at %.1f ps, now %s" $round [$driver getName] [$net getName] $worst [$master getName]]
            $driver swapMaster $master
            incr repaired
        } elseif {$size == [llength $stronger] - 1 && $load_count >= 2 && ![string match clock_* [$driver getName]]} {
            set moved [split_clock_net $net $driver]
            set copy [$block findInst [$driver getName]_split$::split_count]
            dict set copies [$copy getName] [$copy getLocation]
            puts [format "cts: round %d: %s drives %s at %.1f ps, %d loads moved to a copy" $round [$driver getName] [$net getName] $worst $moved]
            incr repaired
        } else {
            puts [format "cts: round %d: %s (%s) drives %s at %.1f ps and stays as it is" $round [$driver getName] [[$driver getMaster] getName] [$net getName] $worst]
        }
    }
    global_connect
    detailed_placement
    dict for {name location} $copies {
        lassign $location x y
        lassign [[$block findInst $name] getLocation] legal_x legal_y
        puts [format "cts: round %d: legalisation moved %s by %.1f um" $round $name [expr {hypot($legal_x - $x, $legal_y - $y) / $dbu}]]
    }
    if {!$repaired} {
        break
    }
    if {$round == $max_rounds} {
        error "cts: clock nets still over 50 ps after $max_rounds rounds of repair"
    }
}
estimate_parasitics -placement

# Partition pins within a few ps of each other
# Each pad takes the size that brings its partitions nearest the mean
# arrival of the others.
proc arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set pad_groups {clock_row0_pad {1} clock_row2_pad {6} clock_row1 {3 4}}
set reference_pins [lmap group {0 2 5 7} {string cat u_group$group/clk_core}]
set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
foreach round {1 2} {
    dict for {pad groups} $pad_groups {
        set inst [$block findInst $pad]
        set target [arrival $reference_pins]
        set best {}
        foreach size $sizes {
            $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
            estimate_parasitics -placement
            set gap [expr {abs([arrival [lmap group $groups {string cat u_group$group/clk_core}]] - $target)}]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $size $gap]
            }
        }
        $inst swapMaster [$db findMaster [lindex $best 0]_ASAP7_75t_L]
        estimate_parasitics -placement
        puts [format "cts: %s as %s, %.1f ps from the others" $pad [lindex $best 0] [lindex $best 1]]
    }
}
set partition_arrivals [lmap group [lsort [dict keys $partition_pins]] {get_property [get_pins u_group$group/clk_core] arrival_max_rise}]
puts [format "cts: partition pins at %.1f to %.1f ps" [tcl::mathfunc::min {*}$partition_arrivals] [tcl::mathfunc::max {*}$partition_arrivals]]

# Latency inside the partition
# The routed view's max_clock_tree_path at the slew that the partition pins
# see, by linear interpolation in its table
proc view_latency {file slew} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set share [expr {min(1.0, max(0.0, ($slew - $x0) / ($x1 - $x0)))}]
    return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
}
set pin_names [lmap group [dict keys $partition_pins] {string cat u_group$group/clk_core}]
set pin_slew [expr {[tcl::mathop::+ {*}[lmap pin $pin_names {get_property [get_pins $pin] slew_max}]] / [llength $pin_names]}]
set inside [view_latency $::env(PARTITION_VIEWS)/channel_group_slow.lib $pin_slew]

# Delay buffers ahead of the register trees
# The late registers are brought to the partitions' own registers. The
# early ones go as far ahead as the port registers may stand below the mean
# arrival of all registers, taken as sign-off takes it, midway between early
# and late arrival at the slow corner: 40 ps, against the 62.5 ps that
# sign-off allows.
proc delay_buffer {root step} {
    global block middle channel_y
    set side [expr {$root eq "clock_late" ? -1.0 : 1.0}]
    set x [expr {$middle + $side * (8.0 + 1.2 * $step)}]
    set inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $root/A] -location [list $x $channel_y] \
        -buffer_name ${root}_delay$step -net_name ${root}_delay${step}_out]
    [[[$block findInst [get_full_name $inst]] findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
}

# The last delay buffer, or the root where there is none, takes the size
# that lands nearest the aim.
proc trim {root measure aim} {
    global block db sizes
    set inst [$block findInst $root]
    set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    if {[string match ${root}_delay* [$driver getName]]} {
        set inst $driver
    }
    set best {}
    foreach size $sizes {
        $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
        estimate_parasitics -placement
        set gap [expr {abs([{*}$measure] - $aim)}]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $size $gap]
        }
    }
    $inst swapMaster [$db findMaster [lindex $best 0]_ASAP7_75t_L]
    estimate_parasitics -placement
}

set late_sinks [tree_pins clock_late]
set early_sinks [tree_pins clock_early]
set partition_mean [arrival $pin_names]
set late_aim [expr {$partition_mean + $inside}]
set late_steps 0
while {[arrival $late_sinks] < $late_aim - 12.0} {
    delay_buffer clock_late [incr late_steps]
}
trim clock_late [list arrival $late_sinks] $late_aim
set early_steps 0
while {[mean_offset $early_sinks] < -45.0} {
    delay_buffer clock_early [incr early_steps]
}
trim clock_early [list mean_offset $early_sinks] -40.0
puts [format "cts: partitions %.1f ps, inside %.1f ps at %.1f ps slew; late registers %.1f ps after %d delay buffers, early %.1f ps after %d, %.1f ps from the mean" \
    $partition_mean $inside $pin_slew [arrival $late_sinks] $late_steps [arrival $early_sinks] $early_steps [mean_offset $early_sinks]]

# The hand-built buffers and the delay buffers stay as they are. Repairs
# size and move tree cells they did not build, and the aims above would be
# lost.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
global_connect
detailed_placement
check_placement -verbose

# Layers of the tree nets, which the buffers of later repairs keep too
keep_net_layers M6-M7 [lmap net [clock_nets trunk] {$net getName}]
keep_net_layers M2-M5 [lmap net [clock_nets leaf] {$net getName}]

# Scan chains along the tree
# The top's own chains, 16 on clk_core and 17 on clk_reg, take their flops
# leaf by leaf, as in the partitions. A chain may not end on a
# synchronizer's inner stage.
source flow/channel_group/scan_restitch.tcl
set chain_of [dict create]
foreach {chain clock} {16 clk_core 17 clk_reg} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set chain_of [string map {\\ {}} [get_full_name $cell]] $chain
    }
}
set chain_flops [dict create 16 {} 17 {}]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $chain_of $name]} {
        dict lappend chain_flops [dict get $chain_of $name] $inst
    }
}
set ends [restitch_ends {16 17}]
dict for {chain flops} $chain_flops {
    lassign [restitch_order $flops 20.0] order leaf_count
    set same_leaf [restitch_chain [dict get $ends $chain] $order {*sync*.stage1* *sync*.stage2*}]
    puts "cts: scan chain $chain restitched over $leaf_count leaves, [llength $order] flops, $same_leaf hops within a leaf"
}
puts "cts: [restitch_sweep] buffers left without loads removed"
global_connect
detailed_placement

# Timing behind the tree
# The constraints are read again with the tree built, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design

# Setup keeps 10 ps in hand for routing. Hold is repaired at both corners,
# each with its own derates. The repairs leave slew misses on the scan
# enable tree, which is not timed, so repair_design follows them.
repair_timing -setup -setup_margin 10
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
source flow/channel_group/stage_report.tcl
source flow/propagation_emulator/clock_report.tcl
