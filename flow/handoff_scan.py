"""Scan description of a routed database: chains traced from scan_in to scan_out, scan ports and their hold values."""
import json
import re
import shutil
import subprocess
import sys

# odb only loads inside openroad, so a plain Python starts it there
try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("handoff_scan: openroad not found")
    sys.exit(subprocess.call([openroad, "-python", "-exit", __file__, *sys.argv[1:]]))

CHAINS = 9
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")


def find_port(block, bus, index):
    for name in (f"{bus}[{index}]", f"{bus}\\[{index}\\]"):
        port = block.findBTerm(name)
        if port:
            return port
    raise SystemExit(f"handoff_scan: no port {bus}[{index}]")


def plain(name):
    return name.replace("\\", "")


def loads_through_buffers(net, parity=0):
    """(instance pin or port, parity) reached from a net through buffers, delay cells and inverters."""
    found = []
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT":
            found.append((port, parity))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "A" and BUFFER.match(master):
            following = iterm.getInst().findITerm("X").getNet()
            if following:
                found += loads_through_buffers(following, parity)
        elif pin == "A" and INVERTER.match(master):
            following = iterm.getInst().findITerm("Y").getNet()
            if following:
                found += loads_through_buffers(following, 1 - parity)
        else:
            found.append((iterm, parity))
    return found


CLOCK_OF_NET = {}


def clock_source(net):
    """The clock port behind a net, through the tree's buffers and clock gates."""
    if net.getId() in CLOCK_OF_NET:
        return CLOCK_OF_NET[net.getId()]
    source = next((port.getName() for port in net.getBTerms()), None)
    if source is None:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                for pin in ("CLK", "A"):
                    upstream = iterm.getInst().findITerm(pin)
                    if upstream and upstream.getNet():
                        source = clock_source(upstream.getNet())
                        break
    CLOCK_OF_NET[net.getId()] = source
    return source


def case_values(sdc_path):
    values = {}
    for line in open(sdc_path):
        match = re.match(r"set_case_analysis (\S+) \[get_ports \{?([\w\[\]]+)\}?\]", line)
        if match:
            values[match.group(2)] = int(match.group(1))
    return values


def clock_periods(sdc_path):
    periods = {}
    for line in open(sdc_path):
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    return periods


def main(odb_path, func_sdc, shift_sdc, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SCD")}

    chains = []
    faults = []
    placed_on = {}
    for index in range(CHAINS):
        scan_in = find_port(block, "scan_in", index)
        scan_out = find_port(block, "scan_out", index)
        net = scan_in.getNet()
        parity = 0
        order = []
        while True:
            loads = [(load, load_parity) for load, load_parity in loads_through_buffers(net, parity)
                     if (load.getName().startswith("scan_out") if isinstance(load, odb.dbBTerm)
                         else load.getMTerm().getName() == "SCD")]
            if len(loads) != 1:
                faults.append(f"chain {index}: {len(loads)} scan loads after {order[-1] if order else 'scan_in'}")
                break
            load, parity = loads[0]
            if isinstance(load, odb.dbBTerm):
                if load.getId() != scan_out.getId():
                    faults.append(f"chain {index} ends on {load.getName()}")
                break
            flop = load.getInst()
            if flop.getName() in placed_on:
                faults.append(f"chain {index}: {flop.getName()} is already on chain {placed_on[flop.getName()]}")
                break
            placed_on[flop.getName()] = index
            order.append(flop.getName())
            net = flop.findITerm("Q").getNet()
        clocks = sorted({clock_source(flops[name].findITerm("CLK").getNet()) for name in order})
        if len(clocks) != 1:
            faults.append(f"chain {index} has flops of clocks {clocks}")
        chains.append({
            "index": index,
            "scan_in": plain(scan_in.getName()),
            "scan_out": plain(scan_out.getName()),
            "clock": clocks[0] if clocks else None,
            "length": len(order),
            "inverting": bool(parity),
            "flops": [plain(name) for name in order],
        })
    unchained = sorted(set(flops) - set(placed_on))
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")

    # scan_en must reach the scan enable of every scan flop without inversion
    scan_en = block.findBTerm("scan_en")
    enabled = {load.getInst().getName() for load, parity in loads_through_buffers(scan_en.getNet())
               if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SCE" and parity == 0}
    gates = len(enabled - set(flops))
    if not set(flops) <= enabled:
        faults.append(f"scan_en misses the SCE pin of {len(set(flops) - enabled)} scan flops")

    if faults:
        sys.exit("handoff_scan: " + "; ".join(faults))

    description = {
        "design": block.getName(),
        "database": odb_path,
        "order": "flops listed from scan_in to scan_out; a bit shifted in first leaves at scan_out first",
        "scan_enable": "scan_en",
        "test_mode": "test_mode",
        "hold": {"func": case_values(func_sdc), "shift": case_values(shift_sdc)},
        "shift_period_ns": clock_periods(shift_sdc),
        "scan_enable_reaches": {"scan_flops": len(flops), "clock_gates": gates},
        "chains": chains,
    }
    with open(target, "w") as out:
        json.dump(description, out, indent=1)
        out.write("\n")
    for chain in chains:
        print(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops "
              f"on {chain['clock']}{', inverting' if chain['inverting'] else ''}")
    print(f"scan_en reaches {len(flops)} scan flops and {gates} clock gates; hold values {description['hold']}")


if __name__ == "__main__":
    main(*sys.argv[1:])
