# Liberty of one corner: the kit's LVT and SLVT cells, then the SRAM's typical view

proc handoff_libraries {platform corner} {
  set files {}
  foreach vt {L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib
  return $files
}
