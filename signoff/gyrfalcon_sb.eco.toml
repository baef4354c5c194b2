include = ["signoff/gyrfalcon_sb.eco.limits.toml", "signoff/gyrfalcon_sb.common.toml", "signoff/gyrfalcon_sb.eco.products.toml"]
name = "gyrfalcon_sb-$rev"

# GRADE AND RUNS
[vars]
grade = ""              # the modes read constraints/gyrfalcon_sb.*.sdc
slice_run = "sb_slice-eco" # the slice's run of the same grade and revision: levels, power

# The workload runs the bench at the grade's period.
[power]
workload = "+test=workload"
