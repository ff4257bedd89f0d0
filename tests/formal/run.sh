#!/bin/bash
# Proofs that three surviving mutants change nothing at the ports: run.sh [--control] [PROOF...]
# With --control each proof runs on a fault that does change the outputs, and must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
out=${FORMAL_BUILD:-$root/build/formal}

control=0
if [ "${1:-}" = "--control" ]; then
  control=1
  shift
fi

proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
  proofs=(loader_mark_0 loader_mark_1 loader_mark_2 loader_mark_3 loader_mark_4 bank_miter bank_read vstage_pair window_fill window_pair)
fi

# FORMAL_DESIGN may name another design description, such as that of the fixed RTL
mapfile -t rtl < <(jq -r '.files[]' "$root/${FORMAL_DESIGN:-design.json}" | sed "s#^#$root/#")

# register file outputs towards clk, free in the proofs on the whole block
regfile_cuts="w:dut.commit_req w:dut.cmt_enable w:dut.cmt_bypass w:dut.cmt_levels w:dut.cmt_gaps w:dut.clear_req w:dut.clear_bits"

# read_slang, drop the RTL's own assertions, cut the black boxes and the
# given wires, and make undefined bits free. Each clock gate becomes the load
# enable of the registers behind it, and no latch of a gate may remain.
front_end() {
  local dir=$1 top=$2 cuts=$3 defines=$4
  shift 4
  yosys -q -l "$dir/front_end.log" -p "
    read_verilog -sv -lib $here/macros.v
    read_slang --top $top --single-unit $defines -I$root/rtl $here/clock_gate.v $*
    delete t:\$check a:src=*rtl/* %i
    ${cuts:+cutpoint $cuts}
    cutpoint -blackbox
    prep -top $top
    formalff -declockgate
    opt_clean
    select -assert-none t:\$dlatch
    techmap t:\$shiftx
    opt -fast
    setundef -undriven -anyseq
    setundef -anyseq
    setundef -zero -init
    opt_clean
    write_rtlil $dir/$top.il" > /dev/null
}

# abc pdr decides the property for every reachable state, or the proof fails
prove() {
  local dir=$1 top=$2 multiclock=$3
  cat > "$dir/$top.sby" <<EOF
[options]
mode prove
multiclock $multiclock
timeout 3600

[engines]
abc pdr

[script]
read_rtlil $top.il
prep -top $top

[files]
$dir/$top.il
EOF
  sby -f -d "$dir/sby" "$dir/$top.sby" > "$dir/sby.log" 2>&1
  grep -q "DONE (PASS, rc=0)" "$dir/sby.log"
}

# register correspondence by Yosys's equivalence passes, for a mutant that
# leaves every flip-flop in place
equivalent() {
  local dir=$1 gold=$2 gate=$3 unmatched=$4 defines=$5
  shift 5
  echo "$unmatched" > "$dir/unmatched.txt"
  yosys -q -l "$dir/equiv.log" -p "
    read_slang --top $gold --top $gate --single-unit $defines -I$root/rtl $here/clock_gate.v $*
    delete t:\$check
    proc
    opt_clean
    async2sync
    equiv_make -blacklist $dir/unmatched.txt $gold $gate equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct
    equiv_status -assert" > /dev/null 2>&1
}

run_proof() {
  local name=$1
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  local defines=""
  [ $control -eq 1 ] && defines="-D CONTROL"
  case $name in
    loader_mark_*)
      local bank=${name##*_}
      local mutant=loader_mark
      [ $control -eq 1 ] && mutant=loader_plain
      python3 "$here/mutate.py" "$mutant:$bank" "$dir/rtl" || return 1
      equivalent "$dir" dm_loader dm_loader_mutant "" "" "$root/rtl/demura_pkg.sv" "$root/rtl/dm_loader.sv" \
        "$dir/rtl/dm_loader_mutant.sv"
      ;;
    bank_miter)
      local mutant=bank_hold_reset
      [ $control -eq 1 ] && mutant=bank_ready
      python3 "$here/mutate.py" "$mutant" "$dir/rtl" || return 1
      front_end "$dir" bank_miter "" "" "$root/rtl/demura_pkg.sv" "$root/rtl/dm_reset_sync.sv" "$root/rtl/dm_clock_gate.sv" \
        "$root/rtl/dm_sram_512x32.sv" "$root/rtl/dm_sram_512x16.sv" "$root/rtl/dm_bank.sv" \
        "$dir/rtl/dm_bank_mutant.sv" "$here/bank_miter.sv" || return 1
      prove "$dir" bank_miter off
      ;;
    bank_read)
      local files=("${rtl[@]}")
      if [ $control -eq 1 ]; then
        python3 "$here/mutate.py" loader_tags_kept "$dir/rtl" || return 1
        for i in "${!files[@]}"; do
          [ "${files[$i]}" = "$root/rtl/dm_loader.sv" ] && files[$i]=$dir/rtl/dm_loader.sv
        done
      fi
      front_end "$dir" bank_read "$regfile_cuts" "" "${files[@]}" "$here/bank_read.sv" || return 1
      prove "$dir" bank_read off
      ;;
    vstage_pair)
      equivalent "$dir" vstage_gold vstage_gate u_vstage.advance "$defines" "$root/rtl/demura_pkg.sv" \
        "$root/rtl/dm_clock_gate.sv" "$root/rtl/dm_csa_tree.sv" "$root/rtl/dm_vstage.sv" "$here/vstage_pair.sv"
      ;;
    window_fill)
      local files=("${rtl[@]}")
      if [ $control -eq 1 ]; then
        python3 "$here/mutate.py" window_three_in_place "$dir/rtl" || return 1
        for i in "${!files[@]}"; do
          [ "${files[$i]}" = "$root/rtl/dm_window.sv" ] && files[$i]=$dir/rtl/dm_window.sv
        done
      fi
      front_end "$dir" window_fill "$regfile_cuts w:dut.u_interp.column" "" "${files[@]}" "$here/window_fill.sv" || return 1
      prove "$dir" window_fill off
      ;;
    window_pair)
      local files=("$root/rtl/demura_pkg.sv" "$root/rtl/dm_clock_gate.sv" "$root/rtl/dm_window.sv")
      if [ $control -eq 1 ]; then
        python3 "$here/mutate.py" window_three "$dir/rtl" || return 1
        files+=("$dir/rtl/dm_window_mutant.sv")
      fi
      front_end "$dir" window_pair "" "$defines" "${files[@]}" "$here/window_pair.sv" || return 1
      prove "$dir" window_pair on
      ;;
    *)
      echo "unknown proof $name"
      return 1
      ;;
  esac
}

# A control passes only on a counterexample, or on the equivalence passes'
# unproved points, so the engine's own verdict is printed with each result: a
# time-out or an error also reads FAIL here.
failed=0
for name in "${proofs[@]}"; do
  start=$(date +%s)
  if run_proof "$name"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$name/sby.log" 2>/dev/null | tail -1)
  if [ -z "$verdict" ] && [ -f "$out/$name/equiv.log" ]; then
    if [ $result = PASS ]; then
      verdict=EQUIV
    elif grep -q 'unproven \$equiv cells in .equiv_status -assert' "$out/$name/equiv.log"; then
      verdict=UNPROVED
    fi
  fi
  printf "%-16s %s  %4d s  %-9s %s\n" "$name" "$result" $(( $(date +%s) - start )) "${verdict:-ERROR}" "$out/$name"
done

exit $failed
