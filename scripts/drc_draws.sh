#!/usr/bin/env bash
# ============================================================================
# drc_draws.sh : DRC over several draws of sampled windows
# ============================================================================
set -u
cd "$(dirname "$0")/.."

OUT=${1:-build/drc_draws}
BUILD=${BUILD:-build/joigny_te}
PARALLEL=${PARALLEL:-2}
JOBS=${JOBS:-2}
CONFIG=${CONFIG:-signoff/joigny_te.toml}

# The layout is named by a variable of the configuration: build for the
# released one, eco for release 1.1
DEFINE=${DEFINE:-build=$BUILD}

# The seed "default" stands for the draw of a run without --seed
SEEDS=${SEEDS:-"default 1 2 3 4"}

# REUSE=1 judges the draw folders already in OUT, each with its status file
export REUSE=${REUSE:-0}

mkdir -p "$OUT"
rm -f "$OUT"/summary.txt "$OUT"/windows.tsv
[ "$REUSE" = 1 ] || rm -f "$OUT"/draw_*.status

# ----------------------------------------------------------------------------
# Draws
# ----------------------------------------------------------------------------
run_draw() {
  local seed=$1 started=$SECONDS options=()
  [ "$seed" = default ] || options=(--seed "$seed")
  signoff run "$CONFIG" --only drc -j "$JOBS" -D "$DEFINE" "${options[@]}" \
    --out "$OUT/draw_$seed" > "$OUT/draw_$seed.log" 2>&1
  echo "$? $((SECONDS - started))" > "$OUT/draw_$seed.status"
}

if [ "$REUSE" = 1 ]; then
  wall=0
  for seed in $SEEDS; do
    test -r "$OUT/draw_$seed.status" || { echo "FAIL draw $seed: no status file in $OUT to reuse"; exit 1; }
    wall=$((wall + $(cut -d' ' -f2 "$OUT/draw_$seed.status")))
  done
else

# Used memory of the whole machine, other jobs included
( while :; do free -m | awk '/^Mem:/ { print $3 }'; sleep 20; done ) > "$OUT/memory_used_mb.txt" &
sampler=$!
trap 'kill "$sampler" 2>/dev/null' EXIT
running() { jobs -rp | grep -cvx "$sampler"; }

started=$SECONDS
for seed in $SEEDS; do
  while [ "$(running)" -ge "$PARALLEL" ]; do wait -n; done
  echo "draw $seed started"
  run_draw "$seed" &
done
while [ "$(running)" -gt 0 ]; do wait -n; done
kill "$sampler"
wall=$((SECONDS - started))
fi

# ----------------------------------------------------------------------------
# Windows, union and markers
# ----------------------------------------------------------------------------
# The run numbers its windows in drawing order only, so each window is put
# back on the die's grid from the clip that the run wrote
${PYTHON_EXE:-python3} - "$OUT" "$wall" "$PARALLEL" "$JOBS" $SEEDS <<'EOF'
import glob, json, math, os, re, sys
import klayout.db as db

out, wall, parallel, jobs, seeds = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5:]
# Die area and V1 to V9 in the kit's layer map
DIE_AREA = (235, 0)
VIAS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)}
HALO = 1.5
failures, rows, covered, markers, centred = [], [], {}, [], []
grid = None

def tile(x, y):
    return (int(x // grid[2]), int(y // grid[3])) if grid else None

def name(place):
    return f"x{place[0]:02d}y{place[1]:02d}" if place else "?"

def tile_box(place):
    return db.DBox(place[0] * grid[2], place[1] * grid[3], (place[0] + 1) * grid[2], (place[1] + 1) * grid[3])

# A window goes to the one tile that holds the box of its vias within HALO.
# Without vias, as in the notch of the core, the box is taken from the layers
# that stay within a tile. A window with no shapes of its own is empty.
def window_place(path):
    global grid
    layout = db.Layout()
    layout.read(path)
    top, scale, die = layout.top_cell(), db.CplxTrans(layout.dbu), None
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_AREA:
            die = scale * top.bbox_per_layer(index)
        elif not top.bbox_per_layer(index).empty():
            boxes[(info.layer, info.datatype)] = scale * top.bbox_per_layer(index)
    if grid is None and die is not None:
        columns, lines = math.ceil(die.width() / 10), math.ceil(die.height() / 10)
        grid = (columns, lines, die.width() / columns, die.height() / lines)
    if grid is None:
        return None
    box = db.DBox()
    for layer in VIAS & boxes.keys():
        box += boxes[layer]
    if box.empty():
        for layer in boxes:
            if boxes[layer].width() <= grid[2] + 2 * HALO and boxes[layer].height() <= grid[3] + 2 * HALO:
                box += boxes[layer]
    if box.empty():
        return "empty"
    places = [(column, line) for column in range(grid[0]) for line in range(grid[1])
              if box.inside(tile_box((column, line)).enlarged(HALO, HALO))]
    if len(places) > 1:
        # A lone cell on a tile edge, as beside the notch, fits both tiles.
        # It goes to the tile that holds its centre, and is counted.
        centre = tile(box.center().x, box.center().y)
        if centre in places:
            centred.append(os.path.basename(path))
            return centre
    return places[0] if len(places) == 1 else None

for seed in seeds:
    folder, draw = f"{out}/draw_{seed}", f"draw {seed}"
    code, seconds = open(f"{out}/draw_{seed}.status").read().split()
    log = open(f"{out}/draw_{seed}.log").read()
    if code != "0":
        failures.append(f"{draw}: sign-off exited {code}")
    if not os.path.exists(f"{folder}/report.json"):
        failures.append(f"{draw}: no report.json")
        rows.append((seed, code, seconds, "-", "-", "-", "-"))
        continue
    report = json.load(open(f"{folder}/report.json"))
    drc = report["checks"].get("drc", {})
    if drc.get("status") != "pass":
        failures.append(f"{draw}: drc {drc.get('status', 'not run')}")
    failures += [f"{draw}: {item['name']} {item['status']}, {item.get('text', '')}"
                 for item in drc.get("items", []) if item["status"] != "pass"]

    # Windows of this draw
    windows, empty = {}, 0
    for path in glob.glob(f"{folder}/drc/window*.gds"):
        place = window_place(path)
        if place == "empty":
            empty += 1
        elif place is None or place in windows:
            failures.append(f"{draw}: {os.path.basename(path)} has no place of its own on the grid")
        else:
            windows[place] = os.path.basename(path)[:-4]
    stated = re.search(r"ran on (\d+) of the die's (\d+) windows", log)
    if not windows:
        failures.append(f"{draw}: no window list")
    elif not stated or int(stated[1]) != len(windows) + empty or int(stated[2]) != grid[0] * grid[1]:
        failures.append(f"{draw}: {len(windows)} windows placed and {empty} empty, against the run's "
                        f"'{stated[0] if stated else 'no count'}'")
    covered[seed] = windows

    # Markers of rules that stock blocks do not break
    other = [item["name"][5:] for item in drc.get("items", [])
             if item["name"].startswith("rule/") and item["status"] != "pass"]
    found = 0
    if os.path.exists(f"{folder}/drc/violations.txt"):
        for fields in map(str.split, open(f"{folder}/drc/violations.txt")):
            if len(fields) == 5 and fields[0] in other:
                x0, y0, x1, y1 = map(float, fields[1:])
                markers.append((seed, fields[0], x0, y0, x1, y1, tile((x0 + x1) / 2, (y0 + y1) / 2)))
                found += 1
    if other and not found:
        failures.append(f"{draw}: {', '.join(other)} failed with no marker in violations.txt")
    stock = report.get("figures", {}).get("drc_stock_markers", "-")
    rows.append((seed, code, seconds, len(windows), empty, stock, found))

failures += [f"draw {seed}: {rule} at ({x0}, {y0}; {x1}, {y1}) in window {name(place)}"
             for seed, rule, x0, y0, x1, y1, place in markers]

# ----------------------------------------------------------------------------
# Table and summary
# ----------------------------------------------------------------------------
seeded = set().union(*(covered[seed] for seed in covered if seed != "default"))
reached = set().union(*covered.values())
columns, lines = grid[:2] if grid else (0, 0)
missed = []
with open(f"{out}/windows.tsv", "w") as table:
    table.write("\t".join(["window", "column", "row", "x0_um", "y0_um", "x1_um", "y1_um"]
                          + [f"draw_{seed}" for seed in seeds] + ["draws", "markers"]) + "\n")
    for place in sorted(((column, line) for column in range(columns) for line in range(lines)), key=lambda p: p[::-1]):
        files = [covered.get(seed, {}).get(place, "-") for seed in seeds]
        draws = sum(file != "-" for file in files)
        if not draws:
            missed.append(name(place))
        box = tile_box(place)
        table.write("\t".join([name(place), str(place[0]), str(place[1])]
                              + [f"{value:.3f}" for value in (box.left, box.bottom, box.right, box.top)]
                              + files + [str(draws), str(sum(marker[6] == place for marker in markers))]) + "\n")

memory_file = f"{out}/memory_used_mb.txt"
used = [int(value) for value in open(memory_file).read().split()] if os.path.exists(memory_file) else []
summary = [f"{'draw':<9} {'exit':>4} {'seconds':>8} {'placed':>7} {'empty':>6} {'stock markers':>14} {'other markers':>14}"]
summary += [f"{seed:<9} {code:>4} {seconds:>8} {count:>7} {empty:>6} {stock:>14} {other:>14}"
            for seed, code, seconds, count, empty, stock, other in rows]
summary += ["",
            f"Windows of the die               {columns * lines} ({columns} x {lines})",
            f"Union of the seeded draws        {len(seeded)}",
            f"Union with the default draw      {len(reached)}",
            f"Reached by no draw               {len(missed)}, with draws 0 in windows.tsv",
            f"Markers outside the stock rules  {len(markers)}",
            f"Windows placed by their centre   {len(centred)}" + (f" ({', '.join(centred)})" if centred else ""),
            (f"Run time of the reused draws     {wall} s, summed" if os.environ.get("REUSE") == "1" else
             f"Wall time                        {wall} s, {parallel} draws side by side, -j {jobs} each"),
            f"Peak memory used on the machine  " + (f"{max(used) / 1024:.1f} GiB, every job on it" if used else "not sampled")]
summary += [""] * bool(failures) + [f"FAIL {failure}" for failure in failures]
open(f"{out}/summary.txt", "w").write("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if failures else 0)
EOF
status=$?

if [ "$status" -eq 0 ]; then
  echo "PASS drc draws $SEEDS, summary in $OUT/summary.txt"
else
  echo "FAIL drc draws $SEEDS, summary in $OUT/summary.txt"
fi
exit "$status"
