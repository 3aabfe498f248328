# Nerite-RTS library setup

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source flow/level.tcl
set_thread_count $::env(THREADS)

# Read slow LVT and SLVT cells, then the macros' typical views
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Find exactly one instance of a master by name pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Follow a clock pin back through gates and buffers to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input ""
    foreach iterm [$cell getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name in {CLK A} && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  return ""
}

# Run global placement with the fenced registers held in their fence
# The global placer can't spread a fence only 10 um wide (its free area
# comes out negative), so the fence is lifted while it runs: its members
# stay where the floorplan put them, and a hard blockage keeps other cells
# out of it. The fence is then made again exactly as it was.
proc place_outside_fence {args} {
  set block [ord::get_db_block]
  set fences {}
  set blockages {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set groups {}
    foreach group [$region getGroups] {
      set members [$group getInsts]
      foreach inst $members {
        $group removeInst $inst
        $inst setPlacementStatus FIRM
      }
      lappend groups [$group getName] $members
      odb::dbGroup_destroy $group
    }
    lappend fences [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
  }

  global_placement {*}$args

  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach fence $fences {
    lassign $fence name type boxes groups
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    $region setRegionType $type
    foreach {group_name members} $groups {
      set group [odb::dbGroup_create $region $group_name]
      foreach inst $members {
        $group addInst $inst
        $inst setPlacementStatus PLACED
      }
    }
  }
}
