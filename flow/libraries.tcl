# TECHNOLOGY AND CELLS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# SLOW CORNER
# The kit's Liberty has timing groups on output pins, which OpenSTA warns about once per cell.
suppress_message STA 1212
# Standard cells are read first, so that the session keeps their ps and fF units.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
