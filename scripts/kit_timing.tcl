# The kit's LEF and Liberty of one corner, for timing the block outside the flow

proc read_kit_lef {platform macros} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# Liberty files of one process corner (SS, FF), the macros' last. The kit
# holds two SIMPLE_RVT_FF files, and these dates are the ones the flow reads.
# OpenSTA passes no rising edge through a clock gate whose GCLK arcs carry the
# condition "(ENA) + (!ENA * SE)" once test_mode holds SE at 1, so in the
# shift mode every gated register would go unclocked, and the port budgets'
# mean arrival would be taken over the others. The sequential files are read
# from copies in copies_dir without that condition, so that the gated
# registers are timed as sign-off times them.
proc kit_liberty {platform process macros copies_dir} {
  file mkdir $copies_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set file [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_$date.lib*] 0]
      if {$family eq "SEQ"} {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text "" text]
        if {!$count} {
          error "no clock-gate condition found in $file"
        }
        set file [file join $copies_dir [file tail $file]]
        set handle [open $file w]
        puts -nonewline $handle $text
        close $handle
      }
      lappend files $file
    }
  }
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}
