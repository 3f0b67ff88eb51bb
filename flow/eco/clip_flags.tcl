# Clip flags of release 2.1

# The new registers of the patched RTL, and the gates of their fan-in cones
# and of the changed read data, written in the spare mix's cells. Nets that
# end in a number per victim line are new; the others are release 2.0's.
# Nets of release 2.0 that carry the strobes come from the tap file, found
# by simulating release 2.0's netlist.
proc tap_net {function} {
    foreach line [split [string trim [read [set handle [open $::env(TAPS)]]]] \n] {
        if {[lindex $line 0] eq $function} {
            close $handle
            return [lrange $line 1 end]
        }
    }
    close $handle
    fail "the tap file names no net for $function"
}


# The egress register that takes header_valid, and each line's clipped bit
set header_valid [eco_net_of {u_egress.eg_valid$_DFF_PP0_} D]
set header_flop [lindex [eco_driver_of $header_valid] 0]

# Map the change around the saturation counter and its increment, where the
# clipped bits and the register file's write strobe already meet
set anchor_a [[eco_inst {u_registers.saturations\[0\]$_DFF_PP0_}] getLocation]
set anchor_b [[eco_inst {u_egress.saturation_increment\[0\]$_DFF_PP0_}] getLocation]
set eco_anchor [list [expr {([lindex $anchor_a 0] + [lindex $anchor_b 0]) / 2}] \
    [expr {([lindex $anchor_a 1] + [lindex $anchor_b 1]) / 2}]]

set write_n [eco_nearest_copy [tap_net write_n]]
set status_select_n [eco_nearest_copy [tap_net status_select_n]]
set read_ok_n [eco_nearest_copy [tap_net read_ok_n]]
set header_valid [eco_nearest_copy [list $header_valid]]

# header_valid takes one inverter for the four lines, to stay under the fanout limit
set gates {}
lappend gates [list header_valid_n inv u_egress.header_valid_n \
    [list A $header_valid Y eco_header_valid_n]]

# STATUS strobes of the register file
lappend gates [list status_write nor2 u_registers.status_write \
    [list A $write_n B $status_select_n Y eco_status_write]]
lappend gates [list status_read nor2 u_registers.status_read \
    [list A $status_select_n B $read_ok_n Y eco_status_read]]

for {set line 0} {$line < 4} {incr line} {
    set bit [expr {4 + $line}]
    set clipped_flop [format {u_egress.g_return\[%d\].saturated_q$_DFF_PP0_} $line]
    set clipped [eco_nearest_copy [list [eco_net_of $clipped_flop Q]]]
    set data [eco_nearest_copy [list [eco_net_of [format {u_ring_crossing.held_data\[%d\]$_DFF_P_} $bit] Q]]]

    # Clip event of the line, in step with the saturation increment
    lappend gates [list event_next$line mux u_egress.clip_event_next\[$line\] \
        [list A0 $clipped A1 TIE S eco_header_valid_n X eco_event_next$line]]
    lappend gates [list event$line flop u_egress.clip_event\[$line\] \
        [list D eco_event_next$line Q eco_event$line] [list $clipped_flop $header_flop]]

    # Flag: set by the event, cleared by a STATUS write with its bit at 1
    lappend gates [list clear_n$line nand2 u_registers.clipped_clear_n\[$line\] \
        [list A eco_status_write B $data Y eco_clear_n$line]]
    lappend gates [list flag_next_n$line aoi21 u_registers.clipped_next_n\[$line\] \
        [list A1 eco_flag$line A2 eco_clear_n$line B1 eco_event$line Y eco_flag_next_n$line]]
    lappend gates [list flag_next$line inv u_registers.clipped_next\[$line\] \
        [list A eco_flag_next_n$line Y eco_flag_next$line]]
    lappend gates [list flag$line flop u_registers.clipped_flags\[$line\] \
        [list D eco_flag_next$line Q eco_flag$line] [list $clipped_flop $header_flop]]

    # Read data: the flag on a STATUS read, else the bit's release 2.0 value
    # Release 2.0 reads STATUS bits 7 to 4 as 0, so a mux on the STATUS read
    # strobe serves. The gate that drove the bit moves onto a new net, and the
    # mux takes over the bit's wire towards the crossing.
    set answer [format {u_ring_crossing.answer_data\[%d\]$_DFF_P_} $bit]
    set bit_net [eco_net_of $answer D]
    while {[string match sg13g2_buf_* [[[eco_inst [lindex [eco_driver_of $bit_net] 0]] getMaster] getName]]} {
        set bit_net [eco_net_of [lindex [eco_driver_of $bit_net] 0] A]
    }
    lassign [eco_driver_of $bit_net] bit_gate bit_pin
    eco_move_pin $bit_gate $bit_pin eco_read_old$line
    lappend gates [list read$line mux u_registers.read_value\[$bit\] \
        [list A0 eco_read_old$line A1 eco_flag$line S eco_status_read X $bit_net]]
}
# Clock, reset and scan enable nets with room; each new register is hung on
# them and stitched into a chain as soon as it is mapped
set core_flops {^u_(sequencer|ingress|egress|registers|qr_table)\..*\$_DFFE?_P[PN][01]}
set eco_core_flops $core_flops
set eco_reset_nets [eco_tree_nets RESET_B $core_flops .]
set eco_scan_enables [eco_tree_nets SCE $core_flops .]

# Clock nets with room: every net of the clk tree under the fanout limit,
# but for the tables' early branch and the partitions' clock pins
set eco_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_.*_clk$} [$inst getName]] || [string match *ring_clk [$inst getName]]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    set kept 1
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[string match table_clock* [$sink getName]] || [[$sink getMaster] isBlock]} {
            set kept 0
        }
    }
    if {$kept} {
        lappend eco_clock_nets [$net getName]
    }
}

eco_map_gates $gates
