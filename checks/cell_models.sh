#!/usr/bin/env bash
# usage: checks/cell_models.sh NETLIST OUT_DIR
set -euo pipefail
netlist="$1"
out_dir="$2"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
models="$out_dir/cell_models.v"

for file in "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$kit"/stdcell/empty.v \
    "$kit"/fakeram_256x128.v "$kit"/fakeram_256x64.v; do
    [ -f "$file" ] || { echo "cell_models: missing $file"; exit 1; }
done

# The kit has models of its RVT cells only. The LVT and SLVT cells share their function, so their
# models are the RVT ones renamed. Register outputs get a 10 ps delay, because with zero delay a
# register behind more clock buffers than its neighbor would take the neighbor's new value.
{
    for vt in R L SL; do
        cat "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$kit"/stdcell/empty.v |
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
                -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /'
    done
    # Icarus rejects the edge-sensitive full path in the SRAM models' specify blocks, which hold
    # timing only, so the blocks are dropped.
    sed -e '/^\s*specify/,/^\s*endspecify/d' "$kit"/fakeram_256x128.v "$kit"/fakeram_256x64.v
} > "$models.new"
mv "$models.new" "$models"

# every master in the netlist needs a model
missing=$({ grep -oE '^ +[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$netlist" || true; } | sort -u | while read -r master; do
    grep -q "^module $master\b" "$models" || echo "$master"
done)
if [ -n "$missing" ]; then
    echo "cell_models: no model for $missing"
    exit 1
fi
