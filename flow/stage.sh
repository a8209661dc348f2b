#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 2 ]]; then
    echo "usage: flow/stage.sh ace_engine|ace_top synth|floorplan|global_place|place|abstract|cts|grt|route|final|eco|views|timing|picture|ci_check" >&2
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

# Thread counts are pinned per level, so runs repeat exactly. The two levels
# can run side by side on 15 cores. Yosys runs single-threaded, because ABC
# on its thread pool can map a different netlist from run to run (Yosys
# issue 6170).
threads=8
[[ $level == ace_top ]] && threads=6
export YOSYS_MAX_THREADS=1
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config"
      WORK_HOME="$work/work" NUM_CORES=$threads ACE_FLOW_WORK="$work")
orfs_value() {
    "${orfs[@]}" -s "print-$1" | sed -n "s/^$1: //p"
}

# The resolved flow variables that an ORFS stage reads, one per line
stage_settings() {
    local objects skip
    objects=$(orfs_value OBJECTS_DIR)
    "${orfs[@]}" -s vars > /dev/null
    skip=$(python3 "$FLOW_HOME/scripts/non_stage_variables.py" "$1" | paste -sd '|')
    # The RESULTS_ lists name the files already in the results folder, so
    # they grow as the flow runs. Kept, they made a second make on a clean
    # checkout run every stage again from synthesis.
    skip="$skip|RESULTS_(DEF|GDS|OAS|V)"
    # A variable given on the project's make command line reaches the
    # flow's variables too. SIGNOFF_FLAGS=--record made make signoff run
    # every stage again after a make top.
    skip="$skip|SIGNOFF_FLAGS"
    # The flow does not know the hooks' own variables, so each is kept only
    # for the stages whose hooks read it
    case $1 in
        place) ;;
        *) skip="$skip|ACE_SCAN_CHAINS" ;;
    esac
    case $1 in
        cts) ;;
        *) skip="$skip|ACE_SRAM_CLOCK_LEAD|ACE_CRITICAL_PULL|ACE_PULL_[A-Z_]*" ;;
    esac
    case $stage in
        eco) ;;
        *) skip="$skip|ACE_ECO[A-Z_]*" ;;
    esac
    case $stage in
        route|eco) ;;
        *) skip="$skip|ACE_DECAP[A-Z_]*" ;;
    esac
    grep -Ev "^export ($skip)=" "$objects/vars.sh"
}

# STAGE INPUTS
# A stage reruns when the hash of its inputs differs from the one stored
# beside its result. Inputs are file contents and the values of the flow
# variables that the stage reads, never dates.
# The engine's timing views are inputs of every top stage that times, since
# a new view leaves the top's floorplan as it was.
place_hooks=("$root/flow/common/connect_supplies.tcl" "$root/flow/common/fastroute.tcl"
             "$root/flow/common/scan_stitch.tcl"
             "$root/flow/common/mirroring.tcl" "$root"/flow/$level/*.tcl
             $(orfs_value ACE_ABSTRACT_FILES))
handoff=$root/build/$level
eco_results=$work/work/results/ihp-sg13g2/$level/eco
eco=$(orfs_value ACE_ECO)
final_results=$results
[[ $eco == 1 ]] && final_results=$eco_results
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
        inputs=("$results/4_cts.odb" "$results/4_cts.sdc")
        result=$work/views/$level/$level.lef ;;
    cts)
        inputs=("$results/3_place.odb" "$results/3_place.sdc" $(orfs_value SDC_FILE)
                "$root/flow/common/post_cts.tcl" "$root/flow/common/clock_pin_slew.tcl" "${place_hooks[@]}")
        result=$results/4_cts.odb ;;
    grt)
        inputs=("$results/4_cts.odb" "$results/4_cts.sdc" "${place_hooks[@]}")
        result=$results/5_1_grt.odb ;;
    route)
        inputs=("$results/5_1_grt.odb" "$results/5_1_grt.sdc" "${place_hooks[@]}" "$root/flow/common/decap.tcl" "$root/flow/common/row_space.tcl")
        result=$results/5_route.odb ;;
    final)
        inputs=("$results/5_route.odb" "$results/5_route.sdc" "${place_hooks[@]}")
        result=$results/6_final.gds ;;
    eco)
        inputs=("$results/6_final.odb" "$results/6_final.sdc" "$results/6_final.spef" $(orfs_value SDC_FILE)
                "$root/flow/common/eco.tcl" "$root/flow/common/clock_pin_slew.tcl" "${place_hooks[@]}" $(orfs_value ACE_ECO_LAYER_RC)
                "$root/scripts/flat_timing.tcl" $(orfs_value ACE_ECO_ENGINE_NETLIST) $(orfs_value ACE_ECO_ENGINE_SPEF)
                "$root/flow/common/decap.tcl" "$root/flow/common/row_space.tcl")
        result=$eco_results/6_final.gds ;;
    views)
        # The shift views of this level are written over the shift views of
        # the levels below, named as their functional views with shift_
        # before the corner.
        below=$(orfs_value ACE_ABSTRACT_FILES)
        shift_below=$(printf '%s\n' $below | sed -nE 's#(/build/([a-z_]+)/\2)_(slow|typ|fast)\.lib$#\1_shift_\3.lib#p')
        inputs=("$final_results/6_final.odb" "$final_results/6_final.gds" "$final_results/6_final.spef"
                "$final_results/6_final.v" "$results/1_2_yosys.v" "$results/scan_chains.txt" $(orfs_value SDC_FILE)
                $below $shift_below "$root/flow/common/view_constraints.tcl"
                "$root/flow/common/view_timing.tcl")
        result=$handoff/$level.lef ;;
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

if [[ $stage == eco && $eco != 1 ]]; then
    echo "$level eco: ACE_ECO is not set, no timing ECO"
    exit 0
fi

case $stage in
    synth|floorplan|cts|grt|route|final) settings=$stage ;;
    eco) settings=final ;;
    abstract|views) settings=generate_abstract ;;
    *) settings=place ;;
esac
# The flow writes its variables to one file per level, so two stages of a
# level that start together take turns here.
exec 9>"$reports/settings.lock"
flock 9
mkdir -p "$(dirname "$result")"
stage_settings $settings > "$result.settings"
key=$( (cat "$result.settings" "${inputs[@]}") | sha256sum | cut -c1-32)
flock -u 9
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
        "${orfs[@]}" do-floorplan
        # scan_replace in the floorplan hook drops the pins from every path
        # exception that names them, so a crossing's false hold path from
        # one clock to a synchronizer became one from that clock to
        # everything. The names do not change, so the constraints as
        # synthesis wrote them go on to placement instead.
        cp "$results/1_synth.sdc" "$results/2_1_floorplan.sdc"
        cp "$results/1_synth.sdc" "$results/2_floorplan.sdc" ;;
    global_place)
        "${orfs[@]}" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp ;;
    place)
        "${orfs[@]}" do-place ;;
    abstract)
        # Views of the block with its clock tree, so that the top can be
        # built before the block is routed. One session per corner, so that
        # each view keeps its own clock to output.
        mkdir -p "$work/views/$level"
        for corner in slow typ fast; do
            "${orfs[@]}" ABSTRACT_SOURCE=4_cts CORNERS=$corner do-generate_abstract
            cp "$results/${level}_$corner.lib" "$work/views/$level/"
        done
        cp "$results/$level.lef" "$work/views/$level/" ;;
    cts)
        "${orfs[@]}" do-cts ;;
    grt)
        "${orfs[@]}" do-5_1_grt ;;
    route)
        "${orfs[@]}" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc ;;
    final)
        "${orfs[@]}" do-finish
        "${orfs[@]}" do-gds ;;
    eco)
        # The timing ECO starts from the routed database in a flow variant
        # of its own, whose final report and GDS are then made as usual.
        # Nets that a round adds have no parasitics until the final report
        # extracts them, so each later round starts from that extraction.
        mkdir -p "$eco_results"
        rounds=$(orfs_value ACE_ECO_ROUNDS)
        source_results=$results
        for ((round = 1; round <= ${rounds:-1}; round++)); do
            for view in odb sdc spef; do
                cp "$source_results/6_final.$view" "$eco_results/6_0_source.$view"
            done
            log_stem=6_0_eco
            [[ $round -gt 1 ]] && log_stem=6_0_eco_$round
            rm -f "$eco_results/6_0_eco_changes"
            ACE_ECO_ROUND=$round "${orfs[@]}" FLOW_VARIANT=eco RUN_SCRIPT="$root/flow/common/eco.tcl" \
                RUN_LOG_NAME_STEM=$log_stem run
            # A round that changed nothing ends the ECO (flow/common/eco.tcl)
            if [[ ! -s $eco_results/6_0_eco_changes ]]; then
                echo "stage.sh: ECO round $round wrote no count of its changes" >&2
                exit 1
            fi
            if [[ $round -gt 1 && $(cat "$eco_results/6_0_eco_changes") == "0 0" ]]; then
                echo "$level eco: round $round changed nothing, the ECO ends with round $((round - 1))"
                break
            fi
            "${orfs[@]}" FLOW_VARIANT=eco do-6_report
            cp "$eco_results/6_1_fill.sdc" "$eco_results/6_final.sdc"
            source_results=$eco_results
        done
        "${orfs[@]}" FLOW_VARIANT=eco do-gds ;;
    views)
        variant=base
        [[ $eco == 1 ]] && variant=eco
        mkdir -p "$handoff"
        cp "$final_results/6_final.odb" "$handoff/final.odb"
        cp "$final_results/6_final.gds" "$handoff/final.gds"
        cp "$final_results/6_final.v" "$handoff/final.v"
        cp "$results/1_2_yosys.v" "$handoff/synth.v"
        cp "$results/scan_chains.txt" "$handoff/scan_chains.txt"
        rm -f "$handoff/final.spef" "$handoff/final.sdc"

        # Parasitics per corner
        # The flow's extraction is nominal. Sign-off extracts once with the
        # same rules and scales the capacitance unit by 1.12 at the slow corner
        # and 0.88 at the fast corner, so the views do the same.
        for corner in slow typ fast; do
            case $corner in
                slow) scale=1.12 ;;
                typ) scale=1 ;;
                fast) scale=0.88 ;;
            esac
            sed "s/^\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" "$final_results/6_final.spef" > "$handoff/${level}_$corner.spef"
            if [[ $(grep -c '^\*C_UNIT' "$handoff/${level}_$corner.spef") != 1 ]] ||
               ! grep -q "^\*C_UNIT $scale PF\$" "$handoff/${level}_$corner.spef"; then
                echo "stage.sh: $final_results/6_final.spef has no single capacitance unit of 1 PF" >&2
                exit 1
            fi
        done

        # Constraints per mode
        for mode in func shift; do
            ACE_VIEW_MODE=$mode ACE_HANDOFF=$handoff \
                "${orfs[@]}" FLOW_VARIANT=$variant CORNERS="slow typ fast" \
                RUN_SCRIPT="$root/flow/common/view_constraints.tcl" RUN_LOG_NAME_STEM=views_$mode run
            test -s "$handoff/${level}_$mode.sdc"
        done

        # Timing models
        # write_timing_model counts a clock port's driving cell into every arc,
        # so the models are written from each mode's constraints without the
        # drivers on the clock ports.
        for mode in func shift; do
            mode_sdc=$handoff/${level}_$mode.sdc
            model_sdc=$reports/timing_model_$mode.sdc
            clock_ports=$(sed -n 's/^create_clock .*\[get_ports {\([^}]*\)}\]$/\1/p' "$mode_sdc")
            if [[ -z $clock_ports ]]; then
                echo "stage.sh: no clock port in $mode_sdc" >&2
                exit 1
            fi
            cp "$mode_sdc" "$model_sdc"
            for port in $clock_ports; do
                driver="^set_driving_cell .* \[get_ports {$port}\]$"
                if [[ $(grep -c "$driver" "$model_sdc") != 1 ]]; then
                    echo "stage.sh: $mode_sdc has no single driving cell on $port" >&2
                    exit 1
                fi
                grep -v "$driver" "$model_sdc" > "$model_sdc.part"
                mv "$model_sdc.part" "$model_sdc"
                if grep "^set_driving_cell" "$model_sdc" | grep -qF "{$port}"; then
                    echo "stage.sh: $model_sdc still drives $port" >&2
                    exit 1
                fi
            done
        done

        # One session per mode and corner, so that each view keeps its own
        # clock to output. The abstract is written in the functional slow one.
        # A shift session reads the shift views of the levels below in place
        # of their functional ones.
        for mode in func shift; do
            for corner in slow typ fast; do
                view=${level}_$corner.lib
                libs=()
                if [[ $mode == shift ]]; then
                    view=${level}_shift_$corner.lib
                    lib_key=${corner^^}_LIB_FILES
                    corner_libs=$(orfs_value "$lib_key")
                    shift_libs=$(sed -E "s#(/build/([a-z_]+)/\2)_$corner\.lib#\1_shift_$corner.lib#g" <<< "$corner_libs")
                    for lib in $shift_libs; do
                        test -s "$lib" || { echo "stage.sh: no shift view $lib" >&2; exit 1; }
                    done
                    libs=("$lib_key=$shift_libs")
                fi
                ACE_VIEW_MODE=$mode ACE_MODEL_SDC=$reports/timing_model_$mode.sdc ACE_VIEW=$handoff/$view \
                ACE_HANDOFF=$handoff \
                    "${orfs[@]}" "${libs[@]}" FLOW_VARIANT=$variant CORNERS=$corner \
                    RUN_SCRIPT="$root/flow/common/view_timing.tcl" RUN_LOG_NAME_STEM=views_${mode}_$corner run
                test -s "$handoff/$view"
            done
        done
        test -s "$handoff/$level.lef"

        QT_QPA_PLATFORM=offscreen ACE_DB=$handoff/final.odb ACE_PICTURE=$handoff/$level.png \
        ACE_RESOLUTION=${ACE_RESOLUTION:-2.0} \
            openroad -no_init -exit "$root/flow/common/picture.tcl" > "$reports/final_picture.log" 2>&1 ;;
    timing)
        ACE_DB=$results/3_place.odb ACE_SDC=$(orfs_value SDC_FILE) ACE_REPORTS=$reports \
        SLOW_LIB_FILES=$slow_libs PLATFORM_DIR=$(orfs_value PLATFORM_DIR) SIGNOFF_MODE=func \
            openroad -no_init -threads $threads -exit "$root/flow/common/report_timing.tcl" \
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
                openroad -no_init -threads $threads -exit "$root/flow/common/check_place.tcl" \
                | tee "$reports/ci_check_$mode.log"
        done
        touch "$result" ;;
esac

echo "$key" > "$key_file"
