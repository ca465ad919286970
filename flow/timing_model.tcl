# Liberty model of the routed block at the one corner loaded

# With both corners in one session the fast model would take the slow
# corner's clock-to-output, so make runs this once for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set views $::env(CALTRG_VIEWS)
set work $::env(CALTRG_VIEWS_WORK)

read_db $::env(CALTRG_ODB)
read_spef $views/caltrg_$corner.spef

# The model's SDC is the functional hand-off SDC without driving cells and
# port delays. A driving cell would enter every arc and count twice at the
# top, and the port delays are set below one clock at a time. The second
# file gives each input net's loads the edge and wire delay that the hand-off
# driver gives them (view_input_edge.tcl).
foreach sdc $::env(CALTRG_MODEL_SDC) {
  read_sdc $sdc
}

set nominal $work/caltrg_${corner}_nominal.lib
write_timing_model -library_name caltrg_$corner -cell_name caltrg $nominal

# Input pin capacitance
# The wire delays above assume that the model's pin capacitance is the whole
# net, wire included, as the driver's delay into it was taken with that load.
set block [ord::get_db_block]
set file [open $nominal]
set text [read $file]
close $file
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  set net [get_nets [[[$block findBTerm $port_name] getNet] getName]]
  set load [sta::capacitance_sta_ui [sta::Net_capacitance $net [sta::cmd_scene] max]]
  set start [string first "pin(\"$port_name\")" $text]
  if { $start < 0
       || ![regexp {^[^\}]*?capacitance : (\S+);} [string range $text $start end] -> capacitance] } {
    utl::error FLW 945 "No capacitance for input $port_name in the model"
  }
  if { abs($capacitance - $load) > 0.0005 } {
    utl::error FLW 946 "Model pin $port_name has [format %.4f $capacitance] pF, its net [format %.4f $load] pF"
  }
}

# Input checks with the derates
# write_timing_model sets the SDC's derates aside, so its setup and hold
# values at the inputs miss 5% of the data path and of the clock latency
# (over 100 ps at slow). They are measured again here with the derates and
# written into the model. Clock-to-output arcs stay nominal, because the
# top's derates apply to them as cell delays.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]]
}
set inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend inputs $port
  }
}

set checks [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach data_edge {rise fall} {
      set path_ends [find_timing_paths -${data_edge}_from $port -path_delay min_max \
        -group_path_count 50 -endpoint_path_count 1]
      foreach path_end $path_ends {
        set target [$path_end target_clk]
        if { $target eq "NULL" || [get_name $target] ne $clock_name } {
          continue
        }
        set clock_edge [expr { [[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling" }]
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        # The resets' set_max_delay ignores clock latency.
        if { [$path_end is_path_delay] } {
          set latency 0.0
        }
        if { [$path_end min_max] eq "max" } {
          set check setup
          set value [expr { $arrival - $latency + [$path_end margin] }]
        } else {
          set check hold
          set value [expr { $latency - $arrival + [$path_end margin] }]
        }
        set key [list [get_full_name $port] $clock_port ${check}_$clock_edge $data_edge]
        set value [sta::time_sta_ui $value]
        if { ![dict exists $checks $key] || [dict get $checks $key] < $value } {
          dict set checks $key $value
        }
      }
    }
  }
}

# Patch the model
set file [open $nominal]
set lines [split [read $file] "\n"]
close $file
set patched {}
set used [dict create]
set largest 0.0
foreach line $lines {
  if { [regexp {^\s*pin\("(.*)"\)} $line -> pin] } {
    set related ""
    set type ""
  } elseif { [regexp {^\s*related_pin : "(.*)";} $line -> related] } {
  } elseif { [regexp {^\s*timing_type : (\S+);} $line -> type] } {
  } elseif { [regexp {^\s*(rise|fall)_constraint\(} $line -> data_edge] } {
  } elseif { [regexp {^(\s*)values\("([^",]+)"\);$} $line -> indent old]
             && [regexp {^(setup|hold)_} $type] } {
    set key [list $pin $related $type $data_edge]
    if { ![dict exists $checks $key] } {
      utl::error FLW 941 "No derated value for $key in the model"
    }
    set value [dict get $checks $key]
    set largest [expr { max($largest, abs($value - $old)) }]
    dict set used $key 1
    set line [format {%svalues("%.5f");} $indent $value]
  }
  lappend patched $line
}
foreach key [dict keys $checks] {
  if { ![dict exists $used $key] } {
    utl::error FLW 942 "The model has no arc for $key"
  }
}

set file [open $views/caltrg_$corner.lib w]
puts -nonewline $file [join $patched "\n"]
close $file
puts "Derated [dict size $used] input checks, largest change [format %.3f $largest] ns"
