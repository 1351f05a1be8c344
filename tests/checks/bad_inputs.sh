#!/bin/bash
# Every check script must fail on its bad input. Development databases come from build/.
cd "$(dirname "$0")/../.."
bad=${BAD_DIR:-build/checks/bad}
mkdir -p $bad
passed=0
failed=0

# The check must fail, and with the given message.
expect_failure() {
    local name=$1
    local message=$2
    shift 2
    if "$@" > $bad/$name.log 2>&1; then
        echo "bad input $name: the check passed"
        failed=$((failed + 1))
    elif ! grep -qF -- "$message" $bad/$name.log; then
        echo "bad input $name: failed for another reason, $(grep -E 'FAIL' $bad/$name.log | tail -1)"
        failed=$((failed + 1))
    else
        echo "bad input $name: $(grep -F -- "$message" $bad/$name.log | head -1)"
        passed=$((passed + 1))
    fi
}

# The same check on the copy without the planted fault must pass.
expect_pass() {
    local name=$1
    shift
    if "$@" > $bad/$name.log 2>&1; then
        echo "good copy $name: $(grep -E '^(VIEWS|VIEW|GDS|STAGE POWER|CHECK_FLOORPLAN|ANTENNA) ' $bad/$name.log | tail -1)"
    else
        echo "good copy $name: the check failed, $(grep -E 'FAIL' $bad/$name.log | tail -1)"
        failed=$((failed + 1))
    fi
}

# XCHECK
# The result stream's valid flop loses its reset, so res_valid stays unknown.
python3 - build/pcc_top/1_synth.v $bad/pcc_top_unreset.v <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(\\res_valid\$\S+\s+\((?:(?!\);).)*?\.RESET_B\()core_reset_n\)", r"\g<1>1'b1)", text, flags=re.S)
if count != 1:
    sys.exit(f"res_valid flop not found in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
PYTHON
expect_failure xcheck_unreset "XCHECK FAIL: unreset" scripts/xcheck netlist $bad/pcc_top_unreset.v build/pcc_part/1_synth.v unreset
expect_failure xcheck_missing "XCHECK FAIL: missing" scripts/xcheck netlist $bad/missing.v build/pcc_part/1_synth.v missing

# CLOCK AND LANES
expect_failure clock_missing "missing or empty file" env ODB=$bad/missing.odb CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
# The skewed cases take the top's final database, and count as failed without it.
top_odb=build/pcc_top/6_final.odb
if [ -s "$top_odb" ]; then
    ODB=$top_odb OUT=$bad/pcc_top_clock_skewed.odb openroad -no_init -exit tests/checks/clock_skewed.tcl > $bad/clock_skewed_make.log 2>&1
    expect_failure clock_skewed "CLOCK FAIL skew" env ODB=$bad/pcc_top_clock_skewed.odb CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
    ODB=$top_odb OUT=$bad/pcc_top_lane_skewed.odb openroad -no_init -exit tests/checks/lane_skewed.tcl > $bad/lane_skewed_make.log 2>&1
    expect_failure lane_skewed "LANE FAIL lane 0 spread" env ODB=$bad/pcc_top_lane_skewed.odb openroad -no_init -exit scripts/lane_report.tcl
else
    echo "bad input clock_skewed and lane_skewed: no top database to skew"
    failed=$((failed + 2))
fi

# SRAM CLOCK
# One of the partition's macros gets its clock through a delay cell. Both runs take a limit of
# 0.4 ns, above the good partition's offsets, so that the planted macro alone must fail.
part_odb=build/pcc_part/6_final.odb
if [ -s "$part_odb" ] && ODB=$part_odb OUT=$bad/pcc_part_sram_clock_late.odb \
    openroad -no_init -exit tests/checks/sram_clock_late.tcl > $bad/sram_clock_late_make.log 2>&1; then
    late_macro=$(sed -n 's/^delayed \([^ ]*\) .*/\1/p' $bad/sram_clock_late_make.log)
    if ! SRAM_OFFSET_LIMIT_NS=0.4 ODB=$part_odb CORNER=slow openroad -no_init -exit scripts/clock_report.tcl > $bad/sram_clock_good.log 2>&1; then
        echo "bad input sram_clock_late: the good partition fails too, $(grep -E 'FAIL' $bad/sram_clock_good.log | head -1)"
        failed=$((failed + 1))
    elif SRAM_OFFSET_LIMIT_NS=0.4 ODB=$bad/pcc_part_sram_clock_late.odb CORNER=slow \
        openroad -no_init -exit scripts/clock_report.tcl > $bad/sram_clock_late.log 2>&1; then
        echo "bad input sram_clock_late: the check passed"
        failed=$((failed + 1))
    elif [ "$(grep -c '^CLOCK FAIL [^(]' $bad/sram_clock_late.log)" -ne 1 ] || ! grep -qF "CLOCK FAIL sram $late_macro " $bad/sram_clock_late.log; then
        echo "bad input sram_clock_late: did not fail on the clock of $late_macro alone, $(grep -E 'FAIL' $bad/sram_clock_late.log | head -1)"
        failed=$((failed + 1))
    else
        echo "bad input sram_clock_late: $(grep -F 'CLOCK FAIL sram' $bad/sram_clock_late.log)"
        passed=$((passed + 1))
    fi
else
    echo "bad input sram_clock_late: no partition database to delay a macro clock in"
    failed=$((failed + 1))
fi

# FLAT TIMING
expect_failure flat_no_spef "TOP_SPEF: missing or empty file" env TOP_NETLIST=build/pcc_top/1_synth.v PART_NETLIST=build/pcc_part/1_synth.v \
    TOP_SPEF=$bad/missing.spef PART_SPEF=$bad/missing.spef MODE=func CORNER=slow sta -no_init -exit scripts/flat_timing.tcl

expect_failure flat_spef_pattern "TOP_SPEF: 0 files match" env TOP_NETLIST=build/pcc_top/1_synth.v PART_NETLIST=build/pcc_part/1_synth.v \
    TOP_SPEF="$bad/{corner}_*.spef" PART_SPEF="$bad/{corner}_*.spef" MODE=func CORNER=slow sta -no_init -exit scripts/flat_timing.tcl

# CLOCK SLEW
# The leaf buffer of a ring SRAM's clock becomes the weakest buffer in a copy of release 1.2's top.
python3 - build/signoff/pcc_top_lane_mask/layout/final.v $bad/pcc_top_weak_leaf.v <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
leaf = re.search(r"\\u_ring\.g_buffer\[0\]\.u_buffer\.u_macro\s+\(\.A_CLK\((\S+)\)", text)
if not leaf:
    sys.exit(f"no ring SRAM clock in {sys.argv[1]}")
text, count = re.subn(rf"\bsg13g2_buf_\d+( \S+ \(\.X\({re.escape(leaf.group(1))}\))", r"sg13g2_buf_1\1", text)
if count != 1:
    sys.exit(f"no buffer drives {leaf.group(1)}")
open(sys.argv[2], "w").write(text)
PYTHON
clock_slew() {
    env TOP_NETLIST=$1 PART_NETLIST=build/signoff/pcc_part/layout/final.v PART_DIR=build/pcc_part \
        TOP_SPEF="build/signoff/pcc_top_lane_mask/parasitics/{corner}_*.spef" PART_SPEF="build/signoff/pcc_part/parasitics/{corner}_*.spef" \
        CORNER=slow MODE=func sta -no_init -exit scripts/clock_slew.tcl
}
expect_failure clock_slew_missing "TOP_NETLIST: missing or empty file" clock_slew $bad/missing.v
expect_failure clock_slew_weak_leaf "CLOCK_SLEW FAIL sram slow func at u_ring.g_buffer[0].u_buffer.u_macro/A_CLK" \
    clock_slew $bad/pcc_top_weak_leaf.v

# TOP CHANNELS
# The top's floorplan with u_part2 and u_part3 one site further east, and the same floorplan unmoved.
top_floorplan=build/pcc_top/2_floorplan.odb
if [ -s "$top_floorplan" ] && ODB=$top_floorplan OUT=$bad/pcc_top_channel_wide.odb \
    openroad -no_init -exit tests/checks/channel_wide.tcl > $bad/channel_wide_make.log 2>&1; then
    expect_pass channel_good openroad -python -no_init flow/check_floorplan.py --block pcc_top --floorplan $top_floorplan
    expect_failure channel_wide "FAIL channel u_part1 to u_part2 30.24 um" \
        openroad -python -no_init flow/check_floorplan.py --block pcc_top --floorplan $bad/pcc_top_channel_wide.odb
else
    echo "bad input channel_wide: no top floorplan to move, $(tail -1 $bad/channel_wide_make.log 2>/dev/null)"
    failed=$((failed + 1))
fi

# TOPMETAL2
${PYTHON_EXE:-python3} tests/checks/tm2_cases.py $bad > /dev/null
expect_failure tm2_close_lines "TM2.bR violations" ${PYTHON_EXE:-python3} scripts/tm2_spacing.py $bad/tm2_bad.gds

# ANTENNA
# A gate under a Metal1 plate of ratio 400, whose diode only Metal2 joins, which the kit's deck
# passes. The good copy's plate gives 10. Both have a second gate of ratio 210, which stands.
${PYTHON_EXE:-python3} tests/checks/antenna_cases.py $bad > /dev/null
antenna() {
    ${PYTHON_EXE:-python3} scripts/antenna_strict.py $bad/$1.gds $1 --out $bad/$1
}
expect_pass antenna_good antenna antenna_good
expect_failure antenna_plate "ANTENNA FAIL Ant.b ratio 400.0 from Metal1" antenna antenna_bad
expect_failure antenna_missing "ANTENNA FAIL: missing or empty GDS" antenna missing

# SCAN
python3 tests/checks/scan_cases.py $bad > /dev/null
expect_failure scan_cut_chain "do not shift their patterns" scripts/scan_check $bad/scan_small.chains scan_small $bad/scan_small_cut.v --name bad_cut
expect_failure scan_wrong_length "do not shift their patterns" scripts/scan_check $bad/scan_small_long.chains scan_small $bad/scan_small.v --name bad_long

# The membership cases edit the top's signed-off netlist, and count as failed without it.
top_final=build/signoff/pcc_top/layout/final.v
part_final=build/signoff/pcc_part/layout/final.v
if python3 tests/checks/scan_member_cases.py $top_final $bad > $bad/scan_members_make.log 2>&1; then
    for edit in "plain_flop:and not a scan flop" "cut_flop:scan flops on no chain" \
        "added_flop:plain flops outside the synchronizers"; do
        expect_failure scan_members_${edit%%:*} "${edit#*:}" \
            scripts/scan_members build/scan.chains pcc_top $bad/pcc_top_${edit%%:*}.v $part_final
    done
else
    echo "bad input scan_members_plain_flop, scan_members_cut_flop and scan_members_added_flop: no top netlist to edit"
    failed=$((failed + 3))
fi
expect_failure scan_members_missing "SCAN FAIL: missing or empty" scripts/scan_members build/scan.chains pcc_top $bad/missing.v $part_final

# HAND-OFF VIEWS
# The partition's timing view, cut short and without its drain_done pin, read back as a model
# against the partition's final netlist.
views=$bad/views
mkdir -p $views
cp build/pcc_part/6_final.v $views/pcc_part.v
head -c 60000 build/pcc_part/views/pcc_part_slow.lib > $views/pcc_part_func_slow.lib
python3 - build/pcc_part/views/pcc_part_slow.lib $views/pcc_part_func_fast.lib <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("drain_done")')
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(sys.argv[2], "w").write(text[:start] + text[end + 1:])
PYTHON
expect_failure views_truncated_liberty "syntax error" env BLOCK=pcc_part VIEW_DIR=$views VIEW_CHECK=liberty VIEW_MODE=func VIEW_CORNER=slow \
    sta -no_init -exit flow/check_views.tcl
expect_failure views_missing_pin "VIEWS FAIL liberty pcc_part func fast: link of" env BLOCK=pcc_part VIEW_DIR=$views VIEW_CHECK=liberty VIEW_MODE=func VIEW_CORNER=fast \
    sta -no_init -exit flow/check_views.tcl

# A grade's views carry its name in the Liberty library, the SPEF header and the GDS structures.
# Each case below plants one wrong name in a copy of the partition's views, and the copy without
# it must pass the same check.
view_check() {
    env BLOCK=pcc_part VIEW_DIR=$views VIEW_CHECK=$1 VIEW_MODE=$2 VIEW_CORNER=$3 sta -no_init -exit flow/check_views.tcl
}

# The library of a timing view keeps the flow's name instead of its file's.
cp build/pcc_part/views/pcc_part_typical.lib $views/pcc_part_func_typical.lib
sed 's/^library (pcc_part_typical) {$/library (pcc_part_shift_typical) {/' build/pcc_part/views/pcc_part_typical.lib \
    > $views/pcc_part_shift_typical.lib
expect_pass views_library_good view_check liberty shift typical
expect_failure views_library_name "holds no library pcc_part_func_typical" view_check liberty func typical

# The parasitics name another design, or give a pin of a cell that no library holds. Both are
# read with the final netlist and the functional constraints that sign-off wrote.
cp build/pcc_part/6_final.v $views/pcc_part_physical.v
cp build/signoff/pcc_part/timing/func/slow_1p08V_125C/audit.sdc $views/pcc_part_func.sdc
ln -sf "$PWD/build/pcc_part/views/pcc_part_slow.spef" $views/pcc_part_slow.spef
python3 - build/pcc_part/views/pcc_part_typical.spef $views/pcc_part_typical.spef build/pcc_part/views/pcc_part_fast.spef \
    $views/pcc_part_fast.spef <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'^\*DESIGN "pcc_part"$', '*DESIGN "pcc_part_125"', text, flags=re.M)
if count != 1:
    sys.exit(f"no design line in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
text = open(sys.argv[3]).read()
text, count = re.subn(r"^(\*I \S+ [IOB] \*D RM_IHPSG13_2P_512x32_c2_bm_bist)$", r"\g<1>_125", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no SRAM pin in {sys.argv[3]}")
open(sys.argv[4], "w").write(text)
PYTHON
expect_pass views_spef_good view_check timing func slow
expect_failure views_spef_design "names no design pcc_part" view_check timing func typical
expect_failure views_spef_cell "pins of cell RM_IHPSG13_2P_512x32_c2_bm_bist_125, which no library holds" \
    view_check timing func fast

# GDS renames of a structure that the layout does not define, or to a name that it already
# holds, and a renamed layout read back against the abstract's own name.
part_gds=build/pcc_part/6_final.gds
sed 's/^MACRO pcc_part$/MACRO pcc_part_125/' build/pcc_part/views/pcc_part.lef > $views/pcc_part_125.lef
expect_pass views_gds_rename_good \
    ${PYTHON_EXE:-python3} flow/views_gds.py $part_gds $views/pcc_part_125.gds pcc_part=pcc_part_125
expect_pass views_gds_good ${PYTHON_EXE:-python3} flow/check_gds.py $views/pcc_part_125.gds $views/pcc_part_125.lef \
    $views/pcc_part_physical.v $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map
expect_failure views_gds_rename_undefined "defines pcc_top 0 times" \
    ${PYTHON_EXE:-python3} flow/views_gds.py $part_gds $views/pcc_top_125.gds pcc_top=pcc_top_125
expect_failure views_gds_rename_taken "already has a structure RM_IHPSG13_2P_512x32_c2_bm_bist" \
    ${PYTHON_EXE:-python3} flow/views_gds.py $part_gds $views/pcc_part_taken.gds pcc_part=RM_IHPSG13_2P_512x32_c2_bm_bist
expect_failure views_gds_top_name "top cells ['pcc_part_125'], expected pcc_part alone" \
    ${PYTHON_EXE:-python3} flow/check_gds.py $views/pcc_part_125.gds build/pcc_part/views/pcc_part.lef \
    $views/pcc_part_physical.v $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map

# POWER
# The partition's instances.tsv loses its last column in one line, and in a second copy one
# instance draws 1 mW more, which its sums cannot hide against the report's own figures.
part_power=build/signoff/pcc_part
top_power=build/signoff/pcc_top_lane_mask
if [ -s $part_power/power/instances.tsv ] && [ -s $top_power/report.json ]; then
    for copy in power_short power_raised; do
        rm -rf $bad/$copy
        mkdir -p $bad/$copy/power
        for item in report.json activity layout; do ln -s "$PWD/$part_power/$item" $bad/$copy/$item; done
        for item in $part_power/power/*; do ln -s "$PWD/$item" $bad/$copy/power/; done
        rm $bad/$copy/power/instances.tsv
    done
    sed '100s/\t[^\t]*$//' $part_power/power/instances.tsv > $bad/power_short/power/instances.tsv
    awk -F '\t' -v OFS='\t' 'NR == 2 { $3 += 1e-3; $6 += 1e-3 } { print }' $part_power/power/instances.tsv \
        > $bad/power_raised/power/instances.tsv
    expect_failure power_short_line "unparsed line" python3 scripts/power_breakdown.py --part $bad/power_short --top $top_power --label bad
    expect_failure power_raised_instance "internal: sum" python3 scripts/power_breakdown.py --part $bad/power_raised --top $top_power --label bad
else
    echo "bad input power_short_line and power_raised_instance: no sign-off power reports"
    failed=$((failed + 2))
fi

# STAGE POWER
# The partition's clock tree stage on its power run, then the same netlist's activity cut short,
# under another scope and with a clock gate that passes every edge, and bench runs that fail or
# do not finish. The bad cases reuse the good run's build.
stage_power() {
    python3 scripts/stage_power.py --block pcc_part --odb build/pcc_part/4_cts.odb --design designs/pcc_part.json \
        --work $bad/stage_power --run "$@"
}
expect_pass stage_power_good stage_power test=hazards --report $bad/stage_power_good.txt
saif=$bad/stage_power/run.saif
if [ -s $saif ]; then
    head -c $(($(stat -c %s $saif) / 2)) $saif > $bad/stage_power_cut.saif
    sed 's/^  (INSTANCE dut$/  (INSTANCE other/' $saif > $bad/stage_power_scope.saif
    python3 - $saif $bad/stage_power_gate.saif <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
block = re.search(r"\(INSTANCE g_engine\[0\]\.u_clock_gate\.u_cell\n.*?\n   \)\n", text, flags=re.S)
clock = re.search(r"\(CLK .*?\(TC (\d+)\)\)", block.group(0))
gated = re.sub(r"(\(GCLK .*?\(TC )\d+\)", rf"\g<1>{clock.group(1)})", block.group(0))
open(sys.argv[2], "w").write(text.replace(block.group(0), gated))
PYTHON
fi
expect_failure stage_power_cut_saif "STAGE POWER FAIL: openroad power step" \
    stage_power test=hazards --saif $bad/stage_power_cut.saif --report $bad/stage_power_cut.txt
expect_failure stage_power_scope "STAGE POWER FAIL: the SAIF annotates 0.0% of the pins" \
    stage_power test=hazards --saif $bad/stage_power_scope.saif --report $bad/stage_power_scope.txt
expect_failure stage_power_gate "STAGE POWER FAIL: clock gate g_engine[0].u_clock_gate.u_cell passes 1.000" \
    stage_power test=hazards --saif $bad/stage_power_gate.saif --report $bad/stage_power_gate.txt
expect_failure stage_power_no_case "STAGE POWER FAIL: bench run +test=missing" \
    stage_power test=missing --report $bad/stage_power_no_case.txt
expect_failure stage_power_timeout "STAGE POWER FAIL: bench timed out after 1 s" \
    stage_power test=hazards --timeout 1 --report $bad/stage_power_timeout.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
