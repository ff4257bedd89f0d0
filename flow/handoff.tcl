# Hand-off views of a routed database: abstract, netlists and parasitics at every corner
set view_dir $::env(HANDOFF_DIR)
file mkdir $view_dir/work

# The cells' Liberty, through which the netlist writer finds the cells to leave out
read_liberty $::env(STDCELL_SLOW_LIB)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "demura"} {
  error "the database holds [$block getName], not demura"
}

# Abstract, finished by flow/handoff_lef.py
write_abstract_lef -bloat_occupied_layers $view_dir/work/demura_abstract.lef

# Antenna ratios of every net, from which flow/handoff_antenna.py takes the pins' nets
check_antennas -verbose -report_file $view_dir/work/antenna_block.txt

# Netlists: without filler and decap cells for simulation and timing, with every cell and supply for LVS
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $view_dir/demura.v
write_verilog -include_pwr_gnd $view_dir/demura_pwr.v

# CDL for LVS, with each cell's pin order from the kit's cell and SRAM CDLs. Filler cells are left
# out, since their CDL holds no devices. A CDL pin that the LEF lacks is only logged (ODB-0286) and
# written on an unconnected net, so the make recipe fails on that message. The SRAM CDLs also define
# the macros' inner cells, which the database lacks, and each of those gets an ODB-0284 warning.
write_cdl -masters $::env(HANDOFF_CDLS) $view_dir/demura.cdl

# Parasitics, with the via resistances of the sign-off's extraction
source [file dirname [info script]]/lef_cuts.tcl
apply_lef_cut_resistances $::env(TECH_LEF)
# The kit's rules hold one nominal process corner, so one extraction serves
# every corner. As in sign-off, the slow corner takes 1.12 times its
# capacitance and the fast corner 0.88 times, through the SPEF's C_UNIT.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $view_dir/work/demura_nominal.spef
write_spef $nominal

foreach {corner_name scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  set source [open $nominal]
  set target [open $view_dir/demura_$corner_name.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $target $line
    if {$scaled || [string match "*NAME_MAP*" $line]} {
      break
    }
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "no *C_UNIT 1 PF line in the header of $nominal"
  }
}
file delete $nominal
