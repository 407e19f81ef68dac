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

# capture RAM word of the configuration, 64 bits unless CAPTURE_WORD says 128. Sets capture_word,
# capture_macro and capture_define, the simulator's definition of the word for the RTL.
capture_settings() {
    capture_word=${CAPTURE_WORD:-64}
    case $capture_word in
        64|128) ;;
        *) fail "CAPTURE_WORD is $capture_word, not 64 or 128" ;;
    esac
    capture_macro=fakeram_256x$capture_word
    [ "${CAPTURE_MACRO:-$capture_macro}" = "$capture_macro" ] \
        || fail "CAPTURE_MACRO is $CAPTURE_MACRO, but a $capture_word-bit capture word needs $capture_macro"
    capture_define=${CAPTURE_DEFINE:-+define+QUARTO_ACE_CAPTURE_WORD=$capture_word}
    [[ $capture_define =~ QUARTO_ACE_CAPTURE_WORD=$capture_word$ ]] \
        || fail "CAPTURE_DEFINE is $capture_define, which does not set the $capture_word-bit capture word"
}

# The simulator template builds and then runs. When its last step is the run, the build is done
# once and the runs reuse the binary, otherwise every run builds again. Sets build_command and
# run_template for the bench top in the work folder.
simulator_template() {
    local top=$1 work=$2 template
    template=${SIM2//\{files\}/$work/files.f}
    template=${template//\{top\}/$top}
    template=${template//\{build\}/$work/obj}
    build_command=""
    run_template=$template
    if [[ $template == *" && "* ]] && [[ ${template##* && } == *"{plusargs}"* ]] \
        && [[ ${template% && *} != *"{plusargs}"* ]]; then
        build_command=${template% && *}
        run_template=${template##* && }
    fi
}

# the build step of a bench, if the template has one, within the given time; sets build_seconds
build_bench() {
    local work=$1 limit=$2 status start
    build_seconds=0
    [ -n "$build_command" ] || return 0
    echo "$build_command" > "$work/build_command"
    start=$SECONDS
    status=0
    timeout "$limit" bash -c "$build_command" > "$work/build.log" 2>&1 || status=$?
    build_seconds=$((SECONDS - start))
    [ "$status" -ne 124 ] || fail "build timed out after $build_seconds s, log in $work/build.log"
    [ "$status" -eq 0 ] || { tail -20 "$work/build.log"; fail "build exit $status, log in $work/build.log"; }
    echo "build: $build_seconds s"
}

# a copy of source files with every module name prefixed, for two designs side by side. Only
# module headers and instantiations are renamed, and a missed instance leaves a module that no
# file defines, which stops the build. Sets copies.
renamed_copy() {
    local prefix=$1 folder=$2 names name file
    shift 2
    mkdir -p "$folder"
    names=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$@")
    [ -n "$names" ] || fail "no modules in $*"
    for name in $names; do
        echo "s/^module $name\\b/module $prefix$name/"
        echo "s/^\\(\\s*\\)$name\\(\\s*#\\|\\s\\+[A-Za-z_][A-Za-z0-9_]*\\s*(\\)/\\1$prefix$name\\2/"
    done > "$folder.sed"
    copies=""
    for file in "$@"; do
        [ -f "$file" ] || fail "source $file not found"
        sed -f "$folder.sed" "$file" > "$folder/$(basename "$file")"
        copies="$copies $folder/$(basename "$file")"
    done
}
