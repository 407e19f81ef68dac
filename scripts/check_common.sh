# shared steps of the simulation checks, sourced by them

# cell models
# The kit ships its Verilog models for RVT only, so the LVT and SLVT names are made from
# them in the work folder. Sets models and rvt_files.
cell_models() {
    local work=$1
    models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
    rvt_files=$(ls "$models"/asap7sc7p5t_*_RVT_*.v 2>/dev/null) || fail "no cell models in $models"
    for vt in L SL; do
        for file in $rvt_files "$models/empty.v"; do
            sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
        done > "$work/cells_$vt.v"
    done
}

# a copy of the RTL with a bad-input edit, whose file list is left in sources; the edit
# must change the named file
patched_rtl() {
    local edit=$1 folder=$2 changed=$3
    mkdir -p "$folder"
    sources=""
    for file in $rtl_files; do
        [ -f "$file" ] || fail "source $file not found"
        sed -f "$edit" "$file" > "$folder/$(basename "$file")"
        sources="$sources $folder/$(basename "$file")"
    done
    if cmp -s "rtl/$changed" "$folder/$changed"; then
        fail "$edit no longer changes rtl/$changed"
    fi
}
