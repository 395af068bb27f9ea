#!/usr/bin/env bash
# ECO mutants against a revision's bench runs
set -uo pipefail

list=${MUTANT_LIST:-eco/limit_mutants.txt}
work=${MUTANT_DIR:-build/revb-mutants}
design=${MUTANT_DESIGN:-build/revb/design.json}
cells=${MUTANT_CELLS:-build/bench-revb/cells.v}
bounds=${MUTANT_BOUNDS:-tb/mrb_bounds.sv tb/mrb_arbiter_watch.sv}
summaries=${MUTANT_SUMMARIES:-bound checks: [1-9]}
run_args=${MUTANT_RUN:-+test=registers,limit,arbiter +revision=b}
lanes=${MUTANT_LANES:-3}

# Check the inputs
for file in "$list" "$design" "$cells" $bounds; do
  [ -s "$file" ] || { echo "revb-mutants: $file is missing"; exit 1; }
done
rtl_dir=$(python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["files"][0]))' "$design") || exit 1
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1
rm -rf "$work"
mkdir -p "$work"

# Build and run one mutant, and write its verdict
one_mutant() {
  local id=$1 file=$2 text=$3 replacement=$4
  local dir=$work/m$id
  mkdir -p "$dir/rtl"
  cp "$rtl_dir"/*.sv "$dir/rtl/"
  if [ -n "$text" ]; then
    python3 - "$dir/rtl/$file" "$text" "$replacement" <<'PY' || { echo error > "$dir/verdict"; echo "revb-mutants: mutant $id does not apply to $file"; return; }
import sys
path, texts, replacements = sys.argv[1:]
source = open(path).read()
pairs = list(zip(texts.split(" @@ "), replacements.split(" @@ ")))
if len(pairs) != len(texts.split(" @@ ")) or len(pairs) != len(replacements.split(" @@ ")):
    sys.exit(1)
for text, replacement in pairs:
    text = text.replace("\\n", "\n")
    replacement = replacement.replace("\\n", "\n")
    if source.count(text) != 1:
        sys.exit(1)
    source = source.replace(text, replacement)
open(path, "w").write(source)
PY
  fi
  local sources
  sources=$(python3 -c 'import json, sys
d = json.load(open(sys.argv[1]))
files = [sys.argv[2] + "/" + f.split("/")[-1] if f.startswith(sys.argv[3] + "/") else f for f in d["files"]]
print(" ".join(files + d["bench"]["files"]))' "$design" "$dir/rtl" "$rtl_dir")
  echo "revb-mutants: mutant $id compiling"
  if ! verilator --binary --timing -j 4 --top-module mrb_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --Mdir "$dir/obj" "$cells" $sources $bounds > "$dir/verilator.log" 2>&1; then
    echo error > "$dir/verdict"
    echo "revb-mutants: mutant $id does not compile, see $dir/verilator.log"
    return
  fi
  timeout 900 "$dir/obj/Vmrb_tb" $run_args +period_ns=$period > "$dir/run.log" 2>&1
  local status=$?
  local verdict=pass
  [ $status -eq 0 ] || verdict=fail
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$dir/run.log" | tail -1)" = "BENCH PASS" ] || verdict=fail
  ! grep -qE 'BENCH FAIL|MISMATCH|%Error' "$dir/run.log" || verdict=fail
  local summary
  while IFS= read -r summary; do
    grep -qE "$summary" "$dir/run.log" || verdict=fail
  done <<< "$(echo "$summaries" | tr ';' '\n')"
  echo $verdict > "$dir/verdict"
  echo "revb-mutants: mutant $id run ended with status $status, $verdict"
}

# Run the mutants, a few at a time
count=0
while IFS='|' read -r id file text replacement note <&3; do
  case "$id" in ''|'#'*) continue ;; esac
  case "$note" in *'|'*) echo "revb-mutants: the line of mutant $id has more than five fields"; wait; exit 1 ;; esac
  while [ "$(jobs -rp | wc -l)" -ge "$lanes" ]; do sleep 5; done
  kind=mutant
  [ -n "$text" ] || kind=control
  echo "$id|$kind|$note" >> "$work/list"
  one_mutant "$id" "$file" "$text" "$replacement" < /dev/null &
  count=$((count + 1))
done 3< "$list"
wait
[ "$count" -gt 1 ] || { echo "revb-mutants: no mutants in $list"; exit 1; }

# Judge them
failed=0
caught=0
total=0
while IFS='|' read -r id kind note; do
  verdict=$(cat "$work/m$id/verdict" 2>/dev/null || echo error)
  if [ "$verdict" = error ]; then
    echo "ERROR  mutant $id ($note): not built or not run"
    failed=1
  elif [ "$kind" = control ]; then
    if [ "$verdict" = pass ]; then
      echo "PASS   mutant $id ($note): the run passes"
    else
      echo "FAIL   mutant $id ($note): the unchanged design fails the run, see $work/m$id/run.log"
      failed=1
    fi

  else
    total=$((total + 1))
    if [ "$verdict" = fail ]; then
      caught=$((caught + 1))
      echo "CAUGHT mutant $id ($note)"
    else
      echo "SURVIVED mutant $id ($note)"
      failed=1
    fi
  fi
done < "$work/list"
echo "revb-mutants: $caught of $total caught by $run_args"
if [ $failed -ne 0 ]; then echo "revb-mutants: FAIL"; exit 1; fi
echo "revb-mutants: PASS"
