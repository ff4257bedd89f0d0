# A copy of a database with one more cell that no simulation knows, clocked like an existing register
# ADD_INPUT, ADD_OUTPUT: the databases. ADD_MASTER: sg13g2_slgcp_1 or a flip-flop. ADD_NAME: the instance.
read_db $::env(ADD_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ADD_MASTER)]
if {$master eq "NULL"} {
  error "no master $::env(ADD_MASTER)"
}

# the first scan flip-flop of the design gives the clock, data and reset nets
set model ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
    set model $inst
    break
  }
}
if {$model eq ""} {
  error "no scan flip-flop in $::env(ADD_INPUT)"
}
proc model_net {pin} {
  return [[$::model findITerm $pin] getNet]
}

set inst [odb::dbInst_create $block $master $::env(ADD_NAME)]
lassign [$model getLocation] x y
$inst setLocation $x $y
$inst setPlacementStatus PLACED
set output [odb::dbNet_create $block $::env(ADD_NAME)_out]
foreach iterm [$inst getITerms] {
  set pin [[$iterm getMTerm] getName]
  switch -- $pin {
    CLK {$iterm connect [model_net CLK]}
    GATE - D {$iterm connect [model_net Q]}
    RESET_B {$iterm connect [model_net RESET_B]}
    SCE {$iterm connect [model_net SCE]}
    GCLK - Q {$iterm connect $output}
  }
}
write_db $::env(ADD_OUTPUT)
puts "added $::env(ADD_MASTER) $::env(ADD_NAME) beside [$model getName]"
