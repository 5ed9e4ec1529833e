# One mode's constraints of the routed block at one corner, for the hand-off views

source [file join [file dirname [info script]] .. scripts kit_timing.tcl]

set platform $::env(PLATFORM_DIR)
set macros {fakeregfile_128x64 fakeram7_64x256}

# Read as sign-off reads it: the kit's Liberty of the corner, the final
# layout, sign-off's extraction, then the constraints against the built tree
read_kit_lef $platform $macros
foreach file [kit_liberty $platform $::env(VIEWS_PROCESS) $macros $::env(VIEWS_LIBERTY_COPIES)] {
  read_liberty $file
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_SOURCE)

write_sdc -no_timestamp $::env(VIEWS_SDC)
