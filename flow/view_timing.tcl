# Port timing of the routed block or of its Liberty model, at one corner

foreach lib $::env(CALTRG_LIBS) {
  read_liberty $lib
}
if { $::env(CALTRG_KIND) eq "model" } {
  read_liberty $::env(CALTRG_MODEL)
  read_verilog $::env(CALTRG_NETLIST)
  link_design caltrg_model
} else {
  read_verilog $::env(CALTRG_NETLIST)
  link_design caltrg
  read_spef $::env(CALTRG_SPEF)
}

# Missing objects in the SDC show as warnings between these two lines.
puts "sdc begin"
read_sdc $::env(CALTRG_SDC)
puts "sdc end"

# Worst slack of each port group
foreach {group direction patterns} $::env(CALTRG_GROUPS) {
  set ports [get_ports $patterns]
  set side [expr { $direction eq "in" ? "-from" : "-to" }]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 \
                        -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set pin [get_full_name [$path_end pin]]
      }
    }
    if { $worst eq "" } {
      puts "port_timing $group $check none"
    } else {
      puts [format "port_timing %s %s %.4f %.4f %s" $group $check $worst $arrival $pin]
    }
  }
}
