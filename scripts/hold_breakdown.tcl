# Hold slack of a sample of scan hops at the fast corner, split into its parts

foreach name {ROUTED SPEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_breakdown: $name is not set"
    }
}
foreach name {ROUTED SPEF} {
    if {![file readable $::env($name)]} {
        error "hold_breakdown: $name $::env($name) can't be read"
    }
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
set sample [expr {[info exists ::env(SAMPLE)] ? $::env(SAMPLE) : 200}]
if {![string is integer -strict $sample] || $sample < 1} {
    error "hold_breakdown: SAMPLE is $sample, not a count"
}
set scan_flops SDFH*

# Views of the fast corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]]
        if {[llength $files]} {
            read_liberty [lindex $files 0]
        }
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
    read_liberty $::env(PARTITION_VIEWS)/channel_group_fast.lib
}

# Layout, constraints and parasitics as sign-off reads them behind a built tree
read_db $::env(ROUTED)
set block [ord::get_db_block]
set design [$block getName]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} {
        error "hold_breakdown: no timing view of $master, which [$inst getName] needs; set PARTITION_VIEWS"
    }
}
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/$design.$mode.sdc"}]
set SIGNOFF_MODE $mode
set SIGNOFF_CORNER FF
set SIGNOFF_ROLE fast
set clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# A SPEF of another layout leaves most drivers without parasitics. A few
# nets without loads have none in any SPEF.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "hold_breakdown: report_parasitic_annotation gave no count of unannotated drivers"
}
if {$unannotated > max(10, 0.01 * [llength [$block getNets]])} {
    error "hold_breakdown: $unannotated drivers of $design have no parasitics in $::env(SPEF)"
}

# Netlist walks
# Inverters count as buffers in the walks, because repair and the scan
# chains use them as repeaters.
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]
        && ![string match INV* [$master getName]]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr inputs [expr {[$mterm getIoType] eq "INPUT"}]
        incr outputs [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Driver of an input pin behind any buffers: {port NAME}, {pin ITERM} or
# {none}, and the buffers passed
proc driver_of {iterm} {
    set buffers {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none $buffers]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "INPUT"} {
                    return [list [list port [$term getName]] $buffers]
                }
            }
            return [list none $buffers]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list [list pin $driver] $buffers]
        }
        lappend buffers [$inst getName]
        set iterm [input_of $inst]
    }
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# Cells of the clock path of a flop, from its leaf driver up to the source.
# A clock gate is followed through its clock input.
proc clock_cells {inst} {
    set cells {}
    set iterm [clock_pin $inst]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[lsearch -exact $cells [$cell getName]] >= 0} {
            break
        }
        lappend cells [$cell getName]
        set next [clock_pin $cell]
        set iterm [expr {$next ne "NULL" ? $next : [input_of $cell]}]
    }
    return $cells
}

# Scan hops
# A hop runs from a scan flop's QN to the SI of the next scan flop, through
# buffers and inverters only. Chains are followed from each flop whose SI no
# flop drives.
set flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_flops [[$inst getMaster] getName]] && [$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "hold_breakdown: $design has no scan flops ($scan_flops)"
}
set next [dict create]
set feeders [dict create]
foreach capture $flops {
    lassign [driver_of [$capture findITerm SI]] driver buffers
    lassign $driver type object
    if {$type eq "pin" && [string match $scan_flops [[[$object getInst] getMaster] getName]] \
        && [[$object getMTerm] getName] eq "QN"} {
        dict lappend next [[$object getInst] getName] [list [$capture getName] $buffers]
    } else {
        set label [expr {$type eq "port" ? $object : $type eq "pin" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : "unconnected"}]
        dict set feeders [$capture getName] [string map {\\ {}} $label]
    }
}
set hops {}
set chains 0
set walked [dict create]
foreach {head chain} [lsort -dictionary -stride 2 -index 1 $feeders] {
    incr chains
    set pending [list $head]
    while {[llength $pending]} {
        set pending [lassign $pending launch]
        if {[dict exists $walked $launch] || ![dict exists $next $launch]} {
            continue
        }
        dict set walked $launch 1
        foreach hop [dict get $next $launch] {
            lassign $hop capture buffers
            lappend hops [list $chain $launch $capture $buffers]
            lappend pending $capture
        }
    }
}
if {![llength $hops]} {
    error "hold_breakdown: $design has [llength $flops] scan flops but no hop from one QN to the next SI"
}
set linked 0
foreach entries [dict values $next] {
    incr linked [llength $entries]
}
if {$linked != [llength $hops]} {
    error "hold_breakdown: [expr {$linked - [llength $hops]}] of $linked hops lie on no chain from a scan input"
}

# Sample, evenly spread over the chains in their order
set count [expr {min($sample, [llength $hops])}]
set picked {}
for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $hops [expr {int(($index + 0.5) * [llength $hops] / $count)}]]
}

# Parts of one hop's hold check, in ps. Launch is the early clock arrival
# at the launching flop, capture the late one at the capturing flop, and
# the credit the common path's pessimism that the timer gives back.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc hop_parts {launch capture {edge ""}} {
    set clock [clock_pin [[ord::get_db_block] findInst $launch]]
    set from [get_pins $launch/[[$clock getMTerm] getName]]
    set options [list -path_delay min -from $from]
    switch -- $edge {
        ^ {lappend options -rise_to [get_pins $capture/SI]}
        v {lappend options -fall_to [get_pins $capture/SI]}
        default {lappend options -to [get_pins $capture/SI]}
    }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set points [$end points]
    set start [ps [[lindex $points 0] arrival]]
    set hold_buffers 0.0
    set previous $start
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set arrival [ps [$point arrival]]
        if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name [get_property $pin instance]]]} {
            set hold_buffers [expr {$hold_buffers + $arrival - $previous}]
        }
        set previous $arrival
    }
    set launch_clock [ps [sta::time_ui_sta [get_property $from arrival_min_rise]]]
    set capture_clock [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
    set credit [ps [expr {-[$end check_crpr]}]]
    set hold_time [ps [$end margin]]
    set required [ps [expr {[$end data_required_time] - [$end target_clk_time]}]]
    set arrival [ps [$end data_arrival_time]]
    return [dict create edge [$end end_transition] launch $launch_clock capture $capture_clock credit $credit \
        clock [expr {$capture_clock - $launch_clock - $credit}] clock_to_q [expr {$start - $launch_clock}] \
        data [expr {$arrival - $start}] hold_buffers $hold_buffers hold_time $hold_time \
        uncertainty [expr {$required - $capture_clock - $hold_time + $credit}] slack [ps [$end slack]]]
}

# Timing with the derates, then again without them for their share
set parts {}
set untimed {}
foreach hop $picked {
    lassign $hop chain launch capture buffers
    set found [hop_parts $launch $capture]
    if {![dict size $found]} {
        lappend untimed "[string map {\\ {}} $launch] to [string map {\\ {}} $capture]"
    }
    lappend parts $found
}
if {[llength $untimed]} {
    error "hold_breakdown: [llength $untimed] of [llength $picked] hops have no hold check in $mode mode, first [lindex $untimed 0]"
}
unset_timing_derate
set plain {}
foreach hop $picked found $parts {
    lassign $hop chain launch capture buffers
    set base [hop_parts $launch $capture [dict get $found edge]]
    if {![dict size $base]} {
        error "hold_breakdown: the hop from [string map {\\ {}} $launch] has no hold check without the derates"
    }
    lappend plain $base
}

# Table of the hops
set columns {chain hop leaf launch capture credit clock derate clk_qn data hold_buf n_buf hold_t uncert slack no_buf launch_flop capture_flop common}
set scope "[llength $picked] of [llength $hops] scan hops in $chains [expr {$chains == 1 ? "chain" : "chains"}]"
set lines [list "Hold of $design at FF in $mode mode with the sign-off derates, $scope" \
    "Times in ps. clock = capture - launch - credit, the clock paths' cost to hold, and derate the part of it due to the derates." \
    "leaf tells whether the two flops hang on the same leaf clock buffer, and common names the last clock cell they share." \
    "no_buf is the slack less the hold buffers' own delay, an estimate that leaves their wire as it is." ""]
set format "%-14s %5s %-4s %7s %7s %6s %6s %6s %6s %6s %8s %5s %6s %6s %6s %7s  %s  %s  %s"
lappend lines [format $format {*}$columns]
set groups [dict create]
set common_points [dict create]
set number 0
foreach hop $picked found $parts base $plain {
    lassign $hop chain launch capture buffers
    incr number
    set launch_cells [clock_cells [$block findInst $launch]]
    set capture_cells [clock_cells [$block findInst $capture]]
    set shared [expr {[lindex $launch_cells 0] eq [lindex $capture_cells 0] ? "same" : "two"}]
    set common none
    foreach cell $launch_cells {
        if {[lsearch -exact $capture_cells $cell] >= 0} {
            set common $cell
            break
        }
    }
    set derate [expr {[dict get $found clock] - [dict get $base clock]}]
    set data_derate [expr {[dict get $base clock_to_q] + [dict get $base data] - [dict get $found clock_to_q] - [dict get $found data]}]
    set without [expr {[dict get $found slack] - [dict get $found hold_buffers]}]
    set row [dict merge $found [dict create derate $derate data_derate $data_derate without $without \
        buffers [llength [lsearch -all -glob $buffers hold*]] needed [expr {max(0.0, -$without)}]]]
    dict lappend groups [expr {$shared eq "same" ? "same leaf buffer" : "two leaf buffers"}] $row
    dict lappend groups "all hops" $row
    dict lappend common_points [string map {\\ {}} $common] $row
    lappend lines [format "%-14s %5d %-4s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %8.1f %5d %6.1f %6.1f %6.1f %7.1f  %s  %s  %s" \
        $chain $number $shared [dict get $row launch] [dict get $row capture] [dict get $row credit] [dict get $row clock] \
        $derate [dict get $row clock_to_q] [dict get $row data] [dict get $row hold_buffers] [dict get $row buffers] \
        [dict get $row hold_time] [dict get $row uncertainty] [dict get $row slack] $without \
        [string map {\\ {}} $launch] [string map {\\ {}} $capture] [string map {\\ {}} $common]]
}

# Summary by leaf buffer
proc mean {rows key} {
    set sum 0.0
    foreach row $rows {
        set sum [expr {$sum + [dict get $row $key]}]
    }
    return [expr {$sum / [llength $rows]}]
}

proc worst {rows key} {
    return [tcl::mathfunc::max {*}[lmap row $rows {dict get $row $key}]]
}

set order [lmap group {"same leaf buffer" "two leaf buffers" "all hops"} {
    if {![dict exists $groups $group]} {
        continue
    }
    set group
}]
set summary [list [format "%-44s%s" "Means, ps" [join [lmap group $order {format %18s $group}] ""]]]
lappend summary [format "%-44s%s" "hops" [join [lmap group $order {format %18d [llength [dict get $groups $group]]}] ""]]
foreach {label key} {
    "launch clock, early" launch
    "capture clock, late" capture
    "common path credit" credit
    "clock cost (capture - launch - credit)" clock
    "  of it from the derates" derate
    "clock to QN" clock_to_q
    "data wire and buffers" data
    "  of it hold buffer delay" hold_buffers
    "  hold buffers per hop" buffers
    "data lost to the early derate" data_derate
    "hold time" hold_time
    "uncertainty" uncertainty
    "slack" slack
    "slack without hold buffers (estimate)" without
    "hold buffer delay needed for 0 ps (estimate)" needed
} {
    lappend summary [format "%-44s%s" $label [join [lmap group $order {format %18.1f [mean [dict get $groups $group] $key]}] ""]]
}
lappend summary [format "%-44s%s" "  the worst hop's need" \
    [join [lmap group $order {format %18.1f [worst [dict get $groups $group] needed]}] ""]]
lappend summary [format "%-44s%s" "hops that need hold buffers" [join [lmap group $order {
    format %18d [llength [lsearch -all -exact [lmap row [dict get $groups $group] {expr {[dict get $row needed] > 0}}] 1]]
}] ""]]

# Where the clock paths part
lappend summary "" [format "%-44s %5s %8s %8s" "Last common clock cell" hops clock slack]
set ranked [lsort -integer -decreasing -index 1 [lmap {cell rows} $common_points {list $cell [llength $rows]}]]
foreach entry [lrange $ranked 0 9] {
    set rows [dict get $common_points [lindex $entry 0]]
    lappend summary [format "%-44s %5d %8.1f %8.1f" [lindex $entry 0] [llength $rows] [mean $rows clock] [mean $rows slack]]
}

set stream [open $::env(REPORT) w]
puts $stream [join $lines \n]
puts $stream ""
puts $stream [join $summary \n]
close $stream
puts "hold_breakdown: $design $mode FF, $scope"
foreach line $summary {
    puts "hold_breakdown: $line"
}
