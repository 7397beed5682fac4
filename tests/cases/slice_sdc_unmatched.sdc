# The slice constraints with a budget on a port that does not exist and an output left unconstrained.
source flow/rcu_slice/func.sdc

# budget on a missing port
set_input_delay -clock clk -max 450 [get_ports dsp_ready*]

# output without a budget
unset_output_delay -clock clk [get_ports rd_staged]
