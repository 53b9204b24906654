import re
from pathlib import Path


class ViewError(Exception):
    pass


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


# VERILOG

def verilog_ports(path, module):
    """{port bit: direction} of one module, from its port declarations."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path} has no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ViewError(f"{path}: module {module} has no endmodule")
    header_end = text.find(");", start.end())
    listed = {name.strip() for name in text[start.end():header_end].split(",") if name.strip()}
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                             text[header_end:end], re.M):
        direction, msb, lsb = match.group(1), match.group(2), match.group(3)
        for name in match.group(4).split(","):
            name = name.strip()
            if name not in listed:
                raise ViewError(f"{path}: {name} is declared but not in the port list of {module}")
            for bit in bits(name, msb, lsb):
                ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if listed - declared:
        raise ViewError(f"{path}: {sorted(listed - declared)[:3]} listed but not declared")
    return ports


# LEF

def lef_macro(path, macro):
    """Size, pins ({name: {'use', 'direction', 'shapes'}}) and obstruction layers of one macro."""
    lines = Path(path).read_text().splitlines()
    inside, pin, in_obs = False, None, False
    found = {"size": None, "pins": {}, "obstructions": set(), "class": None}
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if not inside:
            if words[:2] == ["MACRO", macro]:
                inside = True
            continue
        if words[:2] == ["END", macro]:
            break
        if pin is not None:
            if words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "USE":
                found["pins"][pin]["use"] = words[1]
            elif words[0] == "DIRECTION":
                found["pins"][pin]["direction"] = words[1]
            elif words[0] in ("RECT", "POLYGON", "VIA"):
                found["pins"][pin]["shapes"] += 1
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            elif words[0] == "LAYER":
                found["obstructions"].add(words[1])
            continue
        if words[0] == "PIN":
            pin = words[1]
            if pin in found["pins"]:
                raise ViewError(f"{path} line {number}: pin {pin} twice")
            found["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": 0}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise ViewError(f"{path} line {number}: cannot read {line.strip()}")
            found["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS":
            found["class"] = words[1]
    else:
        raise ViewError(f"{path} has no complete MACRO {macro}" if inside else f"{path} has no MACRO {macro}")
    if pin is not None or in_obs:
        raise ViewError(f"{path}: MACRO {macro} ends inside a PIN or OBS block")
    if found["size"] is None:
        raise ViewError(f"{path}: MACRO {macro} has no SIZE")
    return found


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty(path):
    """The library group, read line by line as write_timing_model and the kit write it."""
    text = Path(path).read_text().replace("\\\n", " ")
    root, stack = None, []
    for number, raw in enumerate(text.splitlines(), 1):
        line = re.sub(r"/\*.*?\*/", "", raw).strip()
        if not line:
            continue
        group = re.match(r'^(\w+)\s*\((.*)\)\s*\{$', line)
        simple = re.match(r'^(\w+)\s*:\s*(.*?)\s*;?$', line)
        complex_ = re.match(r'^(\w+)\s*\((.*)\)\s*;?$', line)
        if group:
            node = Group(group.group(1), [arg.strip().strip('"') for arg in group.group(2).split(",") if arg.strip()])
            if stack:
                stack[-1].groups.append(node)
            elif root is None:
                root = node
            else:
                raise ViewError(f"{path} line {number}: a second top group")
            stack.append(node)
        elif line == "}":
            if not stack:
                raise ViewError(f"{path} line {number}: unmatched }}")
            stack.pop()
        elif simple and stack:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_ and stack:
            stack[-1].attributes.setdefault(complex_.group(1), []).append(
                [arg.strip().strip('"') for arg in re.findall(r'"[^"]*"|[^,]+', complex_.group(2))])
        else:
            raise ViewError(f"{path} line {number}: cannot read {line[:80]}")
    if root is None or stack:
        raise ViewError(f"{path}: {'no library group' if root is None else 'unclosed group'}")
    return root


def liberty_cell(library, name, path):
    cells = [cell for cell in library.find("cell") if cell.args == [name]]
    if len(cells) != 1:
        raise ViewError(f"{path} has {len(cells)} cells named {name}")
    return cells[0]


def liberty_pins(cell):
    """{pin bit: pin group}, the bits of each bus included."""
    pins = {}
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    return pins


def table_value(group, load):
    """A scalar or a one-axis table at the given load, linear between and beyond the points."""
    values = [float(value) for value in group.attributes["values"][0][0].replace(" ", "").split(",")]
    if len(values) == 1:
        return values[0]
    index = group.attributes.get("index_1")
    if not index:
        raise ViewError(f"a table of {len(values)} values has no index_1")
    points = [float(value) for value in index[0][0].replace(" ", "").split(",")]
    if len(points) != len(values):
        raise ViewError("a table's index and values differ in length")
    for left in range(len(points) - 1):
        if load <= points[left + 1] or left == len(points) - 2:
            low, high = points[left], points[left + 1]
            return values[left] + (values[left + 1] - values[left]) * (load - low) / (high - low)
    return values[0]


# SPEF

def spef_header(path):
    """Design name, port names and the number of nets, without reading the parasitics."""
    design, ports, nets, names, section = None, [], 0, {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                section = None
                continue
            words = line.split()
            if not words or section is None and not line.startswith("*"):
                continue
            if re.match(r"^\*[A-Z_]+", words[0]):
                section = {"*NAME_MAP": "names", "*PORTS": "ports"}.get(words[0])
                if words[0] == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
            elif section == "names":
                names[words[0]] = words[1]
            elif section == "ports":
                ports.append(words[0])
    if design is None:
        raise ViewError(f"{path} has no *DESIGN line")
    return design, [names.get(port, port).replace("\\", "") for port in ports], nets


# SDC

def sdc_commands(text):
    """The lines, and (first line index, text) of each command with its continuation lines joined."""
    lines = text.splitlines()
    found, index = [], 0
    while index < len(lines):
        start, joined = index, lines[index]
        while joined.endswith("\\"):
            index += 1
            if index == len(lines):
                raise ViewError(f"the command on line {start + 1} runs off the end")
            joined = joined[:-1] + " " + lines[index].strip()
        found.append((start, joined))
        index += 1
    return lines, found
