# Synthesis of CALTRG with inferred clock gates, run by the flow's Yosys stage

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse pass with every module still separate
synth -run :fine

# Units that stay modules
# The register-file fence finds its cells by the module they belong to, and
# keeping the lanes apart stops equal pipeline registers merging across lanes.
foreach module $::env(CALTRG_KEEP_MODULES) {
  foreach name [split [tee -q -s result.string select -list-mod "${module}*"] "\n"] {
    if { $name eq $module || [string first "$module\$" $name] == 0 } {
      setattr -mod -set keep_hierarchy 1 $name
    }
  }
}

set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# Register names from the RTL
renames -wire
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Register enables become clock gates
# SCE is tied low here and taken to scan_en_i when the scan flops go in.
set gated *
foreach module $::env(CALTRG_UNGATED_MODULES) {
  lappend gated ${module}* %d
}
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CALTRG_GATE_MIN_FLOPS) {*}$gated

# The platform keeps the gate cells on its dont-use list so that the resizer
# never adds any; Yosys names the cell itself above, so the list is used as is.
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args -top $::env(DESIGN_NAME)
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
