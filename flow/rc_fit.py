#!/usr/bin/env python3
"""Fits the flow's wire RC to the sign-off's extraction of a routed database and writes it as Tcl (flow/rc_fitted.tcl)."""

import argparse
import hashlib
import itertools
import json
import os
import shutil
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef_totals import SpefError, read_totals  # noqa: E402

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
UNUSED_LAYERS = ["Metal1", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
SHORT_UM = 5.0
TRIM_MADS = 4.0


def nonnegative_least_squares(matrix, target):
    # With four unknowns every subset of them can be tried, the empty one included
    columns = matrix.shape[1]
    best = (float(numpy.sum(target ** 2)), numpy.zeros(columns))
    for size in range(columns, 0, -1):
        for subset in itertools.combinations(range(columns), size):
            solution, *_ = numpy.linalg.lstsq(matrix[:, subset], target, rcond=None)
            if (solution < 0).any():
                continue
            full = numpy.zeros(columns)
            full[list(subset)] = solution
            residual = float(numpy.sum((matrix @ full - target) ** 2))
            if residual < best[0]:
                best = (residual, full)
    return best[1]


def trimmed_fit(lengths, target, fixed):
    """Fits target - fixed = lengths @ x, x >= 0, dropping nets whose log ratio lies over TRIM_MADS MADs out."""
    keep = numpy.ones(len(target), dtype=bool)
    for _ in range(3):
        coefficients = nonnegative_least_squares(lengths[keep], target[keep] - fixed[keep])
        with numpy.errstate(divide="ignore"):
            ratio = numpy.log((lengths @ coefficients + fixed) / target)
        centre = numpy.median(ratio[keep])
        if not numpy.isfinite(centre):
            break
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


def read_table(path, columns):
    """Reads a tab-separated table with a header of columns; returns {first field: [floats]}."""
    if not os.path.exists(path):
        sys.exit(f"rc_fit: missing {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            sys.exit(f"rc_fit: {path}: header {header}, expected {columns}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(columns):
                    raise ValueError
                rows[fields[0].replace("\\", "")] = [float(field) for field in fields[1:]]
            except ValueError:
                sys.exit(f"rc_fit: {path}:{number}: line not understood: {line.strip()}")
    if not rows:
        sys.exit(f"rc_fit: no rows in {path}")
    return rows


def read_lef_cuts(path):
    if not os.path.exists(path):
        sys.exit(f"rc_fit: missing {path}")
    cuts = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            try:
                cuts[words[0]] = float(words[1])
            except (IndexError, ValueError):
                sys.exit(f"rc_fit: {path}:{number}: line not understood: {line.strip()}")
    missing = [cut for cut in CUTS if cut not in cuts]
    if missing:
        sys.exit(f"rc_fit: no LEF resistance for {missing} in {path}")
    return cuts


def load(work, signoff_spef):
    def spef(name):
        path = os.path.join(work, name + ".spef")
        if not os.path.exists(path):
            sys.exit(f"rc_fit: missing estimate {path}")
        return read_totals(path)

    data = {"signoff": read_totals(signoff_spef)}
    for layer in LAYERS + UNUSED_LAYERS:
        data[layer] = spef("grt_" + layer)
    for cut in CUTS:
        data["grt_" + cut] = spef("grt_" + cut)
        data["placement_" + cut] = spef("placement_" + cut)
    for name in ("grt_cuts", "placement_cuts", "placement_signal", "placement_clock"):
        data[name] = spef(name)
    data["routed_vias"] = read_table(os.path.join(work, "routed_vias.tsv"), ["net"] + CUTS)
    data["lef_cuts"] = read_lef_cuts(os.path.join(work, "lef_cuts.txt"))
    return data


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database whose global-route guides are kept")
    parser.add_argument("--signoff", required=True, help="the sign-off run folder of that database")
    parser.add_argument("--work", required=True, help="folder for the estimates")
    parser.add_argument("--output", required=True, help="Tcl file written")
    parser.add_argument("--source", default="", help="run or release named in the output's header")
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
    odb_digest = sha256(args.odb)
    if odb_digest not in read_databases:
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
    lef_vias = column("grt_cuts", 1)
    grt_counts = numpy.stack([column("grt_" + cut, 1) for cut in CUTS], axis=1)
    placement_counts = numpy.stack([column("placement_" + cut, 1) for cut in CUTS], axis=1)
    routed = data["routed_vias"]
    without_route = [net for net in nets if net not in routed]
    if len(without_route) > 0.01 * len(nets):
        sys.exit(f"rc_fit: {len(without_route)} extracted nets have no routed wire in the database, "
                 f"such as {without_route[:3]}")
    routed_vias = numpy.array([routed.get(net, [0.0] * len(CUTS)) for net in nets])
    lef_ohms = numpy.array([data["lef_cuts"][cut] for cut in CUTS])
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

    # The per-layer counts must add up to each estimate with the LEF's cuts
    for label, counts, total in (("global-route", grt_counts, lef_vias),
                                 ("placement", placement_counts, column("placement_cuts", 1))):
        counted = counts @ lef_ohms
        if numpy.abs(counted - total).max() > 1.0:
            worst = int(numpy.abs(counted - total).argmax())
            sys.exit(f"rc_fit: the {label} vias of {nets[worst]} by cut layer give {counted[worst]:.1f} ohm, "
                     f"its estimate with the LEF's cuts {total[worst]:.1f} ohm")

    # Via count of the estimates against the router's
    # The global-route estimate puts a via at every pin and every layer change of the guides, more than
    # the router makes, and left as it is its via resistance alone reads more than the extracted total of
    # many nets, so that the fit gave Metal2 no resistance (release 1.1's fit). Each cut layer's resistance
    # in the estimates is therefore scaled by the routed via resistance over the estimated one, summed
    # over the nets that the layer fit takes.
    signal = usable & ~in_tree & ~clock_wire
    long_guide = guide.sum(axis=1) >= SHORT_UM
    fitted_nets = signal & critical & long_guide
    via_scales = []
    for index, cut in enumerate(CUTS):
        estimated = float(grt_counts[fitted_nets, index].sum()) * lef_ohms[index]
        routed_ohms = float(routed_vias[fitted_nets, index].sum())
        scale = routed_ohms / estimated if estimated > 0 else 1.0
        via_scales.append(scale)
        lines.append(f"vias on {cut}: global-route estimate {int(grt_counts[:, index].sum())}, placement estimate "
                     f"{int(placement_counts[:, index].sum())}, routed {routed_vias[:, index].sum() / lef_ohms[index]:.0f} "
                     f"(in LEF resistance, a via of n cuts as 1/n); on the fitted nets "
                     f"{routed_ohms / lef_ohms[index]:.0f} routed for {int(grt_counts[fitted_nets, index].sum())} "
                     f"estimated, scale {scale:.3f}")
    via_scales = numpy.array(via_scales)
    grt_vias = grt_counts @ (via_scales * lef_ohms)
    placement_vias = placement_counts @ (via_scales * lef_ohms)
    lines.append(f"via resistance of the global-route estimate over the extracted total R, median over the fitted "
                 f"nets: {numpy.median(lef_vias[fitted_nets] / resistance[fitted_nets]):.2f} at the LEF's cuts, "
                 f"{numpy.median(grt_vias[fitted_nets] / resistance[fitted_nets]):.2f} scaled")

    # Plain least squares on each net's total C and R, which the delay of its driver and of the wire
    # follow; the via resistance of the estimate is held at the scaled LEF values and the wires take the rest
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
    long_steiner = steiner >= SHORT_UM
    layers = fit("layer fit, critical signal nets", guide, grt_vias, fitted_nets)
    signal_wire = fit("signal wire fit, critical nets", steiner[:, None], placement_vias,
                      signal & critical & long_steiner)
    clock_wire_rc = fit("clock wire fit, every clock net", steiner[:, None], placement_vias,
                        usable & clock_wire & long_steiner)
    fit("for comparison, layer fit over every signal net", guide, grt_vias, signal & long_guide)
    fit("for comparison, signal wire fit over every signal net", steiner[:, None], placement_vias,
        signal & long_steiner)
    fits = {"layers": layers, "signal": [value[0] for value in signal_wire],
            "clock": [value[0] for value in clock_wire_rc]}

    # No layer or wire may come out without resistance or capacitance
    values = [(f"{layer} {quantity}", fits["layers"][index][position])
              for position, layer in enumerate(LAYERS) for index, quantity in ((0, "resistance"), (1, "capacitance"))]
    values += [(f"{kind} wire {quantity}", fits[kind][index])
               for kind in ("signal", "clock") for index, quantity in ((0, "resistance"), (1, "capacitance"))]
    zero = [name for name, value in values if not value > 0]
    if zero:
        print("\n".join(lines))
        sys.exit(f"rc_fit: the fit gives no {', '.join(zero)}")

    # Liberty units of the kit: kohm and pF per um. The header names the inputs by make variable and
    # SHA-256, never by a path of the machine that ran the fit.
    source = f" of {args.source}" if args.source else ""
    rerun = "make rc-fit RC_ODB=... RC_SIGNOFF=..." + (f" RC_SOURCE='{args.source}'" if args.source else "")
    with open(args.output, "w") as output:
        output.write(f"# Generated by flow/rc_fit.py ({rerun}) from the routed database{source} and the sign-off run "
                     f"that read it\n")
        output.write(f"# RC_ODB {os.path.basename(args.odb)} SHA-256 {odb_digest}\n")
        output.write(f"# RC_SIGNOFF parasitics/typ_1p20V_25C.spef SHA-256 {sha256(nominal_spef)}\n")
        output.write("# Wire RC fitted to the sign-off's nominal extraction; sourced after the platform's setRC.tcl\n\n")
        output.write("# Global-route estimate, by layer (kohm/um, pF/um)\n")
        for layer, ohms, femtofarads in zip(LAYERS, *fits["layers"]):
            output.write(f"set_layer_rc -layer {layer} -resistance {ohms * 1e-3:.4e} "
                         f"-capacitance {femtofarads * 1e-3:.4e}\n")
        output.write("\n# Placement estimate on Steiner trees\n")
        for kind in ("signal", "clock"):
            ohms, femtofarads = fits[kind]
            output.write(f"set_wire_rc -{kind} -resistance {ohms * 1e-3:.4e} -capacitance {femtofarads * 1e-3:.4e}\n")
        output.write("\n# Cut resistances from the technology LEF, each scaled in the estimates by the routed over the\n"
                     "# estimated via count\n")
        output.write("source [file dirname [info script]]/lef_cuts.tcl\n")
        scales = " ".join(f"{cut} {scale:.4f}" for cut, scale in zip(CUTS, via_scales))
        output.write(f"apply_lef_cut_resistances $::env(TECH_LEF) {{{scales}}}\n")

    # The written file sources the LEF cuts' proc from its own folder
    beside = os.path.join(os.path.dirname(os.path.abspath(args.output)), "lef_cuts.tcl")
    if not os.path.exists(beside):
        shutil.copy(os.path.join(os.path.dirname(os.path.abspath(__file__)), "lef_cuts.tcl"), beside)
        lines.append(f"copied flow/lef_cuts.tcl beside {args.output}")

    report = os.path.join(args.work, "fit.txt")
    with open(report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
