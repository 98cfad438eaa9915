# Spare gates stay out of the sweep of buffers without loads
# Sourced after the scan restitching procs. A spare inverter or buffer has an
# open output by design and is dont_touch.
rename restitch_is_buffer restitch_is_repair_buffer
proc restitch_is_buffer {inst} {
    expr {![string match spare_* [$inst getName]] && [restitch_is_repair_buffer $inst]}
}
