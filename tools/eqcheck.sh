#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : eqcheck job of a synthesized netlist against RTL
# ============================================================================
set -euo pipefail

synth_dir=$1
level=$2
clocks=$3
vt_list=$4
wall_s=$5
threads=$6
shift 6
extra_libs=("$@")

eqcheck=${EQCHECK:-eqcheck}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real path with its inputs one folder below.
real_dir=$(realpath "$synth_dir")
work=$real_dir/${EQCHECK_WORK_NAME:-eqcheck}
rm -rf "$work"
mkdir -p "$work/in/lib"

# A laid-out netlist is compared in place of the synthesized one when
# EQCHECK_NETLIST names it, against EQCHECK_REFERENCE, without the synthesis
# hints. Its scan outputs, which the RTL ties low, are taken off a copy, and
# scan_en is held at 0.
netlist=${EQCHECK_NETLIST:-$real_dir/$level.v}
reference=${EQCHECK_REFERENCE:-$real_dir/reference.v}
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
if [[ -n ${EQCHECK_NETLIST:-} ]]; then
  python3 - "$netlist" "$work/in/$level.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"^module \w+ \(([^;]*)\);", text, re.M)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)output (\[\d+:0\] scan_out;)", r"\1wire \2", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
  grep -q "wire \[[0-9]*:0\] scan_out;" "$work/in/$level.v" \
    || { echo "eqcheck.sh: scan_out not taken off $netlist" >&2; exit 1; }
else
  cp "$netlist" "$work/in/$level.v"
  cp -r "$real_dir/stages" "$work/in/stages"
fi

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
declare -A vt_names=([L]=LVT [R]=RVT [SL]=SLVT)
vts=($vt_list)
[[ " $vt_list " == *" R "* ]] || vts+=(R)
libs=()
for vt in "${vts[@]}"; do
  name=${vt_names[$vt]}
  for source in "$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${name}_SS_nldm_*.lib*; do
    case $source in *FAKE*) continue ;; esac
    target=$work/in/lib/$(basename "${source%.gz}")
    if [[ $source == *.gz ]]; then
      gzip -dc "$source" > "$target"
    else
      cp "$source" "$target"
    fi
    libs+=("in/lib/$(basename "$target")")
  done
done
for source in "${extra_libs[@]}"; do
  cp "$source" "$work/in/lib/"
  libs+=("in/lib/$(basename "$source")")
done

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# An x, an undriven net or a full_case in the RTL may take any value in the
# netlist, so such findings need golden_x: dont_care.
golden_x=free
if awk '$1 ~ /^(x|undriven|full_case|parallel_case)$/ { found = 1 } END { exit !found }' \
     "${reference%.v}.found"; then
  golden_x=dont_care
fi

quoted() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }

clock_list=($clocks)
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/$level.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(quoted "${libs[@]}")]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clock_list[@]}")]"
  if (( ${#clock_list[@]} > 1 )); then
    echo "control_rule: off"
  fi
  if [[ -n ${EQCHECK_NETLIST:-} ]]; then
    echo "constants: {scan_en: 0}"
    # A netlist whose spare flops carry registers under other names is
    # compared from reset, given as NAME=VALUE pairs in EQCHECK_RESET.
    if [[ -n ${EQCHECK_RESET:-} ]]; then
      reset_items=()
      for pair in $EQCHECK_RESET; do
        reset_items+=("${pair%%=*}: ${pair#*=}")
      done
      echo "reset: {$(IFS=,; echo "${reset_items[*]}" | sed 's/,/, /g')}"
      echo "reset_cycles: ${EQCHECK_RESET_CYCLES:-4}"
    fi
  else
    echo "hints: ['in/stages']"
  fi
  echo "budget_wall_s: $wall_s"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Only exit 0 is a pass: 2 means no answer, which can hide a real fault.
cd "$work"
status=0
"$eqcheck" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if (( status != 0 )); then
  echo "eqcheck.sh: $level FAILED with exit $status (see $work/run.log)" >&2
  exit 1
fi
touch pass
echo "eqcheck.sh: $level equivalent to its RTL"
