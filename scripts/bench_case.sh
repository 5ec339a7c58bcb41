#!/bin/bash
# Runs one bad case of the bench: a patch to a copy of the sources, and the
# run and failure message that its Run and Expect lines name
# usage: scripts/bench_case.sh tests/cases/bench_NAME.patch FOLDER
set -o pipefail
case_file=$1
folder=$2
name=$(basename "$case_file" .patch)
run=$(sed -n 's/^Run: //p' "$case_file")
expect=$(sed -n 's/^Expect: //p' "$case_file")
if [ -z "$run" ] || [ -z "$expect" ]; then
  echo "$name: no Run or Expect line in $case_file" >&2
  exit 1
fi
command -v verilator > /dev/null || { echo "$name: verilator is not installed" >&2; exit 1; }

# Patched copy of the sources
rm -rf "$folder"
mkdir -p "$folder/source" "$folder/rams"
cp -r design.json rtl tb model "$folder/source/"
patch -s -p1 -d "$folder/source" < "$case_file" || { echo "$name: the patch does not apply" >&2; exit 1; }

# Kit SRAM models without their timing checks, with writes that replace the
# word instead of ORing into it
for ram in fakeram_256x128 fakeram_256x64 fakeram7_256x34; do
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$folder/rams/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$folder/rams/$ram.v" || { echo "$name: $ram.v is not as expected" >&2; exit 1; }
done

# Build at -O0, since the design's evaluation is one very large function
sources=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
  "$folder/source/design.json") || exit 1
cell=$(realpath scripts/clock_gate_cell.sv)
cd "$folder/source" || exit 1
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DFUNCTIONAL \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module l2p_tb --prefix Vbench -o bench --Mdir ../obj -Irtl -Imodel -Itb \
  ../rams/*.v model/fakeregfile_128x64.v "$cell" $sources > ../build.log 2>&1 &&
  make -s -C ../obj -f Vbench.mk -j "${THREADS:-2}" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> ../build.log 2>&1 ||
  { tail -20 ../build.log; echo "$name: the bench did not build" >&2; exit 1; }

timeout 600 ../obj/bench +verilator+seed+1 "+$run" +period_ns=1.176 > ../run.log 2>&1
if grep -q '^BENCH PASS' ../run.log; then
  echo "$name: $run passed on the bad case" >&2
  exit 1
fi
if ! grep -qF "$expect" <(grep '^BENCH FAIL' ../run.log); then
  tail -5 ../run.log
  echo "$name: $run did not fail with '$expect'" >&2
  exit 1
fi
grep '^BENCH FAIL' ../run.log
echo "$name: failed as expected"
