#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

export FLOW_DIR=$PWD/flow
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export MIN_ROUTING_LAYER=${MIN_ROUTING_LAYER:-M2} MAX_ROUTING_LAYER=${MAX_ROUTING_LAYER:-M7}
out=${SIZE_TEST_DIR:-$PWD/build/size_self_test}
export RESULTS=$out REPORTS=$out
limits=signoff/dojran_qrd.limits.toml
rm -rf "$out"
mkdir -p "$out"

# TEST DATABASE
# Three inverters and a tap cell on a 10 um die; the tap is physical only, so three cells count.
cat > "$out/make_db.tcl" <<TCL
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create \$db [\$db getTech]] size_test]
\$block setDieArea [odb::new_Rect 0 0 10000 10000]
\$block setCoreArea [odb::new_Rect 1080 1080 8920 8920]
foreach name {first second third} {
  odb::dbInst_create \$block [\$db findMaster INVx2_ASAP7_75t_L] \$name
}
odb::dbInst_create \$block [\$db findMaster TAPCELL_ASAP7_75t_L] tap
write_db $out/size_test.odb
TCL
if ! openroad -exit -no_init -threads 1 "$out/make_db.tcl" > "$out/make_db.log" 2>&1 || [ ! -s "$out/size_test.odb" ]; then
  echo "no test database, see $out/make_db.log"
  echo "SIZE SELF-TEST FAIL"
  exit 1
fi
export SIZE_DB=$out/size_test.odb

# LIMITS FILES
# Each bad copy of the locked limits file must stop the check with its own message.
grep -q '^cells = [0-9]' "$limits" || { echo "no cells line in $limits to derive the cases from"; echo "SIZE SELF-TEST FAIL"; exit 1; }
sed '/^cells = /d' "$limits" > "$out/no_key.toml"
{ sed '/^cells = /d' "$limits"; echo 'cells = 244000'; } > "$out/key_in_table.toml"
sed 's/^cells = \([0-9]*\)/cells = "\1"/' "$limits" > "$out/quoted.toml"
sed 's/^cells = \([0-9]*\)\(.*\)/cells = \1\2\ncells = \1/' "$limits" > "$out/twice.toml"
sed 's/^cells = [0-9]*/cells = 2/' "$limits" > "$out/low.toml"

failures=0
run_case() {
  local name=$1 file=$2 want_status=$3 want=$4
  SIZE_LIMITS=$file openroad -exit -no_init -threads 1 flow/scripts/check_size.tcl > "$out/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -m1 "^SIZE" "$out/$name.log")
  if [ "$status" = "$want_status" ] && grep -q "^$want" "$out/$name.log"; then
    printf "ok    %-14s exit %s  %s\n" "$name" "$status" "$verdict"
  else
    printf "FAIL  %-14s exit %s  %s (expected exit %s and '%s')\n" "$name" "$status" "${verdict:-no verdict}" "$want_status" "$want"
    failures=$((failures + 1))
  fi
}

# CASES
run_case locked "$limits" 0 "SIZE PASS: 3 placed cells within $(sed -n 's/^cells = \([0-9]*\).*/\1/p' "$limits")"
run_case missing_file "$out/absent.toml" 1 "SIZE FAIL: cannot read"
run_case no_key "$out/no_key.toml" 1 "SIZE FAIL: no top-level cells limit"
run_case key_in_table "$out/key_in_table.toml" 1 "SIZE FAIL: no top-level cells limit"
run_case quoted "$out/quoted.toml" 1 "SIZE FAIL: cannot read the cells limit"
run_case twice "$out/twice.toml" 1 "SIZE FAIL: cells given twice"
run_case low "$out/low.toml" 1 "SIZE FAIL: 3 placed cells against a ceiling of 2"

if ((failures)); then
  echo "SIZE SELF-TEST FAIL ($failures of 7 cases)"
  exit 1
fi
echo "SIZE SELF-TEST PASS (7 cases)"
