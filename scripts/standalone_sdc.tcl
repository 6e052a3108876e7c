# Stand-alone constraints of one mode, for the chip team
source flow/settings.tcl
foreach name {SDC_MODE SDC_SOURCE SDC_OUT SDC_DEF SDC_SPEF_DIR} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set mode $::env(SDC_MODE)
set source_sdc $::env(SDC_SOURCE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
dict for {corner lib} $corner_libs { read_liberty $lib }
read_liberty $sram_lib
read_def $::env(SDC_DEF)

# One scene for each corner, with its own parasitics
set sram_library [[lindex [get_libs *sram*] 0] name]
set_mode $mode
dict for {corner lib} $corner_libs {
    read_spef -name $corner $::env(SDC_SPEF_DIR)/clpc_$corner.spef
    define_scene $corner -mode $mode -liberty [list [file rootname [file tail $lib]] $sram_library] -spef $corner
}
set ::clock_tree_built 1
read_sdc -mode $mode $source_sdc

# Copy of the source, command by command
# The source counts port budgets from the mean clock arrival through the sign-off command's
# helper, which the chip team does not have. With all three corners loaded, the helper names the
# register nearest the mean at each of them, and the copy takes that register as -reference_pin.
# Other variables become their text, and the helper and the test for a built tree are dropped.
set sdc_commands {
    create_clock create_generated_clock set_clock_latency set_clock_uncertainty set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_timing_derate
    set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing group_path set_units current_design
}
set sdc_queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers current_design
}

proc substitute {line values} {
    set result ""
    while {[regexp -indices {(\{\*\})?\$(\w+)} $line whole -> name]} {
        set name [string range $line {*}$name]
        if {![dict exists $values $name]} { error "no value for \$$name in: $line" }
        append result [string range $line 0 [lindex $whole 0]-1] [dict get $values $name]
        set line [string range $line [lindex $whole 1]+1 end]
    }
    return $result$line
}

proc stand_alone {line} {
    global sdc_commands sdc_queries source_sdc
    set bare [regsub -all {\[get_pins \{[^\}]*\}\]} $line {}]
    set words [regexp -all -inline {\[\s*(\w+)} $bare]
    set queries [lmap {match word} $words { set word }]
    regexp {^(\S+)} $line -> command
    if {[regexp {\$|\{\*\}|::} $bare] || $command ni $sdc_commands
        || [llength [lmap query $queries { if {$query in $sdc_queries} continue; set query }]]} {
        error "$source_sdc: cannot make this command stand alone: $line"
    }
}

set in [open $source_sdc]
set lines [split [string trimright [regsub -all {\\\n\s*} [read $in] { }]] \n]
close $in
set values [dict create]
set references {}
set out_lines {}
set in_tree_test 0
foreach line $lines {
    set trimmed [string trim $line]
    if {[regexp {^source\s} $trimmed]} continue
    if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $trimmed]} {
        set in_tree_test 1
        continue
    }
    if {$in_tree_test && $trimmed eq "\}"} {
        set in_tree_test 0
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $trimmed -> name clock]} {
        lassign [at_mean_arrival $clock] -> clock_name option pin
        if {$option ne "-reference_pin"} { error "at_mean_arrival $clock gave no register on the layout" }
        set pin_name [get_full_name $pin]
        dict set values $name "-clock $clock_name -reference_pin \[get_pins \{$pin_name\}\]"
        lappend references $clock_name $pin_name
        continue
    }
    if {[regexp {^set (\w+) (.+)$} $trimmed -> name value]} {
        dict set values $name [substitute $value $values]
        continue
    }
    if {$trimmed ne "" && ![string match #* $trimmed]} {
        set line [substitute $trimmed $values]
        stand_alone $line
    } elseif {$in_tree_test} {
        set line $trimmed
    }
    lappend out_lines $line
}
if {$in_tree_test} { error "$source_sdc: unclosed tree test" }

# Header, with the mean arrival behind each reference register
set title [lindex $lines 0]
set out [open $::env(SDC_OUT).part w]
puts $out $title
puts $out "# Generated from $source_sdc by scripts/standalone_sdc.tcl on the routed layout; edit the source, not this copy."
if {[llength $references]} {
    puts $out "# Budgets against the mean clock arrival refer to the register nearest that mean at every corner."
    foreach {clock pin} [lsort -unique -stride 2 $references] {
        set means [lmap corner [dict keys $corner_libs] { format "%s %.3f ns" $corner [mean_clock_arrival $clock $corner] }]
        puts $out "# $clock: $pin (mean arrival [join $means {, }])"
    }
}
foreach line [lrange $out_lines 1 end] { puts $out $line }
close $out

# The copy must time as the source does
set_mode standalone
read_sdc -mode standalone $::env(SDC_OUT).part
write_sdc -mode $mode $::env(SDC_OUT).source
write_sdc -mode standalone $::env(SDC_OUT).copy
proc constraint_lines {path} {
    set in [open $path]
    set kept [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*(#|$|current_design)}]
    close $in
    return $kept
}
set source_lines [constraint_lines $::env(SDC_OUT).source]
set copy_lines [constraint_lines $::env(SDC_OUT).copy]
if {$source_lines ne $copy_lines} {
    error "$::env(SDC_OUT).part times differently from $source_sdc: compare $::env(SDC_OUT).source and $::env(SDC_OUT).copy"
}
file delete $::env(SDC_OUT).source $::env(SDC_OUT).copy
file rename -force $::env(SDC_OUT).part $::env(SDC_OUT)
puts "$::env(SDC_OUT): [llength $copy_lines] constraints, as $source_sdc"
