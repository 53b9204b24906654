#!/usr/bin/env bash
# A lockup latch left by an earlier stitch pass, on a placed top: the scan chain check must fail on
# it, and a further pass of the stitch must remove it.
#   tests/cases/scan_stray_latch.sh PLACED_TOP_ODB BANK_STITCH_JSON BANK_CHAINS_JSON WORK_DIR
# The latch is made as the first pass makes a gap latch: a DLLx1 named scan_lockup_gap_9_N beside a
# top scan flop, its D pin on that flop's QN net, its clock on clk, and its Q net driving nothing.
# N is the first index that the database does not hold, since a layout's own plan may already name
# scan_lockup_gap_9_1 (runs E4 and E5 do).
set -euo pipefail
odb=$1 bank_stitch=$2 bank_chains=$3 work=$4
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"

cat > "$work/add_latch.tcl" <<'TCL'
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set flop NULL
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![string match "u_tap*" [$inst getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} {
    error "case: no top scan flop outside the TAP"
}
for {set index 1} {[$block findInst scan_lockup_gap_9_$index] ne "NULL"} {incr index} {}
set name scan_lockup_gap_9_$index
set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
[$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
[$latch findITerm D] connect [[$flop findITerm QN] getNet]
[$latch findITerm Q] connect [odb::dbNet_create $block ${name}_q]
$latch setLocation {*}[$flop getLocation]
$latch setPlacementStatus PLACED
puts "case: latch $name added after [$flop getName]"
write_db $::env(CASE_OUT)
TCL

cat > "$work/stitch.tcl" <<'TCL'
read_db $::env(CASE_IN)
source $::env(CASE_STITCH)
write_db $::env(CASE_OUT)
TCL

status=0
CASE_IN=$odb CASE_OUT=$work/with_latch.odb openroad -no_init -exit "$work/add_latch.tcl" > "$work/add_latch.log" 2>&1
grep '^case:' "$work/add_latch.log" || { cat "$work/add_latch.log"; echo "scan_stray_latch: FAIL, no latch added"; exit 1; }
latch=$(sed -n 's/^case: latch \(scan_lockup_gap_9_[0-9]*\) added after .*/\1/p' "$work/add_latch.log")

# 1. The check fails on the stray latch
if openroad -python -exit "$root/scripts/scan_chains.py" elorn_esu "$work/with_latch.odb" --bank-chains "$bank_chains" \
        --out "$work/with_latch.json" > "$work/check_with_latch.log" 2>&1; then
    echo "FAIL the scan chain check passed a database that holds a lockup latch on no chain"; status=1
fi
if grep -q "^FAIL every lockup latch on a chain: .*$latch\b" "$work/check_with_latch.log"; then
    grep '^FAIL every lockup latch' "$work/check_with_latch.log"
else
    echo "FAIL the check did not name $latch as a latch on no chain"; status=1
fi

# 2. A further stitch pass removes it
mkdir -p "$work/stitch"
RESULTS_DIR=$work/stitch ESU_BANK_STITCH=$bank_stitch CASE_IN=$work/with_latch.odb CASE_OUT=$work/restitched.odb \
    CASE_STITCH=$root/flow/scripts/scan_stitch.tcl openroad -no_init -exit "$work/stitch.tcl" > "$work/stitch.log" 2>&1
grep '^scan_stitch:' "$work/stitch.log"
grep -q "lockup latch $latch is not in this plan and is removed" "$work/stitch.log" \
    || { echo "FAIL the stitch did not remove $latch"; status=1; }

# 3. The check passes that item on the result
openroad -python -exit "$root/scripts/scan_chains.py" elorn_esu "$work/restitched.odb" --bank-chains "$bank_chains" \
    --out "$work/restitched.json" > "$work/check_restitched.log" 2>&1 || true
if grep -q '^PASS every lockup latch on a chain' "$work/check_restitched.log"; then
    grep '^PASS every lockup latch' "$work/check_restitched.log"
else
    echo "FAIL after the stitch: $(grep 'every lockup latch' "$work/check_restitched.log" || echo 'no lockup latch item')"; status=1
fi
echo "scan_stray_latch: $([ $status = 0 ] && echo PASS || echo FAIL)"
exit $status
