#!/bin/sh
set -e
output=$1
shift

reads=""
for lib in "$@"; do
  reads="$reads read_liberty -ignore_miss_func $lib;"
done
yosys -q -p "$reads write_verilog -noattr $output.raw"

# every flip-flop output changes 1 ps after its clock edge, so that flip-flops on clock branches
# of different depth do not race in the zero-delay netlist
sed -e 's/ <= / <= #1 /' $output.raw > $output
rm -f $output.raw
