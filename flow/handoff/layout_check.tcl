# Read-back of one level's hand-off DEF and LEF in the router
# LEVEL, DEF, LEF, BLOCKS (the abstracts of the blocks that the DEF places)
# and INSTANCES, the count of each that it must place (name:count)

set level $::env(LEVEL)
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "layout_check: FAIL $text"
}

# Kit, macro and block abstracts, then the layout
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach path [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $path
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
}
foreach path $::env(BLOCKS) {
    read_lef $path
}
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# DEF
if {[$block getName] ne $level} {
    fail "the DEF holds [$block getName]"
}
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set unplaced 0
set placed [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    dict incr placed [[$inst getMaster] getName]
}
set signal_pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$term getName]
    }
}
puts [format "layout_check: %s DEF %.3f x %.3f um, %d cells, %d nets, %d signal pins, %d unplaced" \
    $level $width $height [llength [$block getInsts]] [llength [$block getNets]] [llength $signal_pins] $unplaced]
if {$unplaced} {
    fail "$unplaced cells of the DEF are not placed"
}
foreach entry $::env(INSTANCES) {
    lassign [split $entry :] name wanted
    set count [expr {[dict exists $placed $name] ? [dict get $placed $name] : 0}]
    puts "layout_check: $level DEF places $count $name"
    if {$count != $wanted} {
        fail "the DEF places $count instances of $name, not $wanted"
    }
}

# Abstract
# It is read last, as a chip reads it, and must match the DEF.
read_lef $::env(LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $level]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    fail "[file tail $::env(LEF)] holds no macro $level"
} else {
    set lef_width [expr {double([$master getWidth]) / $units}]
    set lef_height [expr {double([$master getHeight]) / $units}]
    set lef_signals {}
    set supplies {}
    set bare {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend lef_signals [$mterm getName]
        }
        set shapes 0
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
        if {!$shapes} {
            lappend bare [$mterm getName]
        }
    }
    set obstructions [llength [$master getObstructions]]
    puts [format "layout_check: %s LEF %.3f x %.3f um, %d signal pins, supplies %s, %d obstructions" \
        $level $lef_width $lef_height [llength $lef_signals] [lsort $supplies] $obstructions]
    if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
        fail "the LEF's size differs from the DEF's die"
    }
    set only_lef [lmap name $lef_signals {expr {$name in $signal_pins ? [continue] : $name}}]
    set only_def [lmap name $signal_pins {expr {$name in $lef_signals ? [continue] : $name}}]
    if {[llength $only_lef] || [llength $only_def]} {
        fail "pins of the LEF alone: [lrange $only_lef 0 4], of the DEF alone: [lrange $only_def 0 4]"
    }
    if {[lsort $supplies] ne {VDD VSS}} {
        fail "supply pins [lsort $supplies], not VDD and VSS"
    }
    if {[llength $bare]} {
        fail "pins without shapes: [lrange $bare 0 4]"
    }
    if {!$obstructions} {
        fail "the LEF has no obstruction"
    }
}

puts "layout_check: $level [expr {[llength $failures] ? "FAIL" : "PASS"}]"
if {[llength $failures]} {
    exit 1
}
