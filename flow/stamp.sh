#!/usr/bin/env bash
set -euo pipefail
shopt -s nullglob
cd "$(dirname "$0")/.."

work=$FLOW_WORK
views=${VIEWS:-$work/../views}
stamps=$work/stamps
stages=(synth floorplan place cts route final eco antenna views)

# the stage that each one is built from: the flow from the RTL runs synth to eco and the antenna
# stage, and the views are written from the antenna stage's layout
declare -A upstream=([floorplan]=synth [place]=floorplan [cts]=place [route]=cts [final]=route [eco]=final [antenna]=eco [views]=antenna)

# settings of one stage in flow/config.mk
# a setting counts from the stage under whose label it stands; settings above the first label go with synthesis
config_section() {
    awk -v want="$1" '
        /^# synthesis$/   { stage = "synth" }
        /^# floorplan$/   { stage = "floorplan" }
        /^# placement$/   { stage = "place" }
        /^# clock tree$/  { stage = "cts" }
        /^# routing$/     { stage = "route" }
        /^# finishing$/   { stage = "final" }
        (stage == "" ? "synth" : stage) == want
    ' flow/config.mk
}

# project scripts (Tcl and Python) and constraints named in the given files, and those that they name in turn
named_files() {
    local queue=("$@") found=" " name path
    while [ ${#queue[@]} -gt 0 ]; do
        for name in $(grep -ohE '[A-Za-z0-9_./-]+\.(tcl|sdc|py)' "${queue[0]}" | sort -u); do
            for path in "$name" "flow/${name##*/}" "constraints/${name##*/}"; do
                if [ -f "$path" ] && [[ $found != *" $path "* ]]; then
                    found+="$path "
                    queue+=("$path")
                    break
                fi
            done
        done
        queue=("${queue[@]:1}")
    done
    echo $found
}

hash_files() {
    [ $# -eq 0 ] || sha256sum "$@"
}

# the inputs of a stage, one hash a line
manifest() {
    local stage=$1 section=$stamps/$1.config
    config_section "$stage" > "$section"
    case $stage in
        eco | antenna | views) ;;
        *) echo "$(sha256sum < "$section" | cut -c1-64)  flow/config.mk, $stage settings" ;;
    esac
    case $stage in
        synth)
            hash_files rtl/*.v
            (cd "$work" && hash_files kit/*.lib)
            echo "yosys $(yosys -V)"
            echo "openroad $(openroad -version)"
            ;;
        final)
            echo "klayout $(klayout -v)"
            ;;
        eco)
            echo "settings $ECO_SETTINGS"
            hash_files $ECO_INPUTS $(named_files $ECO_INPUTS)
            ;;
        antenna)
            echo "$(config_section final | sha256sum | cut -c1-64)  flow/config.mk, final settings"
            hash_files $ANTENNA_INPUTS $(named_files $ANTENNA_INPUTS)
            ;;
        views)
            echo "liberty $(sed 's|[^ {}]*/||g' <<< "$CORNER_LIBERTY")"
            hash_files flow/views.mk constraints/*.sdc $(named_files flow/views.mk)
            ;;
    esac
    hash_files $(named_files "$section")
    rm -f "$section"
}

# what a stage writes, oldest first
outputs() {
    local base=$work/results/ihp-sg13g2/stronsay_bft/base number
    case $1 in
        synth)     number=1 ;;
        floorplan) number=2 ;;
        place)     number=3 ;;
        cts)       number=4 ;;
        route)     number=5 ;;
        final)     number=6 ;;
    esac
    local files=()
    case $1 in
        synth) files=("$base"/clock_period.txt "$base"/mem*.json "$work"/reports/ihp-sg13g2/stronsay_bft/base/synth_*) ;;
        route) files=("$base"/route.guide) ;;
        eco)   files=("$work"/{results,logs,reports}/ihp-sg13g2/stronsay_bft/eco/*) ;;
        antenna) files=("$work"/{results,logs,reports}/ihp-sg13g2/stronsay_bft/antenna/*) ;;
        views) files=("$views"/*) ;;
    esac
    if [ -n "${number:-}" ]; then
        files+=("$work"/{results,logs,reports}/ihp-sg13g2/stronsay_bft/base/${number}_*)
    fi
    [ ${#files[@]} -eq 0 ] || ls -1dtr -- "${files[@]}" 2> /dev/null || true
}

# files on stdin, oldest first, get new dates in the same order: files that had the same date get
# the same new one, each later date one microsecond more. A plain touch dates files by the kernel's
# tick (4 ms here), so two files that had one date could come out in either order, and ORFS then
# built a stage again (run 21: 4_1_cts.odb one tick newer than its copy 4_cts.odb). Each stage's
# files are read from a process substitution, not a pipe, since a pipe would run retouch in a
# subshell and every stage would start again from the same tick (run 22)
tick=$(date +%s%N)
retouch() {
    local file mtime last=""
    while IFS= read -r file; do
        [ -e "$file" ] || continue
        mtime=$(stat -c %.9Y -- "$file")
        if [ "$mtime" != "$last" ]; then
            tick=$((tick + 1000))
            last=$mtime
        fi
        touch -c -d "@$((tick / 1000000000)).$(printf %09d $((tick % 1000000000)))" -- "$file"
    done
}

mkdir -p "$stamps"
case $1 in
    # keep the stages whose inputs are unchanged, and remove each changed stage and all built from it
    sync)
        declare -A changed=()
        kept=""
        built=""
        for stage in "${stages[@]}"; do
            manifest "$stage" > "$stamps/$stage.next"
            from=${upstream[$stage]:-}
            if [ -n "$from" ] && [ -n "${changed[$from]:-}" ]; then
                changed[$stage]=1
            elif ! cmp -s "$stamps/$stage.next" "$stamps/$stage"; then
                changed[$stage]=1
                if [ -f "$stamps/$stage" ]; then
                    echo "stamp: $stage inputs changed:"
                    diff "$stamps/$stage" "$stamps/$stage.next" | sed -n 's/^[<>] \([0-9a-f]\{64\}  \)\{0,1\}/  /p' | sort -u || true
                fi
            fi
            if [ -n "${changed[$stage]:-}" ]; then
                removed=$(outputs "$stage")
                [ -z "$removed" ] || echo "stamp: removing $stage results"
                rm -rf $removed "$stamps/$stage"
                built+=" $stage"
            else
                # ORFS goes by dates, so kept results are made newer than a fresh checkout, in stage order
                retouch < <(outputs "$stage")
                kept+=" $stage"
            fi
        done
        echo "stamp: unchanged:${kept:- none}; to build:${built:- none}"
        ;;

    # this stage and those that it is built from are built from the inputs that sync saw
    mark)
        [[ " ${stages[*]} " == *" ${2:-} "* ]] || { echo "stamp: no stage '${2:-}'" >&2; exit 2; }
        stage=$2
        while [ -n "$stage" ]; do
            [ ! -f "$stamps/$stage.next" ] || mv "$stamps/$stage.next" "$stamps/$stage"
            stage=${upstream[$stage]:-}
        done
        ;;

    # new dates for the given files, taken as oldest first, one stage at a time as sync does, with
    # -- between stages (tests/flow/stamp_dates.sh)
    retouch)
        shift
        group=()
        for file in "$@" --; do
            if [ "$file" = -- ]; then
                retouch < <([ ${#group[@]} -eq 0 ] || printf '%s\n' "${group[@]}")
                group=()
            else
                group+=("$file")
            fi
        done
        ;;

    *)
        echo "usage: stamp.sh sync | mark STAGE | retouch FILE..." >&2
        exit 2
        ;;
esac
