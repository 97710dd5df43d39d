#!/bin/bash
# The drive repair's session (flow/common/drive_repair.tcl) on a copy of dar_link_ns's routes, with
# the slew limit lowered to 150 ps so that registers whose names hold bus brackets are over it, and
# the routing session after it (flow/common/eco_route.tcl) with such a register's pins to open.
# Run from the top of the checkout after make dar_link_ns-route. A revision given as the argument
# runs that commit's two scripts in place of the working tree's.
set -eo pipefail
revision=${1:-}
threads=${THREADS:-5}
routed=build/dar_link_ns/5_route.odb
if [ ! -f $routed ]; then
    echo "no $routed, make dar_link_ns-route first"
    exit 1
fi

# scratch copy
work=build/drive_names${revision:+_$revision}
rm -rf $work
mkdir -p $work/logs $work/reports
cp $routed $work/5_route.odb
repair=flow/common/drive_repair.tcl
route=flow/common/eco_route.tcl
if [ -n "$revision" ]; then
    git show $revision:$repair > $work/drive_repair.tcl
    git show $revision:$route > $work/eco_route.tcl
    repair=$work/drive_repair.tcl
    route=$work/eco_route.tcl
fi
session() {
    LEVEL=dar_link_ns SETTINGS=flow/dar_link/settings.tcl BUILD_DIR=$work THREADS=$threads \
        DRIVE=tests/cases/drive/low_slew_limit.tcl openroad -exit -no_init -no_splash -threads $threads "$@"
}

# repair session
log=$work/logs/drive_repair.log
status=0
export ECO_STAGE=5_drive
ECO_INPUT=5_route.odb ECO_PLACED=5_drive_placed.odb session $repair > $log 2>&1 || status=$?

# registers' outputs over the limit before sizing, and what the session made of them
registers=$(awk '/^drive: [0-9]+ pins over a limit/ {exit} /^[^ ]+\$_[A-Z0-9_]+_\/QN .*\(VIOLATED\)/' $log)
echo "$registers"
echo "register outputs over the limit: $(echo -n "$registers" | grep -c . || true)"
grep -E '^drive:|^Error' $log | grep -vE '^drive: (sized|left over)' || true
sized=$(grep -E '^drive: sized [^ ]+\$_[A-Z0-9_]+_ from' $log || true)
echo "$sized"
echo "registers sized: $(echo -n "$sized" | grep -c . || true)"
if [ $status -ne 0 ]; then
    echo "FAIL: the repair session stopped with status $status ($log)"
    exit 1
fi
if [ -z "$registers" ] || [ -z "$sized" ]; then
    echo "FAIL: no register output over the limit, or none sized ($log)"
    exit 1
fi

# routing session, with the QN pin of a register over the limit named as the timer writes it and its
# SI pin as the router does (brackets escaped), both to be opened. a register that kept its size
# is taken where there is one, since the nets of a sized one have lost their wires already
register=$(echo "$registers" | awk '{sub("/QN$", "", $1); print $1}' | grep -F '[' \
    | grep -vxF -f <(echo "$sized" | awk '{print $3}') | head -n 1 || true)
if [ -z "$register" ]; then
    register=$(echo "$sized" | awk '$3 ~ /\[/ {print $3; exit}')
fi
escaped=$(echo "$register" | sed -e 's/\[/\\[/g' -e 's/\]/\\]/g')
printf '%s/QN\n%s/SI\n' "$register" "$escaped" > $work/5_drive_reopen.txt
log=$work/logs/eco_route.log
ECO_INPUT=5_drive_placed.odb ECO_OUTPUT=5_drive.odb ECO_REOPEN=$work/5_drive_reopen.txt session $route > $log 2>&1 || status=$?
grep -E '^eco route|^routing violations|^Error|^\[ERROR' $log || true
if [ $status -ne 0 ]; then
    echo "FAIL: the routing session stopped with status $status ($log)"
    exit 1
fi
echo "PASS"
