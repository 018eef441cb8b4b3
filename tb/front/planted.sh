#!/bin/sh
# Plants one fault at a time in a copy of the front end; run.sh must fail on each.
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-$ROOT/build/front/planted}
failed=0

plant() {
  name=$1 file=$2 original=$3 mutated=$4
  dir=$WORK/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$ROOT"/rtl/front/*.sv "$dir/"
  sed -i "s/$original/$mutated/" "$dir/$file"
  if cmp -s "$ROOT/rtl/front/$file" "$dir/$file"; then
    echo "FAIL plant $name did not apply"
    failed=1
  elif RTL_DIR=$dir OUT=$dir/tb sh "$ROOT/tb/front/run.sh" > "$dir/run.log" 2>&1 ||
       ! grep -q "^FAIL" "$dir/run.log"; then
    # a lint or build failure proves nothing about the checks
    echo "FAIL plant $name not caught by a check"
    failed=1
  else
    echo "plant $name caught: $(grep -c '^FAIL' "$dir/run.log") failing checks"
  fi
}

plant two_halves tdc_encoder.sv "several     = \&half_any || |half_several;" "several     = |half_several;"
plant marker_delay tdc_front_pkg.sv "MARKER_DELAY = 4;" "MARKER_DELAY = 3;"
plant unpaired_span tdc_channel.sv "= unpaired \&\& in_span;" "= unpaired \&\& !in_span;"
plant lost_bits tdc_channel.sv "LOST_BITS = 10;" "LOST_BITS = 11;"
plant take_busy tdc_channel.sv "(!head_valid || head_done) \&\&" "(!head_valid || load) \&\&"
plant lost_forgotten tdc_channel.sv "lost != '0 || lost_pending" "lost_pending"

exit $failed
