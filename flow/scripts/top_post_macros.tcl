# After the top's macro placement

source [file dirname [info script]]/check_macros.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spine rows between the two rows of partitions, less the partitions' halos
# and a free strip along each row for the buffers at the partition pins
set spine_y0 [expr {[$core yMin] / double($dbu) + $::env(TOP_PARTITION_HEIGHT)}]
set inset [expr {$::env(TOP_PARTITION_HALO) + $::env(TOP_FENCE_STRIP)}]
set fence_y0 [expr {round(($spine_y0 + $inset) * $dbu)}]
set fence_y1 [expr {round(($spine_y0 + $::env(TOP_SPINE) - $inset) * $dbu)}]

# Find each column's x range from its south partition, u_pass(2c)
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mpre_pass"} continue
  if {[regexp {(\d+)$} [$inst getName] -> pass] && $pass % 2 == 0} {
    set box [$inst getBBox]
    dict set columns [expr {$pass / 2}] [list [$box xMin] [$box xMax]]
  }
}
if {[dict size $columns] != 4} {
  error "top_post_macros: found [dict size $columns] partition columns, not 4"
}

# Fence a list of top-level instances into one box, matching their names
# without the database's escapes. The fence is inclusive: repeaters and clock
# buffers that join no group may stand in it too. Exclusive fences left
# them only the strips, and legalizing moved them up to 615 um from their
# nets, which left 650-um wires unbuffered along the spine.
proc fence {name prefixes x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach prefix $prefixes {
    set found 0
    foreach inst [$block getInsts] {
      if {[string first "$prefix." [string map {\\ {}} [$inst getName]]] == 0} {
        $group addInst $inst
        incr found
      }
    }
    if {!$found} {
      error "top_post_macros: $prefix has no cell"
    }
    incr members $found
  }
  puts [format "top_post_macros: %s of %d cells over x %.3f to %.3f, y %.3f to %.3f" $name $members \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Keep the spine's east mouth free of placed logic. Every net between the
# columns and the east block passes its 12 um, and global routing overflowed
# there when cells stood in it. The blockage is soft, because the row taps
# stand in it.
lassign [dict get $columns 0] - mouth_x1
set mouth_x0 [expr {$mouth_x1 - round($::env(TOP_SPINE_MOUTH) * $dbu)}]
set mouth_x1 [expr {$mouth_x1 + round($::env(TOP_PARTITION_HALO) * $dbu)}]
set mouth [odb::dbBlockage_create $block $mouth_x0 [expr {round($spine_y0 * $dbu)}] $mouth_x1 \
  [expr {round(($spine_y0 + $::env(TOP_SPINE)) * $dbu)}]]
$mouth setSoft
puts [format "top_post_macros: no cell in the spine's east mouth, x %.3f to %.3f" \
  [expr {$mouth_x0 / double($dbu)}] [expr {$mouth_x1 / double($dbu)}]]

# Fence each column's spine stages over its own stretch of the spine
foreach column [lsort -integer [dict keys $columns]] {
  lassign [dict get $columns $column] x0 x1
  if {$column == 0} {
    set x1 $mouth_x0
  }
  set members [string map [list COLUMN $column] $::env(TOP_SPINE_STAGES)]
  if {$column == $::env(TOP_CORE_RESET_COLUMN)} {
    lappend members $::env(TOP_CORE_RESET_SYNC)
  }
  fence fence_column$column $members $x0 $fence_y0 $x1 $fence_y1
}

# Fence the selector and the output path into one block of the east column,
# centred on the spine. Global placement starts every cell at the die's
# centre, and without the fence it let them flow out along the spine into
# the roomier west column. A strip along the east edge stays free for the
# port buffers.
set east_x0 [expr {[lindex [dict get $columns 0] 1] + round($::env(TOP_PARTITION_HALO) * $dbu)}]
set east_x1 [expr {[$core xMax] - round($::env(TOP_FENCE_STRIP) * $dbu)}]
set spine_middle [expr {$spine_y0 + $::env(TOP_SPINE) / 2.0}]
set east_y0 [expr {round(($spine_middle - $::env(TOP_EAST_FENCE_HEIGHT) / 2.0) / 0.27) * 0.27}]
set east_y0 [expr {max([$core yMin], round($east_y0 * $dbu))}]
set east_y1 [expr {min([$core yMax], $east_y0 + round($::env(TOP_EAST_FENCE_HEIGHT) * $dbu))}]
fence fence_east $::env(TOP_EAST_GROUPS) $east_x0 $east_y0 $east_x1 $east_y1

# Fence the ingress and replay into the channel between the record stores,
# and the AXI4-Lite registers and reset synchronizers into the west column
# below the stores, where the AXI4-Lite pins are. Their logic otherwise
# drifted along the spine. The strip along the west edge and the rows above
# the stores stay free for the port buffers and the reset tree.
set stores [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set store_halo [expr {round($::env(TOP_STORE_HALO) * $dbu)}]
lassign [lindex $stores 0] - channel_x0 store_y0 store_y1
lassign [lindex $stores 1] channel_x1
fence fence_store_channel $::env(TOP_STORE_CHANNEL_GROUPS) [expr {$channel_x0 + $store_halo}] $store_y0 \
  [expr {$channel_x1 - $store_halo}] $store_y1
set west_x0 [expr {[$core xMin] + round($::env(TOP_MIN_ROW) * $dbu)}]
set west_x1 [expr {[lindex [dict get $columns 3] 0] - round($::env(TOP_PARTITION_HALO) * $dbu)}]
fence fence_west $::env(TOP_WEST_GROUPS) $west_x0 [$core yMin] $west_x1 [expr {$store_y0 - $store_halo}]
