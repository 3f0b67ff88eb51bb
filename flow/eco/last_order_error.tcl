# Last order error of release 3.3

# The 13 registers of LAST_ORDER_ERROR, their feedback muxes and taps, the
# load and read select trees and the read terms, written in the spare mix's
# cells. Nets named eco_* and the registers' outputs are new; the others are
# release 3.2's. Nets that carry the selects come from the tap file, found by
# simulating release 3.2's netlist.
proc tap_nets {function} {
    set handle [open $::env(TAPS)]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    foreach line $lines {
        if {[lindex $line 0] eq $function && [llength $line] > 1} {
            return [lrange $line 1 end]
        }
    }
    return {}
}

proc tap_net {function} {
    set nets [tap_nets $function]
    if {[llength $nets] == 0} {
        fail "the tap file names no net for $function"
    }
    return [eco_nearest_copy $nets]
}

proc centre_of {inst_names} {
    set sum_x 0
    set sum_y 0
    foreach name $inst_names {
        lassign [[eco_inst $name] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $inst_names]}] [expr {$sum_y / [llength $inst_names]}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cluster_of {inst} {
    return [lindex [eco_spare_kind [$inst getName]] 0]
}

# Take the free spare of a kind in one cluster
proc cluster_spare {cluster kinds} {
    foreach kind $kinds {
        foreach inst [eco_free_spares $kind] {
            if {[cluster_of $inst] == $cluster} {
                return $inst
            }
        }
    }
    fail "cluster $cluster has no free spare of kind $kinds"
}

# Hang groups of at most 7 load pins, in the order of their x, on inverters
# of a source net, each placed at the centre of its group and its source
proc eco_fan_out {source prefix implements pins} {
    set sorted [lsort -integer -index 0 [lmap pin $pins {
        list [lindex [[eco_inst [lindex $pin 0]] getLocation] 0] $pin
    }]]
    set groups [expr {([llength $sorted] + 6) / 7}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    set gates {}
    for {set group 0} {$group < $groups} {incr group} {
        set net ${prefix}$group
        foreach entry [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            lassign [lindex $entry 1] inst pin
            eco_move_pin $inst $pin $net
        }
        lappend gates [list $net inv ${implements}\[$group\] [list A $source Y $net]]
    }
    eco_map_gates $gates
}

# A new register's output net takes the RTL register's name, by which the
# equivalence checks pair the spare with it
proc register_net {bit} {
    return [format {u_registers.last_order_error\[%d\]} $bit]
}

set block [ord::get_db_block]
set bits [list 160 161 162 163 164 165 166 167 168 169 170 171 172]
set pin_flops [lmap bit $bits {format {u_ingress.pin_data\[%d\]$_DFF_P_} $bit}]
set answer_flops {}
for {set bit 0} {$bit < 13} {incr bit} {
    lappend answer_flops [format {u_ring_crossing.answer_data\[%d\]$_DFF_P_} $bit]
}

# The read value's bit gates: the drivers of the read path registers' data,
# behind any buffers
set read_gates {}
foreach answer $answer_flops {
    regexp {answer_data\\\[(\d+)\\\]} $answer -> bit
    set bit_net [eco_net_of $answer D]
    while {[string match sg13g2_buf_* [[[eco_inst [lindex [eco_driver_of $bit_net] 0]] getMaster] getName]]} {
        set bit_net [eco_net_of [lindex [eco_driver_of $bit_net] 0] A]
    }
    set read_bit($bit) [list $bit_net {*}[eco_driver_of $bit_net]]
    lappend read_gates [lindex [eco_driver_of $bit_net] 0]
}

# The corridor runs from the header registers to the read value's gates
set ingress_point [centre_of $pin_flops]
set read_point [centre_of $read_gates]
set eco_anchor $read_point
puts [format "eco: corridor from %.1f %.1f to %.1f %.1f um" \
    {*}[lmap value [concat $ingress_point $read_point] {ord::dbu_to_microns $value}]]

# Clock, reset and scan enable of the core registers
set eco_core_flops {^u_(sequencer|ingress|egress|registers|qr_table)[.].*\$_DFFE?_P}
set eco_reset_nets [eco_tree_nets RESET_B {^u_(sequencer|ingress|egress|registers)[.].*\$_DFFE?_PP0} .]
set eco_scan_enables [eco_tree_nets SCE $eco_core_flops .]

# The registers' clock window at each corner, spares left out. No clock net
# is edited, so a spare's arrival moves only with the extraction of wires
# that stay as they are: 10 ps from each end of the window serves.
foreach corner {slow fast} {
    set early 1e9
    set late -1e9
    foreach inst [$block getInsts] {
        if {![regexp $eco_core_flops [$inst getName]]} {
            continue
        }
        set arrival [eco_clock_arrival [$inst getName] $corner]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
    }
    set eco_clock_window($corner) [list $early $late]
    puts [format "eco: core registers' clk window at the %s corner %.3f to %.3f ns" $corner $early $late]
}
set eco_clock_margin 0.01

# Every spare register's clock arrival, and whether it may serve
set candidates {}
foreach inst [eco_free_spares flop] {
    set name [$inst getName]
    set fit 1
    foreach corner {slow fast} {
        set spare_arrival($corner) [eco_clock_arrival $name $corner]
        lassign $eco_clock_window($corner) early late
        if {$spare_arrival($corner) < $early + $eco_clock_margin || $spare_arrival($corner) > $late - $eco_clock_margin} {
            set fit 0
        }
    }
    set centre [centre_of [list $name]]
    set detour [expr {[distance $ingress_point $centre] + [distance $centre $read_point] \
        - [distance $ingress_point $read_point]}]
    puts [format "spare arrival %-16s %-22s slow %6.3f fast %6.3f detour %7.1f um %s" $name \
        [[[$inst findITerm CLK] getNet] getName] $spare_arrival(slow) $spare_arrival(fast) [ord::dbu_to_microns $detour] \
        [expr {$fit ? "in window" : "outside the window"}]]
    if {$fit} {
        lappend candidates [list $detour $name]
    }
}

# The 13 registers go to the clusters that lie nearest the corridor
set chosen [lrange [lsort -integer -index 0 $candidates] 0 12]
if {[llength $chosen] < 13} {
    fail "only [llength $chosen] spare registers arrive within the window"
}

# Map each bit's register, feedback mux and receiver in one cluster, bits
# in the order of their clusters from the ingress to the read path
set flops [lsort -integer -index 1 -decreasing [lmap entry $chosen {
    list [lindex $entry 1] [lindex [centre_of [list [lindex $entry 1]]] 0]
}]]
for {set index 0} {$index < 13} {incr index} {
    set flop [eco_inst [lindex $flops $index 0]]
    set cluster [cluster_of $flop]
    set tap [lindex $bits $index]
    set bit [expr {$tap - 160}]
    set bit_of($cluster) $bit

    eco_take_spare $flop u_registers.last_order_error\[$bit\]
    eco_move_pin [$flop getName] D eco_next$bit
    eco_move_pin [$flop getName] Q [register_net $bit]
    eco_hook_flop [$flop getName]

    # Feedback: load the tap at an order error, else hold. The select is
    # the complement of order_error.
    set mux [cluster_spare $cluster mux]
    eco_take_spare $mux u_registers.last_order_error_next\[$bit\]
    eco_move_pin [$mux getName] A0 eco_position$bit
    eco_move_pin [$mux getName] A1 [register_net $bit]
    eco_move_pin [$mux getName] X eco_next$bit
    lappend load_pins($index) [list [$mux getName] S]

    # Receiver of the long tap wire, which restores its polarity
    set receiver [cluster_spare $cluster {inv nor2}]
    eco_take_spare $receiver u_registers.order_position\[$bit\]
    eco_move_pin [$receiver getName] A eco_position_n$bit
    eco_move_pin [$receiver getName] Y eco_position$bit
}

# Each header bit is tapped on the copy with room, its register's net or a
# net behind buffers on it, whose paths have most setup slack, since the bits
# also feed the sequencer's header path
set header_nets {}
foreach tap $bits flop $pin_flops {
    set copies [eco_copies [list [eco_net_of $flop Q]]]
    lappend header_nets {*}$copies
    set best ""
    foreach copy $copies {
        if {[eco_loads $copy] >= 8} {
            puts "eco: header bit $tap copy $copy has no room under the fanout limit"
            continue
        }
        set slack [eco_worst_through [list $copy]]
        puts [format "eco: header bit %d copy %-28s worst setup slack %7.3f ns" $tap $copy $slack]
        if {$best eq "" || $slack > $best_slack} {
            set best $copy
            set best_slack $slack
        }
    }
    set tap_copy($tap) $best
}

# Time every path through the header bits before they are tapped
eco_time_taps $header_nets

# Load select: order_error is the ingress's pin_valid and pin_error, which
# release 3.2 keeps apart, since its counter takes them with the saturation.
# A NAND2 beside pin_error's driver and an inverter give order_error, then
# its complement for each group of muxes.
set pin_error [lindex [tap_nets pin_error] 0]
lassign [eco_driver_of $pin_error] driver
lassign [[eco_inst $driver] getLocation] x y
set gate [eco_nearest_spare nand2 $x $y]
lassign [$gate getLocation] gate_x gate_y
set pin_valid ""
foreach copy [eco_copies [tap_nets pin_valid]] {
    if {[eco_loads $copy] >= 8} {
        continue
    }
    foreach iterm [[eco_net $copy] getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
        if {$pin_valid eq "" || $distance < $pin_valid_distance} {
            set pin_valid $copy
            set pin_valid_distance $distance
        }
    }
}
eco_take_spare $gate u_registers.order_error_n
eco_move_pin [$gate getName] A $pin_valid
eco_move_pin [$gate getName] B $pin_error
eco_move_pin [$gate getName] Y eco_order_error_n
lassign [$gate getLocation] x y
set repeater [eco_nearest_spare inv $x $y]
eco_take_spare $repeater u_registers.order_error
eco_move_pin [$repeater getName] A eco_order_error_n
eco_move_pin [$repeater getName] Y eco_load
set load_pins_all {}
for {set index 0} {$index < 13} {incr index} {
    lappend load_pins_all {*}$load_pins($index)
}
eco_fan_out eco_load eco_load_n u_registers.order_error_copy_n $load_pins_all

# Tap each header bit by an inverting spare beside the copy's driver, so that
# the header path sees one pin and a short branch
foreach tap $bits {
    set bit [expr {$tap - 160}]
    lassign [eco_driver_of $tap_copy($tap)] driver
    lassign [[eco_inst $driver] getLocation] x y
    set repeater [eco_nearest_spare {inv nor2} $x $y]
    eco_take_spare $repeater u_ingress.order_position_n\[$bit\]
    eco_move_pin [$repeater getName] A $tap_copy($tap)
    eco_move_pin [$repeater getName] Y eco_position_n$bit
}

# Read terms, each beside the read path's register of its bit: a mux where
# one is free within 300 um, else an AND-OR inverter and an inverter
set read_limit [ord::microns_to_dbu 300.0]
set mux_reads {}
set and_reads {}
for {set bit 0} {$bit < 13} {incr bit} {
    lassign $read_bit($bit) bit_net bit_gate bit_pin
    lassign [[eco_inst $bit_gate] getLocation] x y
    set mux [eco_nearest_spare mux $x $y]
    if {[distance [centre_of [list [$mux getName]]] [list $x $y]] <= $read_limit} {
        eco_take_spare $mux u_registers.read_value\[$bit\]
        eco_move_pin $bit_gate $bit_pin eco_read_old$bit
        eco_move_pin [$mux getName] A0 eco_read_old$bit
        eco_move_pin [$mux getName] A1 [register_net $bit]
        eco_move_pin [$mux getName] X $bit_net
        lappend mux_reads [list [$mux getName] S]
        continue
    }
    set term [eco_nearest_spare aoi21 $x $y]
    eco_take_spare $term u_registers.read_value_n\[$bit\]
    set inverter [cluster_spare [cluster_of $term] {inv nor2}]
    eco_take_spare $inverter u_registers.read_value\[$bit\]
    eco_move_pin $bit_gate $bit_pin eco_read_old$bit
    eco_move_pin [$term getName] A2 [register_net $bit]
    eco_move_pin [$term getName] B1 eco_read_old$bit
    eco_move_pin [$term getName] Y eco_read_n$bit
    eco_move_pin [$inverter getName] A eco_read_n$bit
    eco_move_pin [$inverter getName] Y $bit_net
    lappend and_reads [list [$term getName] A1]
}
puts "eco: [llength $mux_reads] read terms on muxes, [llength $and_reads] on AND-OR inverters"

# Read select of 0x09 with the read mask: the decode of address bits 7 to 4
# and 1 to 0, bit 3, the read mask and bit 2 low. An inverter beside the
# decode drives the groups' inverters, since the select must reach the read
# path registers within one clk period of the held address.
set partial [tap_net address_f3]
set address_3 [tap_net address_08]
set address_2 [tap_net address_04_n]
set read_ok [tap_net read_ok]
eco_map_gates [list \
    [list select_n nand3 u_registers.select_last_error_n [list A $partial B $address_3 C $read_ok Y eco_select_n]] \
    [list select nor2 u_registers.select_last_error [list A eco_select_n B $address_2 Y eco_select]]]
eco_map_gates [list [list select_copy_n inv u_registers.select_last_error_copy_n [list A eco_select Y eco_select_copy_n]]]
eco_fan_out eco_select_copy_n eco_select_ u_registers.select_last_error_copy [concat $mux_reads $and_reads]
