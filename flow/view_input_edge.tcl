# Input edges that the hand-off SDC's port drivers give, at the one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set views $::env(CALTRG_VIEWS)
set handoff_sdc $views/caltrg_func.sdc

read_db $::env(CALTRG_ODB)
read_spef $views/caltrg_$corner.spef
read_sdc $handoff_sdc

# write_timing_model sets the derates aside, so the clock edges below are
# taken without them too.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set file [open $::env(CALTRG_VIEWS_WORK)/input_edge_$corner.sdc w]

# Port edges
foreach port [all_inputs] {
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [get_property $port slew_${side}_$edge]
      puts $file [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" \
        $edge $side $slew [get_full_name $port]]
    }
  }
}

# Pin wires
# The model lumps each input's wire into the pin capacitance, and the top
# times its driver into that lumped load. Behind an ideal edge at the pin the
# same wire would count again inside the model (48 ps on clk_i at slow, and a
# slower edge at the root buffers), while behind the real driver it adds
# less. Each load of an input net therefore gets the arrival and the edge
# that the hand-off driver gives it, less the driver's delay into the lumped
# capacitance. Data inputs are launched at time 0 for this, without their
# budgets and reference pins.
set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_full_name [lindex [get_property $clock sources] 0]] $clock
}
set data_inputs {}
foreach port [all_inputs] {
  if { ![dict exists $clock_ports [get_full_name $port]] } {
    lappend data_inputs $port
  }
}
unset_input_delay $data_inputs
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs

set sdc_file [open $handoff_sdc]
set drivers [dict create]
foreach line [split [read $sdc_file] "\n"] {
  if { [regexp {^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? -input_transition_rise (\S+) -input_transition_fall (\S+) \[get_ports (\{[^\}]+\}|\S+)\]$} \
          $line -> cell driver_pin rise_slew fall_slew ports] } {
    foreach port_name [lindex $ports 0] {
      dict set drivers $port_name [list $cell $driver_pin $rise_slew $fall_slew]
    }
  }
}
close $sdc_file
set block [ord::get_db_block]
set probe_net [odb::dbNet_create $block caltrg_probe_net]
set lumped_delay [dict create]
set port_edges [dict create]
set port_loads [dict create]
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  set net [get_nets [[[$block findBTerm $port_name] getNet] getName]]
  set load [sta::capacitance_sta_ui [sta::Net_capacitance $net [sta::cmd_scene] max]]
  set edge_times {0.0 0.0}
  if { [dict exists $clock_ports $port_name] } {
    set edge_times {}
    foreach time [[dict get $clock_ports $port_name] waveform] {
      lappend edge_times [sta::time_sta_ui $time]
    }
  }

  if { ![dict exists $drivers $port_name] } {
    utl::error FLW 943 "No driving cell for $port_name in $handoff_sdc"
  }
  lassign [dict get $drivers $port_name] cell driver_pin rise_slew fall_slew

  # The driver's delay into the lumped load above its delay at no load, as
  # the top computes it
  set probe_inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] caltrg_probe]
  [$probe_inst findITerm $driver_pin] connect $probe_net
  set input_pin [lindex [get_pins -of_objects [get_cells caltrg_probe] -filter "direction == input"] 0]
  set_assigned_transition -rise $rise_slew $input_pin
  set_assigned_transition -fall $fall_slew $input_pin
  foreach {name capacitance} [list loaded $load unloaded 0.0] {
    set_load $capacitance [get_nets caltrg_probe_net]
    sta::redirect_string_begin
    report_dcalc -from $input_pin -to [get_pins caltrg_probe/$driver_pin] -digits 6
    set report [sta::redirect_string_end]
    foreach edge {rise fall} symbol {^ v} {
      set arc_start [string first "$symbol -> $driver_pin $symbol" $report]
      if { $arc_start < 0
           || ![regexp {Delay = ([-0-9.]+)} [string range $report $arc_start end] -> delay] } {
        utl::error FLW 944 "No $edge delay of $cell in report_dcalc:\n$report"
      }
      set driver_delay($name,$edge) $delay
    }
  }
  odb::dbInst_destroy $probe_inst
  foreach edge {rise fall} {
    dict set lumped_delay $port_name $edge [expr { $driver_delay(loaded,$edge) - $driver_delay(unloaded,$edge) }]
  }
  dict set port_edges $port_name $edge_times
  dict set port_loads $port_name $load
}
odb::dbNet_destroy $probe_net

set largest 0.0
set untimed_loads [dict create]
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  set net [get_nets [[[$block findBTerm $port_name] getNet] getName]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    foreach edge {rise fall} edge_time [dict get $port_edges $port_name] {
      set lumped [dict get $lumped_delay $port_name $edge]
      foreach side {max min} {
        set slew [get_property $pin slew_${side}_$edge]
        set arrival [get_property $pin arrival_${side}_$edge]
        # Loads behind case analysis or a hold false path have no arrival there.
        if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
          if { [dict exists $clock_ports $port_name] } {
            utl::error FLW 947 "No clock arrival at [get_full_name $pin]"
          }
          dict set untimed_loads [get_full_name $pin] 1
          continue
        }
        set wire [expr { $arrival - $edge_time - $lumped }]
        set largest [expr { max($largest, abs($wire)) }]
        puts $file [format "set_assigned_transition -%s -%s %.4f \[get_pins {%s}\]" \
          $edge $side $slew [get_full_name $pin]]
        puts $file [format "set_assigned_delay -net -%s -%s -from \[get_ports {%s}\] -to \[get_pins {%s}\] %.4f" \
          $edge $side $port_name [get_full_name $pin] $wire]
      }
    }
  }
  if { [dict exists $clock_ports $port_name] } {
    puts [format "%s: lumped load %.4f pF, driver %.4f/%.4f ns into it" $port_name \
      [dict get $port_loads $port_name] {*}[dict values [dict get $lumped_delay $port_name]]]
  }
}
close $file
puts [format "Largest pin wire delay %.4f ns" $largest]
puts "Input loads left without an arrival at some edge: [lsort [dict keys $untimed_loads]]"

