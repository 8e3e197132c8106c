source flow/libraries.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set final [file rootname $::env(OUTPUT)]
global_connect

# DATABASE, DEF AND NETLIST
# Taps and fill have no Liberty view, so the netlist leaves them out.
write_db $::env(OUTPUT)
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# GDS
# KLayout reads the LEFs named in the technology file relative to the DEF's folder, so the run-time copy is
# written for that folder. A DEF streamed with paths that don't resolve loses its vias with only a warning.
set flow_home [file normalize $platform/../..]
set def_folder [file dirname [file normalize $final.def]]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_128x64.lef $platform/lef/fakeregfile_128x64.lef
exec python3 $flow_home/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $def_folder/klayout.lyt --lef-files {*}$lefs --reference-dir $def_folder >@ stdout 2>@ stderr
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The banks' GDS is an empty stub, and the register file has none, so both stay empty cells in the stream.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=$final.gds -rd tech_file=$def_folder/klayout.lyt -rd layer_map= \
  -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
puts "wrote $::env(OUTPUT), $final.def, $final.v and $final.gds"
