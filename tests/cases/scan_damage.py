#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

INSTANCE = re.compile(r'^[ \t]*(SDF\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);', re.S | re.M)
MODULE = re.compile(r'^module\b[^;]*;', re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--instance', required=True, help='scan flop name pattern, first match in the file')
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument('--cut-si', action='store_true', help='leave the scan input open')
    group.add_argument('--se-from', metavar='PORT', help='take the scan enable from another input port')
    args = parser.parse_args()

    text = Path(args.source).read_text()
    pattern = args.instance.replace('[', '[[]')
    for match in INSTANCE.finditer(text):
        if fnmatchcase(match.group(2).lstrip('\\'), pattern):
            break
    else:
        sys.exit(f'no scan flop matches {args.instance} in {args.source}')

    pin, net = ('SI', 'scan_cut_open') if args.cut_si else ('SE', args.se_from)
    body, count = re.subn(rf'\.{pin}\((.*?)\)', f'.{pin}({net})', match.group(3), count=1)
    if count != 1:
        sys.exit(f'{match.group(2)} has no {pin} connection')
    damaged = text[:match.start(3)] + body + text[match.end(3):]

    if args.cut_si:
        header = [module for module in MODULE.finditer(damaged) if module.start() < match.start()][-1]
        damaged = damaged[:header.end()] + '\n wire scan_cut_open;' + damaged[header.end():]

    Path(args.target).write_text(damaged)
    print(f'{match.group(2).lstrip(chr(92)).strip()}: {pin} connected to {net}')


if __name__ == '__main__':
    main()
