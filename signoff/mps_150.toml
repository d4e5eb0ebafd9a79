include = ["signoff/mps_150.limits.toml", "signoff/parts/mps_layout.toml"]
design = "design.json"

# the 150 MHz grade, judged on the same layout as mps.toml: the layout after the timing ECO on the
# routed database; -D variant=base judges the routed database as the flow left it, -D flow=...
# another work folder
[vars]
flow = "build/flow"
variant = "closure"

[files]
synth = "$flow/results/ihp-sg13g2/mps/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/mps/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/mps/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mps_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_shift.sdc"]

# the workload runs clk at the grade's period (the bench's +period_ns; axi_clk toggles on each
# rising edge of clk, so it stays at twice the period), so that power is judged at 150 MHz
[power]
workload = "test=workload +period_ns=6.666"
