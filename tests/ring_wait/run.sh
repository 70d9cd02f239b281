#!/usr/bin/env bash
# Wait bounds of the ring memory ports by k-induction. Usage: tests/ring_wait/run.sh [rtl folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "FAIL: $1"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

rtl=$root/rtl
if [ $# -ge 1 ]; then
  rtl=$(realpath -- "$1") || fail "rtl folder $1 not found"
fi
for file in pdma_rx_input.sv pdma_rx_rings.sv pdma_ram_256x64.sv; do
  [ -f "$rtl/$file" ] || fail "$rtl/$file not found"
done

# The .sby names its files from the repository root.
cd "$root" || fail "cannot enter $root"
mkdir -p build/ring_wait || fail "cannot create build/ring_wait"

begin=$(date +%s)
RING_WAIT_RTL=$rtl timeout 600 sby -f --prefix build/ring_wait/ring_wait tests/ring_wait/ring_wait.sby \
  > build/ring_wait/sby.log 2>&1
seconds=$(( $(date +%s) - begin ))

grep -E 'summary: +(failed assertion|reached cover|unreached cover)|DONE' build/ring_wait/sby.log \
  | sed 's/^SBY [0-9:]* //'

# Both tasks must pass. The reach task shows each bound met, so neither is loose.
status=0
for task in prove reach; do
  result=$(cut -d' ' -f1 "build/ring_wait/ring_wait_$task/status" 2> /dev/null)
  echo "$task: ${result:-no status}"
  [ "$result" = PASS ] || status=1
done
echo "rtl $rtl, $seconds s"
[ $status -eq 0 ] || fail "ring wait bounds, see build/ring_wait/sby.log"
echo "PASS"
