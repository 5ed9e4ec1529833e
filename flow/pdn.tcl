# Power grid: cell rails on M1 and M2, straps on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 straps of each net repeat every 6.48 um, so every 8.36 um wide image
# macro is crossed by a whole VDD and a whole VSS strap. The generator's
# stacks from the rails to M9 are taken away again by pdn_upper.tcl, which
# draws a stack of its own at every crossing of a rail with a strap of its
# net, and an M8 strap under each M9 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 2.44 -pitch 6.48 -offset 1.62
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# Macro grid
# The M4 supply pins of the macros join the M9 straps above them, six cuts
# wide. pdn_upper.tcl reads where these stacks are and draws them again to
# the M8 straps, one stack for two stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_64x256} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 6
