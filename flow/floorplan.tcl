# Outline, rows, tracks and scan flip-flops
set design_input $::env(BUILD)/1_synth.v
source [file dirname [info script]]/common.tcl

# Outline
# The plan's first outline of 2050 x 1025 um assumed 0.55 mm2 of cells. The
# first routed pass in 2350 x 1175 um had 948,334 um2 of cells and 625,146 um2
# of macros, 57.0%, so the outline frozen at RTL freeze is the 2:1 core that
# gives 56% for that content: 2370.72 x 1186.92 um (4939 sites, 314 rows).
# CORE_WIDTH and CORE_HEIGHT try other outlines, rounded to whole sites and
# rows. The margins are whole sites across and whole rows up, so the core
# corners also fall on the 0.48 x 0.42 um track grid.
set core_width 2370.72
set core_height 1186.92
if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
  set core_width [expr {round($::env(CORE_WIDTH) / 0.48) * 0.48}]
  set core_height [expr {round($::env(CORE_HEIGHT) / 3.78) * 3.78}]
}
set margin_x 10.08
set margin_y 11.34
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_right $core_top] \
  -site CoreSite

# Routing tracks
# The kit's own tracks miss the cell pins, so Metal1 to Metal5 get the site
# width (0.48 um) across and the Metal1 pitch (0.42 um) up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Scan flip-flops
# The swap must come before the power grid, since scan_replace crashes on this
# kit once the grid exists.
source [file dirname [info script]]/scan_swap.tcl

write_db $build_dir/2_1_floorplan.odb
