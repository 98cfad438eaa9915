#!/usr/bin/env bash
# The whole-die DRC summary passes markers of rules that the sample shows,
# and fails a rule that the sample lacks, a marker of an unknown rule, an
# unparsed sample line and a missing report.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# database NAME ITEMS..: a report of 120 rules, one of them with a blank
# name, and one marker for each rule given
database() {
    local name=$1 rule
    shift
    {
        echo '<?xml version="1.0" encoding="utf-8"?>'
        echo '<report-database><categories>'
        for number in $(seq 1 118); do
            echo "<category><name>R.$number</name><description>R.$number : rule</description></category>"
        done
        echo '<category><name>M1.S.1</name><description>M1.S.1 : spacing</description></category>'
        echo '<category><name>  </name><description>M1.S.2 : spacing of long edges</description></category>'
        echo '</categories><items>'
        for rule in "$@"; do
            echo "<item><category>'$rule'</category><cell>top</cell><multiplicity>1</multiplicity></item>"
        done
        echo '</items></report-database>'
    } > "$work/$name.lyrdb"
}

database clean
database known "M1.S.1" "  " "  "
database unseen "M1.S.1" "R.7"
database unknown "M9.X.1"
printf 'M1.S.1 1.0 2.0 1.1 2.1\nM1.S.2 3.0 4.0 3.1 4.1\n' > "$work/sample.txt"
printf 'M1.S.1 1.0 2.0\n' > "$work/broken.txt"

passed=0
failed=0

# expect NAME STATUS LINE REPORT SAMPLE: the script's exit status and a line of its output
expect() {
    local name=$1 status=$2 line=$3 got
    python3 "$root/scripts/drc_whole_die.py" --gds none.gds --work "$work/$name" \
        --report "$work/$4.lyrdb" --sample "$work/$5.txt" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$status" ] && grep -q "$line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok $name"
    else
        failed=$((failed + 1))
        echo "not ok $name: exit $got, wanted $status and '$line'"
        cat "$work/$name.log"
    fi
}

expect clean 0 "^PASS" clean sample
expect known 0 "^M1.S.2  *2  *1$" known sample
expect unseen 1 "^FAIL markers of 1 rules that the sample did not show: R.7" unseen sample
expect unknown 1 "^FAIL .*marker of unknown rule 'M9.X.1'" unknown sample
expect broken_sample 1 "^FAIL .*unparsed line" clean broken
expect missing 1 "^FAIL no report database" none sample

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
