#!/bin/bash
# Gate-cell copy of an equivalence reference
set -u
top=$1
reference=$2
output=$3
shift 3

# Map the word cells to Yosys's gate cells and keep the library cells and boxes as instances. The
# reference's x are set to 0, which the copy job accepts only where no output can see them.
libraries=$(printf 'read_liberty -lib %s; ' "$@")
script="$libraries read_verilog -lib $reference.boxes; read_verilog -icells $reference;
  hierarchy -top $top; techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $output"

echo "equiv: gate-cell copy of $reference"
if ! yosys -q -l "${output%.v}.log" -p "$script" > /dev/null 2>&1; then
  tail -20 "${output%.v}.log"
  echo "equiv: FAIL, no gate-cell copy of $reference"
  exit 1
fi
