# ============================================================================
# top_regions.tcl             Placement regions of the top's units
# ============================================================================

# Synthesis flattens the top, so only registers keep their unit's name.
# Each register joins the region whose pattern its name matches first, and
# every other cell joins the region that most of its neighbours belong to,
# counted over nets of a few pins only, so that resets, enables and clocks
# cast no vote.
proc unit_region {name patterns} {
  set plain [string map {\\ {}} $name]
  foreach {region pattern_list} $patterns {
    foreach pattern $pattern_list {
      if {[string match $pattern $plain]} {
        return $region
      }
    }
  }
  return ""
}

proc label_cells {patterns {vote_fanout 40} {passes 10}} {
  set labels [dict create]
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isPad]} {
      continue
    }
    set name [$inst getName]
    set region [unit_region $name $patterns]
    if {$region ne "" || [string first . $name] >= 0} {
      dict set labels $name $region
    } else {
      lappend open $inst
    }
  }

  for {set pass 0} {$pass < $passes && [llength $open] > 0} {incr pass} {
    set next {}
    foreach inst $open {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $vote_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[dict exists $labels $other_name]} {
            dict incr votes [dict get $labels $other_name]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend next $inst
        continue
      }
      set best ""
      set best_votes 0
      dict for {region count} $votes {
        if {$count > $best_votes} {
          set best $region
          set best_votes $count
        }
      }
      dict set labels [$inst getName] $best
    }
    set open $next
  }
  return $labels
}

# ---------------------------------------------------------------- regions
# The boxes follow the floorplan. The coarse matcher takes band 1 and the
# free ends of tier 1, under the coarse rows that it reads. The stream
# units take the pin corridor and band 2 at the die's middle, and leave the
# gap of tier 2 between them to the wires that cross it. The lower part of band 2 holds
# each slice's ends above the slice's ports, and the register port and TAP
# sit by the west pins. The rest of band 2 and the side gaps of tier 2 are
# left to the free cells and to the buffers that the repairs add.
proc macro_box {name} {
  set box [[find_macro $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

proc top_region_boxes {} {
  global die_width corridor macro_halo slice_names bank_names tier1_west tier1_east stream_half_width
  global slice_end_depth matcher_fenced west_width
  set core [[ord::get_db_block] getCoreArea]
  set core_x1 [ord::dbu_to_microns [$core xMin]]
  set core_x2 [ord::dbu_to_microns [$core xMax]]
  set core_y2 [ord::dbu_to_microns [$core yMax]]
  lassign $macro_halo halo_x halo_y
  set middle [expr {$die_width / 2.0}]

  set band2_y1 [lindex [macro_box [lindex $slice_names 0]] 3]
  set tier2_y1 [lindex [macro_box [lindex $bank_names 0]] 1]
  set tier2_y2 [lindex [macro_box [lindex $bank_names 0]] 3]
  set band2_y2 [expr {$tier2_y1 - $halo_y}]
  set tier1_y1 [tcl::mathfunc::min {*}[lmap name [concat $tier1_west $tier1_east] {lindex [macro_box $name] 1}]]
  set band1_y2 [expr {$tier1_y1 - $halo_y}]
  set tier1_x1 [expr {[lindex [macro_box [lindex $tier1_west end]] 0] - $halo_x}]
  set tier1_x2 [expr {[lindex [macro_box [lindex $tier1_east end]] 2] + $halo_x}]
  set bank0_x1 [expr {[lindex [macro_box [lindex $bank_names 0]] 0] - $halo_x}]
  set stream_x1 [expr {$middle - $stream_half_width}]
  set stream_x2 [expr {$middle + $stream_half_width}]

  set boxes [dict create]
  if {$matcher_fenced} {
    dict set boxes matcher [list \
      [list $core_x1 $tier2_y2 $core_x2 $band1_y2] \
      [list $core_x1 $band1_y2 $tier1_x1 $core_y2] \
      [list $tier1_x2 $band1_y2 $core_x2 $core_y2]]
  }
  dict set boxes stream [list \
    [list [lindex $corridor 0] $band1_y2 [lindex $corridor 1] $core_y2] \
    [list $stream_x1 $band2_y1 $stream_x2 $band2_y2]]
  dict set boxes west [list [list $core_x1 $band2_y1 [expr {$core_x1 + $west_width}] $tier2_y2]]

  set index 0
  foreach name [expr {$slice_end_depth > 0 ? $slice_names : {}}] {
    lassign [macro_box $name] x1 y1 x2 y2
    if {$index == 0} {
      set x1 $bank0_x1
    }
    if {$x1 < $stream_x2 && $x2 > $stream_x1} {
      if {$x1 < $stream_x1} {
        set x2 $stream_x1
      } else {
        set x1 $stream_x2
      }
    }
    dict set boxes slice$index [list [list $x1 $band2_y1 $x2 [expr {$band2_y1 + $slice_end_depth}]]]
    incr index
  }
  return $boxes
}

# Each region is a list of boxes in um. Its cells may only stand inside
# it, and other cells, the tree's and repair's buffers among them, may
# stand there too.
proc make_regions {boxes labels} {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {region box_list} $boxes {
    set db_region [odb::dbRegion_create $block $region]
    $db_region setRegionType INCLUSIVE
    foreach box $box_list {
      lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
      odb::dbBox_create $db_region $x1 $y1 $x2 $y2
    }
    dict set groups $region [odb::dbGroup_create $db_region $region]
  }

  set area [dict create]
  set count [dict create]
  dict for {name region} $labels {
    if {$region eq "" || ![dict exists $groups $region]} {
      set region free
    } else {
      [dict get $groups $region] addInst [$block findInst $name]
    }
    set master [[$block findInst $name] getMaster]
    dict incr count $region
    dict set area $region [expr {[dict exists $area $region] ? [dict get $area $region] : 0.0}]
    dict set area $region [expr {[dict get $area $region] + [master_area $master]}]
  }

  dict for {region cells} $count {
    set room 0.0
    if {[dict exists $boxes $region]} {
      foreach box [dict get $boxes $region] {
        lassign $box x1 y1 x2 y2
        set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}]
      }
    }
    set cell_area [dict get $area $region]
    if {$room > 0.0} {
      puts [format "region %-8s %6d cells %9.0f um2 in %9.0f um2, %.0f%%" \
        $region $cells $cell_area $room [expr {100.0 * $cell_area / $room}]]
    } else {
      puts [format "region %-8s %6d cells %9.0f um2 anywhere" $region $cells $cell_area]
    }
  }
}
