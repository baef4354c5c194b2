include = ["signoff/sb_slice.limits.toml", "signoff/sb_slice.common.toml", "signoff/sb_slice.products.toml"]

# GRADE AND RUNS
[vars]
grade = ""              # func reads constraints/sb_slice.func.sdc

# The workload runs the bench at the grade's period.
[power]
workload = "+test=workload"
