# Top level ECO

# Pad each table and partition input that comes within 0.1 ns of its hold
# time in any scene with a delay cell. The tables need up to 1.05 ns of hold,
# the partition's views move with each of its layouts, and the fast corner's
# lower capacitance takes some of the margin that layout keeps on nominal wires.
set macro_hold_margin 0.1
set padded 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack >= $macro_hold_margin || [sta::is_clock $pin]} {
            continue
        }
        puts [format "pad %-36s hold slack %.3f ns" [get_full_name $pin] $slack]
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [get_full_name $pin]] \
            -buffer_name macro_hold -net_name macro_hold
        incr padded
    }
}
puts "macro inputs padded for hold: $padded"
