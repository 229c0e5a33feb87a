#!/usr/bin/env bash
# flow/gds_dates.py on streams written by KLayout and on broken ones: two
# writes of one layout, a second apart, differ before and match after, with
# the same shapes as the written file; a cut-short stream, an odd record
# length and a stream without ENDLIB each fail and are left as they were
set -uo pipefail
cd "$(dirname "$0")/../../.."

python=${PYTHON_EXE:-python3}
work=build/gds_dates/tests
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

result() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "gds_dates test: $2 passed"
    else
        failed=$((failed + 1))
        echo "gds_dates test: $2 FAILED"
    fi
}

# Two writes of one small layout, a second apart
write_layout() {
    "$python" - "$1" <<'PY' || exit 1
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
leaf = layout.create_cell("leaf")
metal = layout.layer(19, 0)
leaf.shapes(metal).insert(db.Box(0, 0, 100, 20))
top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(500, 0))))
top.shapes(metal).insert(db.Box(0, 0, 1000, 18))
layout.write(sys.argv[1])
PY
}
write_layout "$work/first.gds"
sleep 1.1
write_layout "$work/second.gds"
cp "$work/first.gds" "$work/written.gds"

if cmp -s "$work/first.gds" "$work/second.gds"; then
    result fail "two writes differ before"
else
    result ok "two writes differ before"
fi
if python3 flow/gds_dates.py "$work/first.gds" > "$work/first.log" 2>&1 \
    && python3 flow/gds_dates.py "$work/second.gds" > "$work/second.log" 2>&1 \
    && grep -q "3 date records set" "$work/first.log" \
    && cmp -s "$work/first.gds" "$work/second.gds"; then
    result ok "two writes match after"
else
    result fail "two writes match after"
fi
if strmcmp "$work/written.gds" "$work/first.gds" > "$work/strmcmp.log" 2>&1; then
    result ok "shapes kept"
else
    result fail "shapes kept"
fi

# Broken streams: each must fail and stay unchanged
broken() {
    local name=$1 expect=$2
    cp "$work/$name.gds" "$work/$name.before"
    if python3 flow/gds_dates.py "$work/$name.gds" > "$work/$name.log" 2>&1; then
        result fail "$name"
    elif grep -q "$expect" "$work/$name.log" && cmp -s "$work/$name.gds" "$work/$name.before"; then
        result ok "$name"
    else
        result fail "$name"
    fi
}
size=$(stat -c %s "$work/written.gds")
head -c $((size - 7)) "$work/written.gds" > "$work/cut.gds"
broken cut "runs past the end\|cut short"
python3 - "$work/written.gds" "$work/odd.gds" <<'PY'
import sys
data = bytearray(open(sys.argv[1], "rb").read())
data[1] = 5
open(sys.argv[2], "wb").write(data)
PY
broken odd "record length 5 at byte 0"
python3 - "$work/written.gds" "$work/noend.gds" <<'PY'
import sys
data = bytearray(open(sys.argv[1], "rb").read())
pos = 0
while data[pos + 2] != 0x04:
    pos += (data[pos] << 8) | data[pos + 1]
open(sys.argv[2], "wb").write(data[:pos])
PY
broken noend "no ENDLIB record"

echo "gds_dates test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
