SLICE_SOURCES = $(addprefix rtl/, \
  rcu_pkg.sv \
  rcu_clock_gate.sv \
  rcu_lane_mem.sv \
  rcu_slice_port.sv \
  rcu_slice_bank.sv \
  rcu_slice_valid.sv \
  rcu_slice_stage.sv \
  rcu_slice.sv)
