#!/usr/bin/env bash
# compare_abstract.py must find an abstract equal to itself and fail on a moved pin, a swapped pin order, a
# changed outline, a changed obstruction and a file without pins
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

cat > "$work/good.lef" <<'LEF'
VERSION 5.8 ;
MACRO ubd_top
  CLASS BLOCK ;
  SIZE 2980 BY 1862.5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1480.7 0 1480.9 0.72 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 548.84 0.72 549.04 ;
    END
  END rst_n
  OBS
    LAYER Metal1 ;
     RECT  10.080 11.340 2969.760 1024.375 ;
  END
END ubd_top
END LIBRARY
LEF

expect() {
  local name=$1 code=$2 verdict=$3
  shift 3
  python3 scripts/compare_abstract.py "$@" > "$work/$name.log" 2>&1
  local result=$?
  if ((result == code)) && grep -q "compare_abstract: $verdict" "$work/$name.log"; then
    echo "$name: $verdict as expected"
    passed=$((passed + 1))
  else
    cat "$work/$name.log"
    echo "$name: expected $verdict (exit $code), got exit $result"
    failed=$((failed + 1))
  fi
}

variant() {
  sed "$2" "$work/good.lef" > "$work/$1.lef"
  if cmp -s "$work/good.lef" "$work/$1.lef"; then
    echo "$1: the edit changed nothing"
    failed=$((failed + 1))
  fi
}

variant moved 's/RECT  1480.7 0 1480.9 0.72/RECT  1481.7 0 1481.9 0.72/'
variant outline 's/SIZE 2980 BY 1862.5/SIZE 2990 BY 1862.5/'
variant obstruction 's/10.080 11.340 2969.760 1024.375/10.080 11.340 2969.760 1020.000/'
awk '/^  PIN rst_n/,/^  END rst_n/' "$work/good.lef" > "$work/rst_n"
awk '/^  PIN clk/,/^  END clk/' "$work/good.lef" > "$work/clk"
awk -v first="$work/rst_n" -v second="$work/clk" '
  /^  PIN clk/ { while ((getline line < first) > 0) print line; while ((getline line < second) > 0) print line; skip = 1 }
  skip && /^  END rst_n/ { skip = 0; next }
  !skip' "$work/good.lef" > "$work/order.lef"
grep -v "PIN\|DIRECTION\|USE\|PORT\|END clk\|END rst_n\|^    END" "$work/good.lef" > "$work/nopins.lef"

expect same 0 EQUAL "$work/good.lef" "$work/good.lef"
expect moved-pin 1 DIFFER "$work/good.lef" "$work/moved.lef"
expect pin-order 1 DIFFER "$work/good.lef" "$work/order.lef"
expect outline 1 DIFFER "$work/good.lef" "$work/outline.lef"
expect obstruction 1 DIFFER "$work/good.lef" "$work/obstruction.lef"
expect obstruction-left-out 0 EQUAL --pins-only "$work/good.lef" "$work/obstruction.lef"
expect no-pins 1 "no PIN" "$work/good.lef" "$work/nopins.lef"

echo "$passed passed, $failed failed"
((failed == 0))
