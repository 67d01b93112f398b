# Fences off after placement repair

# The fences steer each module to its place in global placement. Legalizing
# keeps every other cell out of a fence, and the resizer puts a buffer that
# it inserts into the group of the cell that it serves, so with the fences
# kept, repair buffers were pulled up to 600 um into their driver's fence,
# and clock tree buffers and pads were pushed out of the fences into the
# spine's strips, 40 to 80 um from their clock gates. Drop the fences once
# the placed cells and the first repair buffers stand where the placer put
# them.
set block [ord::get_db_block]
set groups 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr groups
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "drop_fences: $groups fences dropped before detailed placement"
