#!/bin/sh
# ---------------------------------------------------------------
# handoff_sdc_read.sh  Hand-off SDC read back from a scratch folder
# ---------------------------------------------------------------
# handoff_sdc_read.sh --dir DIR --top LEVEL --clocks "clk ..." --sdc FILE
#                     [--figures FILE] NAME=FILE ...
# Each NAME=FILE is linked into DIR as NAME. --figures names the writer's
# figures, which the read-back must repeat.

fail() {
  echo "HANDOFF FAIL $view: $*"
  exit 1
}

view=SDC
dir= top= clocks= sdc= figures=
while [ $# -gt 0 ]; do
  case $1 in
    --dir)     dir=$2; shift 2 ;;
    --top)     top=$2; shift 2 ;;
    --clocks)  clocks=$2; shift 2 ;;
    --sdc)     sdc=$2; shift 2 ;;
    --figures) figures=$2; shift 2 ;;
    --*)       fail "unknown option $1" ;;
    *)         break ;;
  esac
done
[ -n "$dir" ] && [ -n "$top" ] && [ -n "$clocks" ] && [ -n "$sdc" ] \
  || fail "--dir, --top, --clocks and --sdc are needed"
view=$(basename "$sdc" .part)
[ -s "$sdc" ] || fail "$sdc missing or empty"
here=$(pwd)
script=$here/scripts/handoff_sdc_read.tcl
[ -r "$script" ] || fail "$script not found"
sta=$(command -v sta) || fail "no sta on PATH"

# ---------------------------------------------------------------
# Scratch folder
# ---------------------------------------------------------------
rm -rf "$dir"
mkdir -p "$dir" || fail "cannot make $dir"
cp "$sdc" "$dir/$view"
for entry in "$@"; do
  name=${entry%%=*}
  file=${entry#*=}
  case $file in
    /opt/signoff/*|*.tcl) fail "$file is not a hand-off file" ;;
  esac
  [ -s "$file" ] || fail "$file missing or empty"
  case $file in
    /*) ln -s "$file" "$dir/$name" ;;
    *)  ln -s "$here/$file" "$dir/$name" ;;
  esac
done

# ---------------------------------------------------------------
# Plain sta
# ---------------------------------------------------------------
# The session starts with a bare environment and PATH, so neither the
# signoff command nor any setting of this shell reaches it
log=$dir/read.log
(cd "$dir" && env -i PATH=/usr/bin:/bin HOME="$dir" \
  READ_TOP="$top" READ_SDC="$view" READ_CLOCKS="$clocks" \
  timeout 1800 "$sta" -no_init -exit "$script") > "$log" 2>&1
status=$?
grep -E "^(HANDOFF|clocks|figures)" "$log"
[ $status -eq 0 ] && grep -q "^HANDOFF PASS" "$log" \
  || { grep -q "^HANDOFF FAIL" "$log" || fail "read-back ended without a verdict (exit $status), see $log"; exit 1; }

if [ -n "$figures" ]; then
  written=$(sed -n 's/^figures //p' "$figures")
  read=$(sed -n 's/^figures //p' "$log")
  [ -n "$written" ] || fail "no figures in $figures"
  [ "$written" = "$read" ] || fail "read back with $read, written with $written"
  echo "$view: figures as written ($written)"
fi
