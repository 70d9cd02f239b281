#!/usr/bin/env bash
# Doorbell wait proof. Usage: tests/doorbell_wait/run.sh [rtl folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/doorbell_wait
out=$root/build/doorbell_wait

fail() {
  echo "FAIL: $1"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"

rtl=${1:-$root/rtl}
[ -d "$rtl" ] || fail "rtl folder $rtl not found"
rtl=$(cd "$rtl" && pwd)
for file in pdma_pkg.sv pdma_doorbell.sv pdma_rx_reclaim.sv pdma_rx_input.sv pdma_rx_rings.sv \
  pdma_ram_256x64.sv pdma_ram_256x32.sv; do
  [ -f "$rtl/$file" ] || fail "$rtl/$file not found"
done

# The memory models only give the port lists of the black boxes.
export DOORBELL_WAIT_RTL=$rtl
export DOORBELL_WAIT_MODELS=$root/models

mkdir -p "$out" || fail "cannot create $out"

# prove: every bound holds, by k-induction
# reach: every bound is met by some trace, so one less fails
begin=$(date +%s)
(cd "$here" && sby -f --prefix "$out/doorbell_wait" doorbell_wait.sby prove reach) > "$out/sby.log" 2>&1
seconds=$(( $(date +%s) - begin ))

status=0
for task in prove reach; do
  result=$(cut -d' ' -f1 "$out/doorbell_wait_$task/status" 2>/dev/null)
  echo "$task: ${result:-no result}, $out/doorbell_wait_$task/logfile.txt"
  [ "$result" = PASS ] || status=1
done
grep -h 'failed assertion\|reached cover\|unreached cover' "$out"/doorbell_wait_*/logfile.txt
echo "rtl $rtl, $seconds s"

if [ $status -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
