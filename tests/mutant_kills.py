#!/usr/bin/env python3
"""Control mutants 90 and 100 of release 1.1's draw against the sign-off bench, without our watches."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Mutant 90 inverts bit 2 of the packed free_write, which the draw calls free_write[2]: bit 0 of
# lane 1's pointer. Every reader sees the inverted bit, the flop's own hold and increment
# included, so the flop gets a name of its own and lane 1's pointer is its output with bit 0
# inverted.
RING_FLOPS = """    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_head[i] <= '0;
        ring_used[i] <= '0;
        free_read[i] <= '0;
        free_write[i] <= '0;
      end else begin
        ring_used[i] <= ring_used[i] + added - removed;
        if (push) begin
          ring_head[i] <= ring_head[i] + pushed_words[9:0];
          free_write[i] <= free_write[i] + 2'd1;
        end
"""
RING_FLOPS_90 = """    logic [1:0] write_flop;
    assign free_write[i] = (i == 1) ? (write_flop ^ 2'b01) : write_flop;

    always_ff @(posedge clk) begin
      if (!rst_n) write_flop <= '0;
      else if (push) write_flop <= free_write[i] + 2'd1;
      else write_flop <= free_write[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_head[i] <= '0;
        ring_used[i] <= '0;
        free_read[i] <= '0;
      end else begin
        ring_used[i] <= ring_used[i] + added - removed;
        if (push) begin
          ring_head[i] <= ring_head[i] + pushed_words[9:0];
        end
"""

CHECKPOINT = '            stored_fresh <= stored_fresh || fresh != 0;\n'

# case: (edits as file, text, replacement), the runs, whether the runs must pass
CASES = {
    'clean': ([], ['lossless', 'mixed'], True),
    '90': ([('rtl/idc_dispatcher.sv', RING_FLOPS, RING_FLOPS_90)], ['lossless'], False),
    '100': ([('rtl/idc_lane_parser.sv', CHECKPOINT,
              '            stored_fresh <= !(stored_fresh || fresh != 0);\n')], ['mixed'], False),
    # as drawn, in lane 0 alone: a parameter carries the lane number down to the parser
    '100-lane0': ([('rtl/idc_lane_parser.sv', CHECKPOINT,
                    '            stored_fresh <= (LANE == 0) ? !(stored_fresh || fresh != 0)'
                    ' : (stored_fresh || fresh != 0);\n'),
                   ('rtl/idc_lane_parser.sv', 'module idc_lane_parser (',
                    'module idc_lane_parser #(parameter int LANE = 0) ('),
                   ('rtl/idc_lane.sv', 'module idc_lane\n  import idc_pkg::*;\n(',
                    'module idc_lane\n  import idc_pkg::*;\n#(parameter int LANE = 0) ('),
                   ('rtl/idc_lane.sv', 'idc_lane_parser u_parser (',
                    'idc_lane_parser #(.LANE(LANE)) u_parser ('),
                   ('rtl/idc_top.sv', '    idc_lane u_lane (', '    idc_lane #(.LANE(i)) u_lane (')],
                  ['mixed'], False),
}


def write_copy(folder, edits):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / 'rtl', folder / 'rtl')
    for name, text, replacement in edits:
        path = folder / name
        source = path.read_text()
        if source.count(text) != 1:
            sys.exit(f'{name}: the text to replace is not there exactly once')
        path.write_text(source.replace(text, replacement))


def build(folder, jobs):
    design = json.loads((ROOT / 'design.json').read_text())
    sources = [str(folder / name) for name in design['files']]
    bench = [str(ROOT / name) for name in design['bench']['files']]
    models = sorted(str(path) for path in (ROOT / 'tb' / 'models').glob('*.sv'))
    command = ['verilator', '--binary', '--timing', '--timescale', design['bench']['timescale'],
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MODDUP',
               '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '-DFUNCTIONAL', '-DUNIT_DELAY=',
               '--x-initial', 'unique', '--x-assign', 'unique', '-O2', '-j', str(jobs),
               '--top-module', design['bench']['top'], '-Mdir', str(folder / 'obj'), '-o', 'bench',
               *models, *sources, *bench]
    with open(folder / 'build.log', 'w') as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f'build failed, see {folder / "build.log"}')


def run(folder, name):
    """The run as sign-off starts it: seed 1 and every register not reset starting at ones."""
    start = time.time()
    with open(folder / f'{name}.log', 'w') as log:
        subprocess.run([str(folder / 'obj' / 'bench'), '+verilator+seed+1', '+verilator+rand+reset+1',
                        f'+test={name}', '+period_ns=0.952'], cwd=ROOT, stdout=log,
                       stderr=subprocess.STDOUT)
    lines = [line for line in (folder / f'{name}.log').read_text().splitlines()
             if not line.startswith('- ')]
    return (lines[-1] if lines else 'no output'), time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('cases', nargs='*', default=list(CASES), help='cases (default: all)')
    parser.add_argument('--scratch', default='build/mutant_kills', help='folder for the copies')
    parser.add_argument('--runs', help='runs for every case, with commas between them')
    parser.add_argument('--jobs', type=int, default=4, help='build jobs (default 4)')
    parser.add_argument('--reuse', action='store_true', help='run the builds already in the scratch folder')
    args = parser.parse_args()
    scratch = (ROOT / args.scratch).resolve()
    wrong = []
    for case in args.cases:
        edits, runs, must_pass = CASES[case]
        folder = scratch / case
        if not (args.reuse and (folder / 'obj' / 'bench').exists()):
            write_copy(folder, edits)
            build(folder, args.jobs)
        for name in args.runs.split(',') if args.runs else runs:
            result, seconds = run(folder, name)
            passed = result == 'BENCH PASS'
            verdict = ('passes' if passed else 'fails') if must_pass else \
                ('survives' if passed else 'killed')
            print(f'{case:10s} {name:12s} {seconds:6.1f} s  {verdict:9s} {result}', flush=True)
            if passed != must_pass:
                wrong.append(f'{case}/{name}')
    if wrong:
        print('not as expected: ' + ' '.join(wrong))
        sys.exit(1)


if __name__ == '__main__':
    main()
