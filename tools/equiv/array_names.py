#!/usr/bin/env python3
# Array names for the registers of a gated reference
#
# The gated RTL declares the register of each gated array entry inside the entry's generate
# block (g_NAME[i].FIELD_r) and drives the array element (ARRAY[i]) from it, while the frozen RTL
# writes the array element itself. The synthesis reference keeps the block's name on the
# register's output and the array element as an alias of it:
#     assign \u_queue.payload_q[3]  = \u_queue.g_entry[3].payload_r ;
# This script swaps the two names of each such pair, so that the gate-cell copy names the
# register as the frozen RTL does and the rtl job can pair it by name. The copy job proves the
# copy equal to the unchanged reference register by register, so the swap is covered by proof.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="synthesis reference of the gated RTL")
parser.add_argument("output", help="the reference with the names swapped")
args = parser.parse_args()

with open(args.reference) as source:
    text = source.read()

ALIAS = re.compile(r"^\s*assign (\\\S+)  = (\\\S+) ;$", re.MULTILINE)
BLOCK_REGISTER = re.compile(r"\.g_\w+\[\d+\]\.\w+_r$")

swap = {}
for element, register in ALIAS.findall(text):
    if BLOCK_REGISTER.search(register) and not BLOCK_REGISTER.search(element):
        if element in swap or register in swap:
            sys.exit(f"array_names: {element} or {register} is in two aliases")
        swap[element] = register
        swap[register] = element

# An escaped identifier ends at white space; every occurrence of a swapped name is replaced.
text = re.sub(r"(\\\S+)(?=\s)", lambda m: swap.get(m.group(1), m.group(1)), text)
with open(args.output, "w") as target:
    target.write(text)
print(f"array_names: {len(swap) // 2} register names swapped with their array elements in {args.output}")
