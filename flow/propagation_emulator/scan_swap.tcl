# Scan flops in place of the top's plain ones
# Sourced by floorplan.tcl after linking, before any instance joins a region
# or a supply. The flops of the reset synchronizers keep their asynchronous
# clear and stay as they are.

set scan_block [ord::get_db_block]
set scan_enable [[$scan_block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$scan_block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $scan_block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops now scan flops"
