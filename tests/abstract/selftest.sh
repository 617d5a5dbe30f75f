#!/bin/sh
# The abstract check on copies of a LEF with one pin moved one track, and with the die one track taller
# Usage: tests/abstract/selftest.sh LEF
set -u
cd "$(dirname "$0")/../.."
lef=${1:?lef}
work=${ABSTRACT_WORK:-build/abstract}
mkdir -p "$work"
status=0

python3 - "$lef" "$work" <<'PYTHON'
import re
import sys

lef, work = sys.argv[1:]
text = open(lef).read()
pin = re.search(r"PIN smp_data\[7\]\n.*?RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", text, re.S)
x1, y1, x2, y2 = (float(value) for value in pin.groups())
moved = f"RECT  {x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;"
start, end = pin.span()
shape = text[start:end]
shape = shape[:shape.rindex("RECT")] + moved
open(f"{work}/pin_moved.lef", "w").write(text[:start] + shape + text[end:])
open(f"{work}/die_taller.lef", "w").write(re.sub(r"SIZE ([0-9.]+) BY ([0-9.]+) ;",
    lambda size: f"SIZE {size.group(1)} BY {float(size.group(2)) + 0.048:g} ;", text, count=1))
PYTHON

for bad in pin_moved die_taller; do
  if python3 tests/abstract/check.py "$work/$bad.lef" > "$work/$bad.log" 2>&1; then
    echo "abstract self-test: $bad passed the check"
    status=1
  else
    echo "abstract self-test: $bad fails the check as it should: $(grep -m 1 '^  ' "$work/$bad.log")"
  fi
done
if ! python3 tests/abstract/check.py "$lef" > "$work/good.log" 2>&1; then
  echo "abstract self-test: the LEF itself fails the check"
  status=1
fi
exit $status
