# Tracker partition ECO

# Pad each bank input that comes within 0.1 ns of its hold time at a
# sign-off corner with a delay cell. The banks need up to 1.05 ns of hold,
# and the fast corner's lower capacitance takes up to 22 ps of the margin
# that layout keeps on nominal wires.
set bank_hold_margin 0.1
set padded 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack >= $bank_hold_margin || [sta::is_clock $pin]} {
            continue
        }
        puts [format "pad %-28s hold slack %.3f ns" [get_full_name $pin] $slack]
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [get_full_name $pin]] \
            -buffer_name bank_hold -net_name bank_hold
        incr padded
    }
}
puts "bank inputs padded for hold: $padded"
