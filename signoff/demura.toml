include = ["signoff/demura.limits.toml", "signoff/demura_sources.toml", "signoff/demura_common.toml"]
design = "design.json"

# Ten SRAM macros and over 50,000 cells make every tool slower than the stock time-outs allow
patience = 3

# The flow's output folder; -D build=FOLDER judges another run of the flow
[vars]
build = "build/demura"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Modes: the base revision is signed off at 8.2815 ns from the flow's SDC
[[mode]]
name = "func"
sdc = ["constraints/demura_func.sdc"]
vars = { PERIOD = "8.2815" }

[[mode]]
name = "shift"
sdc = ["constraints/demura_shift.sdc"]

# The committed feed points equal those generated from the final layout
[[rebuilt]]
committed = "signoff/demura_sources.toml"
built = "$build/reports/power_sources.toml"

# Release 1.1: workload power at the typical corner after the clock trees were rebuilt for power.
# The 125 MHz revision keeps this tree and clocks it 3.5% faster, so these goals are derived from
# its goals of 18.0 and 75.6 mW.
[[goal]]
figure = "power_mw"
max = 73.0

[[goal]]
figure = "clock_power_mw"
max = 17.4

# The term of release 1.3 in the valid flag: a line with a knot row that is not valid passes unchanged
[[fault]]
patch = "tests/faults/fix_drop_term.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fix_invert_term.patch"
fails = "bench"
