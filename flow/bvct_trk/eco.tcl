# Tracker partition ECO

# Balance the partition's clock on the extracted routes. Its skew bound is
# 0.15 ns, and the routed skew has followed the tree builder's choice of
# cells from 0.137 to 0.226 ns (runs trk-cts-8 and grade-signoff-2). Resize
# tree cells until the registers spread over 0.12 ns at the slow corner at
# most, and route the resized cells' nets again.
source $flow_dir/lib/skew.tcl
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set skew_changes [balance_clock_skew clk 0.12 0.15]
detailed_placement
puts "clock skew balance: [llength $skew_changes] cells resized, [skew_unroute [lmap change $skew_changes {lindex $change 0}] $places] nets to route again"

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
