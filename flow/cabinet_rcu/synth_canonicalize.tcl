# The front end hands the black-boxed slice its generate variables as parameters, which the
# netlist reader rejects. The hardened slice has none.
setparam -unset b -unset p t:rcu_slice
