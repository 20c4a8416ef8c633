source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(PLAN_TCL)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints $::env(FUNC_SDC)

# OUTLINE
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $::env(PLACE_SITE)
source $::env(TRACKS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Each macro is found by its instance name and master; its place and
# orientation come from the floorplan plan. Each macro moves by less than
# a track so that its M4 pins lie on the M4 tracks. Placed exactly on the
# rows, seven of the eight were off by 6 nm, and the router found no way
# into 3,010 of their pins.
foreach entry $plan_macros {
  lassign $entry name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "no $master instance named $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# KEEP-OUT
# The reference PLL's keep-out at the middle of the north edge stays empty
# on every layer. The rows that cross it are cut in two, so that no tap or
# filler lands there. The obstructions stop the router and the grid, and the
# grid ends a wide strap that runs beside the keep-out 1 um short of it.
lassign [lmap value $plan_keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($x0 - $row_x) / $site_width}]
  set east_x [expr {$row_x + (($x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}

# PINS
# The plan gives each pin's place on the die edge. The pin shape is set
# inside the die with its outer end on the edge, because a shape centred on
# the edge reaches beyond the die, and the router then left some port nets
# open at their port buffers.
set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]
set pin_length 0.288
set pin_width 0.024
foreach entry $plan_pins {
  lassign $entry name layer x y
  set inset [expr {$pin_length / 2}]
  if {$x == 0} {
    set x $inset
  } elseif {abs($x - $die_width) < 0.001} {
    set x [expr {$die_width - $inset}]
  } elseif {$y == 0} {
    set y $inset
  } else {
    set y [expr {$die_height - $inset}]
  }
  if {$layer eq "M4"} {
    set size [list $pin_length $pin_width]
  } else {
    set size [list $pin_width $pin_length]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $plan_halo -halo_width_y $plan_halo

# POWER GRID
source $::env(FLOW_SCRIPTS)/pdn.tcl

# SCAN FLOPS
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# CHECKS
global_connect
check_supplies
check_macros $plan_keepout

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: core %.1f um2, cells with taps %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $core_area $cell_area $macro_area $utilization]
set report [open $::env(OUT_DIR)/floorplan.rpt w]
puts $report [format "core_area_um2 %.3f\ncell_area_um2 %.3f\nmacro_area_um2 %.3f\nutilization_pct %.3f" \
  $core_area $cell_area $macro_area $utilization]
close $report

write_def $::env(OUT_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN_TOP).v
