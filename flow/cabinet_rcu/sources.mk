include $(PROJECT_ROOT)/flow/rcu_slice/sources.mk

# Synthesis keeps rcu_slice a black box, but the front end still resolves the modules that
# the slice instantiates, so the slice's files come along.
TOP_SOURCES = $(sort $(SLICE_SOURCES) $(addprefix rtl/, \
  rcu_sync.sv \
  rcu_reset_sync.sv \
  rcu_ret_input.sv \
  rcu_free_list.sv \
  rcu_eco_gate.sv \
  rcu_alloc.sv \
  rcu_line_table.sv \
  rcu_victim.sv \
  rcu_dispatch.sv \
  rcu_sched.sv \
  rcu_spill_mem.sv \
  rcu_spill.sv \
  rcu_wb_out.sv \
  rcu_credit.sv \
  rcu_apb.sv \
  rcu_core_regs.sv \
  cabinet_rcu.sv))
