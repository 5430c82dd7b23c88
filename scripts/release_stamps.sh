#!/bin/bash
# ============================================================================
# release_stamps.sh   Content stamps of the release stages at two commits
# ============================================================================
# usage: scripts/release_stamps.sh BASE_COMMIT [COMMIT] [WORK_FOLDER]
#
# Exports both commits, builds the content stamps of every release stage in
# each (the release 1.0.1 flow from synthesis to the final stage, and the
# release 1.1 ECO from its patched copy to its final stage) in one shared
# build folder, and compares them. The stamps hold the md5 of each stage's
# files and settings, so equal stamps mean that make rebuilds the releases
# from the same inputs. Synthesis runs where its stamp needs the netlist.
# Exits 0 when every stamp is equal, 1 when one differs, 2 on an error.
set -uo pipefail

fail() {
    echo "STAMPS ERROR $*"
    exit 2
}

[[ $# -ge 1 && $# -le 3 ]] || fail "usage: $0 BASE_COMMIT [COMMIT] [WORK_FOLDER]"
repo=$(git rev-parse --show-toplevel 2>/dev/null) || fail "not in a git checkout"
base=$(git -C "$repo" rev-parse --verify "$1^{commit}" 2>/dev/null) || fail "unknown commit $1"
other=$(git -C "$repo" rev-parse --verify "${2:-HEAD}^{commit}" 2>/dev/null) || fail "unknown commit ${2:-HEAD}"
work=$(realpath -m "${3:-$repo/build/release_stamps}")

# Stamps of the release stages, from the project root
stamps=(build/synth/grapnel_mod.md5
        build/flow/1_synth.md5 build/flow/2_floorplan.md5 build/flow/3_pdn.md5
        build/flow/4_1_gpl.md5 build/flow/4_2_place.md5 build/flow/5_1_cts.md5
        build/flow/5_2_repair.md5 build/flow/5_3_grt.md5 build/flow/5_4_route.md5
        build/flow/5_5_eco.md5 build/flow/6_final.md5
        build/eco/src.md5 build/eco/synth/grapnel_mod.md5 build/eco/patch/patch.md5
        build/eco/flow/5_4_route.md5 build/eco/flow/5_5_eco.md5 build/eco/flow/6_final.md5)

rm -rf "$work" || fail "cannot clear $work"
mkdir -p "$work/build" || fail "cannot create $work"
for side in base other; do
    commit=${!side}
    tree=$work/$side
    mkdir -p "$tree" "$work/stamps_$side"
    git -C "$repo" archive "$commit" | tar -x -C "$tree" || fail "cannot export $commit"
    ln -s "$work/build" "$tree/build"
    echo "stamps: $side is $commit"
    (cd "$tree" && make --no-print-directory "${stamps[@]}") > "$work/make_$side.log" 2>&1 \
        || fail "make of the stamps failed at $commit, see $work/make_$side.log"
    for stamp in "${stamps[@]}"; do
        [[ -s $tree/$stamp ]] || fail "no stamp $stamp at $commit"
        name=${stamp#build/}
        echo "$(cut -d' ' -f1 "$tree/$stamp")  $name" >> "$work/stamps_$side.txt"
    done
done

different=0
while read -r sum name; do
    theirs=$(awk -v name="$name" '$2 == name { print $1 }' "$work/stamps_other.txt")
    if [[ $sum == "$theirs" ]]; then
        echo "EQUAL   $name $sum"
    else
        echo "DIFFERS $name ${base:0:7} $sum, ${other:0:7} ${theirs:-none}"
        different=$((different + 1))
    fi
done < "$work/stamps_base.txt"
if [[ $different -gt 0 ]]; then
    echo "STAMPS DIFFER: $different of ${#stamps[@]} release stage stamps at ${other:0:7} differ from ${base:0:7}"
    exit 1
fi
echo "STAMPS EQUAL: ${#stamps[@]} release stage stamps at ${other:0:7} equal those at ${base:0:7}"
