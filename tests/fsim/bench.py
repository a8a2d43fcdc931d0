import os
import re
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))


def testbench(net, settings, patterns, longest, force=None):
    chains = settings['chains']
    clocks = list(dict.fromkeys(settings['capture_order'] + [settings['scan_clock']]))
    scan_in, scan_out = settings['scan_in'], settings['scan_out']
    scan_enable, test_mode = settings['scan_enable'], settings['test_mode']
    scalar_inputs = sorted({re.sub(r'\[\d+\]$', '', p) for p in net.inputs} - {scan_in})
    outputs = sorted({re.sub(r'\[\d+\]$', '', p) for p in net.outputs} - {scan_out})
    lines = ['`timescale 1ns/1ps', 'module tb;']
    lines += [f'  reg {name};' for name in scalar_inputs]
    lines += [f'  reg [{chains - 1}:0] {scan_in};', f'  wire [{chains - 1}:0] {scan_out};']
    lines += [f'  wire {name};' for name in outputs]
    connections = ', '.join(f'.{n}({n})' for n in scalar_inputs + outputs + [scan_in, scan_out])
    lines += [f'  {net.name} dut ({connections});',
              '  reg [31:0] prpg, misr, word;',
              f'  reg [{chains - 1}:0] sampled;',
              '  integer p, t, i;',
              '',
              '  function [31:0] step(input [31:0] value);',
              "    step = (value >> 1) ^ (value[0] ? 32'h80200003 : 32'h0);",
              '  endfunction',
              '',
              '  task shift_cycle(input absorb);',
              '    begin',
              f'      {scan_enable} = 1;',
              f'      for (i = 0; i < {chains}; i = i + 1)',
              f'        {scan_in}[i] = prpg[i % 32] ^ prpg[(i + 7) % 32] ^ prpg[(i + 19) % 32];',
              '      #5;',
              '      word = 0;',
              f'      sampled = {scan_out};',
              f'      for (i = 0; i < {chains}; i = i + 1)',
              f'        word[i % 32] = word[i % 32] ^ {scan_out}[i];',
              '      ' + ' '.join(f'{c} = 1;' for c in clocks),
              '      #5;',
              '      ' + ' '.join(f'{c} = 0;' for c in clocks),
              '      #5;',
              '      if (absorb) begin',
              '        misr = step(misr) ^ word;',
              '        $display("out %b", sampled);',
              '      end',
              '      prpg = step(prpg);',
              '    end',
              '  endtask',
              '',
              '  task capture;',
              '    begin',
              f'      {scan_enable} = 0;',
              f'      for (i = 0; i < {chains}; i = i + 1)',
              f'        {scan_in}[i] = prpg[i % 32] ^ prpg[(i + 7) % 32] ^ prpg[(i + 19) % 32];',
              '      #5;']
    for clock in settings['capture_order']:
        lines += [f'      {clock} = 1;', '      #5;', f'      {clock} = 0;', '      #5;']
    lines += ['    end',
              '  endtask',
              '',
              '  initial begin']
    for target, value in (force or {}).items():
        lines.append(f"    force {target} = 1'b{value};")
    for name in scalar_inputs:
        value = 1 if name == test_mode else settings['held'].get(name, 0)
        lines.append(f'    {name} = {value};')
    lines += ['    prpg = 1;',
              '    misr = 0;',
              f'    for (p = 0; p < {patterns}; p = p + 1) begin',
              f'      for (t = 0; t < {longest}; t = t + 1)',
              '        shift_cycle(p > 0);',
              '      capture;',
              '    end',
              f'    for (t = 0; t < {longest}; t = t + 1)',
              '      shift_cycle(1);',
              '    $display("signature %08h", misr);',
              '    $finish;',
              '  end',
              'endmodule']
    return '\n'.join(lines) + '\n'


def simulate(net, settings, patterns, scratch, netlist, force=None):
    from lbist_model import Simulator
    longest = Simulator(net, settings).longest
    os.makedirs(scratch, exist_ok=True)
    tag = net.name + ''.join(f'_{re.sub(r"[^A-Za-z0-9]", "", k)}{v}' for k, v in (force or {}).items())
    bench = os.path.join(scratch, f'tb_{tag}.v')
    binary = os.path.join(scratch, f'tb_{tag}.vvp')
    with open(bench, 'w') as out:
        out.write(testbench(net, settings, patterns, longest, force))
    subprocess.run(['iverilog', '-g2005', '-o', binary, bench, os.path.join(HERE, 'bench_cells.v'), netlist],
                   check=True, capture_output=True, text=True)
    done = subprocess.run(['vvp', '-n', binary], check=True, capture_output=True, text=True)
    match = re.search(r'signature ([0-9a-fxz]{8})', done.stdout)
    if not match:
        raise RuntimeError('bench printed no signature')
    outs = [line.split()[1][::-1] for line in done.stdout.splitlines() if line.startswith('out ')]
    unloads = []
    for pattern in range(patterns):
        cycles = outs[pattern * longest:(pattern + 1) * longest]
        unloads.append([''.join(cycle[chain] for cycle in cycles) for chain in range(settings['chains'])])
    return match.group(1), unloads


def signature(net, settings, patterns, scratch, netlist):
    return simulate(net, settings, patterns, scratch, netlist)[0]


def first_detection(net, settings, patterns, scratch, netlist, force):
    _, good = simulate(net, settings, patterns, scratch, netlist)
    _, bad = simulate(net, settings, patterns, scratch, netlist, force)
    for pattern, (expected, got) in enumerate(zip(good, bad)):
        for a, b in zip(''.join(expected), ''.join(got)):
            if a in '01' and b in '01' and a != b:
                return pattern
    return None
