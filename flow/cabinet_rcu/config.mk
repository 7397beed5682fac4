export DESIGN_NAME = cabinet_rcu
export DESIGN_NICKNAME = cabinet_rcu
include $(PROJECT_ROOT)/flow/common/common.mk

export TOP_FLOW_DIR = $(PROJECT_FLOW)/cabinet_rcu

# sources
include $(PROJECT_ROOT)/flow/cabinet_rcu/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/, $(TOP_SOURCES))
export SYNTH_BLACKBOXES = rcu_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_canonicalize.tcl
export SDC_FILE = $(TOP_FLOW_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
# Synthesis keeps the RTL's state encodings. Its FSM pass recoded each spill unit's two-bit
# capture_slot as four one-hot bits, so that signoff's comparison of the netlist's registers with
# the RTL's paired them wrongly (run top-18).
export SYNTH_ARGS = -noabc -nofsm

# The writeback output registers load on wb_ready, 425 ps into the cycle.
export SYNTH_UNGATED_WIRES = wb_data wb_mask wb_warp wb_reg u_wb_out.line_q u_wb_out.part_q \
  u_wb_out.slot_q

# slice abstract and spill memory
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/rcu_slice/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/rcu_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# synthesis resolves the slice's lane memory by name
export LIB_FILES += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/rcu_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/rcu_slice_FF.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

include $(PROJECT_ROOT)/flow/cabinet_rcu/layout.mk
