#!/usr/bin/env python3
"""Read-back of the CDL view against the LVS Verilog netlist, pin by pin.

Usage: handoff_check_cdl.py CDL VERILOG MASTER_CDL...
"""
import re
import sys

BUS_PIN = re.compile(r"(.+)<(\d+)>$")
UNCONNECTED = re.compile(r"_unconnected_\d+")


def logical_lines(file_name):
    """Lines of a SPICE file with '+' continuations joined, with their first line number."""
    lines = []
    with open(file_name) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("+"):
                if not lines:
                    sys.exit(f"check_cdl: {file_name} line {number} continues nothing")
                lines[-1][1] += " " + line[1:]
            else:
                lines.append([number, line])
    return lines


def read_masters(file_names):
    """Pin order of each .SUBCKT and how many elements its body holds. The SRAM CDLs share their
    leaf cells, so a name may be defined in several files."""
    masters = {}
    for file_name in file_names:
        name = None
        for number, line in logical_lines(file_name):
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            keyword = words[0].upper()
            if keyword == ".SUBCKT":
                name = words[1]
                pins = [word for word in words[2:] if "=" not in word]
                definition = {"pins": pins, "elements": 0, "file": file_name}
                masters.setdefault(name, []).append(definition)
            elif keyword == ".ENDS":
                name = None
            elif name is not None and not keyword.startswith("."):
                definition["elements"] += 1
    return masters


def read_cdl(file_name):
    """Ports of the top .SUBCKT and each instance's nets and master."""
    ports = None
    instances = {}
    ended = False
    for number, line in logical_lines(file_name):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        if words[0].upper() == ".SUBCKT" and ports is None:
            top = words[1]
            ports = words[2:]
        elif words[0].upper() == ".ENDS" and ports is not None and not ended:
            ended = True
        elif words[0].startswith("X") and ports is not None and not ended and len(words) >= 2:
            name = words[0][1:].replace("\\", "")
            if name in instances:
                sys.exit(f"check_cdl: instance {name} twice in {file_name}")
            instances[name] = {"master": words[-1], "nets": [word.replace("\\", "") for word in words[1:-1]]}
        else:
            sys.exit(f"check_cdl: {file_name} line {number} not understood: {line[:80]}")
    if ports is None or not ended:
        sys.exit(f"check_cdl: {file_name} has no complete .SUBCKT")
    return top, ports, instances


def verilog_tokens(file_name):
    """Tokens of a structural netlist: escaped and plain identifiers, bit selects, punctuation."""
    text = open(file_name).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|[(){},;.])")
    position = 0
    tokens = []
    while True:
        match = pattern.match(text, position)
        if not match:
            break
        tokens.append(match.group(1))
        position = match.end()
    if text[position:].strip():
        sys.exit(f"check_cdl: {file_name} not understood near: {text[position:position + 80]!r}")
    return tokens


def read_verilog(file_name):
    """Module name, its ports bit by bit, and each instance's master and connections by pin."""
    tokens = verilog_tokens(file_name)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            sys.exit(f"check_cdl: {file_name} ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            sys.exit(f"check_cdl: {file_name}: expected {expected!r}, found {token!r} (token {position})")
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    take("module")
    module = name(take())
    take("(")
    while take() != ")":
        pass
    take(";")
    ports = []
    instances = {}
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            keyword = token
            width = None
            token = take()
            if token.startswith("["):
                width = tuple(map(int, token[1:-1].split(":")))
                token = take()
            names = [name(token)]
            while take() == ",":
                names.append(name(take()))
            if tokens[position - 1] != ";":
                sys.exit(f"check_cdl: {file_name}: {keyword} declaration not understood at {tokens[position - 1]!r}")
            if keyword == "wire":
                continue
            for item in names:
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    ports += [f"{item}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    ports.append(item)
            continue
        master = name(token)
        instance = name(take())
        take("(")
        connections = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                sys.exit(f"check_cdl: {file_name}: instance {instance} connection not understood at {token!r}")
            pin = name(take())
            take("(")
            token = take()
            if token == "{":
                nets = []
                while True:
                    token = take()
                    if token == "}":
                        break
                    if token != ",":
                        nets.append(name(token))
                take(")")
                connections[pin] = nets
            elif token == ")":
                connections[pin] = None
            else:
                connections[pin] = name(token)
                take(")")
        take(";")
        if instance in instances:
            sys.exit(f"check_cdl: instance {instance} twice in {file_name}")
        instances[instance] = {"master": master, "connections": connections}
    return module, ports, instances


def main(cdl_file, verilog_file, master_files):
    definitions = read_masters(master_files)
    top, cdl_ports, cdl_instances = read_cdl(cdl_file)
    module, verilog_ports, verilog_instances = read_verilog(verilog_file)
    faults = []

    # Masters of the netlist, each defined once or identically
    masters = {}
    for master in sorted({instance["master"] for instance in verilog_instances.values()}):
        if master not in definitions:
            continue
        first = definitions[master][0]
        if any(other["pins"] != first["pins"] for other in definitions[master][1:]):
            faults.append(f"{master} is defined with different pins in {[d['file'] for d in definitions[master]]}")
        masters[master] = first

    # Ports
    if top != module:
        faults.append(f"top .SUBCKT {top}, Verilog module {module}")
    if len(set(cdl_ports)) != len(cdl_ports):
        faults.append("a port is listed twice in the top .SUBCKT")
    if set(cdl_ports) != set(verilog_ports):
        faults.append(f"ports differ: CDL only {sorted(set(cdl_ports) - set(verilog_ports))[:5]}, "
                      f"Verilog only {sorted(set(verilog_ports) - set(cdl_ports))[:5]}")

    # Instances left out of the CDL must be cells with no devices (filler)
    left_out = {}
    for instance in sorted(set(verilog_instances) - set(cdl_instances)):
        master = verilog_instances[instance]["master"]
        if master not in masters:
            faults.append(f"{instance} ({master}) is not in the CDL and its master is in no master CDL")
        elif masters[master]["elements"]:
            faults.append(f"{instance} ({master}) is not in the CDL, but its master holds devices")
        left_out[master] = left_out.get(master, 0) + 1
    for instance in sorted(set(cdl_instances) - set(verilog_instances)):
        faults.append(f"{instance} is in the CDL only")

    # Pin by pin, in the order of the master's .SUBCKT line
    compared = 0
    bus_compared = 0
    open_pins = {}
    counts = {}
    for instance, cdl in cdl_instances.items():
        if instance not in verilog_instances:
            continue
        verilog = verilog_instances[instance]
        master = cdl["master"]
        if master != verilog["master"]:
            faults.append(f"{instance} is {master} in the CDL, {verilog['master']} in Verilog")
            continue
        if master not in masters:
            faults.append(f"{instance}: master {master} is in no master CDL")
            continue
        pins = masters[master]["pins"]
        if len(pins) != len(cdl["nets"]):
            faults.append(f"{instance} ({master}): {len(cdl['nets'])} nets for {len(pins)} pins")
            continue
        counts[master] = counts.get(master, 0) + 1
        used = set()
        for pin, net in zip(pins, cdl["nets"]):
            bus = BUS_PIN.match(pin)
            if bus:
                base, bit = bus.group(1), int(bus.group(2))
                nets = verilog["connections"].get(base)
                width = 1 + max(int(BUS_PIN.match(other).group(2)) for other in pins
                                if BUS_PIN.match(other) and BUS_PIN.match(other).group(1) == base)
                if not isinstance(nets, list) or len(nets) != width:
                    faults.append(f"{instance}/{base}: Verilog connects {nets!r:.60}, CDL has {width} bits")
                    continue
                expected = nets[width - 1 - bit]
                used.add(base)
                bus_compared += 1
            else:
                expected = verilog["connections"].get(pin)
                used.add(pin)
            compared += 1
            # write_cdl names each open pin's net _unconnected_N; it must be open in Verilog and nowhere else
            if expected is None and UNCONNECTED.fullmatch(net):
                open_pins[net] = open_pins.get(net, 0) + 1
            elif expected != net:
                faults.append(f"{instance}/{pin} ({master}): CDL {net}, Verilog {expected}")
        unused = set(verilog["connections"]) - used
        if unused:
            faults.append(f"{instance} ({master}): Verilog pins {sorted(unused)} not on the .SUBCKT line")

    shared = sorted(net for net, count in open_pins.items() if count > 1)
    if shared:
        faults.append(f"open-pin nets on more than one pin: {shared[:5]}")
    connected_opens = sorted({net for instance in cdl_instances.values() for net in instance["nets"]
                              if UNCONNECTED.fullmatch(net)} - set(open_pins))
    if connected_opens:
        faults.append(f"open-pin nets on pins that Verilog connects: {connected_opens[:5]}")

    for master, count in sorted(counts.items()):
        if master.startswith("RM_"):
            print(f"{master}: {count} instances, {len(masters[master]['pins'])} pins each")
    print(f"{len(cdl_instances)} CDL instances of {len(counts)} masters, {compared} pins compared, "
          f"{bus_compared} of them macro bus bits; {len(cdl_ports)} ports")
    print(f"open pins (open in both): {len(open_pins)}")
    print("left out of the CDL (no devices in the master CDL): "
          + (", ".join(f"{count} {master}" for master, count in sorted(left_out.items())) or "none"))
    if faults:
        for fault in faults[:20]:
            print(fault)
        sys.exit(f"check_cdl: {len(faults)} differences between {cdl_file} and {verilog_file}")
    print("CDL read back clean")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
