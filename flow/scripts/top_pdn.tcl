# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_width $::env(TOP_STRAP_WIDTH)
set strap_pitch $::env(TOP_STRAP_PITCH)

# M6 straps over the top's own rows, as in the partition
set m6_pitch 5.4
set m6_offset 0.513
set m6_width 0.288
set m6_spacing 0.096

# Rails on M1 and M2, straps on M5 and M6, and M8 and M9 straps over the
# whole die, pinned on M9 for the bumps. M7 straps under the M9 straps take
# the grid from M6 up to M8 in single via steps: a stack from M6 straight to
# M9 lands on M7 at the M9 width, over the M7 width limit of 0.64 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m6_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $::env(TOP_M7_STRAP_WIDTH) -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts wider than pdngen's default, whose arrays break the 45 nm
# spacing of V6 and V7 and the V8 rule between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach each partition's M6 supply pins from the M7 straps that cross it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {^mpre_pass$} \
  -halo [lrepeat 4 $::env(TOP_PARTITION_HALO)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Drop the M5 straps onto the record stores' M4 supply bars
define_pdn_grid -name stores -voltage_domains CORE -macro -cells {^fakeram7_256x256$} \
  -halo [lrepeat 4 $::env(TOP_STORE_HALO)]
add_pdn_connect -grid stores -layers {M4 M5}
