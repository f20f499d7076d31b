import re
from fnmatch import fnmatchcase
from pathlib import Path

SET = re.compile(r'^set\s+(\w+)\s+\[get_(pins|cells|ports)\s+(\{[^}]*\}|[^\]\s]+)\]$')
TARGET = re.compile(r'-to\s+(\$\w+|\[get_\w+\s+(?:\{[^}]*\}|[^\]\s]+)\])')
INLINE = re.compile(r'^\[get_(\w+)\s+(\{[^}]*\}|[^\]\s]+)\]$')


def statements(path, skipped):
    """Commands of a constraints file, following the project's own sources."""
    text = Path(path).read_text().replace('\\\n', ' ')
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = line.split()
        if words[0] == 'source' and len(words) == 2:
            if Path(words[1]).is_absolute() or not Path(words[1]).is_file():
                skipped.append((line, 'outside the project, not read'))
            else:
                yield from statements(words[1], skipped)
            continue
        yield line


def hold_endpoints(sdc_paths):
    """The -to pin patterns of every hold-only false path whose endpoints are
    data pins, and the other hold-only false paths with the reason they are
    left out."""
    variables = {}
    endpoints = []
    others = []
    for path in sdc_paths:
        for line in statements(path, others):
            match = SET.match(line)
            if match:
                variables[match.group(1)] = (match.group(2), match.group(3).strip('{}').split())
                continue
            if not line.startswith('set_false_path') or '-hold' not in line.split():
                continue
            target = TARGET.search(line)
            if not target:
                others.append((line, 'no -to'))
                continue
            text = target.group(1)
            if text.startswith('$'):
                if text[1:] not in variables:
                    raise ValueError(f'{path}: cannot resolve {text} in: {line}')
                kind, patterns = variables[text[1:]]
            else:
                inline = INLINE.match(text)
                kind, patterns = inline.group(1), inline.group(2).strip('{}').split()
            if kind == 'pins' and all(pattern.endswith('/D') for pattern in patterns):
                endpoints.append((line, patterns))
            else:
                others.append((line, f'{kind} {" ".join(patterns)} are not D pins'))
    return endpoints, others


def match_pins(design, module, patterns):
    """Leaves of the given module that a get_pins pattern names, as
    (pattern, leaf index, pin)."""
    found = []
    for pattern in patterns:
        instance_pattern, pin = pattern.rsplit('/', 1)
        # brackets are literal in a Tcl get_pins pattern
        instance_pattern = instance_pattern.replace('[', '[[]')
        count = 0
        for index, leaf in enumerate(design.leaves):
            if leaf.module == module and fnmatchcase(leaf.path[-1], instance_pattern) \
                    and pin in design.directions.get(leaf.cell, {}):
                found.append((pattern, index, pin))
                count += 1
        if count == 0:
            raise ValueError(f'{pattern} matches no pin in {module}')
    return found
