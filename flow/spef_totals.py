"""Total capacitance (pF) and resistance (ohm) of every net in a SPEF file."""

import re

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def read_totals(path):
    """Returns {net: (capacitance_pf, resistance_ohm)}; coupling capacitance counts to both nets' totals."""
    names = {}
    totals = {}
    capacitance_unit = None
    resistance_unit = None
    section = None
    net = None
    net_resistance = 0.0
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*D_NET":
                    if net is not None:
                        raise SpefError(f"{path}:{number}: *D_NET inside net {net}")
                    if capacitance_unit is None or resistance_unit is None:
                        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                    # OpenRCX and the estimator escape different characters
                    net = names.get(words[1], words[1]).replace("\\", "")
                    totals[net] = [float(words[2]) * capacitance_unit, 0.0]
                    net_resistance = 0.0
                    section = None
                elif keyword == "*END":
                    if net is None:
                        raise SpefError(f"{path}:{number}: *END outside a net")
                    totals[net][1] = net_resistance * resistance_unit
                    net = None
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*NAME_MAP":
                    section = keyword
                elif keyword == "*C_UNIT":
                    capacitance_unit = float(words[1]) * UNITS[words[2].upper()]
                elif keyword == "*R_UNIT":
                    resistance_unit = float(words[1]) * UNITS[words[2].upper()]
                elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", keyword):
                    names[keyword] = words[1]
                elif section != "*CONN" or keyword not in ("*I", "*P"):
                    section = None
            elif section == "*RES" and line.strip():
                words = line.split()
                if len(words) != 4:
                    raise SpefError(f"{path}:{number}: resistor line not understood: {line.strip()}")
                net_resistance += float(words[3])
    if net is not None:
        raise SpefError(f"{path}: file ends inside net {net}")
    if not totals:
        raise SpefError(f"{path}: no nets")
    return {name: tuple(values) for name, values in totals.items()}
