#!/usr/bin/env python3
# Usage: python3 tests/lanes/trace_rate.py [LANES ...]
import collections
import glob
import os
import subprocess
import sys

TRACE = r'''
  // Trace
  integer trace_file;
  longint trace_cycle = 0;

  initial trace_file = $fopen(trace_path, "w");

  always @(posedge clk) begin
    trace_cycle <= trace_cycle + 1;
    if (rst_n) begin
      $fwrite(trace_file, "%0d st=%0d cnt=%0d gs=%0d gl=%0d gd=%0d ds=%0d wn=%0d ph=%0d rf=%0d hf=%0d wr=%0d cs=",
              trace_cycle, stall, stall ? 0 : count, grant_step, grant_load, grant_drain, drain_second,
              write_next, phase_granted, ready_found, hold_found, wr_en);
      for (int c = 0; c < CONTEXTS; c++) $fwrite(trace_file, "%0d", ctx_state[c]);
      $fwrite(trace_file, " ck=");
      for (int c = 0; c < CONTEXTS; c++) $fwrite(trace_file, "%0d", ctx_step[c]);
      $fwrite(trace_file, "\n");
    end
  end

endmodule
'''

STATES = {'0': 'FREE', '1': 'LOAD', '2': 'READY', '3': 'RUN', '4': 'DRAIN'}


def build_and_run(lanes):
    work = f'build/lanes/trace_{lanes}'
    cases = f'{work}/cases'
    os.makedirs(cases, exist_ok=True)

    # Traced copy
    text = open('rtl/qrd_sequencer.sv').read().rstrip()
    assert text.endswith('endmodule')
    trace = TRACE.replace('trace_path', '"' + os.path.abspath(f'{work}/trace.txt') + '"')
    open(f'{work}/qrd_sequencer.sv', 'w').write(text[:-len('endmodule')] + trace.lstrip('\n'))

    # Cases and build, as the lane-count check makes them
    subprocess.run(['python3', 'model/gen_cases.py', '--lanes', str(lanes), '--out', cases],
                   check=True, stdout=subprocess.DEVNULL)
    rtl = [f for f in sorted(glob.glob('rtl/*.sv')) if not f.endswith('qrd_sequencer.sv')]
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-j', '2',
               '--top-module', 'lanes_tb', f'-GLANES={lanes}', '-Mdir', f'{work}/obj', '-o', 'sim',
               'rtl/model/fakeram7_64x256.sv', 'tb/cells/ICGx1_ASAP7_75t_L.v', *rtl,
               f'{work}/qrd_sequencer.sv', 'tb/qrd_bench.sv', 'tests/lanes/lanes_tb.sv']
    with open(f'{work}/build.log', 'w') as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)

    run = subprocess.run([f'{work}/obj/sim', '+test=rate', '+case=rate_exact', f'+casedir={cases}',
                          '+period_ns=0.889'], capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if line.startswith('rate:') or 'BENCH' in line:
            print(line)
    return f'{work}/trace.txt'


def read_trace(path):
    rows = []
    for line in open(path):
        fields = line.split()
        row = dict(field.split('=') for field in fields[1:])
        row['t'] = int(fields[0])
        rows.append(row)
    return rows


def turning_over(row):
    # A context draining, free, loading, or loaded and waiting for its first step read
    return any(s in '014' or (s == '2' and k == '0') for s, k in zip(row['cs'], row['ck']))


def report(lanes, rows):
    # Window of the bench: result sets 8 to 88
    writes = [r['t'] for r in rows if r['wr'] == '1']
    first, last = writes[8], writes[88]
    exacts = 80
    window = [r for r in rows if first <= r['t'] < last]
    cycles = last - first
    contexts = len(rows[0]['cs'])
    print(f'LANES {lanes}: {cycles} cycles for {exacts} exacts, {cycles / exacts:.3f} per exact, '
          f'{128 / lanes:.3f} expected')

    # Lane slots
    issued = sum(int(r['cnt']) for r in window)
    idle = collections.Counter()
    span = collections.Counter()
    for r in window:
        key = 'turnover' if turning_over(r) else 'steps only'
        span[key] += 1
        idle[key] += lanes - int(r['cnt'])
    print(f'  lane slots per exact: {issued / exacts:.1f} issued, '
          f'{(lanes * cycles - issued) / exacts:.2f} idle')
    for key in ('steps only', 'turnover'):
        print(f'    {key:10s} {span[key] / exacts:6.2f} cycles per exact, '
              f'{idle[key] / exacts:6.2f} idle lane slots')

    # Context states
    occupancy = collections.Counter()
    for r in window:
        for s, k in zip(r['cs'], r['ck']):
            name = STATES[s]
            occupancy[name + (' at step 0' if name == 'READY' and k == '0' else '')] += 1
    print(f'  context cycles per exact, over {contexts} contexts:')
    for name in ('RUN', 'READY', 'READY at step 0', 'DRAIN', 'FREE', 'LOAD'):
        print(f'    {name:16s} {occupancy[name] / exacts:7.2f}  ({occupancy[name] / exacts / contexts:6.3f} cycles)')

    # State spans
    spans = collections.defaultdict(list)
    for c in range(contexts):
        state, start, step = None, None, None
        for r in rows:
            if r['cs'][c] != state:
                if state is not None and first <= start < last:
                    name = STATES[state]
                    spans[name + (' at step 0' if name == 'READY' and step == '0' else '')].append(r['t'] - start)
                state, start, step = r['cs'][c], r['t'], r['ck'][c]
    print('  state spans, mean (min to max) cycles:')
    for name in ('RUN', 'READY', 'READY at step 0', 'DRAIN', 'FREE', 'LOAD'):
        values = spans[name]
        if values:
            print(f'    {name:16s} {sum(values) / len(values):6.2f} ({min(values)} to {max(values)}), {len(values)} spans')

    # Working-buffer port, in and out of turnovers
    port = collections.Counter()
    for r in window:
        if r['st'] == '1':
            use = 'stalled'
        elif r['wn'] == '1':
            use = 'write-back'
        elif r['ds'] == '1' or r['gd'] == '1':
            use = 'drain'
        elif r['gl'] == '1':
            use = 'load'
        elif r['gs'] == '1':
            use = 'step read'
        elif r['ph'] == '1':
            use = 'idle, after a phase read'
        elif r['rf'] == '0':
            use = 'idle, no context ready'
        elif r['hf'] == '0':
            use = 'idle, held steps full'
        else:
            use = 'idle, other'
        port[use, 'turnover' if turning_over(r) else 'steps only'] += 1
    print('  port cycles per exact:        all  steps only  turnover')
    for use in ('write-back', 'step read', 'drain', 'load', 'idle, after a phase read',
                'idle, no context ready', 'idle, held steps full', 'idle, other', 'stalled'):
        steps, turnover = port[use, 'steps only'] / exacts, port[use, 'turnover'] / exacts
        if steps or turnover:
            print(f'    {use:26s} {steps + turnover:6.2f} {steps:11.2f} {turnover:9.2f}')

    # Result-set bursts
    bursts = [[writes[0]]]
    for t in writes[1:]:
        if t - bursts[-1][-1] > 60:
            bursts.append([t])
        else:
            bursts[-1].append(t)
    print('  result writes in bursts (sets, cycles first to last): ' +
          ', '.join(f'{len(b)}/{b[-1] - b[0]}' for b in bursts))


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
    for lanes in [int(a) for a in sys.argv[1:]] or [5]:
        report(lanes, read_trace(build_and_run(lanes)))


if __name__ == '__main__':
    main()
