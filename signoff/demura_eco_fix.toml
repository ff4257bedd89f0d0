include = ["signoff/demura.limits.toml", "signoff/demura_sources.toml", "signoff/demura_common.toml"]
design = "eco/fix/design_eco_fix.json"
name = "demura_eco_fix"

# Ten SRAM macros and over 50,000 cells make every tool slower than the stock time-outs allow
patience = 3

# The released 125 MHz revision, its metal-only fix, and the patched sources
[vars]
eco = "build/demura_eco"
fix = "build/demura_eco_fix"
src = "build/fix_src"

# A fresh synthesis of the changed RTL maps about 3,700 cells of the arrays
# differently (eco/fix/compare_synth.py), which equiv could leave undecided for
# reasons that have nothing to do with the fix. equiv therefore compares with
# the released synthesis plus the fix's mux (eco/fix/patch_synth.py), and rtl
# compares the layout with the changed RTL itself.
[files]
synth = "$src/1_synth_fixed.v"
odb = "$fix/final.odb"
gds = "$fix/final.gds"

[frozen]
start = "$eco/final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change of function on the released 125 MHz revision: the same cells in the same places, fill and clock tree included, with only spare cells rewired"

[[mode]]
name = "func"
sdc = ["constraints/demura_func.sdc"]
vars = { PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/demura_shift.sdc"]

[[rebuilt]]
committed = "signoff/demura_sources.toml"
built = "$fix/reports/power_sources.toml"

[[goal]]
figure = "power_mw"
max = 75.6

[[goal]]
figure = "clock_power_mw"
max = 18.0

# The new term of the valid flag, dropped and inverted
[[fault]]
patch = "tests/faults/fix_drop_term.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fix_invert_term.patch"
fails = "bench"
