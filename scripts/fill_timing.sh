#!/bin/bash
# Timing with the representative fill, on scratch copies of one part's final databases
#
#   FILLED=top_filled.gds SOURCE=build OUT=build/fill/timing PNR=... PYTHON=... bash scripts/fill_timing.sh
#
# SOURCE holds the part's final databases (rosario_quad/ and rosario_bie/), FILLED the representative fill of its top
# GDS (scripts/representative_fill.py), PNR the place-and-route command and PYTHON a Python with KLayout's module.
# The fill is tied to ground in each scratch database (the extractor does not model floating fill; doc/floorplan.rst,
# section Fill). Each partition copy gets the fill that lies over it. The top is timed with the partition views of the
# copy u_quad_sw, and flat with each copy's own wires. Writes under OUT:
#   shapes/      the fill boxes by level and copy
#   COPY/        a scratch build folder for each partition copy, top/ for the top, each with its parasitics
#   levels/      level timing by path class, each level and copy, four modes, slow and fast
#   flat/        flat timing, four modes, slow and fast
#   bare/        the same level and flat timing of SOURCE, without the fill
#   clock_only/  hold with the fill on the clock nets only (scripts/spef_mix.py), each level and flat; the top's level
#                timing there reads the bare partition views, and the flat timing each copy's own mix
#   caps/        added capacitance by net class and corner
# FROM=timing starts at the timing sessions, on the scratch databases and wires of an earlier run into the same OUT.
# Exits 1 when a step fails. Judging the slacks is left to scripts/fill_table.py.

set -u
for name in FILLED SOURCE OUT PNR PYTHON; do
  if [ -z "${!name:-}" ]; then
    echo "fill_timing: $name is not set"
    exit 1
  fi
done
copies="u_quad_sw u_quad_nw u_quad_ne u_quad_se"
modes="func shift capture bist"
corners="slow fast"
failed=0

step() {
  echo "fill_timing: $*"
}
run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1 || { tail -n 5 "$log"; echo "fill_timing: failed, log in $log"; failed=$((failed + 1)); return 1; }
}

for file in "$FILLED" "$SOURCE/rosario_quad/final.odb" "$SOURCE/rosario_bie/final.odb" \
    "$SOURCE/rosario_quad/final.v" "$SOURCE/rosario_bie/final.v"; do
  test -r "$file" || { echo "fill_timing: can't read $file"; exit 1; }
done
mkdir -p "$OUT/shapes" "$OUT/levels" "$OUT/flat" "$OUT/caps" "$OUT/spef"

if [ "${FROM:-boxes}" != timing ]; then
# Fill boxes of the top and of each partition copy
step "fill boxes from $FILLED"
pids=""
for copy in top $copies; do
  args=""
  test "$copy" = top || args="--instance $copy"
  run "$OUT/shapes/$copy.log" "$PYTHON" scripts/fill_shapes.py "$FILLED" "$OUT/shapes/$copy.txt" $args &
  pids="$pids $!"
done
for pid in $pids; do wait "$pid" || failed=$((failed + 1)); done
test $failed -eq 0 || exit 1

# Scratch databases with the fill tied to ground, and their parasitics at each corner
for copy in top $copies; do
  if [ "$copy" = top ]; then level=rosario_bie; else level=rosario_quad; fi
  dir=$OUT/$copy
  mkdir -p "$dir/$level"
  ln -sf "$(realpath "$SOURCE/$level/final.v")" "$dir/$level/final.v"
  step "$copy: fill into a copy of $level's database"
  run "$dir/fill_database.log" env LEVEL=$level SOURCE="$SOURCE/$level/final.odb" SHAPES="$OUT/shapes/$copy.txt" \
    TARGET="$dir/$level/final.odb" FILL_AS=ground BUILD_DIR="$SOURCE" $PNR scripts/fill_database.tcl || exit 1
done
# The top reads the partition's views and netlist from the copy u_quad_sw
ln -sfn ../u_quad_sw/rosario_quad "$OUT/top/rosario_quad"
step "partition views from the filled copy u_quad_sw"
for corner in slow typ fast; do
  run "$OUT/u_quad_sw/views_$corner.log" env BUILD_DIR="$OUT/u_quad_sw" CORNER=$corner $PNR flow/quad/views.tcl || exit 1
done
# The corners of one copy run one after another, since each session writes and deletes the copy's nominal SPEF;
# the copies run side by side, each in its own folder.
pids=""
for copy in top $copies; do
  if [ "$copy" = top ]; then level=rosario_bie; else level=rosario_quad; fi
  (
    for corner in slow typ fast; do
      env LEVEL=$level CORNER=$corner BUILD_DIR="$OUT/$copy" $PNR flow/common/parasitics.tcl \
        > "$OUT/$copy/parasitics_$corner.log" 2>&1 \
        || { tail -n 5 "$OUT/$copy/parasitics_$corner.log"; echo "fill_timing: failed, log in $OUT/$copy/parasitics_$corner.log"; exit 1; }
    done
  ) &
  pids="$pids $!"
done
for pid in $pids; do wait "$pid" || failed=$((failed + 1)); done
test $failed -eq 0 || exit 1
for copy in $copies; do
  for corner in slow typ fast; do
    ln -sf "$(realpath "$OUT/$copy/rosario_quad/parasitics/rosario_quad_$corner.spef")" "$OUT/spef/${copy}_$corner.spef"
  done
done
step "extracted every copy at the slow, typical and fast corners"

# Added capacitance by net class
for corner in slow fast; do
  "$PYTHON" scripts/fill_cap_delta.py rosario_quad "$SOURCE/rosario_quad/parasitics/rosario_quad_$corner.spef" \
    "$OUT/spef/u_quad_sw_$corner.spef" > "$OUT/caps/rosario_quad_$corner.txt" || failed=$((failed + 1))
  "$PYTHON" scripts/fill_cap_delta.py rosario_bie "$SOURCE/rosario_bie/parasitics/rosario_bie_$corner.spef" \
    "$OUT/top/rosario_bie/parasitics/rosario_bie_$corner.spef" > "$OUT/caps/rosario_bie_$corner.txt" \
    || failed=$((failed + 1))
done
test $failed -eq 0 || { echo "fill_timing: the capacitance comparison failed"; exit 1; }

# Wires with the fill on the clock nets only, for hold
step "clock nets with the fill, data nets bare"
mkdir -p "$OUT/clock_only/spef"
for copy in top $copies; do
  if [ "$copy" = top ]; then level=rosario_bie; else level=rosario_quad; fi
  dir=$OUT/clock_only/$copy/$level
  mkdir -p "$dir/parasitics"
  ln -sf "$(realpath "$SOURCE/$level/final.odb")" "$dir/final.odb"
  ln -sf "$(realpath "$SOURCE/$level/final.v")" "$dir/final.v"
  for corner in slow typ fast; do
    run "$dir/spef_mix_$corner.log" "$PYTHON" scripts/spef_mix.py $level \
      "$SOURCE/$level/parasitics/${level}_$corner.spef" "$OUT/$copy/$level/parasitics/${level}_$corner.spef" \
      "$dir/parasitics/${level}_$corner.spef" || exit 1
    test "$copy" = top || ln -sf "$(realpath "$dir/parasitics/${level}_$corner.spef")" "$OUT/clock_only/spef/${copy}_$corner.spef"
  done
done
ln -sfn "$(realpath "$SOURCE/rosario_quad")" "$OUT/clock_only/top/rosario_quad"
fi

# Level timing: the top with the copy u_quad_sw's views, and every partition copy; then the same without the fill
for mode in $modes; do
  for corner in $corners; do
    jobs=""
    for copy in top $copies bare_top bare_quad clock_top $(printf 'clock_%s ' $copies); do
      case $copy in
        top) level=rosario_bie; build=$OUT/top; dir=$OUT/levels ;;
        clock_top) level=rosario_bie; build=$OUT/clock_only/top; dir=$OUT/clock_only/levels ;;
        clock_*) level=rosario_quad; build=$OUT/clock_only/${copy#clock_}; dir=$OUT/clock_only/levels/${copy#clock_} ;;
        bare_top) level=rosario_bie; build=$SOURCE; dir=$OUT/bare/levels ;;
        bare_quad) level=rosario_quad; build=$SOURCE; dir=$OUT/bare/levels ;;
        *) level=rosario_quad; build=$OUT/$copy; dir=$OUT/levels/$copy ;;
      esac
      mkdir -p "$dir"
      log=$dir/${level}_${mode}_$corner.log
      env LEVEL=$level MODE=$mode CORNER=$corner BUILD_DIR="$build" TIMING_DIR="$dir" $PNR scripts/level_timing.tcl \
        > "$log" 2>&1 &
      jobs="$jobs $!:$log"
    done
    for job in $jobs; do
      wait "${job%%:*}" || { failed=$((failed + 1)); tail -n 3 "${job#*:}"; }
    done
  done
done
step "timed each level and copy, with and without the fill, and with the fill on the clocks only"

# Flat timing with each copy's own wires, then without the fill
for mode in $modes; do
  for corner in $corners; do
    env MODE=$mode CORNER=$corner BUILD_DIR="$OUT/top" FLAT_DIR="$OUT/flat" QUAD_SPEF_DIR="$OUT/spef" $PNR \
      scripts/flat_timing.tcl > "$OUT/flat/${mode}_$corner.log" 2>&1 &
    mkdir -p "$OUT/bare/flat" "$OUT/clock_only/flat"
    env MODE=$mode CORNER=$corner BUILD_DIR="$SOURCE" FLAT_DIR="$OUT/bare/flat" $PNR \
      scripts/flat_timing.tcl > "$OUT/bare/flat/${mode}_$corner.log" 2>&1 &
    env MODE=$mode CORNER=$corner BUILD_DIR="$OUT/clock_only/top" FLAT_DIR="$OUT/clock_only/flat" \
      QUAD_SPEF_DIR="$OUT/clock_only/spef" $PNR scripts/flat_timing.tcl > "$OUT/clock_only/flat/${mode}_$corner.log" 2>&1 &
  done
  wait
done
for mode in $modes; do
  for corner in $corners; do
    for dir in "$OUT/flat" "$OUT/bare/flat" "$OUT/clock_only/flat"; do
      grep -q '^flat: flat\.' "$dir/${mode}_$corner.log" \
        || { failed=$((failed + 1)); echo "fill_timing: flat $mode $corner in $dir did not finish"; }
    done
  done
done
step "timed flat"
test $failed -eq 0 || { echo "fill_timing: $failed steps failed"; exit 1; }
echo "fill_timing: done, results under $OUT"
