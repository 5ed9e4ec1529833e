# Macro placement along the west-to-east write stream

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Macros by master and instance name
set shadow {}
set live {}
set nonce {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64" && [regexp {^u_shadow_([0-3])\W+u_macro$} $name -> slice]} {
    dict set shadow $slice $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_live_([0-3])\W+u_macro$} $name -> slice]} {
    dict set live $slice $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_nonce\W+u_macro$} $name]} {
    set nonce $inst
  }
}
if {[dict size $shadow] != 4 || [dict size $live] != 4 || $nonce eq ""} {
  utl::error FLW 901 "expected four shadow, four live and one nonce macro,\
    found [dict size $shadow], [dict size $live] and [llength $nonce]"
}

# Grid for macro origins
# x stays on the site grid. y stays on the row grid and puts the M4 pins on
# M4 tracks: every signal pin centre of both masters lies 0.012 um above a
# multiple of 0.048. The hook is sourced inside a proc, so the grid lives in
# a namespace.
namespace eval macro_grid {
  variable core_llx
  variable core_lly
  variable site_width
  variable row_height
  variable track_origin
  variable track_pitch
  variable pin_offset 12
  variable column_origin
  variable column_pitch
}
set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
set macro_grid::core_llx [$core xMin]
set macro_grid::core_lly [$core yMin]
set macro_grid::site_width $site_width
set macro_grid::row_height $row_height
lassign [$m4_tracks getGridPatternY 0] macro_grid::track_origin track_lines macro_grid::track_pitch
set m5_tracks [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_tracks getGridPatternX 0] macro_grid::column_origin track_lines macro_grid::column_pitch

# The pin edge (at pin_edge from the origin) also lies just inside an M5
# track, so the router can drop a via onto each pin from outside the macro.
# A track just inside the pin edge put that via against the macro's own
# supply stripes on M4. Site grid and tracks fall in step every eight sites.
# outward is -1 where the pins face west and 1 where they face east.
proc macro_grid::snap_x {x {pin_edge 0} {outward -1}} {
  variable core_llx
  variable site_width
  variable column_origin
  variable column_pitch
  set nearest [expr {round(double($x - $core_llx) / $site_width)}]
  set best ""
  for {set sites $nearest} {$sites < $nearest + 8} {incr sites} {
    set phase [expr {($core_llx + $sites * $site_width + $pin_edge - $column_origin) % $column_pitch}]
    set gap [expr {$outward < 0 ? $phase : ($column_pitch - $phase) % $column_pitch}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set chosen $sites
    }
  }
  expr {$core_llx + $chosen * $site_width}
}

proc macro_grid::snap_y {y direction} {
  variable core_lly
  variable row_height
  variable track_origin
  variable track_pitch
  variable pin_offset
  set rows [expr {int(floor(double($y - $core_lly) / $row_height))}]
  if {$direction eq "up" && $core_lly + $rows * $row_height < $y} {
    incr rows
  }
  set step [expr {$direction eq "up" ? 1 : -1}]
  while {($core_lly + $rows * $row_height + $pin_offset - $track_origin) % $track_pitch != 0} {
    incr rows $step
  }
  expr {$core_lly + $rows * $row_height}
}

proc macro_grid::put {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set image_width [[[dict get $shadow 0] getMaster] getWidth]
set image_height [[[dict get $shadow 0] getMaster] getHeight]

# Both banks are centred on the core height, so the payload has a band above
# and below each cluster, and the nonce macro at the north edge stays clear.
# The lower and upper macros of each stack stand at least 2.16 um apart
# (3.12 um once the pins are on M4 tracks). Rows are cut there over the
# stacks, so the gap has no rail stacks and adds M2 and M4 to the M6 over
# the macros, the only horizontal layer there. Global routing overflowed
# over the east shadow stack, where the read data and the snapshot copy
# cross. A 4.32 um gap kept rows and their stacks between the stacks, and
# overflowed there.
set bank_gap [expr {round(2.16 * $dbu)}]
set bank_bottom [macro_grid::snap_y [expr {[$core yMin] + ($core_height - $bank_gap) / 2 - $image_height}] down]
set bank_top [macro_grid::snap_y [expr {$bank_bottom + $image_height + $bank_gap}] up]

# Shadow bank
# Two stacks face each other across the compare channel, so the read data
# of all four slices meet in one place. The channel takes the hold buffers
# of four macros (about 580 inputs at five BUFx2 each, 210 um2), plus a row
# halo on each side.
# Slices 0 and 1 sit below 2 and 3.
set compare_channel [expr {round(12.96 * $dbu)}]
set shadow_centre [expr {[$core xMin] + round(0.22 * $core_width)}]
set shadow_west [macro_grid::snap_x [expr {$shadow_centre - $compare_channel / 2 - $image_width}] $image_width 1]
set shadow_east [macro_grid::snap_x [expr {$shadow_centre + $compare_channel / 2}]]

macro_grid::put [dict get $shadow 0] $shadow_west $bank_bottom MY
macro_grid::put [dict get $shadow 1] $shadow_east $bank_bottom R0
macro_grid::put [dict get $shadow 2] $shadow_west $bank_top MY
macro_grid::put [dict get $shadow 3] $shadow_east $bank_top R0

# Live bank
# Every pin edge faces west, towards the write buffer. The west stack
# takes slices 0 and 2. The channel between the stacks holds the hold
# buffers of the east stack (about 290 inputs, 105 um2), whose other wires
# cross the west stack on M5 and above.
set buffer_channel [expr {round(7.02 * $dbu)}]
set live_centre [expr {[$core xMin] + round(0.78 * $core_width)}]
set live_west [macro_grid::snap_x [expr {$live_centre - $buffer_channel / 2 - $image_width}]]
set live_east [macro_grid::snap_x [expr {$live_centre + $buffer_channel / 2}]]

macro_grid::put [dict get $live 0] $live_west $bank_bottom R0
macro_grid::put [dict get $live 1] $live_east $bank_bottom R0
macro_grid::put [dict get $live 2] $live_west $bank_top R0
macro_grid::put [dict get $live 3] $live_east $bank_top R0

# The channel is kept for those hold buffers by a soft blockage. Global
# placement leaves it empty, and legalisation may still put repair and hold
# buffers there. Without it the placer filled half of it with the clock
# gates of the write buffer entries, which also made it the worst spot of
# the supply drop.
set live_channel_west [expr {$live_west + $image_width}]
create_blockage -soft -region [list \
  [expr {double($live_channel_west) / $dbu}] [expr {double($bank_bottom) / $dbu}] \
  [expr {double($live_east) / $dbu}] [expr {double($bank_top + $image_height) / $dbu}]]

# The compare channel between the shadow stacks is kept by a soft blockage
# too. Global placement filled it with the responder's buffer segments,
# whose other cells sat east of the east stack, so that 386 of the 679
# nets crossing that stack on M6 only passed through (293 end on a shadow
# macro pin), and global routing overflowed at the stack's pin edge. With
# the channel left to legalisation, the tree and the repairs (the macros'
# hold buffers go there), the trial global route had no edge over capacity.
set shadow_channel_west [expr {$shadow_west + $image_width}]
create_blockage -soft -region [list \
  [expr {double($shadow_channel_west) / $dbu}] [expr {double($bank_bottom) / $dbu}] \
  [expr {double($shadow_east) / $dbu}] [expr {double($bank_top + $image_height) / $dbu}]]

# Nonce macro
# Flush with the north core edge, in the middle, pins facing west.
set nonce_width [[$nonce getMaster] getWidth]
set nonce_height [[$nonce getMaster] getHeight]
set nonce_x [macro_grid::snap_x [expr {[$core xMin] + ($core_width - $nonce_width) / 2}]]
set nonce_y [macro_grid::snap_y [expr {[$core yMax] - $nonce_height}] down]
macro_grid::put $nonce $nonce_x $nonce_y R0

foreach inst [concat [dict values $shadow] [dict values $live] [list $nonce]] {
  set box [$inst getBBox]
  puts [format "macro %-22s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
