# Router commands of the functional ECO

# The design takes on the target netlist's signals at its registers,
# partitions and ports, and keeps every cell that still serves. Returns the
# number of nets with other pins.
proc update_to_netlist {target} {
    return [update_netlist $target]
}
