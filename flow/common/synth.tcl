source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}

# ungated registers
# The registers that drive the wires named here keep their enable as a multiplexer, because
# the enable arrives too late for a clock gate's setup ahead of its early clock. Two steps of
# the input cone reach a register through a port's alias.
if { [env_var_exists_and_non_empty SYNTH_UNGATED_WIRES] } {
  set ungated {}
  foreach wire $::env(SYNTH_UNGATED_WIRES) {
    lappend ungated w:$wire %ci2
  }
  dffunmap -ce-only {*}$ungated
}

# clock gates
# A gate for fewer registers than this costs more area than their enable muxes.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
opt -purge

# register names from their wires
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# flops and latches
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic mapping
# ABC sees only the threshold voltages named here, so the rest enter through repair alone.
set abc_libs {}
foreach lib $::env(LIB_FILES) {
  set skipped 0
  foreach pattern [env_var_or_empty SYNTH_SKIP_LIBS] {
    if { [string match $pattern [file tail $lib]] } {
      set skipped 1
    }
  }
  if { !$skipped } {
    lappend abc_libs -liberty $lib
  }
}
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
abc -script $abc_script {*}$abc_libs {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
