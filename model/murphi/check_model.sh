#!/bin/sh
# ----------------------------------------------------------------------
# check_model.sh  build and run one protocol model
# ----------------------------------------------------------------------
#
# check_model.sh pass MODEL BUILD [NAME EDIT...]
# check_model.sh fail MODEL BUILD NAME PATTERN EDIT...
#
# "pass" needs the verifier to exit cleanly and report no error, with
# the sed EDITs giving another size of the model under NAME.
# "fail" applies each sed EDIT to a copy of the model and needs the
# verifier to stop with an error whose text matches PATTERN. A time-out,
# a crash or a build failure never counts as the expected result.

set -u

mode=$1
model=$2
build=$3
shift 3

threads=4
limit=300

name=$(basename "$model" .m)
if [ $# -gt 0 ]; then
    name=$1
    shift
fi
if [ "$mode" = fail ]; then
    pattern=$1
    shift
fi

mkdir -p "$build"
cp "$model" "$build/$name.m" || exit 1
for edit in "$@"; do
    sed -i "$edit" "$build/$name.m" || exit 1
done
if [ "$mode" = fail ] && cmp -s "$model" "$build/$name.m"; then
    echo "$name: the edit changed nothing"
    exit 1
fi

# threads are fixed when the verifier is generated
rumur --threads $threads --deadlock-detection stuck \
      --output "$build/$name.c" "$build/$name.m" || exit 1
${CC:-cc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout $limit "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | awk '{print $1}')

if [ $status -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s"
    exit 1
fi

case $mode in
pass)
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "$name: PASS, ${states:-?} states in $seconds s"
        exit 0
    fi
    grep -E 'failed|violated|deadlock|not hit' "$build/$name.log" | head -5
    echo "$name: FAIL, see $build/$name.log"
    exit 1
    ;;
fail)
    if [ $status -eq 1 ] && grep -q 'error(s) found' "$build/$name.log" \
       && grep -q -e "$pattern" "$build/$name.log"; then
        echo "$name: error found as expected ($pattern), ${states:-?} states in $seconds s"
        exit 0
    fi
    echo "$name: FAIL, expected an error matching '$pattern', see $build/$name.log"
    exit 1
    ;;
esac
echo "unknown mode $mode"
exit 1
