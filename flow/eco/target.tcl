# Target netlist of the ECO: the new synthesized netlist with the scan flops
# and chains of the routed top
# Every flop that the routed top has as a scan flop takes its routed master,
# scan_en on its enable and its chain source on its scan input, and the top's
# scan outputs take their chain ends, so that the netlist update finds the
# scan connections unchanged. Flops that the routed top lacks stay plain here.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
source flow/propagation_emulator/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Output net of a chain source, made where the netlist leaves it open
proc source_net {kind name} {
    set block [ord::get_db_block]
    switch $kind {
        port {
            return [[$block findBTerm $name] getNet]
        }
        pin {
            lassign [split $name /] inst_name pin_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
        }
        flop {
            set iterm [[$block findInst $name] findITerm QN]
        }
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {\\ {}} $name]_scan]
        $iterm connect $net
    }
    return $net
}

set stream [open $::env(SCAN_RECORD)]
set records [split [string trim [read $stream]] \n]
close $stream

# Scan flops first, so that every source exists as the routed top has it
set swapped 0
foreach record $records {
    lassign [split $record \t] kind name master
    if {$kind ne "flop"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco target: $name of the routed top is not in the new netlist"
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $master] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Scan inputs and outputs
# The RTL drives the top's own scan outputs low; their tie cells go.
foreach record $records {
    lassign [split $record \t] kind name master source_kind source_name
    set net [source_net $source_kind $source_name]
    if {$kind eq "flop"} {
        [[$block findInst $name] findITerm SI] connect $net
        continue
    }
    set port [$block findBTerm $name]
    set old [$port getNet]
    if {$old eq $net} {
        continue
    }
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[llength [$old getITerms]] == 0} {
                odb::dbInst_destroy $tie
            }
        }
    }
    $port disconnect
    $port connect $net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
puts "eco target: $swapped scan flops as routed, [llength $plain] plain flops: $plain"
write_db $::env(TARGET)
