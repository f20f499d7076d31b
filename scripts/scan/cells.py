import gzip
import re
import subprocess
from pathlib import Path

STATEMENT = re.compile(r"""^[ \t]*(?:
    cell\s*\(\s*"?(?P<cell>[\w$]+)"?\s*\)
  | (?:pin|bus)\s*\(\s*"?(?P<pin>\w+)"?\s*\)
  | direction\s*:\s*"?(?P<direction>\w+)
  | function\s*:\s*"(?P<function>[^"]*)"
  | (?P<state>ff|latch|statetable)\s*\(
  | (?P<gate>clock_gating_integrated_cell)\s*:
  | clock_gate_(?P<role>clock|enable|test|out)_pin\s*:\s*true
)""", re.M | re.X)
MODULE = re.compile(r'^\s*module\s+\\?([\w$.\[\]]+)', re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.state = None
        self.gate = False
        self.roles = {}

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == 'output']

    def kind(self):
        if self.gate:
            return 'gate'
        if self.state == 'ff':
            return 'scan' if {'SE', 'SI'} <= set(self.direction) else 'flop'
        if self.state == 'latch':
            return 'latch'
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.function.get(outputs[0], '').replace(' ', '')
            if function.strip('()') == inputs[0]:
                return 'buffer'
            if function.strip('()') in (f'!{inputs[0]}', f"{inputs[0]}'"):
                return 'inverter'
        return 'logic'


def liberty_text(path):
    opener = gzip.open if str(path).endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def read_liberty(path):
    found = []
    cell = None
    pin = None
    for match in STATEMENT.finditer(liberty_text(path)):
        if match.group('cell'):
            cell = Cell(match.group('cell'))
            found.append(cell)
            pin = None
        elif cell is None:
            continue
        elif match.group('pin'):
            pin = match.group('pin')
        elif match.group('direction'):
            if pin:
                cell.direction.setdefault(pin, match.group('direction'))
        elif match.group('function') is not None:
            if pin:
                cell.function.setdefault(pin, match.group('function'))
        elif match.group('state'):
            if match.group('state') != 'statetable' or cell.state is None:
                cell.state = match.group('state')
        elif match.group('gate'):
            cell.gate = True
        elif match.group('role') and pin:
            cell.roles[match.group('role')] = pin
    return found


def read_library(paths):
    library = {}
    for path in paths:
        found = read_liberty(path)
        if not found:
            raise RuntimeError(f'no cells in {path}')
        for cell in found:
            library.setdefault(cell.name, cell)
    return library


def module_names(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(Path(path).read_text()))
    return names


GATE_MODEL = """module {name} ({clock}, {enable}, {test}, {out});
  input {clock};
  input {enable};
  input {test};
  output {out};
  reg open;
  always @({clock} or {enable} or {test})
    if (!{clock})
      open = {enable} | {test};
  assign {out} = {clock} & open;
endmodule
"""


def build(liberty_files, provided, output, log):
    """Writes Verilog models of every cell in the Liberty files that no given
    model defines, and returns the library read from them."""
    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)

    library = {}
    wanted = []
    for path in liberty_files:
        found = read_liberty(path)
        if not found:
            raise RuntimeError(f'no cells in {path}')
        for cell in found:
            library.setdefault(cell.name, cell)
        if not all(cell.name in provided for cell in found):
            wanted.append(path)
    if not wanted:
        raise RuntimeError('no standard-cell Liberty given')

    # logic cells from their Liberty functions
    derived = output.with_suffix('.yosys.v')
    script = ''.join(f'read_liberty -ignore_miss_func {path}\n' for path in wanted)
    # Each flop model also keeps an unused inverted copy of its state. It is
    # removed, because it costs a quarter of the simulation time.
    script += 'opt_clean -purge\n'
    script += f'write_verilog -noattr {derived}\n'
    script_path = output.with_suffix('.ys')
    script_path.write_text(script)
    with open(log, 'w') as handle:
        result = subprocess.run(['yosys', '-q', '-s', str(script_path)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f'yosys failed reading the Liberty files, see {log}')
    text = derived.read_text()
    modeled = set(MODULE.findall(text))

    # Yosys leaves out the integrated clock gates, whose state is a
    # statetable, so each gets a latch model written from its pin roles.
    models = [text]
    for name, cell in sorted(library.items()):
        if not cell.gate or name in modeled or name in provided:
            continue
        if set(cell.roles) != {'clock', 'enable', 'test', 'out'}:
            raise RuntimeError(f'clock gate {name} has pin roles {sorted(cell.roles)}')
        models.append(GATE_MODEL.format(name=name, **cell.roles))
        modeled.add(name)

    missing = sorted(name for name in library if name not in modeled and name not in provided)
    if missing:
        raise RuntimeError(f'no model for {len(missing)} Liberty cells: {" ".join(missing[:8])}')
    output.write_text('\n'.join(models))
    return library
