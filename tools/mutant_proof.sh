#!/bin/sh
# gatesyn and eqcheck steps of the mutant proofs (tests/mutant_proofs.sh). Every command line of the
# two tools for those proofs lives here, as the tools folder asks.
#
#   tools/mutant_proof.sh synth LEVEL SOURCES OUT   netlist of LEVEL from the RTL in SOURCES: OUT/net.v
#                                                  and OUT/stages
#   tools/mutant_proof.sh ref LEVEL SOURCES OUT     flat word-level reference of LEVEL: OUT/ref.v
#   tools/mutant_proof.sh check JOB GOLDEN NET LEVEL WALL
#                                                  eqcheck of the reference in GOLDEN against the
#                                                  netlist in NET, in the new folder JOB; exits with
#                                                  eqcheck's code (124 when the clock ran out)
#
# SOURCES is a folder laid out as the checkout (rtl/, tests/mutant_proofs/). LEVEL is one of
#   parser          idc_lane_parser alone
#   dispatch_lane   tests/mutant_proofs/idc_proof_dispatch_lane.sv: the four-lane dispatcher with
#                   one lane behind it as lane 2, the other lanes' handshake inputs free
# Both tools run on CPUs 0 to 3 (taskset) with 4 threads, so a proof takes at most 4 cores.
set -eu

kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
threads=4
cpus=${MUTANT_PROOF_CPUS:-0-3}

level_top() {
  case $1 in
    parser) echo idc_lane_parser ;;
    dispatch_lane) echo idc_proof_dispatch_lane ;;
    *) echo "unknown level $1" >&2; exit 5 ;;
  esac
}

level_files() {
  case $1 in
    parser) echo "$2/rtl/idc_pkg.sv $2/rtl/idc_lane_code.sv $2/rtl/idc_lane_parser.sv" ;;
    dispatch_lane)
      echo "$2/rtl/idc_pkg.sv $2/rtl/idc_clock_gate.sv $2/rtl/idc_sram_256x256.sv $2/rtl/idc_dispatcher.sv" \
        "$2/rtl/idc_lane_window.sv $2/rtl/idc_lane_code.sv $2/rtl/idc_lane_parser.sv" \
        "$2/rtl/idc_lane_store.sv $2/rtl/idc_lane.sv $2/tests/mutant_proofs/idc_proof_dispatch_lane.sv" ;;
  esac
}

# the slow-corner LVT cells, with the lane store's macro where the level holds one
level_libs() {
  for lib in "$kit"/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*; do echo "$lib"; done
  [ "$1" = parser ] || echo "$kit/fakeram7_256x256.lib"
}

cmd=$1
shift
case $cmd in
  synth)
    level=$1 src=$2 out=$3
    mkdir -p "$out"
    libs=$(level_libs "$level" | sed 's/^/--lib /')
    echo "create_clock -name clk -period 952 [get_ports clk]" > "$out/clk.sdc"
    # registers keep their names and polarity and no power-up value is chosen, so that the
    # netlist pairs with the reference by name and from the reset alone
    # shellcheck disable=SC2046
    taskset -c "$cpus" gatesyn --top "$(level_top "$level")" $libs --threads $threads --sdc "$out/clk.sdc" \
      --same-polarity --registers keep --keep-power-up --stages "$out/stages" -o "$out/net.v" \
      $(level_files "$level" "$src") > "$out/synth.log" 2>&1
    ;;

  ref)
    level=$1 src=$2 out=$3
    mkdir -p "$out"
    libs=$(level_libs "$level" | sed 's/^/--lib /')
    # shellcheck disable=SC2046
    taskset -c "$cpus" gatesyn ref --top "$(level_top "$level")" $libs --threads $threads \
      --findings "$out/findings.txt" -o "$out/ref.v" $(level_files "$level" "$src") > "$out/ref.log" 2>&1
    ;;

  check)
    job=$1 golden=$2 net=$3 level=$4 wall=$5
    # eqcheck refuses inputs in its working folder and paths through links: the job runs in the
    # real folder, with its inputs one folder below
    rm -rf "$job"
    mkdir -p "$job/in"
    job=$(cd "$job" && pwd -P)
    cp "$golden/ref.v" "$job/in/golden.v"
    cp "$golden/ref.v.boxes" "$job/in/golden.v.boxes"
    cp "$net/net.v" "$job/in/net.v"
    cp -r "$net/stages" "$job/in/stages"
    libs=$(level_libs "$level" | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g')
    top=$(level_top "$level")
    # mode reset: both designs from the same reset, each register that no reset sets powering up
    # as it likes (unset_registers left at fixed); x in the golden must match whatever value it takes
    cat > "$job/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/net.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
    cd "$job"
    status=0
    timeout $((wall + 120)) taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1 || status=$?
    exit $status
    ;;

  *)
    echo "usage: tools/mutant_proof.sh synth|ref|check ..." >&2
    exit 5
    ;;
esac
