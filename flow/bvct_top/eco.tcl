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
