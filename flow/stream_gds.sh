#!/usr/bin/env bash
# ==============================================================================
# stream_gds.sh         GDS from a routed DEF with KLayout
# ==============================================================================
#
# Usage: flow/stream_gds.sh DESIGN DEF GDS [LEF or GDS of hardened blocks ...]

set -euo pipefail

design=$1
def=$(realpath "$2")
gds=$3
shift 3

flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
work=$(dirname "$def")

# Cell libraries and macros
lefs=(
  "$platform/lef/asap7_tech_1x_201209.lef"
  "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
  "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
  "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
  "$platform/lef/fakeram_256x64.lef"
  "$platform/lef/fakeram7_64x256.lef"
  "$platform/lef/fakeram7_2048x39.lef"
)
streams=(
  "$platform/gds/asap7sc7p5t_28_L_220121a.gds"
  "$platform/gds/asap7sc7p5t_28_R_220121a.gds"
  "$platform/gds/asap7sc7p5t_28_SL_220121a.gds"
)
for file in "$@"; do
  case $file in
    *.lef) lefs+=("$(realpath "$file")") ;;
    *.gds) streams+=("$(realpath "$file")") ;;
    *) echo "stream_gds.sh: $file is neither LEF nor GDS" >&2; exit 1 ;;
  esac
done

# KLayout reads the LEF paths of a technology file relative to the DEF's
# folder, and a path that misses drops every via with only a warning. The
# technology file is therefore written beside the DEF.
tech=$work/$design.lyt
"${PYTHON_EXE:-python3}" "$flow_home/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$tech" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$work"

# The platform's SRAMs are abstracts with no layout of their own.
export GDS_ALLOW_EMPTY='fakeram.*'
klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="${streams[*]}" \
  -rd seal_file= \
  -rd out_file="$gds" \
  -rd tech_file="$tech" \
  -rd layer_map= \
  -r "$flow_home/util/def2stream.py"

# Signal routes use the technology LEF's own vias (VIA12, VIA23 and so on),
# which KLayout streams as cells VIA_VIA12 and up. They are empty or missing
# when the LEF was not found, while the grid's generated vias still stream.
"${PYTHON_EXE:-python3}" - "$gds" "$design" <<'CHECK'
import re
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if re.fullmatch(r"VIA_VIA\d\d", name) and not instance.cell.is_empty():
        placed[name] = placed.get(name, 0) + instance.size()
print(f"{sys.argv[1]}: signal vias {dict(sorted(placed.items()))}")
missing = [name for name in ("VIA_VIA12", "VIA_VIA23") if name not in placed]
if missing:
    sys.exit(f"the stream has no signal vias {missing}")
CHECK
