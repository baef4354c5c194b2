include = ["signoff/gyrfalcon_sb.1ghz.eco.limits.toml", "signoff/gyrfalcon_sb.common.toml", "signoff/gyrfalcon_sb.eco.products.toml"]
name = "gyrfalcon_sb-1ghz-$rev"

# GRADE AND RUNS
[vars]
grade = ".1ghz"         # the modes read constraints/gyrfalcon_sb.1ghz.*.sdc
slice_run = "sb_slice-1ghz-eco" # the slice's run of the same grade and revision: levels, power

# The workload runs the bench at the grade's period.
[power]
workload = "+test=workload +period_ns=1.0"
