#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

release_commit=77fa424
jobs=3

usage() {
  echo "usage: scripts/port_trace.sh BASE_RTL_DIR NEW_RTL_DIR WORK_DIR"
  echo "       scripts/port_trace.sh --release-2.1 WORK_DIR"
  echo "       scripts/port_trace.sh --case WORK_DIR"
  exit 2
}

for tool in verilator jq awk patch git timeout; do
  command -v "$tool" >/dev/null || { echo "port trace: FAIL, $tool not found"; exit 1; }
done

# bench settings from design.json
tests=()
while IFS= read -r entry; do
  tests+=("$entry")
done < <(jq -r '.bench.plusargs[]' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)
bench_top=$(jq -r '.bench.top' design.json)
rtl_files=$(jq -r '.files[] | sub("^rtl/"; "")' design.json)
bench_files=$(jq -r '.bench.files[]' design.json)
if [ ${#tests[@]} -eq 0 ] || [ -z "$rtl_files" ] || [ -z "$bench_files" ] || [ "$period" = null ]; then
  echo "port trace: FAIL, no bench, RTL files or clock period in design.json"
  exit 1
fi

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

# awk would take a file operand with '=' for an assignment
file_name() {
  run_name "$1" | tr '=,' '__'
}

# bench build, as signoff builds it, with the monitor bound to the slice
build_bench() {
  local rtl=$1 out=$2 sources=() file
  for file in $rtl_files; do
    [ -f "$rtl/$file" ] || { echo "port trace: FAIL, $rtl/$file is missing"; return 1; }
    sources+=("$rtl/$file")
  done
  rm -rf "$out" && mkdir -p "$out/traces" "$out/logs"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $jobs \
    --Mdir "$out/obj" --top-module "$bench_top" -o bench \
    tb/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_L.v "${sources[@]}" $bench_files scripts/port_trace.sv \
    > "$out/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
    echo "port trace: FAIL, bench build on $rtl failed ($out/build.log)"
    tail -5 "$out/build.log"
    return 1
  fi
}

# one run per plusargs entry, +period_ns last
run_tests() {
  local out=$1 entry name
  for entry in "${tests[@]}"; do
    name=$(file_name "$entry")
    rm -f "$out/traces/$name.txt"
    timeout 300 "$out/obj/bench" +verilator+seed+1 $entry +port_trace="$out/traces/$name.txt" +period_ns="$period" \
      > "$out/logs/$name.log" 2>&1
    echo $? > "$out/logs/$name.status"
  done
}

# the verdict of one run: empty when clean, else the reason
run_problem() {
  local out=$1 name=$2 status last
  status=$(cat "$out/logs/$name.status" 2>/dev/null || echo none)
  last=$(grep -v '^- \|^\s*$' "$out/logs/$name.log" 2>/dev/null | tail -1)
  if [ ! -s "$out/traces/$name.txt" ]; then
    echo "no trace"
  elif ! grep -q '^clk ' "$out/traces/$name.txt" || ! grep -q '^ring ' "$out/traces/$name.txt"; then
    echo "a trace without clk or ring_clk lines"
  elif [ "$status" != 0 ]; then
    echo "exit status $status, last line '$last'"
  elif grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$out/logs/$name.log" || [ "$last" != "BENCH PASS" ]; then
    echo "no BENCH PASS, last line '$last'"
  fi
}

# first difference of one clock domain, as 'equal LINES' or 'differ TIME TEXT'
compare_domain() {
  awk -v domain="$1" '
    function describe(base_line, new_line,    b, n, count, i, side, name, text) {
      count = split(base_line, b, " ")
      if (split(new_line, n, " ") != count)
        return "lines of different fields: base \"" base_line "\" new \"" new_line "\""
      side = ""
      text = ""
      for (i = 4; i <= count; i++) {
        if (b[i] == "|") {
          side = "input "
          continue
        }
        if (b[i] != n[i]) {
          name = b[i]
          sub(/=.*/, "", name)
          text = text (text == "" ? "" : ", ") side name " base " substr(b[i], length(name) + 2) " new " substr(n[i], length(name) + 2)
        }
      }
      return text == "" ? "cycle count or time differs" : text
    }
    $1 != domain { next }
    FILENAME == ARGV[1] { base[++base_count] = $0; next }
    {
      line++
      if (line > base_count) {
        split(base[base_count], b, " ")
        print "differ", $3, domain " cycle " $2 " (" $3 " ns): the base trace ended at cycle " b[2]
        found = 1
        exit
      }
      if ($0 != base[line]) {
        print "differ", $3, domain " cycle " $2 " (" $3 " ns): " describe(base[line], $0)
        found = 1
        exit
      }
    }
    END {
      if (found)
        exit
      if (line < base_count) {
        split(base[line + 1], b, " ")
        print "differ", b[3], domain " cycle " b[2] " (" b[3] " ns): the new trace ended at cycle " line
      } else {
        print "equal", line
      }
    }' "$2" "$3"
}

prepare_side() {
  echo "port trace: $3 $1"
  build_bench "$1" "$2" || return 1
  run_tests "$2"
}

compare_outputs() {
  local base=$1 new=$2 entry name side folder problem verdict clk ring text differ=0 unclean=0
  for entry in "${tests[@]}"; do
    name=$(file_name "$entry")
    problem=""
    for side in base new; do
      [ $side = base ] && folder=$base || folder=$new
      verdict=$(run_problem "$folder" "$name")
      [ -n "$verdict" ] && problem="$problem; $side: $verdict"
    done
    if [ -s "$base/traces/$name.txt" ] && [ -s "$new/traces/$name.txt" ]; then
      clk=$(compare_domain clk "$base/traces/$name.txt" "$new/traces/$name.txt")
      ring=$(compare_domain ring "$base/traces/$name.txt" "$new/traces/$name.txt")
      if [ "${clk%% *}" = equal ] && [ "${ring%% *}" = equal ]; then
        text="equal, ${clk#equal } clk and ${ring#equal } ring_clk cycles"
      else
        differ=$((differ + 1))
        # the earlier of the two domains names the first difference
        text=$(printf '%s\n%s\n' "$clk" "$ring" | awk '$1 == "differ"' | sort -g -k2,2 | head -1 | cut -d' ' -f3-)
        text="differs at $text"
      fi
    else
      text="not compared"
    fi
    if [ -n "$problem" ]; then
      unclean=$((unclean + 1))
      text="$text$problem"
    fi
    echo "$(run_name "$entry"): $text"
  done

  if [ $differ -eq 0 ] && [ $unclean -eq 0 ]; then
    echo "port trace: PASS, ${#tests[@]} of ${#tests[@]} tests equal"
    return 0
  fi
  if [ $unclean -eq 0 ]; then
    echo "port trace: FAIL, $differ of ${#tests[@]} tests differ"
  else
    echo "port trace: FAIL, $differ of ${#tests[@]} tests differ, $unclean of ${#tests[@]} runs not clean"
  fi
  return 1
}

compare_trees() {
  prepare_side "$1" "$3/base" base || return 1
  prepare_side "$2" "$3/new" new || return 1
  compare_outputs "$3/base" "$3/new"
}

# release 2.1: the rtl hunks of its ECO patch on its commit, with REVISION read as release 3.1's
# and release 3.1's two mended files patched in
release_base() {
  local work=$1 source=$1/source count
  rm -rf "$source" && mkdir -p "$source"
  git -C "$root" archive $release_commit rtl eco/revision.patch | tar -x -C "$source" || {
    echo "port trace: FAIL, cannot read rtl and eco/revision.patch of $release_commit"
    return 1
  }
  awk '/^diff --git / { keep = ($3 ~ /^a\/rtl\//) } keep' "$source/eco/revision.patch" > "$source/rtl.patch"
  if [ ! -s "$source/rtl.patch" ] || ! patch -p1 -d "$source" --no-backup-if-mismatch -s < "$source/rtl.patch"; then
    echo "port trace: FAIL, the rtl part of eco/revision.patch does not apply to $release_commit"
    return 1
  fi
  count=$(grep -c "16'h0201" "$source/rtl/are_ring_node.v")
  if [ "$count" != 1 ]; then
    echo "port trace: FAIL, expected one 16'h0201 in release 2.1's are_ring_node.v, found $count"
    return 1
  fi
  echo "port trace: intended difference, release 2.1 rtl/are_ring_node.v: $(grep "16'h0201" "$source/rtl/are_ring_node.v" | sed 's/^ *//')"
  sed -i "s/16'h0201/16'h0301/" "$source/rtl/are_ring_node.v"
  echo "port trace: taken as $(grep "16'h0301" "$source/rtl/are_ring_node.v" | sed 's/^ *//')"
  if ! patch -p1 -d "$source" --no-backup-if-mismatch -s < "$root/tests/cases/port_trace_3_1.patch"; then
    echo "port trace: FAIL, tests/cases/port_trace_3_1.patch does not apply to release 2.1's RTL"
    return 1
  fi
  echo "port trace: intended difference, release 3.1's are_cfg_cdc.v and are_realign.v (tests/cases/port_trace_3_1.patch)"
  echo "port trace: files that differ from rtl/: $(diff -q "$source/rtl" rtl | awk '{ sub(/.*\//, "", $2); printf "%s ", $2 }')"
}

# planted cases, each moving one port by a cycle: the output register waits a cycle more after
# m_axis_tready rises, and the output queue returns its credit a cycle late
plant() {
  local name=$1 pattern=$2 replacement=$3 planted=$4/$1
  rm -rf "$planted" && mkdir -p "$planted"
  cp -r rtl "$planted/rtl"
  sed -i "s/^\(  \)$pattern\$/\1$replacement/" "$planted/rtl/are_out_fifo.v"
  if cmp -s rtl/are_out_fifo.v "$planted/rtl/are_out_fifo.v"; then
    echo "port trace case: $name did not apply to rtl/are_out_fifo.v"
    return 1
  fi
  echo "port trace case: $name planted in are_out_fifo.v"
  diff rtl/are_out_fifo.v "$planted/rtl/are_out_fifo.v" | grep '^[<>]'
  return 0
}

run_case() {
  local work=$1 name=$2 port=$3 status
  prepare_side "$work/$name/rtl" "$work/$name/run" "new ($name)" || return 1
  compare_outputs "$work/base" "$work/$name/run" | tee "$work/$name.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ] && tail -1 "$work/$name.log" | grep -q '^port trace: FAIL' \
    && grep ': differs at clk cycle ' "$work/$name.log" | grep -q "[:,] \($port\) base "; then
    echo "port trace case: $name seen at ${port//\\|/ or }"
    return 0
  fi
  echo "port trace case: $name not seen at ${port//\\|/ or }"
  return 1
}

case "${1:-}" in
  --release-2.1)
    [ $# -eq 2 ] || usage
    mkdir -p "$2" && work=$(cd "$2" && pwd)
    release_base "$work" || exit 1
    compare_trees "$work/source/rtl" "$root/rtl" "$work"
    exit $?
    ;;
  --case)
    [ $# -eq 2 ] || usage
    mkdir -p "$2" && work=$(cd "$2" && pwd)
    plant output_register 'wire output_free = ~output_valid | m_axis_tready;' \
      'reg ready_seen;\n\1always @(posedge clk) ready_seen <= m_axis_tready;\n\1wire output_free = ~output_valid | (m_axis_tready \& ready_seen);' \
      "$work" || exit 1
    plant credit_return 'assign credit_return = taken;' \
      'reg taken_late;\n\1always @(posedge clk) taken_late <= taken \& reset_n;\n\1assign credit_return = taken_late;' \
      "$work" || exit 1
    prepare_side "$root/rtl" "$work/base" base || exit 1
    seen=0
    run_case "$work" output_register 'm_axis_tvalid\|m_axis_tlast\|m_axis_tuser\|m_axis_tdata' && seen=$((seen + 1))
    run_case "$work" credit_return 's_axis_tready' && seen=$((seen + 1))
    if [ $seen -eq 2 ]; then
      echo "port trace case: PASS, both planted cases failed at their ports"
      exit 0
    fi
    echo "port trace case: FAIL, $((2 - seen)) of 2 planted cases not seen"
    exit 1
    ;;
  -*)
    usage
    ;;
esac

[ $# -eq 3 ] || usage
for folder in "$1" "$2"; do
  [ -d "$folder" ] || { echo "port trace: FAIL, $folder is not a folder"; exit 1; }
done
base_rtl=$(cd "$1" && pwd)
new_rtl=$(cd "$2" && pwd)
mkdir -p "$3" && work=$(cd "$3" && pwd)
compare_trees "$base_rtl" "$new_rtl" "$work"
