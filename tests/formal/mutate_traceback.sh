#!/bin/sh
# Traceback mutant generator
set -eu

value=$1
case $value in
    0|1) ;;
    *) echo "mutant: value must be 0 or 1" >&2; exit 1 ;;
esac

out=$2
condition='slot_phase == LAST_PHASE || slot_phase < DECISION_LAST_PHASE'
mkdir -p "$out"

# Tie the decision branch of trace_active to a constant
sed -e 's/^module decoder_traceback (/module decoder_traceback_mutant (/' \
    -e "s/decision_valid \&\& ($condition)/decision_valid \&\& 1'b$value/" \
    rtl/decoder_traceback.sv > "$out/decoder_traceback_mutant.sv"

# Copy the decoder around the mutant
sed -e 's/^module trellis_decoder$/module trellis_decoder_mutant/' \
    -e 's/^    decoder_traceback u_traceback (/    decoder_traceback_mutant u_traceback (/' \
    rtl/trellis_decoder.sv > "$out/trellis_decoder_mutant.sv"

# Check that each copy differs from its source in exactly the intended lines
traceback_lines=$(diff rtl/decoder_traceback.sv "$out/decoder_traceback_mutant.sv" | grep -c '^>' || true)
decoder_lines=$(diff rtl/trellis_decoder.sv "$out/trellis_decoder_mutant.sv" | grep -c '^>' || true)
if [ "$traceback_lines" != 2 ] || [ "$decoder_lines" != 2 ]; then
    echo "mutant: expected 2 changed lines in each copy, got $traceback_lines and $decoder_lines" >&2
    exit 1
fi
echo "mutant: line 152 stuck at $value in $out"
diff rtl/decoder_traceback.sv "$out/decoder_traceback_mutant.sv" | grep '^>' || true
