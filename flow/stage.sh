#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 2 ]]; then
    echo "usage: flow/stage.sh ace_engine|ace_top synth|floorplan|global_place|place|abstract|timing|picture|ci_check" >&2
    exit 2
fi
level=$1
stage=$2
root=$(cd "$(dirname "$0")/.." && pwd)
work=${ACE_FLOW_WORK:-$root/build/flow}
config=$root/flow/$level/config.mk
results=$work/work/results/ihp-sg13g2/$level/base
reports=$work/$level
mkdir -p "$reports"

orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config"
      WORK_HOME="$work/work" NUM_CORES=6 ACE_FLOW_WORK="$work")
orfs_value() {
    "${orfs[@]}" -s "print-$1" | sed -n "s/^$1: //p"
}

# The resolved flow variables that an ORFS stage reads, one per line
stage_settings() {
    local objects skip
    objects=$(orfs_value OBJECTS_DIR)
    "${orfs[@]}" -s vars > /dev/null
    skip=$(python3 "$FLOW_HOME/scripts/non_stage_variables.py" "$1" | paste -sd '|')
    grep -Ev "^export ($skip)=" "$objects/vars.sh"
}

# STAGE INPUTS
# A stage reruns when the hash of its inputs differs from the one stored
# beside its result. Inputs are file contents and the values of the flow
# variables that the stage reads, never dates.
place_hooks=("$root/flow/common/connect_supplies.tcl" "$root/flow/common/fastroute.tcl" "$root"/flow/$level/*.tcl)
case $stage in
    synth)
        inputs=($(orfs_value VERILOG_FILES) $(find "$root/rtl" -maxdepth 1 -name '*.vh')
                $(orfs_value SDC_FILE) $(orfs_value ACE_ABSTRACT_FILES))
        result=$results/1_synth.odb ;;
    floorplan)
        inputs=("$results/1_synth.odb" "$results/1_synth.sdc" "$root/flow/common/make_tracks.tcl"
                "$root/flow/common/fastroute.tcl" "$root/flow/common/ports.tcl" "$root"/flow/$level/*.tcl
                $(orfs_value ACE_ABSTRACT_FILES))
        result=$results/2_floorplan.odb ;;
    global_place)
        inputs=("$results/2_floorplan.odb" "$results/2_floorplan.sdc" "${place_hooks[@]}")
        result=$results/3_3_place_gp.odb ;;
    place)
        inputs=("$results/2_floorplan.odb" "$results/2_floorplan.sdc" "${place_hooks[@]}")
        result=$results/3_place.odb ;;
    abstract)
        inputs=("$results/3_place.odb" "$results/3_place.sdc" "$root/flow/common/ideal_clock_view.py")
        result=$results/$level.lef ;;
    timing|picture)
        inputs=("$results/3_place.odb" $(orfs_value SDC_FILE) $(orfs_value SLOW_LIB_FILES)
                "$root/flow/common/report_timing.tcl" "$root/flow/common/picture.tcl")
        result=$reports/$stage.done ;;
    ci_check)
        inputs=("$results/3_3_place_gp.odb" $(orfs_value SDC_FILE) "$root/flow/common/check_place.tcl")
        result=$reports/ci_check.done ;;
    *)
        echo "stage.sh: unknown stage $stage" >&2
        exit 2 ;;
esac

case $stage in
    synth|floorplan) settings=$stage ;;
    abstract) settings=generate_abstract ;;
    *) settings=place ;;
esac
key=$( (stage_settings $settings; cat "${inputs[@]}") | sha256sum | cut -c1-32)
key_file=$result.key
if [[ -f $result && -f $key_file && $(cat "$key_file") == "$key" ]]; then
    echo "$level $stage: inputs unchanged, kept $result"
    exit 0
fi
rm -f "$key_file"

# STAGE COMMANDS
slow_libs=$(orfs_value SLOW_LIB_FILES)
case $stage in
    synth)
        "${orfs[@]}" clean_synth
        "${orfs[@]}" synth
        "${orfs[@]}" do-synth-report ;;
    floorplan)
        "${orfs[@]}" do-floorplan ;;
    global_place)
        "${orfs[@]}" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp ;;
    place)
        "${orfs[@]}" do-place ;;
    abstract)
        # One session per corner, so each view gets its own clock to output.
        # The placed database has no clock tree, yet write_timing_model
        # propagates the unbuffered clock net (11.2 ns at the slow corner)
        # while its arcs assume an ideal clock, so the top read engine
        # outputs 10 ns early. Until the views come from a database with a
        # tree, their clock tree paths are set to zero, like the top's
        # ideal clocks.
        for corner in slow typ fast; do
            "${orfs[@]}" ABSTRACT_SOURCE=3_place CORNERS=$corner do-generate_abstract
            python3 "$root/flow/common/ideal_clock_view.py" "$results/${level}_$corner.lib"
        done ;;
    timing)
        ACE_DB=$results/3_place.odb ACE_SDC=$(orfs_value SDC_FILE) ACE_REPORTS=$reports \
        SLOW_LIB_FILES=$slow_libs PLATFORM_DIR=$(orfs_value PLATFORM_DIR) SIGNOFF_MODE=func \
            openroad -no_init -threads 6 -exit "$root/flow/common/report_timing.tcl" \
            | tee "$reports/timing.log"
        touch "$result" ;;
    picture)
        QT_QPA_PLATFORM=offscreen ACE_DB=$results/3_place.odb ACE_PICTURE=$reports/$level.png \
        ACE_RESOLUTION=${ACE_RESOLUTION:-2.0} \
            openroad -no_init -exit "$root/flow/common/picture.tcl" > "$reports/picture.log" 2>&1
        touch "$result" ;;
    ci_check)
        # The flow's constraints, then each sign-off mode's
        sdc=$(orfs_value SDC_FILE)
        platform=$(orfs_value PLATFORM_DIR)
        for mode in flow func shift; do
            if [[ $mode == flow ]]; then scan_free=1; signoff_mode=func; else scan_free=0; signoff_mode=$mode; fi
            ACE_DB=$results/3_3_place_gp.odb ACE_SDC=$sdc ACE_SCAN_FREE=$scan_free SIGNOFF_MODE=$signoff_mode \
            SLOW_LIB_FILES=$slow_libs PLATFORM_DIR=$platform \
                openroad -no_init -threads 6 -exit "$root/flow/common/check_place.tcl" \
                | tee "$reports/ci_check_$mode.log"
        done
        touch "$result" ;;
esac

echo "$key" > "$key_file"
