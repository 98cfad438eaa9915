# Clock transition at every pin of the clock tree of a level, at one corner
# (CORNER is SS, TT or FF) in one mode (MODE is func or shift), on the final
# layout (ROUTED) with its extracted parasitics (SPEF). The top also reads
# the partition's view of the corner from PARTITION_VIEWS. The report goes to
# REPORT, and the check fails where a pin is over 60 ps.

set corner $::env(CORNER)
set mode $::env(MODE)
set limit 60.0

# Views of the corner, for every threshold flavour that the layout may use,
# then the layout and the constraints of its level and of the mode as
# sign-off reads them behind a built tree. A layout that is loaded already is
# checked as it stands.
if {[ord::get_db_block] eq "NULL"} {
    set role [dict get {SS slow TT typical FF fast} $corner]
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {LVT SLVT RVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            foreach path [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
                read_liberty $path
            }
        }
    }
    foreach macro {fakeregfile_128x64 fakeram_256x64} {
        read_liberty $lib_dir/$macro.lib
    }
    if {[info exists ::env(PARTITION_VIEWS)]} {
        read_liberty $::env(PARTITION_VIEWS)/channel_group_$role.lib
    }
    read_db $::env(ROUTED)

    set SIGNOFF_MODE $mode
    set SIGNOFF_CORNER $corner
    set SIGNOFF_ROLE $role
    set clock_tree_built 1
    set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
    read_sdc $sdc_dir/[[ord::get_db_block] getName].$mode.sdc
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# Pins of the clock tree
# The walk starts at the clocks' source ports and goes through every cell
# whose output carries a clock: buffers, inverters, gates and muxes. It takes
# each pin on its way, the clock pins of registers and macros included.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $source]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
        }
    }
}
set seen [dict create]
set pins {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
        lappend pins [get_ports [$term getName]]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![drives_clock $inst]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Slews
# A pin that no clock reaches in this mode has no clock slew to judge, and
# fails too.
set slews {}
set unclocked {}
foreach pin $pins {
    if {![llength [get_property $pin clocks]]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over {}
foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
        lappend over $entry
    }
}

# Report
set lines [list "Clock transition of [$block getName] at $corner in $mode mode, limit $limit ps" \
    "[llength $pins] pins of the tree, [llength $over] over the limit, [llength $unclocked] with no clock" "" \
    [format "%9s  %s" "slew ps" pin]]
foreach entry [lrange $slews 0 19] {
    lappend lines [format "%9.1f  %s" {*}$entry]
}
lappend lines ""
if {[llength $over] || [llength $unclocked] || ![llength $slews]} {
    set verdict "FAIL $mode $corner:"
    if {[llength $over]} {
        append verdict [format " %d pins over %.0f ps, worst %.1f ps at %s;" [llength $over] $limit {*}[lindex $over 0]]
    }
    if {[llength $unclocked]} {
        append verdict " no clock reaches [lindex $unclocked 0] and [expr {[llength $unclocked] - 1}] more;"
    }
    if {![llength $slews]} {
        append verdict " no pin of a clock tree found;"
    }
    lappend lines [string trimright $verdict ";"]
} else {
    lappend lines [format "PASS %s %s: worst %.1f ps at %s" $mode $corner {*}[lindex $slews 0]]
}

set stream [open $::env(REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[string match FAIL* [lindex $lines end]]} {
    error "clock_slew.tcl: [lindex $lines end]"
}
