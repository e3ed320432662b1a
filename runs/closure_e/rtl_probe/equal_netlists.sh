#!/usr/bin/env bash
# Combinational equivalence of two final netlists of kittery_ce, flip-flop by flip-flop.
#
# Every sequential cell (flip-flop, clock gate's latch, macro) is cut: its outputs become inputs
# and its inputs outputs, named by instance and pin, so two netlists whose registers keep the
# same instance names are compared on every register's next state and every output port.
# Clock gates and the scan and clock pins of flip-flops (CLK, SE, SI) are left out. Undriven
# nets become free inputs of each design on its own, so they cannot make the two agree.
# The miter goes to ABC; "UNSATISFIABLE" means the two netlists are equal.
#
# Used for run E's record (runs/closure.rst, Run E, "rtl"): run A's final netlist against
# run E's. Usage: equal_netlists.sh GOLD.v GATE.v OUTDIR
set -eu
gold=$1 gate=$2 out=$3
lib=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
mkdir -p "$out"
{
  for f in $(ls "$lib" | grep "_SS_" | grep -v "SRAM\|FAKE\|SEQ"); do echo "read_liberty -ignore_miss_func $lib/$f"; done
  for f in $(ls "$lib" | grep "_SS_" | grep "SEQ"); do echo "read_liberty -lib $lib/$f"; done
  echo "read_liberty -lib $lib/fakeram7_256x32.lib $lib/fakeregfile_128x64.lib"
  cat <<YS
read_verilog $gold
rename kittery_ce gold
read_verilog $gate
rename kittery_ce gate
delete gold/t:ICGx4* gate/t:ICGx4*
flatten gold gate
delete gold/t:\$scopeinfo gate/t:\$scopeinfo
expose -evert gold/t:*_ASAP7_* gold/t:fake* gate/t:*_ASAP7_* gate/t:fake*
delete -port gold/w:*.CLK gold/w:*.SE gold/w:*.SI gate/w:*.CLK gate/w:*.SE gate/w:*.SI
opt_clean gold gate
tee -q -o $out/ports_gold.txt select -list gold/i:* gold/o:*
tee -q -o $out/ports_gate.txt select -list gate/i:* gate/o:*
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt_clean
setundef -anyseq
techmap
opt_clean
aigmap
write_aiger -map $out/miter.map $out/miter.aig
YS
} > "$out/equal_netlists.ys"
yosys -q -l "$out/yosys.log" "$out/equal_netlists.ys" > /dev/null
if ! diff <(sed 's/^[^/]*\///' "$out/ports_gold.txt" | sort) <(sed 's/^[^/]*\///' "$out/ports_gate.txt" | sort) > "$out/ports.diff"; then
  echo "FAIL  the two netlists differ in cut points: $out/ports.diff"
  exit 1
fi
echo "cut points: $(wc -l < "$out/ports_gold.txt") in each netlist, the same names"
# Output 0 of the miter is its trigger (any output pair differs).
yosys-abc -c "&r $out/miter.aig; &ps; &cone -O 0; &ps; &put; iprove -v" > "$out/abc.log" 2>&1
grep "miter\|UNSAT\|SATISFIABLE\|UNDECIDED" "$out/abc.log" | sed 's/\x1b\[[0-9;]*m//g'
if grep -q "^UNSATISFIABLE" "$out/abc.log"; then
  echo "PASS  the two netlists are equal"
else
  echo "FAIL  not proved equal: $out/abc.log"
  exit 1
fi
