#!/bin/sh
# Spare-cell check on good and damaged layouts
# Usage: run.sh BASE_DEF OUT_DIR --lef FILE ...

set -u
base=$1
out=$2
shift 2
here=$(dirname "$0")
scripts=$here/../../scripts

# Write the copies
python3 "$here/make_spare_def.py" "$base" "$out" "$@" || { echo "spare_check: cannot write the copies"; exit 1; }
head -c 20000000 "$out/good.def" > "$out/truncated.def"

# Run the check on each and compare its verdict with the expected one
misses=0
for expected in good:PASS input_open:inputs_tied output_loaded:outputs_unloaded flop_on_chain:scan_chain \
	missing_kind:clusters hole:coverage other_tie:tie_nets off_row:placement truncated:cannot; do
	case_name=${expected%%:*}
	want=${expected#*:}
	python3 "$scripts/check_spares.py" "$out/$case_name.def" "$@" > "$out/$case_name.log" 2>&1
	status=$?
	verdict=$(grep -E '^(PASS|FAIL) spare' "$out/$case_name.log" | tr '\n' ' ')
	case $want in
		PASS) pattern='^PASS spare_cells: .*PASS spare_coverage: ' ;;
		coverage) pattern='FAIL spare_coverage: ' ;;
		cannot) pattern='^FAIL spares: cannot' ;;
		*) pattern="^FAIL spare_cells: .*$want" ;;
	esac
	if [ "$want" = PASS ]; then
		[ $status -eq 0 ] && echo "$verdict" | grep -q "$pattern" && result=ok || result=MISS
	else
		[ $status -ne 0 ] && echo "$verdict" | grep -q "$pattern" && result=ok || result=MISS
	fi
	[ $result = ok ] || misses=$((misses + 1))
	echo "spare_check: $case_name ($result, exit $status): $verdict"
done

if [ $misses -ne 0 ]; then
	echo "FAIL spare_check: $misses cases did not end as expected"
	exit 1
fi
echo "PASS spare_check: the good layout passes and every damaged one fails"
