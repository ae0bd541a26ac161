#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_ref_port"
estimator=${CHAN_EST:-$root/rtl/chan_est.sv}
mkdir -p "$build"
models="$root/rtl/models/fakeram_256x64.v $root/rtl/models/fakeregfile_128x64.v $root/tb/models/ICGx1_ASAP7_75t_R.v"
rtl="$root/rtl/clock_gate.sv $root/rtl/delay_line.sv $root/rtl/saturate.sv
  $root/rtl/booth_multiplier.sv $root/rtl/complex_multiplier.sv
  $root/rtl/sram_sp_256x64.sv $root/rtl/rf_2p_128x64.sv $estimator"
bench="$root/tests/unit/ref_port/ref_port_tb.sv"
echo "estimator: $estimator"
failed=""

# four-state run, in the background while the two-state run goes on
# Icarus cannot read the RTL's unpacked array ports, so yosys elaborates the estimator to plain Verilog first.
# The Booth multiplier stays as RTL behind an empty module, because its elaborated netlist runs twice as slowly.
rm -f "$build/chan_est_elab.v" "$build/ref_port_tb.vvp" "$build/run_icarus.log"
sed '/^);/q' "$root/rtl/booth_multiplier.sv" > "$build/booth_multiplier_ports.sv"
echo "endmodule" >> "$build/booth_multiplier_ports.sv"
elaborated=$(echo $rtl | sed "s|$root/rtl/booth_multiplier.sv|$build/booth_multiplier_ports.sv|")
echo "+timescale+1ps/1ps" > "$build/icarus.f"
(
  if yosys -q -l "$build/elab.log" -p "
      read_verilog -lib $models
      read_slang --top chan_est -G W=12 --keep-hierarchy --empty-blackboxes $elaborated
      hierarchy -check -top chan_est
      proc
      opt_clean
      setattr -unset init
      write_verilog -noattr $build/chan_est_elab.v" > /dev/null 2>&1 &&
    iverilog -g2012 -DELABORATED -c "$build/icarus.f" -s ref_port_tb -o "$build/ref_port_tb.vvp" \
      $bench "$build/chan_est_elab.v" "$root/rtl/booth_multiplier.sv" $models > "$build/icarus.log" 2>&1; then
    vvp -n "$build/ref_port_tb.vvp" +no_sweep > "$build/run_icarus.log" 2>&1
  else
    echo "REF_PORT FAIL icarus build, see $build/elab.log and $build/icarus.log" > "$build/run_icarus.log"
  fi
) &
four_state=$!

# two-state run
rm -rf "$build/verilator"
if verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ref_port_tb -Mdir "$build/verilator" -o ref_port_tb $models $rtl $bench > "$build/verilator.log" 2>&1; then
  "$build/verilator/ref_port_tb" > "$build/run_verilator.log" 2>&1
else
  echo "REF_PORT FAIL verilator build, see $build/verilator.log" > "$build/run_verilator.log"
fi
grep -v "^- " "$build/run_verilator.log" | sed 's/^/verilator: /'
grep "^REF_PORT" "$build/run_verilator.log" | tail -n 1 | grep -qx "REF_PORT PASS" || failed="$failed verilator"

wait $four_state
sed 's/^/icarus: /' "$build/run_icarus.log"
grep "^REF_PORT" "$build/run_icarus.log" | tail -n 1 | grep -qx "REF_PORT PASS" || failed="$failed icarus"

if [ -n "$failed" ]; then
  echo "REF_PORT FAIL in$failed"
  exit 1
fi
echo "REF_PORT PASS"
