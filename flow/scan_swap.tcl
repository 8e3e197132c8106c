source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design tmu

# DFFHQN TO SDFH
# SDFH has the same D, CLK and QN as DFFHQN plus SE and SI, so each flop is rebuilt in place under its own name.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net in the netlist" }
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every flop must have a scan twin.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} { error "flops without a scan twin: [lrange $plain 0 9]" }
puts "scan flops: $swapped"

write_db $::env(OUTPUT)
