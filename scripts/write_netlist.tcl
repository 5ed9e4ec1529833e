# Verilog netlist of a placed or routed DEF, for simulation

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Edit of a test case
if {[info exists ::env(EDIT_SCRIPT)] && $::env(EDIT_SCRIPT) ne ""} {
  source $::env(EDIT_SCRIPT)
}

# Cells without logic are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
