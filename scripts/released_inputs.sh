#!/bin/bash
# The inputs of every released stage must equal those of release 1.2, so that make rebuilds its layouts.
# Fails on any difference, and when the release commit is not in the history.
set -u
release=${1:-214888c}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The testbench and the case files that only tests read are left out: no layout stage reads them, and
# release 1.4 changed the workload and added cases.
inputs=(rtl constraints flow design.json eco/design.json eco/eco.mk eco/round.tcl eco/round1.tcl eco/extract.tcl
  eco/timing.tcl eco/count.py eco/table.py scripts/stamp.py scripts/check_floorplan.py tests/cases/model_expected.txt
  signoff/demura.limits.toml signoff/demura_common.toml signoff/demura_sources.toml signoff/demura.toml
  signoff/demura_eco.toml)

if ! git rev-parse --verify -q "$release^{commit}" > /dev/null; then
  echo "FAIL release commit $release is not in the history"
  exit 1
fi
changed=$(git diff --name-only "$release" -- "${inputs[@]}")
untracked=$(git ls-files --others --exclude-standard -- "${inputs[@]}")
if [ -n "$changed$untracked" ]; then
  echo "FAIL inputs of released stages differ from $release:"
  printf '  %s\n' $changed $untracked
  exit 1
fi
echo "PASS ${#inputs[@]} inputs of released stages equal those of $release"
