#!/usr/bin/env python3
# ============================================================================
# scan_sim.py
# Scan shift simulation of a gate-level netlist
# ============================================================================

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = [(f'scan_in[{i}]', f'scan_out[{i}]') for i in range(16)] + [('scan_ring_in', 'scan_ring_out')]
MAX_FLOPS = 800
SPARE_PATTERN = r'^spare_g\d+_'
PAD_CYCLES = 48

# Liberty leaves the integrated clock gate without a function. The latch is
# open while CLK is low, and the test enable keeps it open in shift.
CLOCK_GATE_MODEL = '''
module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
'''


class NetlistError(Exception):
    pass


def fail(message):
    print(f'scan sim: FAIL: {message}')
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def strip_name(name):
    return name[1:].strip() if name.startswith('\\') else name.strip()


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r'\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule' % re.escape(top), text, re.S)
    if not match:
        raise NetlistError(f'{path} has no module {top}')
    body = match.group(2)
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            ports[name.strip()] = (direction, width)
    aliases = {}
    for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
        aliases[strip_name(left)] = strip_name(right)
    instances = {}
    for master, name, pins in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        if master in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', pins):
            connections[pin] = strip_name(net)
        instances[strip_name(name)] = (master, connections)
    if not instances:
        raise NetlistError(f'{path} has no instances in {top}')
    return ports, aliases, instances


def trace_chains(ports, aliases, instances):
    """Length and inversion of each chain, from its scan input to its output.

    From each net the search runs through buffers and inverters to the scan
    inputs and ports it reaches; a chain link must reach exactly one.
    """
    loads = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, master, pin))
    output_of = {}
    for port, net in aliases.items():
        output_of.setdefault(net, set()).add(port)

    def successors(net, end):
        found = []
        todo = [(net, False)]
        visited = {net}
        while todo:
            current, inverted = todo.pop()
            if current == end or end in output_of.get(current, set()):
                found.append((None, inverted))
            for name, master, pin in loads.get(current, []):
                if master.startswith('SDF') and pin == 'SI':
                    found.append((name, inverted))
                elif re.match(r'(BUF|HB|INV)', master) and pin == 'A':
                    following = instances[name][1].get('Y')
                    if following and following not in visited:
                        visited.add(following)
                        todo.append((following, inverted != master.startswith('INV')))
        return found

    chains = []
    seen = set()
    for start, end in CHAINS:
        net = start
        inverted = False
        flops = []
        while True:
            found = successors(net, end)
            if len(found) != 1:
                raise NetlistError(f'{start}: {len(found)} chain successors of net {net} after {len(flops)} flops')
            name, through = found[0]
            inverted = inverted != through
            if name is None:
                break
            if name in seen:
                raise NetlistError(f'{start} meets {name} a second time')
            seen.add(name)
            flops.append(name)
            inverted = not inverted
            net = instances[name][1].get('QN')
            if net is None:
                raise NetlistError(f'{start}: {name} drives nothing')
        chains.append((start, end, len(flops), inverted, flops))
    # Spare flops are tied off and join no chain until a fix uses them
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith('SDF')}
    spares = {name for name in scan_flops - seen if re.match(SPARE_PATTERN, name)}
    if scan_flops - seen - spares:
        unchained = sorted(scan_flops - seen - spares)
        raise NetlistError(f'{len(unchained)} scan flops lie in no chain, such as {unchained[0]}')
    return chains, spares


def cut_link(source, target, chain_index, flop_index, chains):
    """A copy of the netlist with one flop's scan input tied low."""
    flop = chains[chain_index][4][flop_index]
    text = open(source).read()
    escaped = '\\' + flop + ' ' if re.search(r'[^\w]', flop) else flop + ' '
    start = text.find(escaped)
    if start < 0:
        raise NetlistError(f'cannot find {flop} in {source}')
    end = text.index(';', start)
    statement = re.sub(r'\.SI\((\\\S+\s|[^()\s]+)\s*\)', ".SI(1'b0)", text[start:end], count=1)
    Path(target).write_text(text[:start] + statement + text[end:])
    return flop


# ----------------------------------------------------------------------------
# Models and bench
# ----------------------------------------------------------------------------

def cell_models(liberty, work, masters):
    models = work / 'cells.v'
    script = ''.join(f'read_liberty -ignore_miss_func -ignore_miss_dir {path}; ' for path in liberty)
    result = subprocess.run(['yosys', '-q', '-p', script + f'write_verilog -noattr {models}'],
                            capture_output=True, text=True)
    if result.returncode:
        raise NetlistError('yosys could not read the Liberty files: ' + result.stderr[-400:])
    text = models.read_text()
    defined = set(re.findall(r'^module\s+(\w+)', text, re.M))
    for name in sorted(masters):
        if name.startswith('ICG') and name not in defined:
            text += CLOCK_GATE_MODEL.format(name=name)
            defined.add(name)
    missing = sorted(name for name in masters if name not in defined)
    if missing:
        raise NetlistError(f'no model for {len(missing)} cells, such as {missing[0]}')
    models.write_text(text)
    return models


def bench(ports, chains, cycles, seed):
    rng = random.Random(seed)
    patterns = [''.join(rng.choice('01') for _ in range(cycles)) for _ in chains]
    lines = ['`timescale 1ns/1ps', 'module scan_bench;']
    connections = []
    for name, (direction, width) in ports.items():
        kind = 'reg' if direction == 'input' else 'wire'
        lines.append(f'  {kind} {width} {name};')
        connections.append(f'.{name}({name})')
    lines.append('  nowra_ime dut (' + ', '.join(connections) + ');')
    lines.append(f'  localparam int CHAINS = {len(chains)};')
    lines.append(f'  localparam int CYCLES = {cycles};')
    lines.append('  int length [CHAINS] = \'{' + ', '.join(str(chain[2]) for chain in chains) + '};')
    lines.append('  bit inverted [CHAINS] = \'{' + ', '.join(str(int(chain[3])) for chain in chains) + '};')
    lines.append('  bit [CYCLES-1:0] pattern [CHAINS];')
    lines.append('  int wrong [CHAINS];')
    lines.append('  int first_wrong [CHAINS];')
    lines.append('  bit observed;')
    lines.append('  initial begin')
    for index, pattern in enumerate(patterns):
        lines.append(f"    pattern[{index}] = {cycles}'b{pattern[::-1]};")
    for name, (direction, width) in ports.items():
        if direction == 'input':
            value = {'scan_en': "1'b1", 'scan_mode': "1'b1", 'rst_n': "1'b1", 'ring_rst_n': "1'b1"}.get(name, "'0")
            lines.append(f'    {name} = {value};')
    lines.append('    for (int chain = 0; chain < CHAINS; chain++) begin wrong[chain] = 0; first_wrong[chain] = -1; end')
    lines.append('    for (int edge_count = 0; edge_count < CYCLES; edge_count++) begin')
    lines.append('      for (int chain = 0; chain < 16; chain++) scan_in[chain] = pattern[chain][edge_count];')
    lines.append('      scan_ring_in = pattern[16][edge_count];')
    lines.append('      #5 clk = 1; ring_clk = 1;')
    lines.append('      #5 clk = 0; ring_clk = 0;')
    lines.append('      for (int chain = 0; chain < CHAINS; chain++) begin')
    lines.append('        observed = chain < 16 ? scan_out[chain] : scan_ring_out;')
    lines.append('        if (edge_count + 1 >= length[chain] &&')
    lines.append('            observed !== (pattern[chain][edge_count + 1 - length[chain]] ^ inverted[chain])) begin')
    lines.append('          if (first_wrong[chain] < 0) first_wrong[chain] = edge_count + 1;')
    lines.append('          wrong[chain]++;')
    lines.append('        end')
    lines.append('      end')
    lines.append('    end')
    lines.append('    for (int chain = 0; chain < CHAINS; chain++)')
    lines.append('      $display("scan sim: chain %0d length %0d inverted %0d: %0d of %0d bits wrong, first after %0d edges",')
    lines.append('               chain, length[chain], inverted[chain], wrong[chain], CYCLES + 1 - length[chain], first_wrong[chain]);')
    lines.append('    for (int chain = 0; chain < CHAINS; chain++) if (wrong[chain]) $fatal(1, "scan sim: FAIL");')
    lines.append('    $display("scan sim: PASS");')
    lines.append('    $finish;')
    lines.append('  end')
    lines.append('  initial begin clk = 0; ring_clk = 0; end')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of a netlist')
    parser.add_argument('netlist')
    parser.add_argument('--top', default='nowra_ime')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--model', action='append', default=[], help='Verilog model of a macro')
    parser.add_argument('--work', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--cut', help='CHAIN:FLOP, a copy with that link cut, to see the check fail')
    args = parser.parse_args()

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ('yosys', 'verilator'):
        if not shutil.which(tool):
            fail(f'{tool} is not on PATH')

    try:
        ports, aliases, instances = read_netlist(args.netlist, args.top)
        chains, spares = trace_chains(ports, aliases, instances)
        for start, end, length, inverted, _ in chains:
            print(f'scan sim: {start} -> {end}: {length} flops, {"inverted" if inverted else "same polarity"}')
            if not 0 < length <= MAX_FLOPS:
                fail(f'{start} holds {length} flops, not 1 to {MAX_FLOPS}')
        if spares:
            print(f'scan sim: {len(spares)} spare flops ({SPARE_PATTERN}) in no chain')
        simulated = args.netlist
        if args.cut:
            chain_index, flop_index = (int(part) for part in args.cut.split(':'))
            simulated = str(work / 'cut.v')
            flop = cut_link(args.netlist, simulated, chain_index, flop_index, chains)
            print(f'scan sim: the copy simulated ties the scan input of {flop} low')
        masters = {master for master, _ in instances.values()}
        models = cell_models(args.liberty, work, masters - {'fakeram7_64x256'})
    except (OSError, NetlistError, ValueError) as error:
        fail(str(error))

    cycles = 2 * max(chain[2] for chain in chains) + PAD_CYCLES
    (work / 'scan_bench.sv').write_text(bench(ports, chains, cycles, args.seed))
    build = ['verilator', '--binary', '--timing', '-j', str(args.threads), '--top-module', 'scan_bench',
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN', '--x-assign', 'unique',
             '--x-initial', 'unique', '--Mdir', str(work / 'obj'), '-o', 'scan_bench',
             str(models), *args.model, simulated, str(work / 'scan_bench.sv')]
    with open(work / 'build.log', 'w') as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f'verilator could not build the bench, see {work / "build.log"}')
    run = subprocess.run([str(work / 'obj' / 'scan_bench'), '+verilator+rand+reset+2', f'+verilator+seed+{args.seed}'],
                         capture_output=True, text=True)
    (work / 'run.log').write_text(run.stdout + run.stderr)
    report = [line for line in run.stdout.splitlines() if line.startswith('scan sim:')]
    print('\n'.join(report))
    if run.returncode or 'scan sim: PASS' not in report:
        fail(f'{sum(1 for line in report if " 0 of " not in line and "chain" in line)} chains shift wrongly')
    return 0


if __name__ == '__main__':
    sys.exit(main())
