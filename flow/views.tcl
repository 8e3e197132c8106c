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
set block [ord::get_db_block]
set views $::env(VIEWS)
file mkdir $views

# SHIFT MODE
# OpenSTA can't take the port delays of one mode off for the other's, so the shift SDC is written in a
# session of its own, on the SPEF that the same corner's session wrote before.
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  read_spef $views/tmu_$process.spef
  set ::clock_tree_built 1
  source constraints/tmu_shift.sdc
  write_sdc -no_timestamp $views/tmu_shift.sdc
  puts "wrote $views/tmu_shift.sdc"
  exit
}

# PARASITICS
# The kit has one set of extraction rules, so the SPEF of every corner is the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/tmu_$process.spef
read_spef $views/tmu_$process.spef

# CONSTRAINTS
# The port drivers stay out of the timing model, which would otherwise count them into every arc.
set ::clock_tree_built 1
set ::hand_off_views 1
source constraints/tmu_func.sdc
if {$process eq "TT"} {
  write_sdc -no_timestamp $views/tmu_func.sdc
}

# TIMING MODEL
suppress_message STA 1010
set liberty $views/tmu_$process.lib
write_timing_model -library_name tmu_$process $liberty
set channel [open $liberty]
set lines [split [string trimright [read $channel]] "\n"]
close $channel
set header [join [lrange $lines 0 30] "\n"]
foreach {unit pattern} {
  ps {time_unit\s*:\s*"1ps"}
  fF {capacitive_load_unit\s*\(1,fF\)}
  pW {leakage_power_unit\s*:\s*1pW}
} {
  if {![regexp $pattern $header]} { error "the timing model is not in $unit" }
}

# DERATED ARCS
# write_timing_model leaves the SDC's cell delay derates out (its net derates are in). Each setup, hold and
# clock-to-output value is therefore taken again from the worst path of its arc, counted as the model
# counts it: data delay from the pin less the capture clock's latency plus the setup time, and the reverse
# for hold, both without uncertainty. Each point of a clock-to-output table is timed at its own load.
# The model has the late clock-to-output only, which a top's hold check would take as the early one too.
# A second library, the early view, has the earliest arrival of each arc instead. Its setup and hold are
# the late view's, which already pair the late data path with the early capture clock for setup and the
# reverse for hold. A top reads the two of a corner as read_liberty -max tmu_SS.lib and
# read_liberty -min tmu_SS_early.lib.
proc check_margin {port clock check edge transition} {
  set to [expr {$edge eq "rising" ? "-rise_to" : "-fall_to"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${transition}_from [get_ports $port] $to [get_clocks $clock] -path_delay $delay] {
    if {![$end is_check]} continue
    set points [get_property $end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

proc clock_to_output {port clock edge transition path_delay} {
  set from [expr {$edge eq "rising" ? "-rise_from" : "-fall_from"}]
  set launch [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$edge eq "rising" ? "rise" : "fall"}]]]
  set worst ""
  set ends [find_timing_paths $from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay $path_delay]
  foreach end $ends {
    set value [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
    if {$worst eq "" || ($path_delay eq "max" ? $value > $worst : $value < $worst)} { set worst $value }
  }
  return $worst
}

# Both the late and the early path are timed at each load, so that the load is set once for the two views.
proc output_table {port clock edge transition path_delay loads} {
  global output_tables
  set key [list $port $clock $edge]
  if {![info exists output_tables($key)]} {
    set sdc_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
    set times {}
    foreach load $loads {
      set_load $load [get_ports $port]
      foreach delay {max min} {
        foreach rise_fall {rise fall} {
          dict set times $delay $rise_fall $load [clock_to_output $port $clock $edge $rise_fall $delay]
        }
      }
    }
    set_load $sdc_load [get_ports $port]
    set output_tables($key) $times
  }
  return [lmap load $loads { dict get $output_tables($key) $path_delay $transition $load }]
}

set derated {}
set early {}
set kept {}
set count 0
set largest 0.0
set moved ""
set spread ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set related ""; set type "" }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(\w+_constraint|cell_rise|cell_fall|\w+_transition)\(} $line -> table
  regexp {^\s*index_1\("([^"]+)"\)} $line -> index
  if {![regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head numbers tail]} {
    lappend derated $line
    lappend early $line
    continue
  }
  set numbers [string map {, " "} $numbers]
  set early_numbers ""
  set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
  set value ""
  if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge] && [string match *_constraint $table]} {
    if {[llength $numbers] != 1} { error "$pin has a $type table, not a single value" }
    set value [check_margin $pin $related $check $edge $transition]
    if {$value ne ""} {
      if {abs($value - [lindex $numbers 0]) > $largest} {
        set largest [expr {abs($value - [lindex $numbers 0])}]
        set moved "$pin $type $table [lindex $numbers 0] to [format %.2f $value]"
      }
      set numbers [list [format %.5f $value]]
    }
  } elseif {[regexp {^(rising|falling)_edge$} $type -> edge] && [string match cell_* $table]} {
    set loads [string map {, " "} $index]
    set values [output_table $pin $related $edge $transition max $loads]
    set early_values [output_table $pin $related $edge $transition min $loads]
    if {"" in $early_values} {
      lappend kept "$pin $type $table, early view"
      set early_numbers $numbers
    } else {
      foreach load $loads late $values timed $early_values {
        if {$late ne "" && ($spread eq "" || $late - $timed > [lindex $spread 0])} {
          set spread [list [expr {$late - $timed}] \
            "$pin $type $table at $load fF [format %.2f $late] and [format %.2f $timed]"]
        }
      }
      set early_numbers [lmap timed $early_values { format %.5f $timed }]
    }
    if {"" ni $values} {
      set value [lindex $values 0]
      foreach load $loads number $numbers timed $values {
        if {abs($timed - $number) > $largest} {
          set largest [expr {abs($timed - $number)}]
          set moved "$pin $type $table at $load fF $number to [format %.2f $timed]"
        }
      }
      set numbers [lmap timed $values { format %.5f $timed }]
    }
  } elseif {[string match *_transition $table] || [string match *clock_tree_path $type]} {
    set value unchanged
  }
  if {$value eq ""} {
    lappend kept "$pin $type $table"
  } elseif {$value ne "unchanged"} {
    incr count
  }
  if {$early_numbers eq ""} { set early_numbers $numbers }
  lappend derated "$head[join $numbers ,]$tail"
  lappend early "$head[join $early_numbers ,]$tail"
}
puts "derated $count tables, the most $moved; left as written: [llength $kept]"
foreach arc [lrange $kept 0 19] { puts "  left as written: $arc" }
puts "early view: late less early at most [format %.2f [lindex $spread 0]] ps, [lindex $spread 1]"

# PORT LIMITS, AREA, LEAKAGE AND SUPPLIES
# The slew limit of an input is that of the pins it drives. The load limit of an output is its driver's,
# less the wire and pins inside the block, so the SDC's port loads are taken off first.
proc worst_limit {net check} {
  sta::redirect_string_begin
  report_check_types -max_$check -net $net -verbose
  set report [sta::redirect_string_end]
  set name [string map {_ " "} $check]
  if {![regexp -line "^max $name\[ \t\]+(\[-0-9.\]+)" $report -> limit] ||
      ![regexp -line "^$name\[ \t\]+(\[-0-9.\]+)" $report -> present]} {
    return {}
  }
  return [list $limit $present]
}

set_load 0 [all_outputs]
set_load 0 [all_inputs]
set limits {}
set unlimited {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [get_nets [[$bterm getNet] getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set found [worst_limit $net slew]
    if {[llength $found]} { dict set limits [$bterm getName] "max_transition : [lindex $found 0];" }
  } else {
    set found [worst_limit $net capacitance]
    if {[llength $found]} {
      dict set limits [$bterm getName] "max_capacitance : [format %.3f [expr {[lindex $found 0] - [lindex $found 1]}]];"
    }
  }
  if {![llength $found]} { lappend unlimited [$bterm getName] }
}
puts "no slew or load limit on [llength $unlimited] ports, unused inputs or tied outputs that STA leaves unchecked:"
puts "  $unlimited"
set power [sta::design_power [sta::cmd_scene]]
set leakage [expr {[lindex $power 2] * 1e12}]
set area [expr {[[$block getDieArea] dx] * [[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])**2}]

# write_timing_model gives the area of the cells, no leakage, and the supplies as signal inputs. The area
# written is the die's and the leakage that of every cell at this corner, and VDD and VSS become supply pins.
set pair "read_liberty -max tmu_$process.lib and read_liberty -min tmu_${process}_early.lib"
set libraries [list \
  $liberty tmu_$process $derated "Late (max) view of tmu at $process. A top reads it with its early view: $pair." \
  $views/tmu_${process}_early.lib tmu_${process}_early $early \
  "Early (min) view of tmu at $process. A top reads it with its late view: $pair."]
foreach {liberty name lines note} $libraries {
  set finished {}
  set current ""
  set skip 0
  foreach line $lines {
    if {$skip} {
      if {[regexp {^\s*\}} $line]} { set skip 0 }
      continue
    }
    if {[regexp {^library\s*\(} $line]} {
      lappend finished "library ($name) \{"
    } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
      lappend finished "${indent}comment : \"$note\";"
    } elseif {[regexp {^(\s*)nom_voltage\s*:\s*(\S+);} $line -> indent voltage]} {
      lappend finished $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0);"
    } elseif {[regexp {^(\s*)area\s*:} $line -> indent]} {
      lappend finished "${indent}area : [format %.3f $area];" "${indent}cell_leakage_power : [format %.1f $leakage];"
    } elseif {[regexp {^(\s*)pin\("(VDD|VSS)"\)} $line -> indent supply]} {
      set type [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
      lappend finished "${indent}pg_pin(\"$supply\") \{" "${indent}  voltage_name : $supply;" \
        "${indent}  pg_type : $type;" "${indent}\}"
      set skip 1
    } elseif {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
      lappend finished $line
      set current $pin
    } elseif {[regexp {^(\s*)bus\(} $line]} {
      lappend finished $line
      set current ""
    } elseif {[regexp {^(\s*)direction\s*:} $line -> indent] && $current ne ""} {
      lappend finished $line
      if {[dict exists $limits $current]} { lappend finished "${indent}[dict get $limits $current]" }
      lappend finished "${indent}related_power_pin : VDD;" "${indent}related_ground_pin : VSS;"
      set current ""
    } else {
      lappend finished $line
    }
  }
  set channel [open $liberty w]
  puts $channel [join $finished "\n"]
  close $channel
  puts "wrote $liberty: area [format %.1f $area] um2, leakage [format %.3f [expr {$leakage * 1e-6}]] uW"
}

# ABSTRACT
if {$process eq "TT"} {
  set lef $views/tmu.lef
  source flow/abstract_lef.tcl
}
puts "wrote the $process views in $views"
