#!/usr/bin/env bash
# Virus power by window

set -uo pipefail
cd "$(dirname "$0")/.."

WORK=${POWER_WINDOWS_WORK:-build/power_windows}
WINDOWS=${POWER_WINDOWS:-fold eval}
THREADS=${POWER_WINDOWS_THREADS:-2}
LIMIT=${POWER_WINDOWS_SECONDS:-5400}
BENCH=tb/sumcheck_array_tb.sv
LEVELS="sumcheck_tile sumcheck_array"

fail() {
  echo "power_windows: $*"
  echo "POWER WINDOWS FAIL"
  exit 1
}

# Check tools and inputs
for tool in signoff python3 timeout git; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in $BENCH signoff/sumcheck_tile.toml signoff/sumcheck_array.toml; do
  [ -f "$file" ] || fail "missing $file"
done
case "$(realpath -m "$WORK")/" in
  "$(realpath -m build)/signoff/"*) fail "$WORK is inside build/signoff, which only the committed sign-off writes" ;;
esac
mkdir -p "$WORK" || fail "cannot create $WORK"

# Check that the bench prints both ends of every window
[ -n "${WINDOWS// /}" ] || fail "no window given"
for window in $WINDOWS; do
  for end in start end; do
    grep -q "FIGURE ${window}_window_${end}_ns " $BENCH ||
      fail "the bench prints no FIGURE ${window}_window_${end}_ns"
  done
done

echo "power_windows: windows $WINDOWS of test=virus, commit $(git rev-parse --short HEAD)"

# Read one run's figures and the digest activity
read_run() {
  python3 - "$1" <<'EOF'
import json, re, sys

folder = sys.argv[1]
report = json.load(open(folder + "/report.json"))
power = report["checks"]["power"]
if power["status"] != "pass":
    sys.exit(f"the power check says {power['status']}")
figures = {name: power["figures"][name + "_power_mw"]["value"]
           for name in ("internal", "switching", "leakage", "macro")}
total = power["figures"]["power_mw"]["value"]
window = [re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note) for note in power["notes"]]
window = [found for found in window if found]
if len(window) != 1:
    sys.exit("no note gives the activity window")
start, end = window[0].groups()

# Digest pins at one transition per clk cycle, at the ports and the tiles' pins
rates = {}
pattern = re.compile(r'set "::so::activity\(((?:u_tile_\d+\.)?(?:clk|digest_(?:in|out)_(?:valid|data\\\[\d+\\\])))\)" \{(\S+) (\S+)\}')
for line in open(folder + "/activity/activity.tcl"):
    found = pattern.match(line)
    if found:
        rates[found.group(1)] = float(found.group(2))
if "clk" not in rates:
    sys.exit("the activity gives no rate for clk")
digest = [name for name in rates if "digest" in name]
if not digest:
    sys.exit("the activity gives no digest pin")
toggling = [name for name in digest if abs(rates[name] - rates["clk"] / 2) <= 0.01 * rates["clk"] / 2]

print(start, end, f"{total:.3f}", *(f"{figures[name]:.3f}" for name in ("internal", "switching", "leakage", "macro")),
      len(toggling), len(digest))
EOF
}

declare -A TOTAL TILE_MW
summary=$WORK/summary.txt
printf "%-15s %-5s %10s %10s %9s %9s %9s %9s %9s %s\n" level window start_ns end_ns total_mw \
  internal switching leakage macros digest > "$summary"

for level in $LEVELS; do
  for window in $WINDOWS; do
    name=${level#sumcheck_}_$window
    out=$WORK/$name
    config=$WORK/$window/$level.toml
    mkdir -p "$WORK/$window"

    # Copy the configuration with this window, and the tile at this window's power
    sed -e "s/^from_ns = .*/from_ns = \"${window}_window_start_ns\"/" \
        -e "s/^to_ns = .*/to_ns = \"${window}_window_end_ns\"/" signoff/$level.toml > "$config"
    if [ $level = sumcheck_array ]; then
      sed -i "/^to_ns = /a macro_mw.sumcheck_tile = ${TILE_MW[$window]}" "$config"
    fi
    [ "$(grep -c "^from_ns = \"${window}_window_start_ns\"\$\|^to_ns = \"${window}_window_end_ns\"\$" "$config")" = 2 ] ||
      fail "$config does not name the $window window exactly once"
    signoff validate "$config" > /dev/null || fail "signoff cannot read $config"

    # Run the power check alone
    command="signoff run $config --only power -j $THREADS --out $out"
    echo "power_windows: $level, $window window: $command"
    SECONDS=0
    timeout $LIMIT $command > "$out.log" 2>&1
    status=$?
    grep "^PASS \|^FAIL \|^ERROR\|note: \|^figures: \|^SIGNOFF " "$out.log" | sed "s/^/  /"
    [ $status -eq 124 ] && fail "$level $window run timed out after $LIMIT s"
    [ $status -eq 0 ] || fail "$level $window run failed (exit $status, $out.log)"
    echo "power_windows: $level, $window window done in $SECONDS s"

    # Read the figures
    line=$(read_run "$out" 2>&1) || fail "$level $window: ${line##*$'\n'}"
    read -r start end total internal switching leakage macro toggling digest <<< "$line"
    [ "$toggling" = "$digest" ] ||
      fail "$level $window: only $toggling of $digest digest pins toggle every cycle in the window"
    TOTAL[$level.$window]=$total
    [ $level = sumcheck_tile ] && TILE_MW[$window]=$(python3 -c "import json; print(json.load(open('$out/report.json'))['figures']['power_mw'])")
    printf "%-15s %-5s %10s %10s %9s %9s %9s %9s %9s %s\n" $level $window $start $end $total \
      $internal $switching $leakage $macro "$toggling/$digest" >> "$summary"
  done
done

# Compare the windows
echo
cat "$summary"
echo
for level in $LEVELS; do
  ranked=$(for window in $WINDOWS; do echo "${TOTAL[$level.$window]} $window"; done | sort -g -r)
  read -r high_mw high <<< "$(echo "$ranked" | head -1)"
  echo "$ranked" | tail -n +2 | while read -r low_mw low; do
    python3 -c "print(f'$level: the $high window binds, $high_mw mW against $low_mw mW on the $low window, ' \
                      f'{$high_mw - $low_mw:.3f} mW ({100 * ($high_mw - $low_mw) / $low_mw:.1f}%) higher')"
  done
done | tee -a "$summary"
echo "POWER WINDOWS PASS: ${#TOTAL[@]} runs"
