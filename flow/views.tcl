# TECHNOLOGY AND CELLS
# One corner a session: with several loaded, a timing model takes the slow corner's delays for every view.
set platform $::env(PLATFORM_DIR)
set process $::env(PROCESS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $process] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(INPUT)
set views $::env(VIEWS)
file mkdir $views

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/tmu_$process.spef
read_spef $views/tmu_$process.spef

# CONSTRAINTS
# The port drivers stay out of the timing model, which would otherwise count them into every arc.
set ::clock_tree_built 1
set ::hand_off_views 1
source constraints/tmu_func.sdc
write_timing_model -library_name tmu_$process $views/tmu_$process.lib

# NETLIST, ABSTRACT AND CONSTRAINTS
if {$process eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/tmu.lef
  write_verilog $views/tmu.v
  write_sdc -no_timestamp $views/tmu.sdc
}
puts "wrote the $process views in $views"
