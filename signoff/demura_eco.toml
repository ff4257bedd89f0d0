include = ["signoff/demura.limits.toml", "signoff/demura_sources.toml", "signoff/demura_common.toml"]
design = "eco/design.json"
name = "demura_eco"

# Ten SRAM macros and over 50,000 cells make every tool slower than the stock time-outs allow
patience = 3

# The base's and the ECO's folders; -D odb=FILE judges one round's database
[vars]
base = "build/demura"
eco = "build/demura_eco"
odb = "build/demura_eco/final.odb"

# The frozen netlist is the base's synthesis; the ECO changes only sizes, buffers and places
[files]
synth = "$base/1_synth.v"
odb = "$odb"
gds = "$eco/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the 125 MHz revision is a cell-only timing ECO on the signed-off base: logic, clock tree, pins and outline stay as the base has them"

# Modes: the ECO revision is signed off at 8.0 ns from the same SDC
[[mode]]
name = "func"
sdc = ["constraints/demura_func.sdc"]
vars = { PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/demura_shift.sdc"]

# The committed feed points equal those generated from the ECO's final layout
[[rebuilt]]
committed = "signoff/demura_sources.toml"
built = "$eco/reports/power_sources.toml"

# Release 1.1: workload power at the typical corner at 8.0 ns, on the base's clock trees
[[goal]]
figure = "power_mw"
max = 75.6

[[goal]]
figure = "clock_power_mw"
max = 18.0

# The term of release 1.3 in the valid flag: a line with a knot row that is not valid passes unchanged
[[fault]]
patch = "tests/faults/fix_drop_term.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fix_invert_term.patch"
fails = "bench"
