#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / 'scan'))
import cells

PROJECT = Path(__file__).resolve().parent.parent


def run(command, log, timeout):
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f'RESET FAIL {command[0]} timed out after {timeout} s, see {log}')
    if result.returncode != 0:
        sys.exit(f'RESET FAIL {command[0]} exited with {result.returncode}, see {log}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--bench', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macros', nargs='+', required=True)
    parser.add_argument('--patch', help='sed script applied to a copy of the RTL')
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    macros = [Path(path).resolve() for path in args.macros]
    macro_names = cells.module_names(macros)

    sources = sorted((PROJECT / 'rtl').glob('*.sv'))
    if not sources:
        sys.exit('RESET FAIL no RTL in rtl/')

    # bad case
    if args.patch:
        copy = work / 'rtl'
        copy.mkdir(exist_ok=True)
        changed = 0
        patched = []
        for source in sources:
            text = subprocess.run(['sed', '-f', args.patch, str(source)], check=True,
                                  capture_output=True, text=True).stdout
            if text != source.read_text():
                changed += 1
                print(f'patched {source.name} with {Path(args.patch).name}')
            (copy / source.name).write_text(text)
            patched.append(copy / source.name)
        if changed == 0:
            sys.exit(f'RESET FAIL {args.patch} changes nothing in the RTL')
        sources = patched

    # cell models
    models = work / 'cells.v'
    try:
        cells.build(args.liberty, macro_names, models, work / 'cells.log')
    except RuntimeError as error:
        sys.exit(f'RESET FAIL {error}')

    # Icarus cannot elaborate some of the RTL's packed-struct selects, so
    # yosys elaborates it and writes plain Verilog with the hierarchy kept.
    # Its if and case become ?: operators, which spread X further than the
    # RTL would, so the check can only be stricter.
    elaborated = work / f'{args.top}_rtl.v'
    script = ''.join(f'read_liberty -lib {path}\n' for path in args.liberty)
    blackboxes = ' '.join(f'--blackboxed-module {name}' for name in sorted(macro_names))
    script += f'read_slang --keep-hierarchy --top {args.top} {blackboxes} '
    script += ' '.join(str(source) for source in sources) + '\n'
    script += f'hierarchy -check -top {args.top}\n'
    script += f'write_verilog -noattr {elaborated}\n'
    (work / 'elaborate.ys').write_text(script)
    run(['yosys', '-q', '-s', str(work / 'elaborate.ys')], work / 'elaborate.log', 300)

    # simulation
    bench = Path(args.bench).resolve()
    monitor = bench.parent / 'reset_monitor.sv'
    program = work / 'reset.vvp'
    run(['iverilog', '-g2012', '-o', str(program), '-s', bench.stem,
         str(bench), str(monitor), str(elaborated), str(models), *map(str, macros)],
        work / 'compile.log', 300)
    log = work / 'reset.log'
    try:
        result = subprocess.run(['vvp', '-n', str(program)], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        sys.exit('RESET FAIL simulation timed out after 300 s')
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.endswith('(1ps)')]
    print('\n'.join(lines))
    if result.returncode != 0 or not lines or lines[-1] != 'RESET PASS':
        sys.exit(1)


if __name__ == '__main__':
    main()
