#!/usr/bin/env bash
# ============================================================================
# check.sh : eqcheck of one level's netlist against its RTL
# ============================================================================
# Settings come from the environment that tools/equiv.mk sets.
set -euo pipefail
# A failed command of this script is no verdict, so it must not exit 1.
trap 'exit 5' ERR

here=$(cd "$(dirname "$0")" && pwd)
: "${DESIGN:?}" "${NETLIST:?}" "${WORK_DIR:?}" "${RTL_FILES:?}" "${LIB_FILES:?}"
SYNTHESIS=${SYNTHESIS:-gatesyn}
EQUIVALENCE=${EQUIVALENCE:-eqcheck}
PYTHON=${PYTHON:-python3}

# ---- Work folder ------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the resolved folder with every input one level below.
mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

for library in $LIB_FILES ${MACRO_LIB_FILES:-}; do
  [[ -f $library ]] || { echo "equivalence: no library $library"; exit 5; }
done
[[ -f $NETLIST ]] || { echo "equivalence: no netlist $NETLIST"; exit 5; }

libraries=()
for library in $LIB_FILES ${MACRO_LIB_FILES:-}; do libraries+=("$(realpath "$library")"); done

# ---- Reference --------------------------------------------------------------
# Macros and the slice stay instances, compared at their pins. The clock gate
# cell comes from the cell libraries, as in the netlist.
ref_options=(--top "$DESIGN" --ignore-assertions -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for library in "${libraries[@]}"; do ref_options+=(--lib "$library"); done
for box in ${BLACKBOXES:-}; do ref_options+=(--blackbox "$box"); done
for port in ${REMOVE_PORTS:-}; do ref_options+=(--remove-port "$port"); done
for dir in ${INCLUDE_DIRS:-}; do ref_options+=(-I "$dir"); done
for dir in ${LIBRARY_DIRS:-}; do ref_options+=(-y "$dir" +libext+.sv); done
$SYNTHESIS ref "${ref_options[@]}" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equivalence: reference not written"; exit 4; }

# Undriven nets, z, latches and case pragmas would need golden_x: dont_care,
# which proves less, so they stop the check until the RTL is mended.
if grep -E '^(undriven|full_case|parallel_case|z|latch|stop) ' "$work/in/ref.findings"; then
  echo "equivalence: the reference has findings that the job does not cover"
  exit 4
fi

# ---- Netlist copy -----------------------------------------------------------
if [[ -n ${REMOVE_PORTS:-} ]]; then
  port_options=()
  for port in $REMOVE_PORTS; do port_options+=(--port "$port"); done
  $PYTHON "$here/drop_ports.py" --top "$DESIGN" "${port_options[@]}" "$NETLIST" "$work/in/net.v"
else
  cp "$NETLIST" "$work/in/net.v"
fi

# The fault check swaps two inputs of one gate in the copy.
if [[ -n ${FAULT:-} ]]; then
  mv "$work/in/net.v" "$work/in/clean.v"
  $PYTHON "$here/swap_pins.py" "$work/in/clean.v" "$work/in/net.v"
  rm "$work/in/clean.v"
fi

# The stages of synthesis guide the search for a layout netlist too.
# Without them the top's check runs to its budget, so a named folder that
# is missing stops it.
hints=""
if [[ -n ${STAGES:-} ]]; then
  [[ -d $STAGES ]] || { echo "equivalence: no stages folder $STAGES"; exit 5; }
  cp -r "$STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# ---- Job --------------------------------------------------------------------
quoted() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
constants=""
for name in ${CONSTANTS:-}; do constants+="${constants:+, }$name: 0"; done
read -r -a clocks <<< "${CLOCKS:-clk}"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(quoted "${libraries[@]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clocks[@]}")]"
  # Several clocks: glitches and crossings are left to timing and the CDC check.
  if (( ${#clocks[@]} > 1 )); then echo "control_rule: off"; fi
  if [[ -n $constants ]]; then echo "constants: {$constants}"; fi
  if [[ -n $hints ]]; then echo "$hints"; fi
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${BUDGET_S:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# ---- Check ------------------------------------------------------------------
# Exit 0 alone passes: 2 is no answer and fails like a difference.
cd "$work"
status=0
$EQUIVALENCE --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' run.log | cut -c1-400 || true
echo "equivalence: $DESIGN exit $status, log $work/run.log"
exit $status
