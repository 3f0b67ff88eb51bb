# Top level ECO

# Balance the strip's clock on the extracted routes. The tree builder put
# the tree at 0.101 ns of skew on its estimates, and the routed tree of
# release 3.1 came to 0.204 ns, against the 0.20 ns bound of the clock tree
# check: the header line's free leaves early, the gated branch of ingress
# entry 0 late. Resize tree cells until the registers spread over 0.16 ns at
# the slow corner at most, and route the resized cells' nets again.
source $flow_dir/lib/skew.tcl
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set skew_changes [balance_clock_skew clk 0.16 0.15]
detailed_placement
puts "clock skew balance: [llength $skew_changes] cells resized, [skew_unroute [lmap change $skew_changes {lindex $change 0}] $places] nets to route again"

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

# Buffer input ports that reach logic directly
# Repair after the clock tree split rst_n's loads and left the reset
# synchronizer's first stage on the port net itself, which sign-off's
# electrical check refuses. A port with one load on a register's data pin
# keeps it, and antenna diodes stay on the port net.
set port_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[sta::is_clock_src [sta::get_port_pin [get_ports [$term getName]]]]} {
        continue
    }
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_antenna* [$master getName]]} {
            continue
        }
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]] &&
            [[$iterm getMTerm] getName] ne "D"} {
            incr logic
        }
    }
    if {$logic == 0 && [llength $loads] <= 1} {
        continue
    }
    puts "buffer input port [$term getName] ahead of [llength $loads] loads"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -buffer_name port_buffer -net_name port_buffered
    incr port_buffers
}
puts "input ports buffered: $port_buffers"
