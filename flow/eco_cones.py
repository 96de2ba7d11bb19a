#!/usr/bin/env python3
import re
import sys
from pathlib import Path

import gzip

if len(sys.argv) != 6:
    sys.exit("usage: eco_cones.py NETLIST REGISTERS LEF_LIST LIB_LIST OUT_TCL")
netlist, registers_file, lef_list, lib_list, out = sys.argv[1:]


def stop(text):
    sys.exit(f"eco_cones: {text}")


# pin directions from the LEFs
outputs = {}
for lef in Path(lef_list).read_text().split():
    master = None
    pin = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            outputs.setdefault(master, set())
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
            outputs[master].add(pin)

# the netlist: one flat module of cell instances
text = Path(netlist).read_text()
if len(re.findall(r"^module ", text, re.M)) != 1:
    stop(f"{netlist} does not hold one module")
if re.search(r"^\s*assign\b", text, re.M):
    stop(f"{netlist} has assign statements, which this script does not follow")
ports = set()
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    for name in names.replace(",", " ").split():
        if width:
            high, low = map(int, width[1:-1].split(":"))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(name)

cells = {}
driver = {}
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]$.]+)\s*\)")
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if master in ("module", "input", "output", "wire"):
        continue
    if master not in outputs:
        stop(f"no LEF gives the pins of {master} ({name})")
    name = name.lstrip("\\")
    pins = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs[master]:
            if net in driver:
                stop(f"net {net} has two drivers")
            driver[net] = (name, pin)

sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def base(name):
    return name.split("$")[0]


# changed registers, by name without synthesis's cell-type suffix. A register marked 'gate' keeps
# its start cone, and its new next state is that cone's output and the clear of the patched netlist.
patterns = []
for line in Path(registers_file).read_text().splitlines():
    words = line.split("#")[0].split()
    if words:
        gated = words[0] == "gate"
        pattern = re.compile(re.escape(words[-1]).replace(r"\*", r"[^.]*") + r"$")
        patterns.append((pattern, gated))
registers = [name for name, (master, _) in cells.items()
             if sequential.match(master) and not master.startswith(("fakeram", "ICG"))]
targets = []
gated_targets = []
for pattern, gated in patterns:
    found = sorted(name for name in registers if pattern.match(base(name)))
    if not found:
        stop(f"no register matches {pattern.pattern}")
    (gated_targets if gated else targets).extend(found)


# fan-in cones, up to registers, macros and ports
def source(net):
    if net in driver:
        name, pin = driver[net]
        master = cells[name][0]
        if master.startswith("fakeram"):
            return ["macro", name, pin]
        if sequential.match(master):
            return ["register", base(name), pin]
        return ["cell", name, pin]
    if net in ports:
        return ["port", net]
    stop(f"net {net} has no driver and is no input port")


def cone_cells(nets):
    found = {}
    stack = list(nets)
    while stack:
        net = stack.pop()
        kind = source(net)
        if kind[0] != "cell" or kind[1] in found:
            continue
        name = kind[1]
        master, pins = cells[name]
        found[name] = master
        for pin, pin_net in pins.items():
            if pin not in outputs[master]:
                stack.append(pin_net)
    return found


cone = cone_cells(cells[name][1]["D"] for name in targets)

# the clear of the gated registers: the net nearest to them that all of their new cones share and
# whose own cone reads none of them
extra = []
extra_pins = []
gated_sources = {}
if gated_targets:
    gated_bases = {base(name) for name in gated_targets}
    shared = None
    for name in gated_targets:
        nets = set()
        for cell in cone_cells([cells[name][1]["D"]]):
            master, pins = cells[cell]
            nets.update(net for pin, net in pins.items() if pin in outputs[master])
        shared = nets if shared is None else shared & nets

    def reads_gated(net):
        for cell in cone_cells([net]):
            for pin, pin_net in cells[cell][1].items():
                kind = source(pin_net)
                if kind[0] == "register" and kind[1] in gated_bases:
                    return True
        return False

    candidates = [net for net in (shared or ()) if not reads_gated(net)]
    if not candidates:
        stop("the gated registers' new cones share no net free of them")
    clear_net = max(candidates, key=lambda net: len(cone_cells([net])))

    # cell functions from Liberty, to find the clear's polarity with the core reset forced on
    functions = {}
    for lib in Path(lib_list).read_text().split():
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as file:
            cell = None
            pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match.group(1)
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell:
                    functions[(cell, pin)] = match.group(1)

    def value(net, forced):
        kind = source(net)
        if kind[0] == "port":
            return forced.get(net, 0)
        if kind[0] != "cell":
            return 0
        name, pin = kind[1], kind[2]
        master, pins = cells[name]
        if (master, pin) not in functions:
            stop(f"no Liberty function for {master} {pin}")
        text = functions[(master, pin)]
        text = re.sub(r"!", " not ", text).replace("*", " and ").replace("+", " or ")
        names = {pin_name: bool(value(pins[pin_name], forced)) for pin_name in pins if pin_name not in outputs[master]}
        return int(bool(eval(text, {}, names)))

    in_reset = value(clear_net, {"scan_mode": 1, "core_rst_n": 0})
    cone.update(cone_cells([clear_net]))
    clear_source = source(clear_net)
    print(f"eco_cones: the clear is net {clear_net} of {clear_source[1]}, {'high' if in_reset else 'low'} in reset, "
          f"{len(cone_cells([clear_net]))} cells")
    if in_reset:
        extra.append(["_eco_clear_n_", "INVx2_ASAP7_75t_R"])
        extra_pins += [["_eco_clear_n_", "A", clear_source], ["_eco_clear_n_", "Y", ["cell", "_eco_clear_n_", "Y"]]]
        clear_source = ["cell", "_eco_clear_n_", "Y"]
    for index, name in enumerate(gated_targets):
        gate = f"_eco_clear_{index}_"
        extra.append([gate, "AND2x2_ASAP7_75t_R"])
        extra_pins += [[gate, "A", ["start", base(name), "D"]], [gate, "B", clear_source], [gate, "Y", ["cell", gate, "Y"]]]
        gated_sources[name] = ["cell", gate, "Y"]


def tcl(items):
    return "{" + " ".join(str(item) for item in items) + "}"


# the cone as lists for the ECO stage: cells, their pins with the source of each net, and the
# D input of each changed register
with open(out, "w") as file:
    file.write(f"# generated by flow/eco_cones.py from {netlist}\n")
    file.write("set eco_cells {\n")
    for name in sorted(cone):
        file.write(f"  {tcl([name, cone[name]])}\n")
    for name, master in extra:
        file.write(f"  {tcl([name, master])}\n")
    file.write("}\n")
    file.write("set eco_pins {\n")
    for name in sorted(cone):
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                file.write(f"  {tcl([name, pin, tcl(['cell', name, pin])])}\n")
            else:
                file.write(f"  {tcl([name, pin, tcl(source(net))])}\n")
    for name, pin, kind in extra_pins:
        file.write(f"  {tcl([name, pin, tcl(kind)])}\n")
    file.write("}\n")
    file.write("set eco_registers {\n")
    for name in targets:
        file.write(f"  {tcl([base(name), tcl(source(cells[name][1]['D']))])}\n")
    for name in gated_targets:
        file.write(f"  {tcl([base(name), tcl(gated_sources[name])])}\n")
    file.write("}\n")

masters = {}
for master in cone.values():
    masters[master] = masters.get(master, 0) + 1
print(f"eco_cones: {len(targets)} registers with new cones, {len(gated_targets)} gated by the clear, "
      f"{len(cone) + len(extra)} cells")
for master, count in sorted(masters.items(), key=lambda item: -item[1])[:12]:
    print(f"eco_cones:   {count:5d} {master}")
