#!/usr/bin/env bash
# ============================================================================
# run.sh : final netlist of one level against its RTL
# ============================================================================

set -euo pipefail

level=$1
netlist=$2
stages=$3
work=$4
shift 4
black_boxes=("$@")

threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-1800}
rss_gb=${EQUIV_RSS_GB:-16}
mutation=${EQUIV_MUTATION:-}
synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}
python=${PYTHON:-python3}
design=${EQUIV_DESIGN:-designs/$level.json}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() { echo "equiv: $level: $*"; exit 1; }

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$stages" ] || fail "no synthesis stages $stages"
signature=${netlist%.v}.sig
if [ -f "$signature" ] && [ ! "$netlist" -nt "$signature" ]; then
    fail "$netlist is older than $signature, so the final stage has not run on its inputs"
fi

# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with every input one folder below.
work=$(realpath -m "$work")
inputs=$work/inputs
rm -rf "$inputs" "$work"/*.log "$work"/job.yaml "$work"/report.json
mkdir -p "$inputs"
cp "$netlist" "$inputs/final.v"
cp -r "$stages" "$inputs/stages"

read -r -a rtl_files <<< "$($python -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")"
read -r -a clocks <<< "$($python -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SS corner of every Vt, as in synthesis, with the macros last.
libraries=()
for vt in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libraries+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
    done
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram7_64x256 fakeram_256x64; do
    libraries+=("$platform/lib/NLDM/$macro.lib")
done

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# scan_out is tied to 0 in the RTL and carries the chains in the netlist.
reference_options=()
for library in "${libraries[@]}"; do reference_options+=(--lib "$library"); done
for box in "${black_boxes[@]}"; do reference_options+=(--blackbox "$box"); done
$synth_tool ref --top "$level" "${reference_options[@]}" \
    --remove-port scan_out \
    --findings "$inputs/findings.txt" \
    --threads "$threads" \
    -o "$inputs/ref.v" \
    "${rtl_files[@]}" > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; fail "no reference"; }

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
# A partition's scan inputs come from the top's chain segments in the netlist,
# and straight from scan_in in the RTL. They are joined as in the RTL, because
# the partition's own proof shows that they are read only under scan_en.
candidate_options=(--drop-output scan_out --dropped-cells 'FILLER*' 'DECAP*' 'TAPCELL*')
if [ ${#black_boxes[@]} -gt 0 ]; then
    candidate_options+=(--reference "$inputs/ref.v")
    for box in "${black_boxes[@]}"; do candidate_options+=(--box-pin "$box/scan_in"); done
fi
if [ -n "$mutation" ]; then candidate_options+=(--swap "$mutation"); fi
if [ -n "${EQUIV_RENAME:-}" ]; then
    candidate_options+=(--rename "$EQUIV_RENAME" --registers "$(dirname "$stages")/reports/registers.tsv")
fi
$python tools/equiv/candidate.py "$inputs/final.v" "$inputs/net.v" "${candidate_options[@]}" \
    > "$work/candidate.log" 2>&1 || { cat "$work/candidate.log"; fail "no candidate"; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
quoted() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }

{
    echo "input_paths:"
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['FILLER*', 'DECAP*', 'TAPCELL*']"
    if [ ${#clocks[@]} -gt 1 ]; then echo "control_rule: off"; fi
    echo "hints: ['inputs/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall_s"
    echo "budget_rss_gb: $rss_gb"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Exit 0 alone is a proof: 1 is a difference, 2 no answer within the budget,
# 3 to 5 a refused input or a tool that could not run.
status=0
(cd "$work" && $equiv_tool --config job.yaml) > "$work/run.log" 2>&1 || status=$?

verdict=$(grep -h 'Verdict:' "$work/run.log" | tail -1 | sed 's/.*Verdict: //')
figures=$($python -c 'import json, sys; r = json.load(open(sys.argv[1]))["resources"]; print("%.0f s, %.1f GB" % (r["wall_s"], r["peak_rss_mb"] / 1024))' "$work/report.json" 2>/dev/null || echo "no figures")
echo "equiv: $level: exit $status, $figures: ${verdict:-no verdict}"
[ "$status" -eq 0 ] || fail "not proved, see $work/run.log"
grep -q '"verdict":"EQUIVALENT"' "$work/report.json" || fail "exit 0 without a proof in $work/report.json"
