#!/bin/sh
# Proof that the receiver's tile_done with its reset lost equals the original
# in every cycle in which a reader samples it, for resets of the specified length
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-/tmp/fre_tile_done_proof}
rm -rf "$work"
mkdir -p "$work"

# both registers in one receiver: tile_done as written, and tile_done_mutant
# following good_end in every cycle
sed -e 's/^module fre_receiver (/module fre_receiver_pair (/' \
    -e 's/^  output logic                 tile_done,$/&\n  output logic                 tile_done_mutant,/' \
    -e 's/^endmodule$/  always_ff @(posedge clk) tile_done_mutant <= good_end;\n\nendmodule/' \
    "$root/rtl/fre_receiver.sv" > "$work/fre_receiver_pair.sv"
test "$(diff "$root/rtl/fre_receiver.sv" "$work/fre_receiver_pair.sv" | grep -c "^>")" -eq 4

cat > "$work/tile_done.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
smtbmc

[script]
read_slang --top fre_receiver_pair --single-unit --compat vcs --ignore-timing --ignore-assertions fre_pkg.sv ICGx1_ASAP7_75t_R.sv fre_clock_gate.sv fre_receiver_pair.sv
read_verilog -formal tile_done_miter.sv
prep -top tile_done_miter

[files]
$root/rtl/fre_pkg.sv
$root/tb/models/ICGx1_ASAP7_75t_R.sv
$root/rtl/fre_clock_gate.sv
$work/fre_receiver_pair.sv
$root/tests/equivalence/tile_done_miter.sv
SBY

sby -f -d "$work/proof" "$work/tile_done.sby"
