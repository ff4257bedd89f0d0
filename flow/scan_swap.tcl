# Scan flip-flops, chained after global placement
scan_replace

# Every flip-flop must now have a scan twin
set block [ord::get_db_block]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && [$master findMTerm SCE] eq "NULL"} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  error "flip-flops without a scan twin: [lrange $plain_flops 0 9]"
}

# Scan enable to every scan input that is still open
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin ne "NULL" && [$enable_pin getNet] eq "NULL"} {
    $enable_pin connect $scan_enable
    incr scan_flops
  }
}
puts "scan flip-flops: $scan_flops"
