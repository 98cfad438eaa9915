# Scan structure of the routed top, for the ECO's target netlist
# Each scan flop is written with its master and the source of its scan
# input, traced back through the buffers that hold and slew repair put on the
# chain, and each scan output port with its source. A source is a flop, an
# instance pin of a partition or a port.

read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]

proc buffer_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return [$inst findITerm A]
    }
    return ""
}

proc chain_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan_record: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [buffer_input $inst]
        if {$input eq ""} {
            if {[[$inst getMaster] isBlock]} {
                return [list pin [$inst getName]/[[$driver getMTerm] getName]]
            }
            if {[[$driver getMTerm] getName] ne "QN"} {
                error "scan_record: [$inst getName] drives the chain from [[$driver getMTerm] getName]"
            }
            return [list flop [$inst getName]]
        }
        set net [$input getNet]
    }
}

set stream [open $::env(SCAN_RECORD) w]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
        continue
    }
    set source [chain_source [[$inst findITerm SI] getNet]]
    puts $stream [join [list flop [$inst getName] $master {*}$source] \t]
    incr flops
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        puts $stream [join [list port [$bterm getName] - {*}[chain_source [$bterm getNet]]] \t]
    }
}
close $stream
puts "scan_record: $flops scan flops"
