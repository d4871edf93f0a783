#!/bin/sh
# ============================================================================
# check_power.sh -- power targets of the three workloads on a netlist
# ============================================================================

# Usage: scripts/check_power.sh DATABASE [SPEF]
# Environment: OUT_DIR (build/power_check), CORNER (slow or typ, default slow),
# THREADS (at most 4), PDK_ROOT, FLOW_HOME. Without SPEF the parasitics are
# estimated from placement.

DATABASE=$1
SPEF=${2:-}
OUT_DIR=${OUT_DIR:-build/power_check}
CORNER=${CORNER:-slow}
THREADS=${THREADS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
    echo "FAIL  $1"
    echo "POWER FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in openroad yosys verilator timeout awk; do
    command -v $tool > /dev/null || fail "cannot find $tool"
done
test -n "$PDK_ROOT" || fail "PDK_ROOT is not set"
test -n "$DATABASE" -a -r "$DATABASE" || fail "cannot read the database '$DATABASE'"
test -z "$SPEF" -o -r "$SPEF" || fail "cannot read the parasitics '$SPEF'"
test "$THREADS" -ge 1 -a "$THREADS" -le 4 2> /dev/null || fail "THREADS must be 1 to 4"

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
SRAM_MODELS=$KIT/sg13g2_sram/verilog

# The specification's power targets stand at the slow corner
case $CORNER in
    slow) CORNER_NAME=slow_1p08V_125C
          LIBS="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PLATFORM_DIR/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" ;;
    typ)  CORNER_NAME=typ_1p20V_25C
          LIBS="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $PLATFORM_DIR/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" ;;
    *)    fail "CORNER must be slow or typ" ;;
esac
MODEL_LIBS="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $PLATFORM_DIR/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

for file in $LIBS $SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v design.json constraints/roc_chip_func.sdc \
            tb/roc_tb_pkg.sv tb/roc_tb.sv scripts/roc_power_probe.sv scripts/roc_power_monitor.sv \
            scripts/roc_power_cells.sv scripts/roc_power_netlist.tcl scripts/roc_power_report.tcl; do
    test -r "$file" || fail "cannot read $file"
done

PERIOD=$(awk -F: '/"period_ns"/ { gsub(/[ ,]/, "", $2); print $2; exit }' design.json)
test -n "$PERIOD" || fail "no clock period in design.json"

mkdir -p "$OUT_DIR" || fail "cannot make $OUT_DIR"
rm -rf "$OUT_DIR/workload" "$OUT_DIR/idle" "$OUT_DIR/partial" "$OUT_DIR/summary.txt"
OUT_DIR=$(cd "$OUT_DIR" && pwd)
DATABASE=$(cd "$(dirname "$DATABASE")" && pwd)/$(basename "$DATABASE")
test -z "$SPEF" || SPEF=$(cd "$(dirname "$SPEF")" && pwd)/$(basename "$SPEF")
started=$(date +%s)

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

POWER_ODB=$DATABASE POWER_OUT=$OUT_DIR timeout 600 openroad -no_init -exit scripts/roc_power_netlist.tcl \
    > "$OUT_DIR/netlist.log" 2>&1 || fail "cannot write the netlist, see $OUT_DIR/netlist.log"
grep '^POWER-NETLIST' "$OUT_DIR/netlist.log"
MACROS=$(awk '$2 == "BLOCK" { count += $4 } END { print count + 0 }' "$OUT_DIR/masters.txt")

# Cell functions come from Liberty, which has no clock gate model
read_libs=""
for lib in $MODEL_LIBS; do
    read_libs="$read_libs read_liberty -ignore_miss_func -ignore_miss_dir $lib;"
done
timeout 600 yosys -q -p "$read_libs write_verilog -noattr $OUT_DIR/cells.v" > "$OUT_DIR/models.log" 2>&1 ||
    fail "cannot write cell models from Liberty, see $OUT_DIR/models.log"

# Physical-only cells get empty modules, macros the kit's models
: > "$OUT_DIR/stubs.v"
SRAM_FILES=$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v
while read -r name type signals count; do
    if grep -q "^module $name *(" "$OUT_DIR/cells.v" scripts/roc_power_cells.sv; then
        continue
    elif [ "$type" = BLOCK ]; then
        test -r "$SRAM_MODELS/$name.v" || fail "no model of the macro $name"
        SRAM_FILES="$SRAM_FILES $SRAM_MODELS/$name.v"
    elif [ "$signals" -eq 0 ]; then
        printf 'module %s ();\nendmodule\n' "$name" >> "$OUT_DIR/stubs.v"
    else
        fail "no model of the cell $name"
    fi
done < "$OUT_DIR/masters.txt"

# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------

# FUNCTIONAL selects the kit's SRAM model without timing checks
timeout 2400 verilator --binary --timing -j "$THREADS" --trace-saif -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module roc_power_probe -Mdir "$OUT_DIR/obj" -o roc_power_sim \
    tb/roc_tb_pkg.sv tb/roc_tb.sv scripts/roc_power_probe.sv scripts/roc_power_monitor.sv "$OUT_DIR/binds.sv" \
    scripts/roc_power_cells.sv "$OUT_DIR/cells.v" "$OUT_DIR/stubs.v" $SRAM_FILES "$OUT_DIR/netlist.v" \
    > "$OUT_DIR/build.log" 2>&1 || fail "the bench does not build on the netlist, see $OUT_DIR/build.log"
SIM=$OUT_DIR/obj/roc_power_sim
echo "built the bench on the netlist in $(( $(date +%s) - started )) s"

# Run name, then the prefix of its FIGURE window
RUNS="workload:full_load idle:idle partial:partial"

plusargs() {
    grep -o -E "\"\+test=$1( [^\"]*)?\"" design.json | head -1 | tr -d '"'
}

# Each run goes once in full, where the bench must pass and print its window,
# and once more up to the window's end with the activity written.
for entry in $RUNS; do
    run=${entry%%:*}
    test -n "$(plusargs $run)" || fail "design.json has no run +test=$run"
    mkdir -p "$OUT_DIR/$run"
    ( timeout 1800 "$SIM" $(plusargs $run) +period_ns=$PERIOD > "$OUT_DIR/$run/bench.log" 2>&1
      echo $? > "$OUT_DIR/$run/bench.status" ) &
done
wait

for entry in $RUNS; do
    run=${entry%%:*}
    figure=${entry#*:}
    log=$OUT_DIR/$run/bench.log
    test "$(cat "$OUT_DIR/$run/bench.status")" = 0 || fail "the run $run ends badly or times out, see $log"
    grep -q -E 'BENCH FAIL|CHECK FAIL|%Error|%Fatal|Assertion failed' "$log" && fail "the run $run fails on the netlist, see $log"
    test "$(grep -c '^BENCH PASS' "$log")" = 1 || fail "the run $run does not pass on the netlist, see $log"
    from=$(awk -v name=${figure}_from_ns '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    to=$(awk -v name=${figure}_to_ns '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    test -n "$from" -a -n "$to" || fail "the run $run prints no FIGURE ${figure}_from_ns and ${figure}_to_ns"
    echo "$from $to" > "$OUT_DIR/$run/window.txt"
    ( read from to < "$OUT_DIR/$run/window.txt"
      timeout 1800 "$SIM" $(plusargs $run) +period_ns=$PERIOD +power_saif="$OUT_DIR/$run/activity.saif" \
          +power_from_ns=$from +power_to_ns=$to > "$OUT_DIR/$run/window.log" 2>&1
      echo $? > "$OUT_DIR/$run/window.status" ) &
done
wait

for entry in $RUNS; do
    run=${entry%%:*}
    figure=${entry#*:}
    log=$OUT_DIR/$run/window.log
    test "$(cat "$OUT_DIR/$run/window.status")" = 0 || fail "the activity run $run ends badly or times out, see $log"
    grep -q -E 'BENCH FAIL|CHECK FAIL|%Error|%Fatal|Assertion failed|POWER-PROBE FAIL' "$log" && fail "the activity run $run fails, see $log"
    grep -q '^POWER-PROBE window to' "$log" || fail "the activity run $run ends before its window, see $log"
    read from to < "$OUT_DIR/$run/window.txt"
    grep -q "^FIGURE ${figure}_from_ns $from\$" "$log" || fail "the activity run $run starts its window elsewhere, see $log"
    test "$(grep -c '^POWER-MACRO' "$log")" = "$MACROS" || fail "the activity run $run counts other than $MACROS macros, see $log"
done
echo "simulated the three runs twice in $(( $(date +%s) - started )) s"

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

grep -E '^set_(driving_cell|load|input_transition) ' constraints/roc_chip_func.sdc > "$OUT_DIR/ports.sdc"
test -s "$OUT_DIR/ports.sdc" || fail "no port drivers or loads in constraints/roc_chip_func.sdc"

for entry in $RUNS; do
    run=${entry%%:*}
    macro_libs=""
    for name in $(awk '$2 == "BLOCK" { print $1 }' "$OUT_DIR/masters.txt"); do
        macro_libs="$macro_libs $KIT/sg13g2_sram/lib/${name}_$CORNER_NAME.lib"
    done
    ( read from to < "$OUT_DIR/$run/window.txt"
      POWER_ODB=$DATABASE POWER_SPEF=$SPEF POWER_LIBS="$LIBS$macro_libs" POWER_PORTS=$OUT_DIR/ports.sdc \
      POWER_MASTERS=$OUT_DIR/masters.txt POWER_SAIF=$OUT_DIR/$run/activity.saif POWER_FROM_NS=$from \
      POWER_SIM_LOG=$OUT_DIR/$run/window.log POWER_OUT=$OUT_DIR/$run PLATFORM_DIR=$PLATFORM_DIR \
      timeout 1800 openroad -no_init -exit scripts/roc_power_report.tcl > "$OUT_DIR/$run/power.log" 2>&1
      echo $? > "$OUT_DIR/$run/power.status" ) &
done
wait
echo "measured power in $(( $(date +%s) - started )) s"

for entry in $RUNS; do
    run=${entry%%:*}
    log=$OUT_DIR/$run/power.log
    grep '^POWER-REPORT FAIL' "$log"
    test "$(cat "$OUT_DIR/$run/power.status")" = 0 || fail "the power of $run cannot be measured, see $log"
    test "$(grep -c '^POWER-GROUP' "$log")" = 3 || fail "the power report of $run is incomplete, see $log"
done

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Macro counts by {MEN WEN REN}: fields 4 to 11 for the port, 13 to 20 for BIST
for entry in $RUNS; do
    run=${entry%%:*}
    grep '^POWER-MACRO ' "$OUT_DIR/$run/window.log" | awk -v run=$run '
        {
            selects = $8 + $9 + $10 + $11 + $16 + $17 + $18 + $19
            unused = $8 + $16
            total_selects += selects
            total_unused += unused
            if (selects > 0) selected++
            if (unused > 0) idle++
        }
        END { print run, selected + 0, total_selects + 0, idle + 0, total_unused + 0 }'
done > "$OUT_DIR/macros.txt"

# A parasitics file from another netlist shows as nets, pins or connections
# that the reader cannot find
for entry in $RUNS; do
    run=${entry%%:*}
    misfits=$(grep -c -E 'line [0-9]+, .*(not found|not connected)' "$OUT_DIR/$run/power.log")
    awk -v run=$run -v misfits=$misfits '
        $1 == "POWER-WINDOW"    { from = $2; to = $3 }
        $1 == "POWER-PERIOD"    { period = $3 }
        $1 == "POWER-ANNOTATED" { annotated = $2; pins = $3 }
        $1 == "POWER-GROUP"     { power[$2] = $7 * 1000 }
        END {
            printf "%s %d %d %s %d %d %.4f %.4f %.4f %d\n", run, from, to, period, annotated, pins,
                   power["cells"], power["macros"], power["pads"], misfits
        }' "$OUT_DIR/$run/power.log"
done > "$OUT_DIR/power.txt"

echo "total run time $(( $(date +%s) - started )) s"
awk -v period=$PERIOD -v corner=$CORNER_NAME -v parasitics="${SPEF:-estimated from placement}" '
    FILENAME ~ /macros.txt$/ { selected[$1] = $2; selects[$1] = $3; idle_macros[$1] = $4; unused[$1] = $5; next }
    {
        run[FNR] = $1; from[$1] = $2; to[$1] = $3; seen[$1] = $4; annotated[$1] = $5; pins[$1] = $6
        cells[$1] = $7; macros[$1] = $8; pads[$1] = $9; misfits[$1] = $10
    }
    function judge(ok, text) {
        printf "%s  %s\n", ok ? "pass" : "FAIL", text
        if (!ok) failures++
    }
    END {
        printf "%-9s %-17s %10s %10s %10s %10s %10s\n", "run", "window (ns)", "cells mW", "macros mW", "pads mW", "total mW", "of full"
        for (row = 1; row <= 3; row++) {
            name = run[row]
            total = cells[name] + macros[name] + pads[name]
            printf "%-9s %-17s %10.3f %10.3f %10.3f %10.3f %9.1f%%\n", name, from[name] "-" to[name],
                   cells[name], macros[name], pads[name], total, 100 * cells[name] / (cells["workload"] > 0 ? cells["workload"] : 1e-9)
        }
        for (row = 1; row <= 3; row++) {
            name = run[row]
            judge(misfits[name] == 0,
                  sprintf("%s: %d parasitics that do not fit the netlist", name, misfits[name]))
            judge(annotated[name] >= 0.95 * pins[name],
                  sprintf("%s: activity on %d of %d pins, at least 95%%", name, annotated[name], pins[name]))
            judge(seen[name] >= 0.99 * period && seen[name] <= 1.01 * period,
                  sprintf("%s: core_clk runs at %.4f ns, the constraints at %s ns", name, seen[name], period))
            judge(unused[name] == 0,
                  sprintf("%s: %d macro clock edges select a macro without a read or write, on %d macros",
                          name, unused[name], idle_macros[name]))
        }
        judge(selects["idle"] == 0,
              sprintf("idle: %d macro clock edges select a macro, on %d macros, none allowed", selects["idle"], selected["idle"]))
        full = cells["workload"]
        judge(full > 0, sprintf("workload: standard-cell power %.3f mW", full))
        if (full <= 0)
            full = 1e-9
        full_total = full + macros["workload"] + pads["workload"]
        judge(cells["idle"] <= 0.15 * full,
              sprintf("idle: standard-cell power is %.1f%% of full load (%.1f%% of the full-load total), at most 15%%",
                      100 * cells["idle"] / full, 100 * cells["idle"] / full_total))
        judge(cells["partial"] <= 0.60 * full,
              sprintf("partial: standard-cell power is %.1f%% of full load (%.1f%% of the full-load total), at most 60%%",
                      100 * cells["partial"] / full, 100 * cells["partial"] / full_total))
        printf "POWER %s corner %s, parasitics %s, %d failures\n", failures ? "FAIL" : "PASS", corner, parasitics, failures
        exit failures ? 1 : 0
    }' "$OUT_DIR/macros.txt" "$OUT_DIR/power.txt" | tee "$OUT_DIR/summary.txt"
grep -q '^POWER PASS' "$OUT_DIR/summary.txt"
