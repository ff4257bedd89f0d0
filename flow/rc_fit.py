#!/usr/bin/env python3
"""Fits the flow's wire RC to the sign-off's extraction of a routed database and writes flow/rc_fitted.tcl."""

import argparse
import hashlib
import itertools
import json
import os
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef_totals import SpefError, read_totals  # noqa: E402

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
UNUSED_LAYERS = ["Metal1", "TopMetal1"]
SHORT_UM = 5.0
TRIM_MADS = 4.0


def nonnegative_least_squares(matrix, target):
    # With four unknowns every subset of them can be tried
    best = None
    columns = matrix.shape[1]
    for size in range(columns, 0, -1):
        for subset in itertools.combinations(range(columns), size):
            solution, *_ = numpy.linalg.lstsq(matrix[:, subset], target, rcond=None)
            if (solution < 0).any():
                continue
            full = numpy.zeros(columns)
            full[list(subset)] = solution
            residual = float(numpy.sum((matrix @ full - target) ** 2))
            if best is None or residual < best[0]:
                best = (residual, full)
    if best is None:
        raise ValueError("no non-negative solution")
    return best[1]


def trimmed_fit(lengths, target, fixed):
    """Fits target - fixed = lengths @ x, x >= 0, dropping nets whose log ratio lies over TRIM_MADS MADs out."""
    keep = numpy.ones(len(target), dtype=bool)
    for _ in range(3):
        coefficients = nonnegative_least_squares(lengths[keep], target[keep] - fixed[keep])
        with numpy.errstate(divide="ignore"):
            ratio = numpy.log((lengths @ coefficients + fixed) / target)
        centre = numpy.median(ratio[keep])
        spread = 1.4826 * numpy.median(numpy.abs(ratio[keep] - centre))
        new_keep = numpy.abs(ratio - centre) <= TRIM_MADS * spread
        if (new_keep == keep).all():
            break
        keep = new_keep
    return coefficients, keep


def ratio_line(label, estimate, extracted):
    ratio = estimate / extracted
    low, median, high = numpy.percentile(ratio, [10, 50, 90])
    return f"{label}: {len(ratio)} nets, estimate/extracted median {median:.3f}, 10% {low:.3f}, 90% {high:.3f}"


def read_names(path):
    if not os.path.exists(path):
        sys.exit(f"rc_fit: missing net list {path}")
    with open(path) as listing:
        names = {line.strip().replace("\\", "") for line in listing if line.strip()}
    if not names:
        sys.exit(f"rc_fit: no nets in {path}")
    return names


def load(work, signoff_spef):
    def spef(name):
        path = os.path.join(work, name + ".spef")
        if not os.path.exists(path):
            sys.exit(f"rc_fit: missing estimate {path}")
        return read_totals(path)

    data = {"signoff": read_totals(signoff_spef)}
    for layer in LAYERS + UNUSED_LAYERS:
        data[layer] = spef("grt_" + layer)
    for name in ("grt_cuts", "placement_cuts", "placement_signal", "placement_clock"):
        data[name] = spef(name)
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database whose global-route guides are kept")
    parser.add_argument("--signoff", required=True, help="the sign-off run folder of that database")
    parser.add_argument("--work", required=True, help="folder for the estimates")
    parser.add_argument("--output", required=True, help="Tcl file written")
    parser.add_argument("--source", default="", help="run or release named in the output's first line")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--reuse", action="store_true", help="use the estimates already in --work")
    args = parser.parse_args()

    nominal_spef = os.path.join(args.signoff, "parasitics", "typ_1p20V_25C.spef")
    slow_spef = os.path.join(args.signoff, "parasitics", "slow_1p08V_125C.spef")
    report_path = os.path.join(args.signoff, "report.json")
    for path in (args.odb, nominal_spef, slow_spef, report_path):
        if not os.path.exists(path):
            sys.exit(f"rc_fit: missing input {path}")

    # The sign-off run must have read this very database
    with open(report_path) as channel:
        read_databases = [digest for name, digest in json.load(channel).get("inputs", {}).items()
                          if name.endswith(".odb")]
    digest = hashlib.sha256()
    with open(args.odb, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in read_databases:
        sys.exit(f"rc_fit: the sign-off run {args.signoff} did not read {args.odb}")
    if not args.reuse:
        os.makedirs(args.work, exist_ok=True)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rc_fit.tcl")
        log_path = os.path.join(args.work, "estimates.log")
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", args.threads, script],
                                    env=dict(os.environ, RC_ODB=args.odb, RC_WORK=args.work,
                                             RC_SIGNOFF_SLOW_SPEF=slow_spef),
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            sys.exit(f"rc_fit: estimates failed, see {log_path}")

    try:
        data = load(args.work, nominal_spef)
    except SpefError as error:
        sys.exit(f"rc_fit: {error}")

    # Nets of both extractions; the estimators name a net a clock net when its placement estimate takes the clock RC
    signoff = data["signoff"]
    estimated = set(data["grt_cuts"])
    missing = sorted(set(signoff) - estimated)
    nets = sorted(set(signoff) & estimated)
    if len(nets) < 0.95 * len(signoff):
        sys.exit(f"rc_fit: only {len(nets)} of {len(signoff)} extracted nets have an estimate")
    for layer in UNUSED_LAYERS:
        if any(data[layer][net][0] > 0 for net in nets):
            sys.exit(f"rc_fit: the global route uses {layer}, which this fit leaves out")

    def column(name, index, scale=1.0):
        return numpy.array([data[name][net][index] * scale for net in nets])

    # Lengths in um (the unit RC is 1 fF/um), capacitance in fF, resistance in ohm
    guide = numpy.stack([column(layer, 0, 1e3) for layer in LAYERS], axis=1)
    steiner_signal = column("placement_signal", 0, 1e3)
    steiner_clock = column("placement_clock", 0, 1e3)
    grt_vias = column("grt_cuts", 1)
    placement_vias = column("placement_cuts", 1)
    capacitance = numpy.array([signoff[net][0] * 1e3 for net in nets])
    resistance = numpy.array([signoff[net][1] for net in nets])
    tree_nets = read_names(os.path.join(args.work, "clock_nets.txt"))
    critical_nets = read_names(os.path.join(args.work, "critical_nets.txt"))
    in_tree = numpy.array([net in tree_nets for net in nets])
    critical = numpy.array([net in critical_nets for net in nets])
    clock_wire = steiner_clock > steiner_signal
    steiner = numpy.where(clock_wire, steiner_clock, steiner_signal)
    usable = (capacitance > 0) & (resistance > 0)
    lines = [f"nets: {len(nets)} in both, {len(missing)} extracted without an estimate, "
             f"{int((~usable).sum())} with no extracted C or R, {int(in_tree.sum())} in the clock trees, "
             f"{int(clock_wire.sum())} on the clock wire RC, {int(critical.sum())} on critical paths"]

    # Plain least squares on each net's total C and R, which the delay of its driver and of the wire
    # follow; the via resistance of the estimate is held at the LEF's and the wires take the rest
    def fit(label, lengths, fixed, chosen):
        if chosen.sum() < 50:
            sys.exit(f"rc_fit: only {int(chosen.sum())} nets for the {label}")
        wire_capacitance, keep_c = trimmed_fit(lengths[chosen], capacitance[chosen], numpy.zeros(int(chosen.sum())))
        wire_resistance, keep_r = trimmed_fit(lengths[chosen], resistance[chosen], fixed[chosen])
        estimate_c = lengths[chosen][keep_c] @ wire_capacitance
        estimate_r = lengths[chosen][keep_r] @ wire_resistance + fixed[chosen][keep_r]
        lines.append(f"{label}: {int(chosen.sum())} nets, {int((~keep_c).sum())} trimmed for C and "
                     f"{int((~keep_r).sum())} for R; R {numpy.round(wire_resistance, 4)} ohm/um, "
                     f"C {numpy.round(wire_capacitance, 4)} fF/um")
        lines.append(ratio_line("  C", estimate_c, capacitance[chosen][keep_c]))
        lines.append(ratio_line("  R", estimate_r, resistance[chosen][keep_r]))
        return wire_resistance, wire_capacitance

    # Critical nets take the fit: the router detours more where those paths run, and a fit over every
    # net reads them about 6% light (run rel11); the fit over every net is reported beside it
    signal = usable & ~in_tree & ~clock_wire
    long_guide = guide.sum(axis=1) >= SHORT_UM
    long_steiner = steiner >= SHORT_UM
    layers = fit("layer fit, critical signal nets", guide, grt_vias, signal & critical & long_guide)
    signal_wire = fit("signal wire fit, critical nets", steiner[:, None], placement_vias,
                      signal & critical & long_steiner)
    clock_wire_rc = fit("clock wire fit, every clock net", steiner[:, None], placement_vias,
                        usable & clock_wire & long_steiner)
    fit("for comparison, layer fit over every signal net", guide, grt_vias, signal & long_guide)
    fit("for comparison, signal wire fit over every signal net", steiner[:, None], placement_vias,
        signal & long_steiner)
    fits = {"layers": layers, "signal": [value[0] for value in signal_wire],
            "clock": [value[0] for value in clock_wire_rc]}

    # Liberty units of the kit: kohm and pF per um
    rerun = f"make rc-fit RC_ODB={args.odb} RC_SIGNOFF={args.signoff}"
    origin = args.odb
    if args.source:
        rerun += f" RC_SOURCE='{args.source}'"
        origin = f"{args.source}, {args.odb}"
    with open(args.output, "w") as output:
        output.write(f"# Generated by flow/rc_fit.py from {origin} and the sign-off run {args.signoff}; "
                     f"rerun with {rerun}\n")
        output.write("# Wire RC fitted to the sign-off's nominal extraction; sourced after the platform's setRC.tcl\n\n")
        output.write("# Global-route estimate, by layer (kohm/um, pF/um)\n")
        for layer, ohms, femtofarads in zip(LAYERS, *fits["layers"]):
            output.write(f"set_layer_rc -layer {layer} -resistance {ohms * 1e-3:.4e} "
                         f"-capacitance {femtofarads * 1e-3:.4e}\n")
        output.write("\n# Placement estimate on Steiner trees\n")
        for kind in ("signal", "clock"):
            ohms, femtofarads = fits[kind]
            output.write(f"set_wire_rc -{kind} -resistance {ohms * 1e-3:.4e} -capacitance {femtofarads * 1e-3:.4e}\n")
        output.write("\n# Cut resistances from the technology LEF\n")
        output.write("source [file dirname [info script]]/lef_cuts.tcl\n")
        output.write("apply_lef_cut_resistances $::env(TECH_LEF)\n")

    report = os.path.join(args.work, "fit.txt")
    with open(report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
