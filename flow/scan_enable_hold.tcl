# Scan enable out of the placer's repair
# Timing-driven placement rebuffers the nets that it times, and on the
# scan-enable net, which reaches every scan flip-flop and clock gate, its
# rebuffering stopped with RSZ-2008 (wire step options empty) on some
# netlists. The net is held here and buffered by repair_design after
# placement (scan_enable_release.tcl).
set_dont_touch [get_nets scan_en_i]
