include = ["signoff/sb_slice.1ghz.limits.toml", "signoff/sb_slice.common.toml", "signoff/sb_slice.eco.products.toml"]
name = "sb_slice-1ghz-$rev"

# GRADE AND RUNS
[vars]
grade = ".1ghz"         # func reads constraints/sb_slice.1ghz.func.sdc

# The workload runs the bench at the grade's period.
[power]
workload = "+test=workload +period_ns=1.0"
