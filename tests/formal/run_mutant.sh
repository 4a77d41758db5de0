#!/bin/sh
# Traceback mutant proofs
set -u

out=${FORMAL_OUT:-build/formal}
status=0

# Generate both mutants from the committed RTL
sh tests/formal/mutate_traceback.sh 1 "$out/stuck1" || exit 1
sh tests/formal/mutate_traceback.sh 0 "$out/stuck0" || exit 1

# Run one task and compare its verdict with the expected one
run() {
    echo "formal: $2 started, expecting $3"
    sby -f -d "$out/$2" "tests/formal/$1" "$2" > "$out/$2.log" 2>&1
    result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$out/$2.log" | tail -n 1)
    grep -E 'summary: (Elapsed clock|engine_0|successful|  failed assertion)' "$out/$2.log" | sed 's/^SBY [0-9:]* //'
    if [ "$result" = "$3" ]; then
        echo "formal: $2 ${result:-ERROR} as expected"
    else
        echo "formal: $2 ${result:-ERROR}, expected $3"
        status=1
    fi
}

# Prove the surviving mutant invisible at the decoder and back-end ports
run decoder_mutant.sby block PASS
run decoder_mutant.sby ports PASS

# Show that the same miter catches a mutant that changes the ports
run decoder_mutant.sby block_stuck0 FAIL
run decoder_mutant.sby ports_stuck0 FAIL

# Show the transient difference at the traceback's own ports
run traceback_mutant.sby traceback FAIL
run traceback_mutant.sby traceback_stuck0 FAIL

exit $status
