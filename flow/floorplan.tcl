# Floorplan of edec: outline, rows, macros, pins and taps
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [cell_lefs {L R SL}] {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Areas from the netlist
# Every flop is counted at the area of its scan twin, because the scan stage swaps them before placement.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline at the target utilization, width over height at the aspect ratio
# Height is a whole number of row pairs and width a whole number of sites.
set row_height 0.27
set width_step 0.054
if {[llength $outline_frozen] == 2} {
  lassign $outline_frozen core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]
  set core_width [expr {$width_step * round($core_area / $core_height / $width_step)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

file mkdir $report_dir
set record [open $report_dir/outline.rpt w]
puts $record [format "cell_area_um2 %.1f (%d flops at scan area)" $cell_area $flops]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_um %.3f %.3f" $core_width $core_height]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
puts $record [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $record
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Macros by master and unit, each group in bank order
proc macros_of {master unit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $unit.* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set fifo_banks [macros_of fakeregfile_128x64 u_fifo]
set ctx_banks [macros_of fakeram7_64x28 u_ctx]
set level_banks [macros_of fakeregfile_64x64 u_level]
set nbr_banks [macros_of fakeram7_256x32 u_nbr]
foreach {group count} {fifo_banks 2 ctx_banks 4 level_banks 4 nbr_banks 8} {
  if {[llength [set $group]] != $count} {
    error "floorplan: expected $count macros in $group, found [llength [set $group]]"
  }
}

# Place one macro at core coordinates in um
# The origin goes to the M4 track grid (0.048 um) in y, rounded up or down, so that place_macro keeps it and the
# pins of every orientation land on their tracks. Positions in x are given on the site grid where they are free.
proc place {name x y orientation {round up}} {
  set track 0.048
  set y [expr {$::core_margin + $y}]
  set y [expr {$track * ($round eq "up" ? ceil($y / $track - 1e-6) : floor($y / $track + 1e-6))}]
  set x [expr {$::core_margin + $x}]
  place_macro -macro_name $name -orientation $orientation -location [list [format %.3f $x] [format %.3f $y]]
}

# Macro sizes from their LEF
foreach {group master} {fifo fakeregfile_128x64 ctx fakeram7_64x28 level fakeregfile_64x64 nbr fakeram7_256x32} {
  set lef [[ord::get_db] findMaster $master]
  set ${group}_width [um [$lef getWidth]]
  set ${group}_height [um [$lef getHeight]]
}

# FIFO column in the north-west corner, pins east toward the aligner
set fifo_bottom [expr {$core_height - 2 * $fifo_height}]
place [lindex $fifo_banks 0] 0 [expr {$core_height - $fifo_height}] MY down
place [lindex $fifo_banks 1] 0 $fifo_bottom MY down

# Neighbor row along the north edge in back-to-back pairs, east of the FIFO column
# The first channel holds the FIFO's read logic and hold buffers, the others the pins of two banks each.
set fifo_channel 14.0
set nbr_channel 10.0
set nbr_bottom [expr {$core_height - $nbr_height}]
set x [expr {$fifo_width + $fifo_channel}]
foreach {west east} $nbr_banks {
  place $west $x $nbr_bottom R0 down
  place $east [expr {$x + $nbr_width}] $nbr_bottom MY down
  set x [expr {$x + 2 * $nbr_width + $nbr_channel}]
}

# Level store against the south edge, one facing pair per region, the template selector between each pair
set level_channel 12.0
set level_west [expr {0.054 * round(0.68 * $core_width / 0.054)}]
set level_top [expr {2 * $level_height}]
if {$nbr_bottom - $level_top < $min_channel} {
  error "floorplan: core height [format %.2f $core_height] leaves no channel between level store and neighbor row"
}
foreach {even odd} $level_banks y [list $level_height 0] {
  place $even $level_west $y MY
  place $odd [expr {$level_west + $level_width + $level_channel}] $y R0
}
set level_east [expr {$level_west + 2 * $level_width + $level_channel}]
if {$core_width - $level_east < 3 * $min_channel} {
  error "floorplan: core width [format %.2f $core_width] leaves no room east of the level store"
}

# Context banks in one column between decoder and coefficient decoder, pins west toward the model cache
set ctx_west [expr {0.054 * round(0.36 * $core_width / 0.054)}]
# The banks stand a channel apart: stacked flush, the read_data[0] pin of each bank lay too close to the bank
# below for the M4 spacing rule.
set ctx_gap $min_channel
set ctx_bottom [expr {($nbr_bottom - 4 * $ctx_height - 3 * $ctx_gap) / 2}]
set y $ctx_bottom
foreach bank $ctx_banks {
  place $bank $ctx_west $y R0
  set y [expr {$y + $ctx_height + $ctx_gap}]
}

# Fixed macros, halos and rows
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by edge
# The bitstream pins face the FIFO column, the AHB pins the register file below it, the clock and reset sit between.
proc edge_region {side low high} {
  return [format "%s:%.3f-%.3f" $side [expr {$::core_margin + $low}] [expr {$::core_margin + $high}]]
}
set clock_low [expr {$fifo_bottom - 6.0}]
set_io_pin_constraint -region [edge_region left $fifo_bottom $core_height] -pin_names {bs_*}
set_io_pin_constraint -region [edge_region left $clock_low $fifo_bottom] -pin_names {clk rst_n}
set_io_pin_constraint -region [edge_region left 0 $clock_low] -pin_names {ahb_* irq}
set_io_pin_constraint -region [edge_region right 0 $core_height] -pin_names $pins_east
set_io_pin_constraint -region [edge_region bottom 0 $core_width] -pin_names $pins_south
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

write_db $build_dir/floorplan.odb
