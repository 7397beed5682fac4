# B0 on the patched RTL: the bench with B0's rule, coverage and mutants of the top, the bench of
# the slice
.PHONY: b0-function
b0-function: b0-rtl
	signoff run signoff/cabinet_rcu_b0.toml --only lock,design,bench,coverage,mutants --out build/checks/b0_top
	signoff run signoff/rcu_slice_b0.toml --only lock,design,bench --out build/checks/b0_slice
