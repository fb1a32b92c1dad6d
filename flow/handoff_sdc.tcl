# Port slacks of one mode and corner on the final layout, and the mode's constraints as stand-alone SDC
source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)

# One corner per session, as in sign-off
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_liberty $KIT_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $SRAM_MASTERS {
    read_liberty $BUILD_DIR/views/$master.lib
}
read_db $BUILD_DIR/finish/$DESIGN_NAME.odb
read_spef $::env(SPEF)

# Port budgets count from the built tree.
set ::clock_tree_built 1
foreach sdc $::env(SDC_IN) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Worst setup and hold slack at every port, in ns
proc slack_text {port side} {
    set slack [get_property $port slack_$side]
    if {$slack eq "INF" || $slack eq "-INF"} {
        return $slack
    }
    format %.6f $slack
}

set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
set table [open $::env(SLACKS) w]
puts $table "# mode $mode corner $corner constraints $::env(SDC_IN)"
foreach name $ports {
    set port [get_ports $name]
    puts $table [join [list $name [get_property $port direction] [slack_text $port max] [slack_text $port min]] \t]
}
close $table
puts "handoff: [llength $ports] port slacks of $mode at $corner written to $::env(SLACKS)"
if {![info exists ::env(SDC_OUT)] || $::env(SDC_OUT) eq ""} {
    exit
}

# Rewrite the project's constraints as plain SDC, without the sign-off installation's
# procedures. Each port delay keeps the reference pin that at_mean_arrival chose at this
# corner, so the slacks stay exactly as in sign-off. A stated arrival in its place would
# lose the credit for the clock path shared with the launching register (250 to 310 ps on
# the register port's outputs at ss). Files that a constraint file sources from beside
# itself are taken in whole.
proc reference_of {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        return [list $clock {} 0.0 0.0]
    }
    set pin [lindex $words $at+1]
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set start [string first $head $text]
    if {$start < 0 || [scan [string range $text $start+[string length $head] end] %f:%f early late] != 2} {
        error "handoff: no rising arrival of $clock at [get_full_name $pin]"
    }
    list $clock [get_full_name $pin] [expr {$early - $edge}] [expr {$late - $edge}]
}

proc plain_lines {file} {
    global corner
    set channel [open $file]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ([^\]\s]+)\]\s*$} $line -> name]} {
            lappend lines "" {*}[plain_lines [file join [file dirname $file] $name]] ""
        } elseif {[regexp {^\s*source\s+/\S+\s*$} $line]} {
            continue
        } elseif {[regexp {^\s*(if \{!\[info exists ::csr_\w+\]\} \{.*\}|set ::csr_\w+ \S+)\s*$} $line]} {
            # The periods of the configuration, as parameters: their values go into the lines below.
            continue
        } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            lassign [reference_of $clock] clock pin early late
            if {$pin eq ""} {
                set reference($variable) "-clock $clock"
                lappend lines "# $clock reaches no register here, so the delays below count from its pin."
            } else {
                set reference($variable) "-clock $clock -reference_pin \[get_pins {$pin}\]"
                lappend lines [format "# Delays count from %s at the register nearest its mean arrival at %s, %.4f ns" $clock $corner $early]
                lappend lines [format "# (early) to %.4f ns (late) after the %s pin." $late $clock]
            }
        } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*?)\s*$} $line -> indent command variable rest]} {
            if {![info exists reference($variable)]} {
                error "handoff: $file uses \$$variable before it is set"
            }
            lappend lines "$indent$command $reference($variable) $rest"
        } else {
            # The period parameters take the values that this session read.
            while {[regexp {\$::(csr_\w+)} $line -> name]} {
                set line [string map [list "\$::$name" [set ::$name]] $line]
            }
            lappend lines $line
        }
    }
    return $lines
}

set lines [list "# Mode $mode at $corner, written from $::env(SDC_IN) for the routed layout" ""]
foreach sdc $::env(SDC_IN) {
    lappend lines {*}[plain_lines $sdc] ""
}
lappend lines "# The clock tree is built." "set_propagated_clock \[all_clocks\]"

# Nothing of those procedures or of Tcl beyond SDC may be left over.
set text ""
set blank 0
foreach line $lines {
    set bare [regsub -all {\{[^{}]*\}} $line {}]
    if {![string match "#*" [string trim $line]] && [regexp {\$|\{\*\}|info script|at_mean_arrival|mean_clock_arrival|^\s*(source|set|proc|if|foreach)\s} $bare]} {
        error "handoff: '$line' is not plain SDC"
    }
    if {[string trim $line] eq ""} {
        if {$blank} continue
        set blank 1
    } else {
        set blank 0
    }
    append text $line \n
}
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $text
close $channel
puts "handoff: wrote $::env(SDC_OUT)"
