# ECO timing

set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Print the worst slacks of each scene, and return the worst setup and hold
proc report_scene_slacks {} {
    set worst_setup 1e9
    set worst_hold 1e9
    foreach scene [get_scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "slack %-10s setup %7.3f hold %7.3f" [get_name $scene] $setup $hold]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    return [list $worst_setup $worst_hold]
}

# Extract the routes and annotate each corner as sign-off does, with 12%
# more capacitance than the rules at the slow corner and 12% less at the fast
proc read_corner_parasitics {} {
    extract_parasitics -ext_model_file $::rules_file
    set spef $::build_dir/5_eco.spef
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        if {$scaled eq $text} {
            fail "the extracted SPEF has no capacitance unit of 1 PF"
        }
        set corner_spef $::build_dir/5_eco_$corner.spef
        set handle [open $corner_spef w]
        puts -nonewline $handle $scaled
        close $handle
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $corner_spef
        }
    }
}
