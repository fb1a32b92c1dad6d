# Routing of an ECO's changed nets alone. Every other net comes in as special wiring, which
# the router keeps and routes around.
source flow/load.tcl
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/hold.def
source flow/rc.tcl
set top_layer $::env(ECO_TOP_LAYER)

set_routing_layers -signal $MIN_ROUTING_LAYER-$top_layer
global_route -congestion_report_file $eco_dir/congestion.rpt -verbose
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $top_layer \
    -output_drc $eco_dir/route_drc.rpt
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
write_def $eco_dir/routed.def

# Only violations that touch a changed net count here. The held nets' special wiring differs
# from their real wiring in ways the router may flag, such as patches split from their vias;
# the whole layout is checked again once the new wiring is back in the base's DEF.
set changed [split [string trim [read [set file [open $eco_dir/changed_nets.txt]]]] \n]
close $file
set report [open $eco_dir/route_drc.rpt]
set violations 0
set held 0
foreach block [lrange [split [string map {"violation type:" \x01} [read $report]] \x01] 1 end] {
    set sources [regexp -all -inline {net:(\S+)} $block]
    set ours 0
    foreach {match net} $sources {
        if {$net in $changed} {
            set ours 1
        }
    }
    if {$ours} {
        incr violations
    } else {
        incr held
    }
}
close $report
puts "eco route: $violations router violations on the changed nets, $held among held nets only, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "eco route: the changed nets are not routed clean"
}
