# Hand-off views of one level from its final database, one view a session
# VIEW is lef, netlist, sdc or lib. The timing views take CORNER and SPEF, at
# the top PARTITION_LIB, and sdc MODE, lib SDC_COPY. At the top, PARTITION_LEF
# is the shipping partition's abstract, which the database must match.

set view $::env(VIEW)
set level $::env(LEVEL)
set out $::env(OUT)
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "views.tcl: $::env(DATABASE) holds [$block getName], not $level"
}

# Partition abstract
# The top's database holds the partition's abstract as the top was routed
# to it. A later partition must keep every pin shape, or the top's wires end
# beside its pins, so the views stop here when PARTITION_LEF differs.
if {[info exists ::env(PARTITION_LEF)]} {
    set units [$block getDbUnitsPerMicron]
    set partition [file rootname [file tail $::env(PARTITION_LEF)]]
    set master [[ord::get_db] findMaster $partition]
    if {$master eq "NULL"} {
        error "views.tcl: $::env(DATABASE) holds no $partition"
    }
    set held [dict create]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend held [$mterm getName] \
                    [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set drawn [dict create]
    set pin ""
    set source [open $::env(PARTITION_LEF)]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set drawn $pin {}
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            dict lappend drawn $pin [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
        }
    }
    close $source
    set moved {}
    foreach name [lsort -unique [concat [dict keys $held] [dict keys $drawn]]] {
        set before [expr {[dict exists $held $name] ? [lsort [dict get $held $name]] : "none"}]
        set after [expr {[dict exists $drawn $name] ? [lsort [dict get $drawn $name]] : "none"}]
        if {$before ne $after} {
            lappend moved $name
        }
    }
    puts "views: [dict size $drawn] pins of $partition in [file tail $::env(PARTITION_LEF)], [llength $moved] differ from the top's database"
    if {[llength $moved]} {
        error "views.tcl: the pins of $partition in $::env(PARTITION_LEF) differ from those in $::env(DATABASE): [lrange $moved 0 9]"
    }
}

# Abstract
# Every layer in use is closed over the whole outline, as in the partition's
# own abstract, so the chip crosses the block only above its top layer.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out
    exit
}

# Netlist without physical-only cells
# Taps, fillers and decaps have no function and no Liberty view. Tie cells
# stay, since they drive logic.
if {$view eq "netlist"} {
    set dropped {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]} {
                lappend dropped [$master getName]
            }
        }
    }
    set counts [dict create]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name in $dropped} {
            dict incr counts $name
        }
    }
    dict for {name count} $counts {
        puts "views: dropped $count $name"
    }
    write_verilog -remove_cells $dropped $out
    exit
}

# Kit, macro and partition views of the corner alone
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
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
if {[info exists ::env(PARTITION_LIB)]} {
    read_liberty $::env(PARTITION_LIB)
}
read_spef $::env(SPEF)

# The SPEF is read again after the constraints, because a load set once the
# port budgets have started the timer counts only from the next SPEF read.
set SIGNOFF_CORNER $corner
set SIGNOFF_ROLE $role
set clock_tree_built 1

# Constraints folder of the release
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

# Constraints for the chip
# The timer resolves the port budgets of the project's constraints to
# reference pins, which are right at every corner. The derates and slew
# limits of the session's corner are left out, because derate.tcl and
# transition.tcl go with the file.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    set SIGNOFF_MODE $mode
    read_sdc $sdc_dir/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    set written $out.written
    write_sdc -digits 4 $written

    set source [open $written]
    set lines [split [read $source] \n]
    close $source
    file delete $written
    set sdc [open $out w]
    puts $sdc "# $level, $mode mode (times in ps, loads in fF)"
    puts $sdc "# Written by the timer from $sdc_dir/$level.$mode.sdc on the final layout."
    puts $sdc "# Read derate.tcl with SIGNOFF_CORNER set (SS, TT or FF), then transition.tcl."
    puts $sdc ""
    puts $sdc "set_units -time ps -capacitance fF"
    set kept 0
    foreach line $lines {
        if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]
            || [regexp {^set_(timing_derate|max_transition)\s} $line]} {
            continue
        }
        puts $sdc $line
        incr kept
    }
    close $sdc
    puts "views: $mode constraints of $level, $kept lines"
    exit
}

# Timing model
# The model is written from the functional constraints without the port
# drivers, since the model writer counts a clock port's driver into every
# arc. The test pins are set free, so that the chip can time the shift mode
# with the same model. The reset pins reach the outputs through the
# synchronizers' asynchronous clears, which the timer follows only when told.
if {$view eq "lib"} {
    set SIGNOFF_MODE func
    set source [open $sdc_dir/$level.func.sdc]
    set kept {}
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            lappend kept [string map [list {[file dirname [info script]]} [file normalize $sdc_dir]] $line]
        }
    }
    close $source
    set copy [open $::env(SDC_COPY) w]
    puts $copy [join $kept \n]
    close $copy
    read_sdc $::env(SDC_COPY)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    foreach pin [get_ports -quiet {scan_en test_mode}] {
        unset_case_analysis $pin
    }
    set sta_preset_clear_arcs_enabled 1
    write_timing_model -library_name ${level}_$corner -cell_name $level $out
    puts "views: $corner model of $level"
    exit
}

error "views.tcl: unknown view $view"
