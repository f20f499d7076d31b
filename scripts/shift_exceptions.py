#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / 'scan'))
import cells
import exceptions
import netlist


def fail(message):
    print(f'EXCEPTIONS FAIL {message}')
    sys.exit(1)


def enable_source(design, library, kinds, net, port):
    """Walks back from a scan enable through buffers. Returns the buffer count
    and an error, which is None when the net comes from the port."""
    buffers = 0
    while True:
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return buffers, f'net {design.net_name(net)} has {len(drivers)} drivers'
        index, pin, _ = drivers[0]
        if index == 'port':
            return buffers, None if pin == port else f'comes from port {pin}'
        leaf = design.leaves[index]
        if kinds.get(leaf.cell) != 'buffer':
            return buffers, f'passes {leaf.cell} {leaf.name()}/{pin}'
        buffers += 1
        net = leaf.net(library[leaf.cell].inputs()[0])
        if net is None:
            return buffers, f'{leaf.name()} has no input'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--sdc', nargs='+', required=True)
    parser.add_argument('--module', default='te_part')
    parser.add_argument('--port', default='scan_en')
    args = parser.parse_args()

    # exceptions
    try:
        found, others = exceptions.hold_endpoints(args.sdc)
    except ValueError as error:
        fail(str(error))
    if not found:
        fail(f'no hold-only false path to D pins in {" ".join(args.sdc)}')
    for line, reason in others:
        print(f'not in scope: {line} ({reason})')

    # netlist
    try:
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules)
        library = cells.read_library(args.liberty)
        design = netlist.Design(modules, top, {name: cell.direction for name, cell in library.items()})
    except (netlist.NetlistError, RuntimeError) as error:
        fail(str(error))
    kinds = {name: cell.kind() for name, cell in library.items()}
    if args.port not in design.ports or design.ports[args.port][0] != 'input':
        fail(f'{top} has no input {args.port}')

    # endpoints
    proved = 0
    failed = 0
    buffers = Counter()
    for line, patterns in found:
        try:
            matches = exceptions.match_pins(design, args.module, patterns)
        except ValueError as error:
            fail(str(error))
        counts = Counter()
        for pattern, index, pin in matches:
            leaf = design.leaves[index]
            error = None
            if kinds.get(leaf.cell) != 'scan':
                error = f'{leaf.cell} is not a scan flop'
            else:
                enable = leaf.net('SE')
                scan_input = leaf.net('SI')
                if enable is None:
                    error = 'SE is not connected'
                elif scan_input is None or scan_input < len(netlist.CONSTANT_NETS):
                    error = 'SI is not connected to a chain'
                else:
                    count, error = enable_source(design, library, kinds, enable, args.port)
                    if not error:
                        buffers[count] += 1
            if error:
                failed += 1
                print(f'FAIL {leaf.name()}/{pin} ({pattern}): {error}')
            else:
                proved += 1
                counts[pattern] += 1
        for pattern in patterns:
            print(f'{pattern}: {counts[pattern]} D pins of scan flops with SE from {args.port}')

    if buffers:
        print(f'{args.port} reaches SE through {min(buffers)} to {max(buffers)} buffers')
    print(f'shift exceptions {top}: {proved} endpoints proved, {failed} not')
    if failed or not proved:
        print('EXCEPTIONS FAIL')
        sys.exit(1)
    print('EXCEPTIONS PASS')


if __name__ == '__main__':
    main()
