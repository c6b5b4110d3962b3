#!/usr/bin/env bash
# Checks the sensor views: generated copies are current, every Liberty reads
# in OpenSTA and Yosys with the interface figures, and the LEF agrees.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
failed=0

fail() {
  echo "FAIL $*"
  failed=1
}

for tool in python3 sta yosys openroad; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ "$failed" = 0 ] || exit 1

# Generated files are current
python3 "$here/make_views.py" "$work"
for file in mf_sensor.lef mf_sensor_ss.lib mf_sensor_tt.lib mf_sensor_ff.lib; do
  cmp -s "$work/$file" "$here/$file" || fail "$file differs from what make_views.py writes"
done

# Ports of the stub
stub_ports="$(yosys -q -p "read_verilog -lib $here/mf_sensor.v; write_verilog -blackboxes $work/stub.v" >/dev/null 2>&1 && \
  grep -E '^\s*(input|output)' "$work/stub.v" | sort)"

# Liberty in Yosys
for corner in ss tt ff; do
  yosys -q -p "read_liberty -lib $here/mf_sensor_$corner.lib; write_verilog -blackboxes $work/lib_$corner.v" \
    || fail "Yosys does not read mf_sensor_$corner.lib"
  lib_ports="$(grep -E '^\s*(input|output)' "$work/lib_$corner.v" | sort)"
  [ "$lib_ports" = "$stub_ports" ] || fail "mf_sensor_$corner.lib and mf_sensor.v have different ports"
done

# Liberty in OpenSTA: one sensor between ports, timed in ns
cat > "$work/harness.v" <<'EOF'
module harness (sns_clk, sns_en, sns_sel, sns_thr, sns_data, sns_valid, sns_droop);
  input sns_clk;
  input sns_en;
  input [1:0] sns_sel;
  input [5:0] sns_thr;
  output [9:0] sns_data;
  output sns_valid;
  output sns_droop;
  mf_sensor u_sensor (.sns_clk(sns_clk), .sns_en(sns_en), .sns_sel(sns_sel), .sns_thr(sns_thr),
                      .sns_data(sns_data), .sns_valid(sns_valid), .sns_droop(sns_droop));
endmodule
EOF
cat > "$work/timing.tcl" <<'EOF'
proc expect {what paths wanted} {
  set slack [get_property [lindex $paths 0] slack]
  if {[llength $paths] != 1 || abs($slack - $wanted) > 0.001} {
    puts "FAIL $::env(CORNER): $what slack $slack, expected $wanted"
    exit 1
  }
}
read_liberty $::env(LIB)
read_verilog $::env(HARNESS)
link_design harness
set units [sta::unit_scale time]
if {abs($units - 1e-9) > 1e-15} { puts "FAIL $::env(CORNER): time unit $units"; exit 1 }
create_clock -name sns_clk -period 8 [get_ports sns_clk]
set_input_delay -clock sns_clk 0 [get_ports {sns_en sns_sel* sns_thr*}]
set_output_delay -clock sns_clk 0 [get_ports {sns_data* sns_valid}]
# Setup 0.35 and hold 0.35 at the pin, outputs 0.35 to 1.35 after it
expect "control setup" [find_timing_paths -to [get_pins u_sensor/sns_en] -path_delay max] 7.65
expect "control hold" [find_timing_paths -to [get_pins u_sensor/sns_thr[5]] -path_delay min] -0.35
expect "output latest" [find_timing_paths -to [get_ports sns_data[9]] -path_delay max] 6.65
expect "output earliest" [find_timing_paths -to [get_ports sns_valid] -path_delay min] 0.35
with_output_to_variable arcs { report_edges -to [get_pins u_sensor/sns_droop] }
if {[string trim $arcs] ne ""} {
  puts "FAIL $::env(CORNER): sns_droop has a timing arc"
  exit 1
}
puts "PASS $::env(CORNER)"
EOF
for corner in ss tt ff; do
  CORNER=$corner LIB="$here/mf_sensor_$corner.lib" HARNESS="$work/harness.v" \
    sta -no_init -no_splash -exit "$work/timing.tcl" >"$work/sta_$corner.log" 2>&1 || true
  grep -q "^PASS $corner" "$work/sta_$corner.log" || fail "OpenSTA on mf_sensor_$corner.lib: $(grep -m1 -E 'FAIL|Error' "$work/sta_$corner.log" || echo 'no result')"
done

# LEF against the technology and the Liberty pins
cat > "$work/lef.tcl" <<'EOF'
read_lef $::env(TECH_LEF)
read_lef $::env(MACRO_LEF)
set master [[ord::get_db] findMaster mf_sensor]
set problems {}
if {[ord::dbu_to_microns [$master getWidth]] != 24.0 || [ord::dbu_to_microns [$master getHeight]] != 24.0} {
  lappend problems "outline is not 24 x 24 um"
}
set names {}
foreach term [$master getMTerms] {
  set name [$term getName]
  lappend names $name
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        if {$layer ne "M7"} { lappend problems "$name has a shape on $layer" }
        continue
      }
      set centre [expr {round(([$box yMin] + [$box yMax]) / 2.0)}]
      if {$layer ne "M4" || [$box xMin] != 0 || ($centre - 12) % 48 != 0} {
        lappend problems "$name is not on an M4 track at the west edge"
      }
    }
  }
}
set obstructed {}
foreach box [$master getObstructions] { lappend obstructed [[$box getTechLayer] getName] }
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {$layer ni $obstructed} { lappend problems "no obstruction on $layer" }
}
puts "PINS [join [lsort $names] { }]"
foreach problem $problems { puts "PROBLEM $problem" }
EOF
TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" MACRO_LEF="$here/mf_sensor.lef" \
  openroad -no_init -no_splash -exit "$work/lef.tcl" >"$work/lef.log" 2>&1 || fail "OpenROAD does not read mf_sensor.lef"
grep "^PROBLEM" "$work/lef.log" | sed 's/^PROBLEM/FAIL mf_sensor.lef:/' && failed=1
lef_pins="$(sed -n 's/^PINS //p' "$work/lef.log")"
lib_pins="$(grep -oE '^\s*(input|output) (\[[0-9]+:0\] )?\w+' "$work/lib_ss.v" | awk '{print $NF}' | sort | tr '\n' ' ')"
for pin in $lib_pins; do
  echo "$lef_pins" | grep -qE "(^| )$pin(\[| |$)" || fail "mf_sensor.lef has no pin $pin"
done
for supply in VDD_SNS VSS; do
  echo "$lef_pins" | grep -qw "$supply" || fail "mf_sensor.lef has no supply pin $supply"
  grep -q "pg_pin ($supply)" "$here/mf_sensor_ss.lib" || fail "mf_sensor_ss.lib has no pg_pin $supply"
done

if [ "$failed" = 0 ]; then
  echo "mf_sensor views: PASS"
else
  echo "mf_sensor views: FAIL"
  exit 1
fi
