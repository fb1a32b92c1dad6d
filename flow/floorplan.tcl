# Floorplan stage
source flow/load.tcl
source flow/procs.tcl

read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME
foreach sdc [mode_sdc_files [file rootname [file tail $SDC_FILE]]] {
    read_sdc $sdc
}

# Kit cells that the RTL places by hand (clock muxes, clock gates, the forwarded clock
# buffer) keep their size and place in the tree.
set_dont_touch [get_cells *.u_cell]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite unithd]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Cell area, counting each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Core from the utilization over the core less the keep-out, taps included:
# U * (C - K) = cells + macros + taps, with taps = share * (C - K - macros).
set share $TAP_ROW_SHARE
set target [expr {$CORE_UTILIZATION / 100.0}]
set margin_x [snap_up $CORE_MARGIN $site_width 0]
set margin_y [snap_up $CORE_MARGIN $row_height 0]
lassign $KEEPOUT keep_x1 keep_y1 keep_x2 keep_y2
set keep_area [expr {($keep_x2 - $margin_x) * ($keep_y2 - $margin_y)}]
set free_area [expr {($cell_area + $macro_area * (1.0 - $share)) / ($target - $share)}]
set core_area [expr {$free_area + $keep_area}]
set core_height [expr {round(sqrt($core_area / $CORE_WIDTH_OVER_HEIGHT) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# The filter-bank columns of three SRAMs, centred and snapped to the SRAM row grid, must
# fit above the keep-out. Where the 1.4:1 outline is too low for them, we raise it and
# narrow it at the same area, so the utilization stays at its target and only the aspect
# ratio moves.
set sram_master [[ord::get_db] findMaster $SRAM_MASTER]
set stack_height [expr {3 * [$sram_master getHeight] / double($dbu) + 2 * $MACRO_SPACING + 2 * $MACRO_HALO + 6 * $SRAM_ROW_GRID}]
set least_height [expr {[lindex $KEEPOUT 3] - $margin_y + $stack_height}]
if {$core_height < $least_height} {
    set core_height [expr {ceil($least_height / $row_height) * $row_height}]
    set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
}
if {[llength $CORE_SIZE] == 2} {
    lassign $CORE_SIZE core_width core_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 (scan twins), macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $PLATFORM_DIR/make_tracks.tcl
source flow/rc.tcl

set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

# PLL keep-out: no rows, no cells, no wires on any layer, within the keep-out grown by its
# halo. Rows stand further off by their rails' clearance, so that the rails, and the met4
# straps that end on them, keep met1's and met4's widest spacing from that edge too.
set fence_x2 [expr {$keep_x2 + $KEEPOUT_HALO}]
set fence_y2 [expr {$keep_y2 + $KEEPOUT_HALO}]
set fence [list $keep_x1 $keep_y1 $fence_x2 $fence_y2]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= ($fence_y2 + $KEEPOUT_RAIL_CLEARANCE) * $dbu} {
        continue
    }
    set name [$row getName]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set start [expr {int(ceil(($fence_x2 + $KEEPOUT_RAIL_CLEARANCE - $core_x1) / $site_width))}]
    set sites [expr {[$row getSiteCount] - $start}]
    set origin_x [expr {round(($core_x1 + $start * $site_width) * $dbu)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region $fence
foreach layer {li1 met1 met2 met3 met4 met5} {
    create_obstruction -region $fence -layer $layer
}
puts "floorplan: keep-out $KEEPOUT held clear by $KEEPOUT_HALO um on every layer, rows from [format %.2f [expr {$fence_y2 + $KEEPOUT_RAIL_CLEARANCE}]] um up and [format %.2f [expr {$fence_x2 + $KEEPOUT_RAIL_CLEARANCE}]] um east"

# SRAMs: the filter bank's master sets the west columns, the dechirp buffers' the east ones
set sram [$db findMaster $SRAM_MASTER]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set dechirp_sram [$db findMaster $DECHIRP_SRAM_MASTER]
set dechirp_width [expr {[$dechirp_sram getWidth] / double($dbu)}]
set dechirp_height [expr {[$dechirp_sram getHeight] / double($dbu)}]

set pfb_west_x [snap_up [expr {$core_x1 + $WEST_BAND_WIDTH}] $site_width $core_x1]
set pfb_east_x [snap_up [expr {$pfb_west_x + $sram_width + $MAC_CHANNEL_WIDTH}] $site_width $core_x1]
set dechirp_east_x [snap_down [expr {$core_x2 - $MACRO_HALO - $dechirp_width}] $site_width $core_x1]
set dechirp_west_x [snap_down [expr {$dechirp_east_x - $MACRO_SPACING - $dechirp_width}] $site_width $core_x1]

# The filter-bank columns stand above the keep-out, centred in the height left there.
set stack [expr {3 * $sram_height + 2 * $MACRO_SPACING}]
set low [expr {$keep_y2 + $MACRO_HALO}]
set high [expr {$core_y2 - $MACRO_HALO}]
set pfb_tops [list [sram_top_up [expr {$low + ($high - $low - $stack) / 2 + $sram_height}]]]
for {set row 1} {$row < 3} {incr row} {
    lappend pfb_tops [sram_top_up [expr {[lindex $pfb_tops end] + $MACRO_SPACING + $sram_height}]]
}
if {[lindex $pfb_tops end] > $high} {
    error "floorplan: the filter-bank columns reach [lindex $pfb_tops end] um, over $high um"
}
set dechirp_tops [list \
    [sram_top_up [expr {$core_y1 + $MACRO_HALO + $DECHIRP_ROW_INSET + $dechirp_height}]] \
    [sram_top_down [expr {$core_y2 - $MACRO_HALO - $DECHIRP_ROW_INSET}]]]

set column_x [dict create pfb_west $pfb_west_x pfb_east $pfb_east_x dechirp_west $dechirp_west_x dechirp_east $dechirp_east_x]
set column_tops [dict create pfb_west $pfb_tops pfb_east $pfb_tops dechirp_west $dechirp_tops dechirp_east $dechirp_tops]

set placed {}
set dechirp_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $SRAM_MASTERS} {
        continue
    }
    set name [$inst getName]
    set slot {}
    foreach entry $MACRO_PLAN {
        if {[regexp [lindex $entry 0] [string map {\\ {}} $name]]} {
            set slot $entry
            break
        }
    }
    if {$slot eq ""} {
        error "floorplan: $name has no slot in MACRO_PLAN"
    }
    lassign $slot pattern column row orient
    set x [dict get $column_x $column]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {[lindex [dict get $column_tops $column] $row] - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation [def_orient $orient] -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    if {[string match dechirp_* $column]} {
        dict lappend dechirp_rows $row [list $y [expr {$y + $height}]]
    }
    puts [format "floorplan: %-36s %-12s row %d %-2s at %.3f %.3f" $name $column $row $orient $x $y]
}

# Every planned slot holds exactly one SRAM, so a netlist that lost or doubled a macro stops here.
foreach entry $MACRO_PLAN {
    set holders {}
    foreach inst $placed {
        if {[regexp [lindex $entry 0] [string map {\\ {}} [$inst getName]]]} {
            lappend holders [$inst getName]
        }
    }
    if {[llength $holders] != 1} {
        error "floorplan: the planned slot [lrange $entry 1 end] ([lindex $entry 0]) holds [llength $holders] SRAMs [join $holders]"
    }
}

# Gap between the dechirp rows: from the highest top of the south row to the lowest bottom
# of the north row
set dechirp_gap [list \
    [tcl::mathfunc::max {*}[lmap span [dict get $dechirp_rows 0] {lindex $span 1}]] \
    [tcl::mathfunc::min {*}[lmap span [dict get $dechirp_rows 1] {lindex $span 0}]]]

# Soft blockages on the macro channels, but beside each edge's pins, where the
# capture and address registers go
set pin_margin 20.0
foreach inst $placed {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set spans [macro_pin_spans $inst $dbu]
    foreach edge {south north west east} {
        switch $edge {
            south { set band [list [expr {$x1 - $MACRO_HALO}] [expr {$y1 - $MACRO_HALO}] [expr {$x2 + $MACRO_HALO}] $y1] }
            north { set band [list [expr {$x1 - $MACRO_HALO}] $y2 [expr {$x2 + $MACRO_HALO}] [expr {$y2 + $MACRO_HALO}]] }
            west  { set band [list [expr {$x1 - $MACRO_HALO}] $y1 $x1 $y2] }
            east  { set band [list $x2 $y1 [expr {$x2 + $MACRO_HALO}] $y2] }
        }
        foreach piece [band_pieces $band $edge [dict get $spans $edge] $pin_margin] {
            set piece [clip_box $piece [list $core_x1 $core_y1 $core_x2 $core_y2]]
            if {$piece ne ""} {
                create_blockage -region $piece -soft
            }
        }
    }
}

# Clock mux region at the sample clock pins, north of the keep-out
set mux_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $CLOCK_MUX_PATTERN $name] && ![string match $CLOCK_MUX_EXCLUDE $name]} {
        lappend mux_insts $name
    }
}
set mux_area 0.0
foreach name $mux_insts {
    set mux_area [expr {$mux_area + [master_area [[$block findInst $name] getMaster]]}]
}
set mux_side [expr {max(40.0, sqrt($mux_area / $CLOCK_MUX_DENSITY))}]
set mux_box [list $core_x1 $keep_y2 [expr {$core_x1 + $mux_side}] [expr {$keep_y2 + $mux_side}]]
set region [odb::dbRegion_create $block clock_mux]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $mux_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region clock_mux]
foreach name $mux_insts {
    $group addInst [$block findInst $name]
}
puts [format "floorplan: clock mux region %.1f um square, %d cells" $mux_side [llength $mux_insts]]

# Pins
source flow/pins.tcl

# Taps and grid
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -halo_width_x 2 -halo_width_y 2
source flow/pdn.tcl

# Scan flops
source flow/scan_swap.tcl

# Guards
source scripts/layout_guards.tcl
guard_stop floorplan [concat [macro_faults $KEEPOUT] [supply_faults VPWR VGND]]

file mkdir $BUILD_DIR/floorplan
report_design_area
write_db $BUILD_DIR/floorplan/$DESIGN_NAME.odb
write_def $BUILD_DIR/floorplan/$DESIGN_NAME.def
