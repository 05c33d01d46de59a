#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_manifest.py  Hand-off view checks and manifest
# ---------------------------------------------------------------
# Usage:
#   handoff_manifest.py write  --out build/handoff
#   handoff_manifest.py verify --out build/handoff --manifest FILE
# write checks every view against the signed-off layouts and writes
# OUT/MANIFEST. verify checks a manifest against the views and layouts
# as they are now.
import argparse
import hashlib
import json
import os
import re
import sys

LEVELS = ("xdb_port", "xdb_bridge")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "scan")
CLOCKS = {"xdb_port": ["clk"], "xdb_bridge": ["clk", "pclk"]}
VERDICTS = ("PASS", "OPEN")

# Supply pin layer and top obstruction layer of each abstract
SUPPLY_LAYER = {"xdb_port": "M5", "xdb_bridge": "M7"}

# Output load of both levels' constraints (set_load 3.0)
LOAD_FF = 3.0

# Files behind the partition's abstract stamp, in the order of the
# Makefile's rule
PORT_VIEW_STAMP = "build/xdb_port/stamps/abstract.sha"
PORT_VIEW_SOURCES = ("build/xdb_port/6_final.odb", "flow/platform.tcl", "flow/abstract.tcl",
                     "constraints/xdb_port.sdc", "constraints/xdb_port.func.sdc")

failures = []
stale = None


def fail(message):
    print(f"HANDOFF FAIL {message}")
    failures.append(message)


def stop():
    if failures:
        if stale and os.path.exists(stale):
            os.remove(stale)
        count = len(failures)
        print(f"HANDOFF FAIL: {count} check{'s' if count > 1 else ''} failed")
        sys.exit(1)


# ---------------------------------------------------------------
# Hashes
# ---------------------------------------------------------------
hashes = {}


def sha256(path):
    if path not in hashes:
        with open(path, "rb") as handle:
            hashes[path] = hashlib.file_digest(handle, "sha256").hexdigest()
    return hashes[path]


def readable(path):
    return os.path.isfile(path) and os.path.getsize(path) > 0


def read_hash_list(path):
    """sha256sum lines: {path: hash}, in file order."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not match:
                fail(f"unparsed line in {path}: {line.rstrip()}")
                continue
            found[match.group(2)] = match.group(1)
    return found


# ---------------------------------------------------------------
# Views
# ---------------------------------------------------------------
class View:
    def __init__(self, name, level, copy=None, ties=(), record=None):
        self.name = name
        self.level = level
        self.copy = copy            # source the view is a copy of
        self.ties = list(ties)      # further files it was made from
        self.record = record        # sources recorded when it was made


def view_table(out):
    table = []
    for level in LEVELS:
        flow = f"build/{level}"
        signoff = f"build/signoff/{level}"
        table.append(View(f"{level}.gds", level, copy=f"{flow}/6_final.gds"))
        table.append(View(f"{level}_scan_chains.txt", level, copy=f"{flow}/scan_chains.txt",
                          ties=[f"{flow}/6_final.odb"]))
        # Sign-off extracted the parasitics from the database of its own
        # export, which must equal the flow's netlist
        table.append(View(f"{level}.v", level, copy=f"{signoff}/layout/final.v",
                          ties=[f"{flow}/6_final.v"]))
        for corner in ROLES:
            table.append(View(f"{level}_{corner}.spef", level, copy=f"{signoff}/parasitics/{corner}.spef",
                              ties=[f"{signoff}/layout/final.odb"]))
        # The bridge is read with the partitions by their Liberty views
        spefs = [f"{signoff}/parasitics/{corner}.spef" for corner in ROLES]
        partition = [f"build/xdb_port/views/xdb_port_{role}.lib" for role in ROLES.values()] * (level == "xdb_bridge")
        for mode in MODES:
            table.append(View(f"{level}.{mode}.sdc", level,
                              ties=[f"{signoff}/layout/final.v"] + spefs + partition
                              + [f"constraints/{level}.{mode}.sdc", f"constraints/{level}.sdc"],
                              record=f"{out}/sources/{level}.{mode}.sdc"))

    table.append(View("xdb_port.lef", "xdb_port", copy="build/xdb_port/views/xdb_port.lef",
                      ties=["build/xdb_port/6_final.odb"]))
    for role in ROLES.values():
        table.append(View(f"xdb_port_{role}.lib", "xdb_port", copy=f"build/xdb_port/views/xdb_port_{role}.lib",
                          ties=["build/xdb_port/6_final.odb"]))

    table.append(View("xdb_bridge.lef", "xdb_bridge", ties=["build/xdb_bridge/6_final.odb"],
                      record=f"{out}/sources/xdb_bridge.lef"))
    for corner, role in ROLES.items():
        spefs = [f"build/signoff/{level}/parasitics/{corner}.spef" for level in LEVELS]
        netlists = [f"build/signoff/{level}/layout/final.v" for level in LEVELS]
        table.append(View(f"xdb_bridge_{role}.lib", "xdb_bridge",
                          ties=netlists + spefs + ["constraints/xdb_bridge.func.sdc"],
                          record=f"{out}/sources/xdb_bridge_{role}.lib"))
    return table


# ---------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------
def signoff_runs():
    runs = {}
    for level in LEVELS:
        path = f"build/signoff/{level}/report.json"
        if not readable(path):
            fail(f"{level}: no sign-off report {path}")
            continue
        try:
            with open(path) as handle:
                report = json.load(handle)
            verdict = report["verdict"]
            inputs = report["inputs"]
        except (ValueError, KeyError) as error:
            fail(f"{level}: {path} unreadable ({error})")
            continue
        if verdict not in VERDICTS:
            fail(f"{level}: sign-off verdict {verdict}")
        runs[level] = {"path": path, "verdict": verdict, "inputs": inputs}
    return runs


def signed_off_hash(runs, path):
    """The hash that a sign-off run read for path, or None."""
    read = {run["inputs"][path] for run in runs.values() if path in run["inputs"]}
    if len(read) > 1:
        fail(f"the two sign-off runs read different {path}")
    return read.pop() if read else None


def check_source(view, path, runs, recorded=None):
    if not readable(path):
        fail(f"{view.name}: source {path} missing or empty")
        return None
    current = sha256(path)
    if recorded is not None and recorded != current:
        fail(f"{view.name}: made from {path} {recorded[:12]}, which is now {current[:12]}")
    signed = signed_off_hash(runs, path)
    if signed is not None and signed != current:
        fail(f"{view.name}: {path} is {current[:12]}, sign-off read {signed[:12]}")
    return current


# ---------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------
def netlist_ports(path, module):
    """{bit name: direction} of a module's ports."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"^module {module}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{path}: no module {module}")
        return {}
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    names = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        declared.add(name)
        if msb is None:
            ports[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if declared != set(names):
        fail(f"{path}: {module} declares {len(declared)} of its {len(names)} ports")
    return ports


# ---------------------------------------------------------------
# LEF
# ---------------------------------------------------------------
def check_lef(path, level, ports):
    macros = []
    pins = {}
    obstructions = set()
    pin = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"use": None, "layers": {}}
                layer = None
            elif pin and words == ["END", pin]:
                pin = None
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["layers"][layer] = pins[pin]["layers"].get(layer, 0) + 1
            elif words == ["OBS"]:
                in_obs = True
            elif in_obs and words[0] == "LAYER":
                obstructions.add(words[1])
            elif in_obs and words == ["END"]:
                in_obs = False
    name = os.path.basename(path)
    if macros != [level]:
        fail(f"{name}: macros {macros}, expected {level}")
    supply = SUPPLY_LAYER[level]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins:
            fail(f"{name}: no PIN {net}")
        elif pins[net]["use"] != use:
            fail(f"{name}: PIN {net} has USE {pins[net]['use']}, not {use}")
        elif not pins[net]["layers"].get(supply):
            fail(f"{name}: PIN {net} has no {supply} shape")
    signals = set(pins) - {"VDD", "VSS"}
    if signals != set(ports):
        fail(f"{name}: {len(set(ports) - signals)} ports without a PIN, {len(signals - set(ports))} PINs of no port")
    missing = [f"M{index}" for index in range(1, int(supply[1:]) + 1) if f"M{index}" not in obstructions]
    if missing:
        fail(f"{name}: no obstruction on {' '.join(missing)}")
    shapes = sum(pins[net]["layers"].get(supply, 0) for net in ("VDD", "VSS") if net in pins)
    return f"{len(signals)} signal pins, VDD and VSS with {shapes} {supply} shapes, obstructions M1 to {supply}"


# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            yield token
    if text[position:].strip():
        raise ValueError(f"unreadable text at offset {position}")


def parse_liberty(path):
    """The library group: (name, args, attributes, groups)."""
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statements():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = value(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]} after {name}")
            position += 1
            args = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = statements()
                position += 1
                groups.append((name, args, inner_attributes, inner_groups))
            else:
                attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return attributes, groups

    attributes, groups = statements()
    if len(groups) != 1 or groups[0][0] != "library":
        raise ValueError("no single library group")
    return groups[0]


def table_at(group, load):
    """A delay table's value at one output load, linear between points."""
    _, _, attributes, _ = group
    values = [float(number) for row in attributes["values"] for number in row.split(",")]
    if "index_1" not in attributes:
        if len(values) != 1:
            raise ValueError("table without its index")
        return values[0]
    index = [float(number) for number in attributes["index_1"][0].split(",")]
    if len(index) != len(values):
        raise ValueError("two-dimensional delay table")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise ValueError(f"load {load} fF outside the table")


def liberty_pins(group):
    """Pin groups of a cell, those inside bus groups included."""
    for inner in group[3]:
        if inner[0] == "pin":
            yield inner
        elif inner[0] == "bus":
            yield from liberty_pins(inner)


def check_liberty(path, level, role, ports):
    """Clock-to-output at LOAD_FF: {clock: (ps, pin)}."""
    name = os.path.basename(path)
    try:
        library = parse_liberty(path)
    except (ValueError, IndexError) as error:
        fail(f"{name}: unreadable Liberty ({error})")
        return {}
    _, args, attributes, groups = library
    if args != [f"{level}_{role}"]:
        fail(f"{name}: library {args}, expected {level}_{role}")
    if attributes.get("time_unit") != "1ps" or attributes.get("capacitive_load_unit") != ["1", "fF"]:
        fail(f"{name}: units other than ps and fF")
        return {}
    cells = [group for group in groups if group[0] == "cell"]
    if [cell[1] for cell in cells] != [[level]]:
        fail(f"{name}: cells {[cell[1] for cell in cells]}, expected {level}")
        return {}
    pins = {}
    for pin in liberty_pins(cells[0]):
        pins[pin[1][0]] = pin
    # Views written in openroad from the database list the supply nets as
    # input pins without arcs
    extra = set(pins) - set(ports) - {"VDD", "VSS"}
    if set(ports) - set(pins) or extra:
        fail(f"{name}: {len(set(ports) - set(pins))} ports without a pin, {len(extra)} pins of no port")
    worst = {}
    for pin_name, pin in pins.items():
        for timing in pin[3]:
            if timing[0] != "timing" or timing[2].get("timing_type") != "rising_edge":
                continue
            clock = timing[2].get("related_pin")
            try:
                delay = max(table_at(table, LOAD_FF) for table in timing[3] if table[0] in ("cell_rise", "cell_fall"))
            except (ValueError, KeyError) as error:
                fail(f"{name}: {pin_name} from {clock}: {error}")
                continue
            if clock not in worst or delay > worst[clock][0]:
                worst[clock] = (delay, pin_name)
    if not worst:
        fail(f"{name}: no clock-to-output arc")
    return worst


# ---------------------------------------------------------------
# Write
# ---------------------------------------------------------------
def write(out):
    runs = signoff_runs()
    stop()
    table = view_table(out)
    entries = []
    for view in table:
        path = f"{out}/{view.name}"
        if not readable(path):
            fail(f"{view.name}: missing or empty")
            continue
        sources = {}
        if view.copy:
            source = check_source(view, view.copy, runs)
            if source is not None and source != sha256(path):
                fail(f"{view.name}: differs from {view.copy}")
            sources[view.copy] = source
        if view.name.endswith(".v"):
            for tie in view.ties:
                if readable(tie) and readable(view.copy) and sha256(tie) != sha256(view.copy):
                    fail(f"{view.name}: {view.copy} differs from the flow's {tie}")
        recorded = {}
        if view.record:
            if not readable(view.record):
                fail(f"{view.name}: no record of its sources ({view.record})")
                continue
            recorded = read_hash_list(view.record)
            for tie in view.ties:
                if tie not in recorded:
                    fail(f"{view.name}: not made from {tie}")
        for tie in view.ties:
            sources[tie] = check_source(view, tie, runs, recorded.get(tie))
        for extra, recorded_hash in recorded.items():
            if extra not in sources:
                sources[extra] = check_source(view, extra, runs, recorded_hash)
        entries.append((view, path, sources))

    # The partition's views and its abstract stamp
    if readable(PORT_VIEW_STAMP):
        text = "".join(f"{sha256(source)}  {source}\n" for source in PORT_VIEW_SOURCES if readable(source))
        with open(PORT_VIEW_STAMP) as handle:
            stamp = handle.read().split()[0]
        if hashlib.sha256(text.encode()).hexdigest() != stamp:
            fail(f"xdb_port views: {PORT_VIEW_STAMP} does not match {' '.join(PORT_VIEW_SOURCES)}")
    else:
        fail(f"xdb_port views: no stamp {PORT_VIEW_STAMP}")
    stop()

    # ---------------------------------------------------------------
    # Contents
    # ---------------------------------------------------------------
    for level in LEVELS:
        with open(f"{out}/{level}.gds", "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                fail(f"{level}.gds: no GDSII header")
        for corner in ROLES:
            with open(f"{out}/{level}_{corner}.spef") as handle:
                head = handle.read(4096)
            if not re.search(rf'^\*DESIGN "{level}"', head, re.M):
                fail(f"{level}_{corner}.spef: no *DESIGN \"{level}\"")

    # Written constraints, which the target has read back in plain sta
    for level in LEVELS:
        for mode in MODES:
            name = f"{level}.{mode}.sdc"
            with open(f"{out}/{name}") as handle:
                text = handle.read()
            if re.search(r"^\s*source\b|/opt/signoff", text, re.M):
                fail(f"{name}: sources a file outside the hand-off")
            clocks = sorted(re.findall(r"^create_clock -name (\S+)", text, re.M))
            if clocks != CLOCKS[level]:
                fail(f"{name}: clocks {' '.join(clocks)}, expected {' '.join(CLOCKS[level])}")
            delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
            references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)))
            print(f"{name}: clocks {' '.join(clocks)}, {delays} port delays, reference pins {' '.join(references) or 'none'}")

    clock_to_output = {}
    for level in LEVELS:
        ports = netlist_ports(f"{out}/{level}.v", level)
        if not ports:
            continue
        before = len(failures)
        print(f"{level}.lef: {check_lef(f'{out}/{level}.lef', level, ports)}")
        for role in ROLES.values():
            clock_to_output[level, role] = check_liberty(f"{out}/{level}_{role}.lib", level, role, ports)
        if len(failures) == before:
            print(f"{level}: {len(ports)} ports, each in the LEF and in every Liberty view")

    print(f"Clock-to-output at {LOAD_FF:g} fF, worst output")
    print(f"  {'level':<12}{'clock':<7}" + "".join(f"{role + ' (ps)':>15}" for role in ROLES.values())
          + "  worst output (slow)")
    for level in LEVELS:
        clocks = sorted(set().union(*(clock_to_output.get((level, role), {}) for role in ROLES.values())))
        for clock in clocks:
            times = [clock_to_output.get((level, role), {}).get(clock) for role in ROLES.values()]
            print(f"  {level:<12}{clock:<7}" + "".join(f"{time[0]:>15.1f}" if time else f"{'none':>15}" for time in times)
                  + f"  {times[0][1] if times[0] else ''}")
            if None in times:
                fail(f"{level}: clock-to-output from {clock} missing in a view")
            elif not times[0][0] > times[2][0]:
                fail(f"{level}: {clock} to output {times[0][0]:.1f} ps slow, not above {times[2][0]:.1f} ps fast")
    stop()

    # ---------------------------------------------------------------
    # Manifest
    # ---------------------------------------------------------------
    lines = ["# MANIFEST  Hand-off views of xdb_port and xdb_bridge",
             "# Written by scripts/handoff_manifest.py. A view line gives its size and",
             "# sha256, and each from line below it a file it was made from.", ""]
    for level, run in runs.items():
        lines.append(f"run   {level:<34} {run['verdict']:<12} {sha256(run['path'])}  {run['path']}")
    for view, path, sources in entries:
        lines.append(f"view  {view.name:<34} {view.level:<12} {os.path.getsize(path):>11}  {sha256(path)}")
        for source, digest in sources.items():
            lines.append(f"from  {source:<59} {digest}")
    with open(f"{out}/MANIFEST", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"HANDOFF PASS: {len(entries)} views, {out}/MANIFEST written")


# ---------------------------------------------------------------
# Verify
# ---------------------------------------------------------------
def verify(out, manifest):
    if not readable(manifest):
        fail(f"no manifest {manifest}")
        stop()
    runs = signoff_runs()
    expected = {view.name: view for view in view_table(out)}
    listed = {}
    named = {}
    view = None
    with open(manifest) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "run" and len(words) == 5:
                level, _, digest, path = words[1:]
                if level not in runs or not readable(path) or sha256(path) != digest:
                    fail(f"{level}: sign-off report {path} is not the one of the manifest")
            elif words[0] == "view" and len(words) == 5 and words[1] in expected:
                view = expected[words[1]]
                listed[view.name] = view
                path = f"{out}/{view.name}"
                if not readable(path):
                    fail(f"{view.name}: missing or empty")
                elif os.path.getsize(path) != int(words[3]) or sha256(path) != words[4]:
                    fail(f"{view.name}: not the view of the manifest")
            elif words[0] == "from" and len(words) == 3 and view:
                named.setdefault(view.name, set()).add(words[1])
                check_source(view, words[1], runs, words[2])
            else:
                fail(f"unparsed line in {manifest}: {line.rstrip()}")
    for name, view in expected.items():
        if name not in listed:
            fail(f"{name}: not in {manifest}")
            continue
        for source in [view.copy] * bool(view.copy) + view.ties:
            if source not in named.get(name, ()):
                fail(f"{name}: {manifest} does not give {source} as its source")
    stop()
    print(f"HANDOFF PASS: {manifest} matches {len(listed)} views and their sources")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "verify"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--manifest")
    options = parser.parse_args()
    if options.action == "write":
        # A manifest left from an earlier run would vouch for views that
        # no longer pass
        global stale
        stale = f"{options.out}/MANIFEST"
        write(options.out)
    else:
        verify(options.out, options.manifest or f"{options.out}/MANIFEST")


if __name__ == "__main__":
    main()
