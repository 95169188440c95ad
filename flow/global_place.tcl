# Global placement of edec, timing driven, scan stitching by location, and a first legalization
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/scan.odb
read_corners
read_sdc constraints/func.sdc
source $platform/setRC.tcl
repair_settings

# Resident models in a region between the context banks and the level store
# Left free, each resident entry's 34 flops spread along the whole south edge, so that the read ports and every
# entry's gated clock reached across the core. The region holds the flops, their clock gates and the read ports'
# trees: a cell joins when two or more of its inputs come from cells already held, since tree cells left outside
# were pushed across the level store and overflowed its routing. Its height fits their padded area at the
# placement density. OpenROAD keeps all other cells out of a region, so the region guides global placement only
# and is taken away before legalization.
set block [ord::get_db_block]
set site_width [[lindex [$block getRows] 0] getSpacing]
set resident [dict create]
foreach inst [$block getInsts] {
  if {![string match {u_ctx.resident\\\[*} [$inst getName]]} continue
  dict set resident $inst 1
  dict set resident [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] 1
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      dict set resident [$iterm getInst] 1
    }
  }
}

set added [dict keys $resident]
while {[llength $added]} {
  set frontier $added
  set added {}
  foreach inst $frontier {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [dict exists $resident $cell]} continue
        if {[[$cell getMaster] isBlock] || [string match SDF* [[$cell getMaster] getName]]} continue
        set inputs 0
        foreach input [$cell getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set driver [[$input getNet] getFirstOutput]
          if {$driver ne "NULL" && [dict exists $resident [$driver getInst]]} { incr inputs }
        }
        if {$inputs >= 2} {
          dict set resident $cell 1
          lappend added $cell
        }
      }
    }
  }
}

set resident_area 0
foreach inst [dict keys $resident] {
  set master [$inst getMaster]
  set resident_area [expr {$resident_area + ([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
}
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set region_west 0
set region_east [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string match u_ctx.bank* $name]} { set region_west [expr {max($region_west, [[$inst getBBox] xMax] + $halo)}] }
  if {[string match u_level.bank* $name]} { set region_east [expr {min($region_east, [[$inst getBBox] xMin] - $halo)}] }
}
set region_south [[$block getCoreArea] yMin]
set region_north [expr {$region_south + round($resident_area / $place_density / ($region_east - $region_west))}]
set region [odb::dbRegion_create $block resident_models]
odb::dbBox_create $region $region_west $region_south $region_east $region_north
set group [odb::dbGroup_create $region resident_models]
foreach inst [dict keys $resident] {
  $group addInst $inst
}
puts [format "global_place: %d cells of the resident models in %.1f-%.1f x %.1f-%.1f um" [dict size $resident] \
  [expr {$region_west / 1000.0}] [expr {$region_east / 1000.0}] [expr {$region_south / 1000.0}] [expr {$region_north / 1000.0}]]

# Timing-driven placement; CI's test command places without it (PLACE_TIMING_DRIVEN=0, in a build folder of its own),
# since its two repair passes take most of the stage's time and CI judges the constraints, taps, pins and chains
set timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
global_placement {*}[expr {$timing_driven ? {-timing_driven} : {}}] -density $place_density -pad_left 1 -pad_right 1
source flow/stitch.tcl
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Legal placement, so that taps, halos and supplies can be judged here
detailed_placement
global_connect

write_db $build_dir/global.odb
