#!/bin/sh

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
logs=$root/build/checks/selftest
python=${PYTHON_EXE:-python3}
mkdir -p "$logs"
misses=0
count=0

# a bad case must fail on the rule that it breaks
# expect NAME pass|fail PATTERN COMMAND...
expect() {
  name=$1
  outcome=$2
  pattern=$3
  shift 3
  count=$((count + 1))
  "$@" > "$logs/$name.log" 2>&1
  status=$?
  verdict=$(grep -E '^[a-z0-9_]+: (PASS|FAIL)' "$logs/$name.log" | tail -n 1)
  if [ "$outcome" = pass ]; then
    if [ $status -eq 0 ] && echo "$verdict" | grep -q ': PASS'; then
      echo "  ok    $name passes"
      return
    fi
  elif [ $status -ne 0 ] && echo "$verdict" | grep -q ': FAIL' && grep -q -- "$pattern" "$logs/$name.log"; then
    echo "  ok    $name fails on: $pattern"
    return
  fi
  echo "  MISS  $name (exit $status, expected $outcome): $verdict"
  misses=$((misses + 1))
}

floorplan() {
  CHECK_DEF=$cases/$1.def.gz CHECK_CHAINS=$cases/$2.txt CHECK_CONFIG=$cases/$3.mk CHECK_STAGE=placed \
    openroad -no_init -exit "$root/scripts/check_floorplan.tcl"
}

large() {
  CHECK_DEF=$cases/$1.def.gz CHECK_CHAINS=$cases/chains_good.txt CHECK_CONFIG=$cases/config_good.mk CHECK_STAGE=placed \
    CHECK_LEVEL=$2 openroad -no_init -exit "$root/scripts/check_floorplan.tcl"
}

routed() {
  CHECK_DEF=$cases/$1.def.gz CHECK_CHAINS=$cases/$2.txt CHECK_STAGE=routed \
    openroad -no_init -exit "$root/scripts/check_floorplan.tcl"
}

share() {
  CHECK_DEF=$cases/$1.def.gz openroad -no_init -exit "$root/scripts/m7_share.tcl"
}

power() {
  "$python" "$root/scripts/power_groups.py" --def "$cases/$1.def" --platform "$root/build/platform/asap7_m7" \
    --power "$cases/$2.tsv" --report "$cases/$3.json" --limits "$root/signoff/esw.limits.toml"
}

vcd() {
  "$python" "$root/scripts/vcd_ports.py" --top "$cases/vcd_top.v" --module pair --scope bench.dut \
    --vcd "$cases/$1.vcd" --out "$logs/$1_ports.vcd" --gates "$logs/$1_gates.tsv"
}

echo "floorplan and scan"
expect floorplan_good pass "" floorplan floorplan_good chains_good config_good
expect floorplan_routed pass "" floorplan floorplan_routed chains_good config_good
expect floorplan_pin_edge fail "host_tvalid on M6 off the east edge" floorplan floorplan_pin_edge chains_good config_good
expect floorplan_band_shifted fail "FAIL  band at 113.000" floorplan floorplan_band_shifted chains_good config_good
expect floorplan_strap_in_band fail "grid VDD at x 124.000" floorplan floorplan_strap_in_band chains_good config_good
expect floorplan_signal_in_band fail "signal in_tvalid at x 125.984" floorplan floorplan_signal_in_band chains_good config_good
expect floorplan_macro_rotated fail "orientation R180" floorplan floorplan_macro_rotated chains_good config_good
expect floorplan_chains_mixed fail "clocked by core_clk and mac_clk" floorplan floorplan_good chains_mixed config_good
expect floorplan_chains_fifteen fail "15 chains (16)" floorplan floorplan_good chains_fifteen config_good
expect floorplan_config_m8 fail "MAX_ROUTING_LAYER is M8" floorplan floorplan_good chains_good config_m8
expect floorplan_config_m7 fail "MAX_ROUTING_LAYER is M7" floorplan floorplan_good chains_good config_m7
expect floorplan_signal_on_m7 fail "signal routing on M2 to M6 only (M7" floorplan floorplan_signal_on_m7 chains_good config_good
expect floorplan_spare_far fail "1125 cells out of reach" floorplan floorplan_spare_far chains_spare_far config_good
expect floorplan_spare_untied fail "spare_02_nand2_0/A on spare_03_tie_low" floorplan floorplan_spare_untied chains_good config_good
expect floorplan_no_chains fail "cannot read" floorplan floorplan_good chains_absent config_good

echo "floorplan of the large-table level"
expect floorplan_large_good pass "" large floorplan_large_good esw-large
expect floorplan_large_eight fail "4 fakeram7_256x256 (2 recirculation, 3 flow table)" large floorplan_good esw-large
expect floorplan_large_third_away fail "third flow-table SRAM u_lookup/u_subtable_2/u_macro faces the pair" large floorplan_large_third_away esw-large
expect floorplan_large_as_block fail "5 fakeram7_256x256 (2 recirculation, 2 flow table)" large floorplan_large_good esw

echo "spare reach on the routed block"
expect routed_good pass "" routed floorplan_routed chains_good
expect routed_hold_far fail "(1 cells out of reach: hold1 " routed routed_buffers_far chains_good

echo "M7 track share"
expect share_good pass "" share floorplan_good
expect share_routed pass "" share floorplan_routed
expect share_signal_in_band fail "signal in_tvalid at x 125.984" share floorplan_signal_in_band
expect share_strap_in_band fail "grid VDD at x 124.000" share floorplan_strap_in_band
expect share_no_file fail "cannot read" share floorplan_absent

echo "M1 of a metal-only change"
expect m1_via_on_pin pass "" "$python" "$root/scripts/check_m1_held.py" "$cases/m1_base.gds" "$cases/m1_via_on_pin.gds"
expect m1_wire_moved fail "1 added and 1 removed M1 areas" "$python" "$root/scripts/check_m1_held.py" "$cases/m1_base.gds" "$cases/m1_wire_moved.gds"
expect m1_no_file fail "cannot read" "$python" "$root/scripts/check_m1_held.py" "$cases/m1_base.gds" "$cases/m1_absent.gds"

echo "GDS layers"
expect layers_good pass "" "$python" "$root/scripts/check_gds_layers.py" "$cases/layers_good.gds"
expect layers_m8 fail "M8: 1 on 80/0" "$python" "$root/scripts/check_gds_layers.py" "$cases/layers_m8.gds"
expect layers_v7_pin fail "V7: 1 on 75/16" "$python" "$root/scripts/check_gds_layers.py" "$cases/layers_v7_pin.gds"
expect layers_not_gds fail "cannot read" "$python" "$root/scripts/check_gds_layers.py" "$cases/chains_good.txt"

echo "LEF bands"
expect lef_good pass "" "$python" "$root/scripts/check_lef.py" "$cases/lef_good.lef"
expect lef_obs_in_band fail "M7 OBS 17 0 17.5 20 in band 2" "$python" "$root/scripts/check_lef.py" "$cases/lef_obs_in_band.lef"
expect lef_m3_hole fail "M3 open away from the pins at 18 8 18.5 8.5" "$python" "$root/scripts/check_lef.py" "$cases/lef_m3_hole.lef"
expect lef_strap_in_band fail "M7 pin VSS 28 1 28.544 19 in band 3" "$python" "$root/scripts/check_lef.py" "$cases/lef_strap_in_band.lef"
expect lef_not_lef fail "not understood" "$python" "$root/scripts/check_lef.py" "$cases/chains_good.txt"
expect lef_no_file fail "cannot read" "$python" "$root/scripts/check_lef.py" "$cases/lef_absent.lef"

echo "LEF of a change against the base"
expect lef_equal_reordered pass "" "$python" "$root/scripts/compare_lef.py" "$cases/lef_good.lef" "$cases/lef_pins_reordered.lef"
expect lef_equal_obs_added fail "OBS M7 RECT  17 0 17.5 20 ; only in the change" "$python" "$root/scripts/compare_lef.py" "$cases/lef_good.lef" "$cases/lef_obs_in_band.lef"
expect lef_equal_port_moved fail "pin VSS: ports differ" "$python" "$root/scripts/compare_lef.py" "$cases/lef_good.lef" "$cases/lef_strap_in_band.lef"
expect lef_equal_not_lef fail "no MACRO" "$python" "$root/scripts/compare_lef.py" "$cases/lef_good.lef" "$cases/chains_good.txt"
expect lef_levels_good pass "" "$python" "$root/scripts/compare_lef.py" --levels "$cases/lef_levels_block.lef" "$cases/lef_levels_compact.lef"
expect lef_levels_swapped fail "west edge: pin order differs from position 1" "$python" "$root/scripts/compare_lef.py" --levels "$cases/lef_levels_block.lef" "$cases/lef_levels_swapped.lef"
expect lef_levels_layer fail "pin in_b: west M6" "$python" "$root/scripts/compare_lef.py" --levels "$cases/lef_levels_block.lef" "$cases/lef_levels_layer.lef"

echo "SLVT share"
expect slvt_good pass "" tclsh "$root/scripts/slvt_share.tcl" "$cases/slvt_good.v"
expect slvt_def pass "" tclsh "$root/scripts/slvt_share.tcl" "$cases/floorplan_good.def.gz"
expect slvt_over fail "SLVT 40.0%" tclsh "$root/scripts/slvt_share.tcl" "$cases/slvt_over.v"
expect slvt_unparsed fail "not understood" tclsh "$root/scripts/slvt_share.tcl" "$cases/slvt_unparsed.v"

echo "power by group"
expect power_good pass "" power power_good power_good power_good
expect power_unparsed fail "power_unparsed.tsv line 4 not understood" power power_good power_unparsed power_good
expect power_unknown fail "instance hold2 of the power report is not in" power power_good power_unknown power_good
expect power_no_view fail "instance _100_ (NAND9xp5_ASAP7_75t_L) cannot be classified" power power_no_view power_no_view power_good
expect power_other_run fail "not of one run" power power_good power_good power_other_run
expect power_no_file fail "cannot read" power power_good power_absent power_good

echo "ports of the workload dump"
expect vcd_good pass "" vcd vcd_good
expect vcd_port_missing fail "scope bench.dut lacks 1 ports, first data_out" vcd vcd_port_missing
expect vcd_unparsed fail "not understood: b01" vcd vcd_unparsed
expect vcd_no_file fail "cannot read" vcd vcd_absent

# folding of clock gate copies before the release equivalence proof
fold() {
  "$python" "$root/scripts/fold_gate_copies.py" "$cases/$1.v" "$logs/$1.folded.v"
}
expect fold_good pass "" fold fold_good
expect fold_enable_differs fail "copy1/ENA is on en2" fold fold_enable_differs
expect fold_no_original fail "which is not in the netlist" fold fold_no_original
expect fold_output_assigned fail "also used outside a pin" fold fold_output_assigned
expect fold_no_file fail "cannot read" fold fold_absent

echo "routed wire by layer"
wire() {
  "$python" "$root/scripts/wire_by_layer.py" "$cases/$1.def" --lef "$cases/wire_views.lef"
}
expect wire_good pass "" wire wire_good
expect wire_no_nets fail "no NETS section" wire wire_no_nets
expect wire_no_macros fail "no macros of small_ram" wire wire_no_macros
expect wire_not_routed fail "no routed wire in the NETS section" wire wire_not_routed
expect wire_unparsed fail "line 41: point not understood" wire wire_unparsed
expect wire_no_file fail "cannot read" wire wire_absent

echo "global route against the compact's pass line"
overflow() {
  "$python" "$root/scripts/overflow_by_layer.py" "$cases/$1.log" --line "$root/flow/route_budget_compact.txt"
}
expect overflow_good pass "" overflow overflow_good
expect overflow_over_line fail "M3 overflow 120 over its line of 89" overflow overflow_over_line
expect overflow_short fail "M5 short of tracks: 3 tracks over on one gcell edge" overflow overflow_short
expect overflow_missing_table fail "no final congestion report" overflow overflow_missing_table
expect overflow_unparsed fail "line 30: row not understood" overflow overflow_unparsed

echo "the routed stage's plan"
expect routed_late fail "u_unit.tail 30.0 ps from the mean, no other net of its clock domain within reach and late, so no delay buffer, on a leaf buffer of the largest size" "$python" "$root/scripts/routed_stage.py" --plan "$cases/routed_late"

if [ $misses -ne 0 ]; then
  echo "selftest: FAIL ($misses of $count cases missed, logs in $logs)"
  exit 1
fi
echo "selftest: PASS ($count cases)"
