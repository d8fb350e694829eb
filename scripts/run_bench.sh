#!/usr/bin/env bash
set -euo pipefail

jobs=4
build=1
while getopts "j:n" option; do
  case "$option" in
    j) jobs="$OPTARG" ;;
    n) build=0 ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# TB_DIR, RTL_DIR and BENCH_OUT name patched copies.
tb_dir=${TB_DIR:-tb}
rtl_dir=${RTL_DIR:-rtl}
if [ ! -f "$tb_dir/otoro_srg_tb.sv" ]; then
  echo "run from the project root" >&2
  exit 2
fi

out=${BENCH_OUT:-build/bench}
obj="$out/obj"
mkdir -p "$out/logs"

# RUN LIST
# The runs are those of the design file, design.json unless BENCH_DESIGN names another.
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "${BENCH_DESIGN:-design.json}")

# BUILD
sources=(
  "$tb_dir"/cells/*.sv
  "$tb_dir"/macros/*.sv
  "$rtl_dir"/*.sv
  "$tb_dir"/srg_ref_model.sv
  "$tb_dir"/otoro_srg_tb.sv
)
if [ "$build" = 1 ]; then
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -I"$tb_dir" --top-module otoro_srg_tb -Mdir "$obj" "${sources[@]}" > "$out/build.log" 2>&1 || {
      tail -30 "$out/build.log"
      echo "build failed, see $out/build.log"
      exit 1
    }
fi

# RUNS
run_one() {
  local plusargs="$1"
  local name
  name=$(echo "$plusargs" | sed -e 's/+verilator+[^ ]*//g' -e 's/^+//' -e 's/ *$//' -e 's/ +/,/g')
  local log="$out/logs/${name//[=,]/_}.log"
  local start end status
  ulimit -v 4000000
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if "$obj/Votoro_srg_tb" $plusargs +period_ns=1.176 > "$log" 2>&1; then status=0; else status=$?; fi
  end=$(date +%s.%N)
  local verdict=FAIL
  if [ "$status" = 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  fi
  printf "%-40s %s %6.1f s\n" "$name" "$verdict" "$(echo "$end - $start" | bc)"
  grep -E "^FIGURE" "$log" || true
}
export -f run_one
export out obj

# An argument names tests of the run list, or is a whole plusargs line.
selected=()
if [ $# -gt 0 ]; then
  for wanted in "$@"; do
    case "$wanted" in +*) selected+=("$wanted") ;; esac
  done
  for entry in "${runs[@]}"; do
    for wanted in "$@"; do
      case "$entry" in *"test=$wanted"*) selected+=("$entry") ;; esac
    done
  done
else
  selected=("${runs[@]}")
fi

printf "%s\n" "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/summary.txt"
! grep -q " FAIL " "$out/summary.txt"
