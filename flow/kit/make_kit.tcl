# SG13G2 kit setup generator

# Read the options
set output [file join [file dirname [file normalize [info script]]] sg13g2.tcl]
set fit_capacitance {}
set fit_resistance {}
set fit_from ""
foreach {option value} $argv {
    switch -- $option {
        -output { set output $value }
        -fit_capacitance { set fit_capacitance $value }
        -fit_resistance { set fit_resistance $value }
        -fit_from { set fit_from $value }
        default { error "unknown option $option (use -output, -fit_from FILE, -fit_capacitance {LAYER FACTOR ..}, -fit_resistance {LAYER FACTOR ..})" }
    }
}

# Find the installed kit
foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set rules_file $platform/rcx_patterns.rules
set slow_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach path [list $tech_lef $rules_file $slow_liberty] {
    if {![file readable $path]} { error "cannot read $path" }
}
puts "make_kit: reading $tech_lef"
puts "make_kit: reading $rules_file"
puts "make_kit: reading $slow_liberty"

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Collect routing and cut layers from the technology LEF
set routing_layers {}
set via_resistance {}
set layer ""
foreach line [split [read_text $tech_lef] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER { set layer [lindex $words 1]; set kind "" }
        TYPE { set kind [lindex $words 1] }
        END { if {[lindex $words 1] eq $layer} { set layer "" } }
        PITCH { if {$layer ne "" && $kind eq "ROUTING"} { dict set layer_pitch $layer [lindex $words 1] } }
        WIDTH {
            if {$layer ne "" && $kind eq "ROUTING" && [llength $words] == 3} {
                lappend routing_layers $layer
                dict set layer_width $layer [lindex $words 1]
            }
        }
        RESISTANCE {
            if {$layer ne "" && $kind eq "CUT"} { dict set via_resistance $layer [lindex $words 1] }
        }
    }
}
puts "make_kit: routing layers $routing_layers"

# Load the extraction rules: per level and context, rows of {spacing coupling fringe resistance}
set rules {}
set context ""
foreach line [split [read_text $rules_file] "\n"] {
    set line [string trim $line]
    if {[regexp {^Metal (\d+) (.+)$} $line -> level kind]} {
        set context [expr {[regexp {^(RESOVER|OVER|UNDER) \d+( UNDER \d+)?$} $kind] ? [list $level $kind] : ""}]
        continue
    }
    if {$context ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        dict lappend rules $context $line
    }
}

# Interpolate a rules table at an edge spacing
proc per_side {rows spacing} {
    set rows [lsort -real -index 0 $rows]
    lassign [lindex $rows 0] s0 c0 f0
    if {$spacing <= $s0} { return [expr {$c0 + $f0}] }
    foreach row [lrange $rows 1 end] {
        lassign $row s1 c1 f1
        if {$spacing <= $s1} {
            set t [expr {($spacing - $s0) / ($s1 - $s0)}]
            return [expr {($c0 + $f0) + $t * (($c1 + $f1) - ($c0 + $f0))}]
        }
        lassign $row s0 c0 f0
    }
    return [expr {$c0 + $f0}]
}

# Read the fit of the routed levels: a capacitance factor for each layer, and
# each level's nets over 100 um priced by Steiner tree before fitting and
# extracted by OpenRCX. The routed detour is taken over the nets of every
# level, as the factors are.
set measured {}
if {$fit_from ne ""} {
    if {[llength $fit_capacitance]} { error "give -fit_from or -fit_capacitance, not both" }
    set fit_levels {}
    foreach line [split [read_text $fit_from] "\n"] {
        if {[regexp {^fit (\S+) ([0-9.]+)$} $line -> layer value]} {
            dict set fit_capacitance $layer $value
        } elseif {[regexp {^level (\S+) nets (\d+) priced ([0-9.]+) placement ([0-9.]+) extracted ([0-9.]+) fitted ([0-9.]+) error ([-+0-9.]+)$} \
                $line -> name nets priced placement extracted fitted error]} {
            lappend fit_levels $name
            foreach key {nets placement extracted} {
                dict set measured $key [expr {([dict exists $measured $key] ? [dict get $measured $key] : 0) + [set $key]}]
            }
            puts [format "make_kit: %s, %d nets, rules %.2f pF, fitted %.2f pF, extraction %.2f pF, %s%%" \
                $name $nets $priced $fitted $extracted $error]
        } elseif {$line ne "" && ![string match "#*" $line] && ![string match "layers *" $line]} {
            error "$fit_from: unread line '$line'"
        }
    }
    if {[dict size $measured] == 0} { error "$fit_from has no level" }
    dict set measured level [join $fit_levels { and }]
    foreach layer $routing_layers {
        if {![dict exists $fit_capacitance $layer]} { error "$fit_from has no fit for $layer" }
    }
    puts "make_kit: reading $fit_from, fitted on [join $fit_levels { and }]"
}

# Derive capacitance per um for a wire with neighbours on both sides.
# Half the tracks beside a wire are taken, and half the layer above it is covered.
set track_use 0.5
set cover 0.5
set layer_count [llength $routing_layers]

set layer_rc {}
foreach layer $routing_layers {
    set level [expr {[lsearch $routing_layers $layer] + 1}]
    set below [expr {$level - 1}]
    set above [expr {$level + 1}]
    set open "OVER $below"
    set covered [expr {$level == 1 ? "UNDER $above" : "OVER $below UNDER $above"}]
    if {![dict exists $rules [list $level $open]]} { error "no rules for Metal $level $open" }
    set near [expr {[dict get $layer_pitch $layer] - [dict get $layer_width $layer]}]
    set first [lindex [lsort -real -index 0 [dict get $rules [list $level $open]]] 0 0]
    if {$near < $first} { set near $first }
    set far [expr {$near + [dict get $layer_pitch $layer]}]
    if {$level < $layer_count && [dict exists $rules [list $level $covered]]} {
        set contexts [list $open [expr {1.0 - $cover}] $covered $cover]
    } else {
        set contexts [list $open 1.0]
    }
    set capacitance 0.0
    foreach {name weight} $contexts {
        set rows [dict get $rules [list $level $name]]
        set side [expr {$track_use * [per_side $rows $near] + (1.0 - $track_use) * [per_side $rows $far]}]
        set capacitance [expr {$capacitance + $weight * 2.0 * $side}]
    }
    set resistance [lindex [dict get $rules [list $level "RESOVER 0"]] 0 3]
    set fit_c [expr {[dict exists $fit_capacitance $layer] ? [dict get $fit_capacitance $layer] : 1.0}]
    set fit_r [expr {[dict exists $fit_resistance $layer] ? [dict get $fit_resistance $layer] : 1.0}]
    dict set layer_rc $layer [list [expr {$resistance * $fit_r}] [expr {$capacitance * $fit_c}] $fit_r $fit_c]
    dict set rules_rc $layer [list $resistance $capacitance]
    puts [format "make_kit: %-9s R %.4f ohm/um  C %.4f fF/um  (fit R %.3f C %.3f)" $layer \
        [expr {$resistance * $fit_r * 1e3}] [expr {$capacitance * $fit_c * 1e3}] $fit_r $fit_c]
}
foreach name [dict keys [concat $fit_capacitance $fit_resistance]] {
    if {$name ni $routing_layers} { error "fit factor for unknown layer $name" }
}

# Average the layers that signal and clock wires mostly use
proc mean_rc {layer_rc layers} {
    set r 0.0
    set c 0.0
    foreach layer $layers {
        lassign [dict get $layer_rc $layer] lr lc
        set r [expr {$r + $lr / [llength $layers]}]
        set c [expr {$c + $lc / [llength $layers]}]
    }
    return [list $r $c]
}
set signal_layers {Metal2 Metal3}
set clock_layers {Metal4 Metal5}
lassign [mean_rc $layer_rc $signal_layers] signal_r signal_c
lassign [mean_rc $layer_rc $clock_layers] clock_r clock_c
lassign [mean_rc $rules_rc $signal_layers] -> signal_rules_c
set signal_fit [expr {$signal_c / $signal_rules_c}]

# Read delay tables of the slow corner
set liberty [read_text $slow_liberty]

proc cell_text {liberty cell} {
    set start [string first "  cell ($cell) \{" $liberty]
    if {$start < 0} { error "no cell $cell in the slow Liberty" }
    set end [string first "\n  cell (" $liberty [expr {$start + 1}]]
    if {$end < 0} { set end [string length $liberty] }
    return [string range $liberty $start $end]
}

proc pin_capacitance {liberty cell pin} {
    set text [cell_text $liberty $cell]
    set start [string first "pin ($pin) \{" $text]
    if {![regexp -start $start {capacitance : ([0-9.eE+-]+);} $text -> value]} { error "no capacitance on $cell/$pin" }
    return $value
}

proc table {liberty cell related kind} {
    set text [cell_text $liberty $cell]
    set start [string first "related_pin : \"$related\"" $text]
    if {$start < 0} { error "no arc from $related in $cell" }
    set start [string first "$kind (" $text $start]
    regexp -start $start {index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \((.*?)\);} $text -> first second values
    set rows {}
    foreach row [regexp -all -inline {"[^"]+"} $values] {
        lappend rows [split [string map {"\"" "" " " ""} $row] ,]
    }
    return [list [split [string map {" " ""} $first] ,] [split [string map {" " ""} $second] ,] $rows]
}

proc bracket {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$value < [lindex $axis [expr {$i + 1}]]} break
    }
    set low [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    return [list $i [expr {($value - $low) / ($high - $low)}]]
}

proc lookup {table slew load} {
    lassign $table first second rows
    lassign [bracket $first $slew] i u
    lassign [bracket $second $load] j v
    set a [lindex $rows $i $j]
    set b [lindex $rows $i [expr {$j + 1}]]
    set c [lindex $rows [expr {$i + 1}] $j]
    set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
    return [expr {(1 - $u) * (1 - $v) * $a + (1 - $u) * $v * $b + $u * (1 - $v) * $c + $u * $v * $d}]
}

# Give the mean delay and output slew of one arc, settled over a chain of like stages
proc stage {liberty cell related load} {
    set slew 0.1
    for {set pass 0} {$pass < 4} {incr pass} {
        set delay [expr {([lookup [table $liberty $cell $related cell_rise] $slew $load] \
            + [lookup [table $liberty $cell $related cell_fall] $slew $load]) / 2.0}]
        set slew [expr {([lookup [table $liberty $cell $related rise_transition] $slew $load] \
            + [lookup [table $liberty $cell $related fall_transition] $slew $load]) / 2.0}]
    }
    return [list $delay $slew]
}

# Size a typical logic stage on the critical path.
# A repaired path is made of two-drive gates, each with a fan-out of three. At 52% utilization four such
# cells fit in a square of about 8 um, so their net spans about 17 um; 20 um is taken.
set period $::env(CLK_PERIOD)
set uncertainty 0.25
set logic_cell sg13g2_nand2_2
set stage_wire_um 20.0
set pins [expr {3 * [pin_capacitance $liberty $logic_cell A]}]
set wire [expr {$stage_wire_um * $signal_c}]
lassign [stage $liberty $logic_cell A [expr {$pins + $wire}]] stage_delay
set stages [expr {int(($period - $uncertainty) / $stage_delay)}]

# Charge the wire spread of sign-off's slow corner, which extracts with 12% more capacitance than the rules
set rc_spread 1.12
lassign [stage $liberty $logic_cell A [expr {$pins + $rc_spread * $wire}]] spread_delay
set route_margin [expr {$stages * ($spread_delay - $stage_delay)}]

# Charge the routed detour over the Steiner trees that placement and the clock
# tree stage price: measured where the fit was, else 15%
if {[dict size $measured] > 0} {
    set detour [expr {[dict get $measured extracted] / ([dict get $measured placement] * $signal_fit)}]
} else {
    set detour 1.15
}
lassign [stage $liberty $logic_cell A [expr {$pins + $rc_spread * $detour * $wire}]] detour_delay
set clock_margin [expr {$route_margin + $stages * ($detour_delay - $spread_delay)}]

# Charge the skew of the unbuilt tree, one leaf stage of a clock buffer with eight flip-flops and 60 um of clock wire,
# and the 5% early and late derates on two stages of the tree below the common point
set clock_cell sg13g2_buf_8
set leaf_load [expr {8 * [pin_capacitance $liberty sg13g2_dfrbpq_1 CLK] + 60.0 * $clock_c}]
lassign [stage $liberty $clock_cell A $leaf_load] leaf_delay
set place_margin [expr {$clock_margin + $leaf_delay + 0.10 * 2 * $leaf_delay}]

puts [format "make_kit: stage %.3f ns, %d stages a period, leaf %.3f ns, detour %.3f" $stage_delay $stages $leaf_delay $detour]
puts [format "make_kit: setup margins place %.3f, clock %.3f, route %.3f ns" $place_margin $clock_margin $route_margin]

# Write the setup file
proc ns {value} { format %.3f $value }
proc rc {value} { format %.4e $value }

set lines {}
lappend lines "# SG13G2 kit setup"
lappend lines "# Generated by flow/kit/make_kit.tcl from the installed kit. Edit the generator, not this file."
lappend lines "# Source it once the libraries and LEFs are read and the design is linked."
lappend lines ""
lappend lines "# Don't-use cells for every step"
lappend lines "# sg13g2_sighold: a bus keeper, and the design has no three-state net to keep."
lappend lines "# sg13g2_ebufn_*, sg13g2_einvn_*: three-state drivers leave a net floating in scan and in the equivalence check."
lappend lines "# sg13g2_lgcp_1: a clock gate without test enable. Every gate takes scan_en, so only sg13g2_slgcp_1 serves."
lappend lines "# sg13g2_dfrbp_2: its scan twin sg13g2_sdfrbp_2 is 18 um2 larger, and sg13g2_dfrbpq_2 drives as well."
lappend lines "# sg13g2_sdfbbp_1: set and reset together, which no register needs, and no plain twin to swap from."
lappend lines "set ::kit_dont_use {sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}"
lappend lines ""
lappend lines "# Don't-use cells for synthesis alone"
lappend lines "# sg13g2_sdfrbp*: scan flip-flops come from the swap after the floorplan, one for each plain flip-flop."
lappend lines "# sg13g2_dlh*, sg13g2_dll*: the RTL holds no latch, and layout keeps sg13g2_dllrq_1 for lockups."
lappend lines "# sg13g2_dlygate4sd*: delay cells are for hold repair, which synthesis does not time."
lappend lines "set ::kit_synthesis_dont_use {sg13g2_sdfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate4sd*}"
lappend lines ""
lappend lines "# Scan twin of each flip-flop that synthesis may use"
set twins {}
foreach {match cell} [regexp -all -inline {cell \((sg13g2_dfrbpq?_\d)\)} $liberty] {
    if {$cell eq "sg13g2_dfrbp_2"} continue
    set twin [string map {sg13g2_dfrbp sg13g2_sdfrbp} $cell]
    if {[string first "cell ($twin)" $liberty] >= 0} { lappend twins $cell $twin }
}
lappend lines "set ::kit_scan_twins {$twins}"
lappend lines ""
lappend lines "# Wire values before routing"
lappend lines [format "# From the kit's extraction rules, with half the neighbouring tracks taken and half the layer above covered."]
lappend lines "# Units are kilohm and picofarad per um. The fit factors scale the rules to the extraction of a routed design."
if {[dict size $measured] > 0} {
    lappend lines "# Capacitance fitted layer by layer on the nets over 100 um of [join $fit_levels { and }], routed, against OpenRCX ([file tail $fit_from])."
    lappend lines "# The rules' neighbours, half the tracks taken and half the layer above covered, overstate the routed coupling."
    lappend lines "# Resistance is not fitted, because it follows the drawn width and the rules give it directly."
}
foreach layer $routing_layers {
    lassign [dict get $layer_rc $layer] r c fit_r fit_c
    lappend lines [format "set_layer_rc -layer %-9s -resistance %s -capacitance %s ;# fit R %.3f C %.3f" $layer [rc $r] [rc $c] $fit_r $fit_c]
}
foreach {via ohms} $via_resistance {
    if {$via eq "Cont"} continue
    lappend lines [format "set_layer_rc -via %-7s -resistance %s" $via [rc [expr {$ohms / 1000.0}]]]
}
lappend lines "# Signal wires as the mean of [join $signal_layers { and }], clock wires as the mean of [join $clock_layers { and }]"
lappend lines "set_wire_rc -signal -resistance [rc $signal_r] -capacitance [rc $signal_c]"
lappend lines "set_wire_rc -clock -resistance [rc $clock_r] -capacitance [rc $clock_c]"
set factors {}
foreach layer $routing_layers {
    lappend factors $layer [format %.3f [lindex [dict get $layer_rc $layer] 3]]
}
lappend lines "set ::kit_fit_capacitance {$factors}"
lappend lines "# The signal wires' capacitance over the rules' mean of [join $signal_layers { and }], by which placement prices are fitted"
lappend lines "set ::kit_fit_signal [format %.4f $signal_fit]"
lappend lines ""
lappend lines "# Don't-use cells"
lappend lines "set_dont_use \$::kit_dont_use"
lappend lines ""
lappend lines "# Setup margins by stage, in ns"
lappend lines "# A critical path holds $stages stages of $logic_cell at [ns $stage_delay] ns, each with a fan-out of three and [format %.0f $stage_wire_um] um of wire."
lappend lines "# Routed: sign-off extracts the slow corner with [format %.0f [expr {($rc_spread - 1) * 100}]]% more capacitance than the rules, [ns $route_margin] ns over such a path."
if {[dict size $measured] > 0} {
    lappend lines "# Clock tree built: the routed detour over the Steiner trees, [format %.0f [expr {($detour - 1) * 100}]]% of wire as measured on [dict get $measured level], adds [ns [expr {$clock_margin - $route_margin}]] ns."
} else {
    lappend lines "# Clock tree built: the routed detour, 15% of wire until the fit factors are measured, adds [ns [expr {$clock_margin - $route_margin}]] ns."
}
lappend lines "# Placed: the unbuilt tree hides one leaf stage of skew and the derates on two tree stages, [ns [expr {$place_margin - $clock_margin}]] ns more."
lappend lines "set ::kit_setup_margin(place) [ns $place_margin]"
lappend lines "set ::kit_setup_margin(clock) [ns $clock_margin]"
lappend lines "set ::kit_setup_margin(route) [ns $route_margin]"

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "make_kit: wrote $output"
