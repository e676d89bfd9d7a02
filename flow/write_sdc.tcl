# One mode's constraints written out resolved on the final layout, for a timer that has none of our files
#   FLOW_MODE and FLOW_VIEW_FILE in the environment

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set mode $::env(FLOW_MODE)
set view_file $::env(FLOW_VIEW_FILE)
set source_file [file normalize [format $sdc_pattern $mode]]
set source_dir [file dirname $source_file]
if {![file readable $source_file]} { fail "no constraints for mode $mode ($source_file)" }

# Both corners and the extracted parasitics are in place before the constraints are read,
# so that the port budgets take the register nearest the mean at each corner of the
# routed layout
open_stage 16_final 1 1
set ::clock_tree_built 1
set_mode $mode
define_scene ss_$mode -mode $mode -liberty $liberty_files
add_fast_scenes $mode
read_spef $results/final.spef

# Recorder
# Each constraint command called from a file of the constraints folder is kept with its
# file, line and arguments, then passed on unchanged. Calls from elsewhere (the clock
# arrival helper propagates the clocks itself) pass without a record.
set recorded {}
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_sense set_propagated_clock
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
    set_disable_timing set_timing_derate set_driving_cell set_drive set_input_transition
    set_load set_input_delay set_output_delay set_max_transition set_max_capacitance
    set_max_fanout group_path set_logic_zero set_logic_one set_ideal_network
}
set exception_commands {
    create_generated_clock set_clock_groups set_clock_sense set_sense set_max_delay
    set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
    set_timing_derate set_logic_zero set_logic_one
}

set writer_file [file normalize [info script]]
proc caller_location {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {![dict exists $frame file] || [file normalize [dict get $frame file]] eq $::writer_file} continue
        return [list [dict get $frame file] [dict get $frame line]]
    }
    return {}
}

proc record_call {command words} {
    set location [caller_location]
    if {![llength $location]} { fail "$command $words was called from no file" }
    lassign $location file line
    if {[file dirname [file normalize $file]] ne $::source_dir} return
    lappend ::recorded [list $command $words [lmap word $words { resolve_word $word }] $file $line]
}

foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::recorded_$command
    proc ::$command {args} [format {
        record_call %1$s $args
        uplevel 1 [list ::recorded_%1$s {*}$args]
    } $command]
}

# Argument words by name
# Objects become the query that finds them again. Ports of one bus are folded where every
# bit is there, and numbers lose the tail that expr leaves.
proc object_type {word} {
    set type ""
    if {![string is list $word] || ![llength $word]} { return "" }
    foreach element $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> this]} { return "" }
        if {$type ne "" && $this ne $type} { fail "mixed objects in '$word'" }
        set type $this
    }
    return $type
}

proc port_names {ports} {
    set names {}
    set bits {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
            dict lappend bits $bus $index
        } else {
            lappend names $name
        }
    }
    dict for {bus indices} $bits {
        set indices [lsort -integer -unique $indices]
        if {[llength $indices] == [llength [get_ports "$bus\[*\]"]]} {
            lappend names "$bus\[*\]"
        } else {
            foreach index $indices { lappend names "$bus\[$index\]" }
        }
    }
    return [lsort -dictionary $names]
}

proc resolve_word {word} {
    switch -- [object_type $word] {
        Port { return "\[get_ports {[join [port_names $word]]}\]" }
        Pin { return "\[get_pins {[join [lsort -dictionary [lmap pin $word { get_full_name $pin }]]]}\]" }
        Instance { return "\[get_cells {[join [lsort -dictionary [lmap cell $word { get_full_name $cell }]]]}\]" }
        Net { return "\[get_nets {[join [lsort -dictionary [lmap net $word { get_full_name $net }]]]}\]" }
        Clock { return "\[get_clocks {[join [lsort -dictionary [lmap clock $word { get_name $clock }]]]}\]" }
        LibertyCell {
            set names [lmap cell $word { string cat [[$cell liberty_library] name] / [$cell name] }]
            return "\[get_lib_cells {[join [lsort -dictionary $names]]}\]"
        }
        "" {}
        default { fail "no query for objects of type [object_type $word] in '$word'" }
    }
    if {[string is double -strict $word] && ![string is integer -strict $word]} {
        return [string trimright [string trimright [format %.6f $word] 0] .]
    }
    if {[string is list $word] && [llength $word] == 1 && [lindex $word 0] eq $word} { return $word }
    return [list $word]
}

# The mode's constraints, as the flow reads them
source $source_file
propagate_clocks $mode

# Comment block above a line, within its paragraph: the nearest run of comment lines with
# no blank line between it and the command
array set source_lines {}
proc comment_above {file line} {
    if {![info exists ::source_lines($file)]} {
        set in [open $file]
        set ::source_lines($file) [split [read $in] \n]
        close $in
    }
    set lines $::source_lines($file)
    set block {}
    set start 0
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {$text eq ""} break
        if {[string index $text 0] eq "#"} {
            set block [linsert $block 0 $text]
            set start [expr {$index + 1}]
        } elseif {[llength $block]} {
            break
        }
    }
    return [list $start $block]
}

# Mean clock arrival at the registers and the reference pin's distance from it, at each corner
proc arrival_note {clock pin} {
    set sinks [::clock_arrival::sinks $clock]
    set means {}
    set offsets {}
    foreach corner {ss ff} {
        set scene ${corner}_$::mode
        if {![dict exists $sinks $scene]} { fail "no register arrivals of $clock at $scene" }
        set pins [dict get $sinks $scene]
        if {![dict exists $pins $pin]} { fail "reference pin [get_full_name $pin] is no register of $clock at $scene" }
        set mean [::clock_arrival::mean $pins]
        lappend means [format "%.2f ps at %s" $mean [string toupper $corner]]
        lappend offsets [format "%+.2f ps" [expr {[dict get $pins $pin] - $mean}]]
    }
    set count [dict size [dict get $sinks ss_$::mode]]
    return [list \
        "# Port delays on $clock count from its arrival at" \
        "#   [get_full_name $pin]" \
        "# the register clock pin nearest the mean arrival of $clock over its $count registers at" \
        "# both corners. The mean is [join $means { and }], and the pin is" \
        "# [join $offsets { and }] from it."]
}

# Every reference pin must be the one that the helper picks now, with all constraints in
proc check_reference {clock pin} {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} { fail "the helper gives no reference pin for $clock on the routed layout" }
    set now [get_full_name [lindex $words $index+1]]
    if {$now ne [get_full_name $pin]} { fail "reference pin of $clock moved from [get_full_name $pin] to $now" }
}

# Resolved file
set out [open $view_file.new w]
puts $out "# Constraints of replay_engine in mode $mode, resolved on the final layout from [file tail $source_file]"
puts $out "# by flow/write_sdc.tcl. Times in ps and loads in fF, as the kit's libraries give them."
set group ""
set noted {}
set missing 0
foreach call $recorded {
    lassign $call command arguments words file line
    lassign [comment_above $file $line] start block
    set reference ""
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        set reference [list $clock [lindex $arguments $at+1]]
    }
    if {[list $file $start] ne $group || ($reference ne "" && $reference ni $noted)} {
        puts $out ""
        if {$reference ne "" && $reference ni $noted} {
            lappend noted $reference
            check_reference {*}$reference
            foreach text [arrival_note {*}$reference] { puts $out $text }
            puts $out ""
        }
        foreach text $block { puts $out $text }
        set group [list $file $start]
    }
    if {$command in $exception_commands && ![llength $block]} {
        puts "FLOW-NOREASON [file tail $file] line $line: $command"
        puts $out "# [file tail $file] gives no reason for this one (line $line)."
        incr missing
    }
    set text [join [concat $command $words]]
    if {[regexp {_[0-9a-f]+_p_[A-Za-z]} $text]} { fail "an object is left unnamed in: $text" }
    puts $out $text
}

puts $out ""
puts $out "# Routed layout, so every real clock is propagated"
set real [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]
puts $out "set_propagated_clock \[get_clocks {[join [lsort -dictionary $real]]}\]"
close $out
file rename -force $view_file.new $view_file
puts "FLOW-VIEW $view_file: [llength $recorded] commands, [llength $noted] reference pins, $missing exceptions without a reason"
