#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / 'scan'))
import cells
import exceptions
import netlist

BENCH = Path(__file__).resolve().parent / 'scan' / 'scan_tb.sv'
WINDOW = 128


def fail(message):
    print(f'SCAN FAIL {message}')
    sys.exit(1)


def trace_chain(design, library, kinds, scan_out, scan_in):
    """Walks back from a scan output to its scan input. Returns the flops in
    shift order and the number of inversions, or an error."""
    net = design.ports[scan_out][1]
    flops = []
    inversions = 0
    seen = set()
    while True:
        drivers = design.drivers.get(net, [])
        where = f'after {len(flops)} flops from {scan_out}'
        if not drivers:
            return None, 0, f'net {design.net_name(net)} is undriven {where}'
        if len(drivers) > 1:
            return None, 0, f'net {design.net_name(net)} has {len(drivers)} drivers {where}'
        index, pin, _ = drivers[0]
        if index == 'port':
            if pin != scan_in:
                return None, 0, f'reaches port {pin} instead of {scan_in}'
            flops.reverse()
            return flops, inversions, None
        if index in seen:
            return None, 0, f'loops at {design.leaves[index].name()} {where}'
        seen.add(index)
        leaf = design.leaves[index]
        kind = kinds.get(leaf.cell)
        if kind in ('buffer', 'inverter'):
            net = leaf.net(library[leaf.cell].inputs()[0])
            inversions += kind == 'inverter'
        elif kind == 'scan' and pin in ('Q', 'QN'):
            flops.append(index)
            inversions += pin == 'QN'
            net = leaf.net('SI')
        elif kind == 'latch':
            net = leaf.net('D')
        else:
            return None, 0, f'reaches {leaf.cell} {leaf.name()}/{pin} {where}'
        if net is None:
            return None, 0, f'{leaf.name()} has no scan input {where}'


def port_value(name, width, clocks):
    if name in clocks:
        return 'scan_clock'
    if name == 'test_mode' or name == 'scan_en':
        return "1'b1"
    if re.search(r'(rst|reset)_?n$', name):
        return f"{width}'b" + '1' * width
    return f"{width}'b0"


def write_include(path, design, chains, cycles, endpoints):
    top = design.top
    names = [port for port in top.ports if port not in ('scan_in', 'scan_out')]
    clock_ports = [port for port in names if 'clk' in port and top.direction.get(port) == 'input']
    # Behind test clock muxes only scan_clk toggles, which proves the muxes.
    clocks = ['scan_clk'] if 'scan_clk' in clock_ports else clock_ports
    lines = [
        f'localparam int CHAINS = {chains};',
        f'localparam int CYCLES = {cycles};',
        f'localparam int ENDPOINTS = {max(1, len(endpoints))};',
        'logic [CHAINS-1:0] scan_in_bits;',
        'wire [CHAINS-1:0] scan_out_bits;',
        '',
        f'{top.name} dut (',
    ]
    connections = ['  .scan_in(scan_in_bits)', '  .scan_out(scan_out_bits)']
    for port in names:
        width = len(top.bits(port))
        if top.direction.get(port) == 'input':
            connections.append(f'  .{port}({port_value(port, width, clocks)})')
        else:
            connections.append(f'  .{port}()')
    lines.append(',\n'.join(connections))
    lines.append(');')
    lines.append('')
    lines.append('wire [ENDPOINTS-1:0] endpoint_si;')
    lines.append('wire [ENDPOINTS-1:0] endpoint_d;')
    lines.append('wire [ENDPOINTS-1:0] endpoint_se;')
    lines.append('wire [ENDPOINTS-1:0] endpoint_qn;')
    for number, leaf in enumerate(endpoints):
        reference = 'dut.' + leaf.reference()
        for pin in ('SI', 'D', 'SE', 'QN'):
            lines.append(f'assign endpoint_{pin.lower()}[{number}] = {reference}.{pin};')
    Path(path).write_text('\n'.join(lines) + '\n')
    return clocks


def find_delay(inputs, outputs):
    """Smallest delay d and inversion such that every output from cycle d on
    equals the input d cycles earlier."""
    inverted = inputs.translate(str.maketrans('01', '10'))
    for delay in range(0, len(outputs) - WINDOW + 1):
        tail = outputs[delay:]
        if tail == inputs[:len(tail)]:
            return delay, 0
        if tail == inverted[:len(tail)]:
            return delay, 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macros', nargs='+', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--sdc', nargs='*', default=[])
    parser.add_argument('--sdc-module', default='te_part')
    parser.add_argument('--timeout', type=int, default=1200)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.macros:
        if not Path(path).is_file():
            fail(f'no file {path}')

    # netlist
    try:
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules)
    except netlist.NetlistError as error:
        fail(str(error))

    # cell models
    macro_names = cells.module_names(args.macros)
    try:
        library = cells.build(args.liberty, macro_names | set(modules), work / 'cells.v', work / 'cells.log')
    except RuntimeError as error:
        fail(str(error))
    kinds = {name: cell.kind() for name, cell in library.items()}
    directions = {name: cell.direction for name, cell in library.items()}
    try:
        design = netlist.Design(modules, top, directions)
    except netlist.NetlistError as error:
        fail(str(error))
    print(f'netlist {top}: {len(design.leaves)} cells, {len(design.parent)} nets')

    # Cells with no model must be physical only, with nothing connected.
    used = Counter(leaf.cell for leaf in design.leaves)
    unknown = [cell for cell in used if cell not in library and cell not in macro_names]
    physical = []
    for cell in unknown:
        if any(leaf.pins for leaf in design.leaves if leaf.cell == cell):
            fail(f'no model for {cell}, used {used[cell]} times')
        physical.append(cell)
    stubs = work / 'physical.v'
    stubs.write_text(''.join(f'module {cell};\nendmodule\n' for cell in physical))
    if physical:
        print(f'physical cells without logic: {", ".join(f"{cell} {used[cell]}" for cell in sorted(physical))}')

    # chains in the netlist
    scan_outs = sorted((bit for bit in design.ports if bit.startswith('scan_out[')),
                       key=lambda bit: int(bit[9:-1]))
    if len(scan_outs) != args.chains:
        fail(f'{len(scan_outs)} scan outputs, expected {args.chains}')
    traced = {}
    problems = {}
    for chain in range(args.chains):
        if f'scan_out[{chain}]' not in design.ports or f'scan_in[{chain}]' not in design.ports:
            fail(f'no scan port pair for chain {chain}')
        flops, inversions, error = trace_chain(design, library, kinds, f'scan_out[{chain}]', f'scan_in[{chain}]')
        if error:
            problems[chain] = error
        else:
            traced[chain] = (flops, inversions)

    scan_flops = {index for index, leaf in enumerate(design.leaves) if kinds.get(leaf.cell) == 'scan'}
    on_chains = Counter(index for flops, _ in traced.values() for index in flops)
    doubled = [index for index, count in on_chains.items() if count > 1]
    other_flops = Counter(leaf.cell for leaf in design.leaves if kinds.get(leaf.cell) == 'flop')
    if other_flops:
        print(f'flops without scan: {", ".join(f"{cell} {count}" for cell, count in sorted(other_flops.items()))}')

    # endpoints of the hold-only false paths
    endpoints = []
    non_scan = 0
    if args.sdc:
        try:
            found, _ = exceptions.hold_endpoints(args.sdc)
            patterns = [pattern for _, group in found for pattern in group]
            matches = exceptions.match_pins(design, args.sdc_module, patterns)
        except ValueError as error:
            fail(str(error))
        endpoints = sorted({index for _, index, _ in matches if kinds.get(design.leaves[index].cell) == 'scan'})
        print(f'shift capture watched on {len(endpoints)} scan flops named by {len(patterns)} exception patterns')
        if not endpoints:
            fail(f'no scan flop among the exception endpoints of {" ".join(args.sdc)}')
        non_scan = len({index for _, index, _ in matches}) - len(endpoints)
        if non_scan:
            print(f'FAIL {non_scan} exception endpoints are not scan flops')

    # simulation
    longest = max((len(flops) for flops, _ in traced.values()), default=len(scan_flops))
    cycles = longest + WINDOW + 8
    include = work / 'scan_dut.svh'
    leaves = [design.leaves[index] for index in endpoints]
    clocks = write_include(include, design, args.chains, cycles, leaves)
    print(f'shifting {cycles} cycles with scan_en and test_mode high, clocks {" ".join(clocks)}')
    program = work / 'scan.vvp'
    command = ['iverilog', '-g2012', '-o', str(program), '-s', 'scan_tb', f'-I{work}']
    if endpoints:
        command.append('-DSCAN_ENDPOINTS')
    command += [str(BENCH), *args.netlist, str(work / 'cells.v'), str(stubs), *args.macros]
    with open(work / 'compile.log', 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f'iverilog exited with {result.returncode}, see {work / "compile.log"}')
    samples = work / 'samples.txt'
    results = work / 'endpoints.txt'
    try:
        result = subprocess.run(['vvp', '-n', str(program), f'+samples={samples}', f'+endpoints={results}'],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f'simulation timed out after {args.timeout} s')
    (work / 'scan.log').write_text(result.stdout + result.stderr)
    if result.returncode != 0 or 'SHIFT DONE' not in result.stdout:
        fail(f'vvp exited with {result.returncode}, see {work / "scan.log"}')

    rows = [line.split() for line in samples.read_text().splitlines()]
    if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != args.chains or len(row[1]) != args.chains
                                  for row in rows):
        fail(f'{samples} does not hold {cycles} samples of {args.chains} chains')

    # chains in the simulation
    print(f'{"chain":>5} {"length":>7} {"parity":>6} {"traced":>7}  result')
    passed = 0
    inputs_of = {}
    for chain in range(args.chains):
        column = args.chains - 1 - chain
        inputs_of[chain] = ''.join(row[0][column] for row in rows)
    for chain in range(args.chains):
        column = args.chains - 1 - chain
        outputs = ''.join(row[1][column] for row in rows)
        delay, inversion = find_delay(inputs_of[chain], outputs)
        trace = traced.get(chain)
        reasons = []
        if delay is None:
            crossed = [other for other in range(args.chains)
                       if other != chain and find_delay(inputs_of[other], outputs)[0] is not None]
            if crossed:
                reasons.append(f'carries the pattern of scan_in[{crossed[0]}]')
            elif set(outputs[-WINDOW:]) & set('xz'):
                unknown = sum(value in 'xz' for value in outputs[-WINDOW:])
                reasons.append(f'scan_out is X in {unknown} of the last {WINDOW} cycles')
            else:
                reasons.append('scan_out does not follow scan_in')
        elif delay == 0:
            reasons.append('scan_in reaches scan_out with no flop')
        if chain in problems:
            reasons.append(f'trace: {problems[chain]}')
        elif delay is not None and (delay, inversion) != (len(trace[0]), trace[1] % 2):
            reasons.append(f'trace gives {len(trace[0])} flops, parity {"odd" if trace[1] % 2 else "even"}')
        length = '-' if delay is None else str(delay)
        parity = '-' if delay is None else ('odd' if inversion else 'even')
        traced_length = str(len(trace[0])) if trace else '-'
        result_text = 'pass' if not reasons else 'FAIL ' + '; '.join(reasons)
        passed += not reasons
        print(f'{chain:>5} {length:>7} {parity:>6} {traced_length:>7}  {result_text}')

    failures = args.chains - passed + non_scan
    off_chain = scan_flops - set(on_chains)
    if off_chain:
        example = design.leaves[min(off_chain)].name()
        print(f'FAIL {len(off_chain)} scan flops are not on a traced chain (e.g. {example})')
        failures += 1
    if doubled:
        print(f'FAIL {len(doubled)} scan flops are on two chains (e.g. {design.leaves[doubled[0]].name()})')
        failures += 1

    # shift capture of the exception endpoints
    if endpoints:
        bad = 0
        checks = 0
        differing = 0
        lines = results.read_text().split('\n')
        counts = [tuple(map(int, line.split())) for line in lines if line.strip()]
        if len(counts) != max(1, len(endpoints)):
            fail(f'{results} holds {len(counts)} endpoints, expected {len(endpoints)}')
        for leaf, (number, checked, wrong, other, enable) in zip(leaves, counts):
            checks += checked
            differing += other
            if checked < WINDOW or wrong or enable:
                bad += 1
                if bad <= 10:
                    print(f'FAIL {leaf.name()}: {checked} shifts checked, {wrong} did not take SI, '
                          f'{enable} with SE not high')
        print(f'shift capture: {len(endpoints) - bad} of {len(endpoints)} exception endpoints took SI '
              f'in every shift ({checks} shifts, {differing} with D different from SI)')
        failures += bad

    total = sum(len(flops) for flops, _ in traced.values())
    print(f'scan sim {top}: {passed} of {args.chains} chains pass, {total} of {len(scan_flops)} scan flops '
          f'on traced chains, {time.time() - start:.0f} s')
    if failures:
        print('SCAN FAIL')
        sys.exit(1)
    print('SCAN PASS')


if __name__ == '__main__':
    main()
