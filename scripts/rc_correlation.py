#!/usr/bin/env python3
"""Flow's parasitic estimates against the sign-off's extraction of one routed database, as reStructuredText."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from spef_totals import SpefError, read_totals  # noqa: E402

SETTINGS = [("platform", "setRC.tcl"), ("fitted", "fitted")]
CANDIDATE = ("candidate", "candidate fit")
ESTIMATES = [("global_routing", "global route"), ("placement", "placement")]
LONG_NET_FF = 10.0


class CorrelationError(Exception):
    pass


def run_session(work, name, environment, threads):
    log_path = os.path.join(work, name + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", threads, "scripts/rc_correlation.tcl"],
                                cwd=ROOT, env=dict(os.environ, RC_OUT=os.path.join(work, name), **environment),
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CorrelationError(f"session {name} failed, see {log_path}")


def read_slacks(path):
    if not os.path.exists(path):
        raise CorrelationError(f"missing slack listing {path}")
    worst = None
    slacks = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 2:
                    raise ValueError
                value = float(fields[1])
            except ValueError:
                raise CorrelationError(f"{path}:{number}: line not understood: {line.strip()}")
            if fields[0] == "worst" and number == 1:
                worst = value
            else:
                slacks[fields[0]] = min(value, slacks.get(fields[0], value))
    if worst is None or not slacks:
        raise CorrelationError(f"{path}: no worst slack or no endpoints")
    return worst, slacks


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def spread(values):
    low, median, high = numpy.percentile(values, [10, 50, 90])
    return f"{median:.2f} ({low:.2f} to {high:.2f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database with its global-route guides")
    parser.add_argument("--signoff", required=True, help="the sign-off run folder of that database")
    parser.add_argument("--work", required=True, help="folder for the sessions' files")
    parser.add_argument("--output", required=True, help="table written (reStructuredText)")
    parser.add_argument("--endpoints", type=int, default=100)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--candidate", help="a fitted file other than flow/rc_fitted.tcl, read as a further setting")
    parser.add_argument("--reuse", action="store_true", help="use the sessions' files already in --work")
    args = parser.parse_args()

    odb = os.path.abspath(args.odb)
    work = os.path.abspath(args.work)
    nominal_spef = os.path.join(args.signoff, "parasitics", "typ_1p20V_25C.spef")
    slow_spef = os.path.join(args.signoff, "parasitics", "slow_1p08V_125C.spef")
    report_path = os.path.join(args.signoff, "report.json")
    settings = list(SETTINGS)
    fitted_files = {"fitted": os.path.join(ROOT, "flow", "rc_fitted.tcl")}
    if args.candidate:
        settings.append(CANDIDATE)
        fitted_files["candidate"] = os.path.abspath(args.candidate)
    for path in [odb, nominal_spef, slow_spef, report_path] + list(fitted_files.values()):
        if not os.path.exists(path):
            raise CorrelationError(f"missing input {path}")

    # The sign-off run must have read this very database
    with open(report_path) as channel:
        report = json.load(channel)
    try:
        signoff_worst = float(report["figures"]["setup_slack_func_slow_1p08V_125C_ns"])
        read_databases = {name: digest for name, digest in report["inputs"].items() if name.endswith(".odb")}
    except (KeyError, TypeError, ValueError, AttributeError):
        raise CorrelationError(f"{report_path}: no slow-corner setup slack or no inputs")
    if sha256(odb) not in read_databases.values():
        raise CorrelationError(f"{report_path}: the sign-off run read {sorted(read_databases)}, none of them {odb}")

    # Sessions: the sign-off's slow extraction, and each estimate with each setting
    os.makedirs(work, exist_ok=True)
    sessions = {"signoff": {"RC_PARASITICS": os.path.abspath(slow_spef)}}
    for setting, _ in settings:
        for estimate, _ in ESTIMATES:
            environment = {"RC_PARASITICS": "platform", "RC_ESTIMATE": estimate}
            if setting in fitted_files:
                environment.update(RC_PARASITICS="fitted", RC_FITTED=fitted_files[setting])
            sessions[f"{setting}_{estimate}"] = environment
    for name, environment in sessions.items():
        if not args.reuse:
            print(f"session {name}", flush=True)
            run_session(work, name, dict(environment, RC_ODB=odb), args.threads)

    slacks = {name: read_slacks(os.path.join(work, name + "_slack.tsv")) for name in sessions}
    own_worst, signoff_slacks = slacks["signoff"]
    if abs(own_worst - signoff_worst) > 0.001:
        raise CorrelationError(f"worst setup slack on the sign-off's SPEF is {own_worst:.4f} ns here and "
                               f"{signoff_worst:.4f} ns in the sign-off's report")

    # Per-net parasitics of the global-route estimate against the nominal extraction
    extracted = read_totals(nominal_spef)
    with open(os.path.join(work, "signoff_clock_nets.txt")) as channel:
        clock_nets = {line.strip().replace("\\", "") for line in channel if line.strip()}
    if not clock_nets:
        raise CorrelationError("no clock nets in the database")
    net_rows = []
    ratios = {}
    for setting, _ in settings:
        estimated = read_totals(os.path.join(work, f"{setting}_global_routing_nominal.spef"))
        nets = [net for net in extracted if net in estimated and min(extracted[net]) > 0 and min(estimated[net]) > 0]
        if len(nets) < 0.95 * len(extracted):
            raise CorrelationError(f"only {len(nets)} of {len(extracted)} extracted nets have an estimate")
        groups = {
            "signal nets": [net for net in nets if net not in clock_nets],
            f"signal nets over {LONG_NET_FF:.0f} fF": [net for net in nets if net not in clock_nets
                                                       and extracted[net][0] * 1e3 > LONG_NET_FF],
            "clock-tree nets": [net for net in nets if net in clock_nets],
        }
        for group, members in groups.items():
            for index, quantity in ((0, "C"), (1, "R")):
                ratio = numpy.array([estimated[net][index] / extracted[net][index] for net in members])
                ratios[(group, quantity, setting)] = (len(members), spread(ratio))
    for group in groups:
        for quantity in ("C", "R"):
            count = ratios[(group, quantity, "platform")][0]
            net_rows.append([f"{group}, {quantity}", count]
                            + [ratios[(group, quantity, setting)][1] for setting, _ in settings])

    # Worst endpoints of the sign-off's timing and of each estimate's own, and the slack of both there
    endpoint_rows = []
    signoff_order = sorted(signoff_slacks, key=signoff_slacks.get)
    for estimate, estimate_label in ESTIMATES:
        for setting, setting_label in settings:
            worst, estimate_slacks = slacks[f"{setting}_{estimate}"]
            estimate_order = sorted(estimate_slacks, key=estimate_slacks.get)
            row = [f"{estimate_label}, {setting_label}", f"{worst:+.3f}", f"{own_worst:+.3f}"]
            for order in (signoff_order, estimate_order):
                ends = order[:args.endpoints]
                missing = [end for end in ends if end not in estimate_slacks or end not in signoff_slacks]
                if missing:
                    raise CorrelationError(f"{setting}_{estimate}: no slack at {missing[:3]}")
                difference = numpy.array([estimate_slacks[end] - signoff_slacks[end] for end in ends])
                row += [f"{numpy.median(difference):+.3f}", f"{difference.max():+.3f}"]
            endpoint_rows.append(row)

    lines = [f"Parasitics of ``{odb}`` against the sign-off run ``{os.path.abspath(args.signoff)}``",
             "(written by scripts/rc_correlation.py)", "",
             "Per net, global-route estimate over the sign-off's nominal extraction, median (10% to 90%):", ""]
    lines += table(["nets", "count"] + [label for _, label in settings], net_rows)
    lines += ["", f"Setup at 8.2815 ns, slow corner, capacitance x1.12: worst slack (ns), and estimate minus "
                  f"sign-off (ns) over the {args.endpoints} worst endpoints of the sign-off and of the estimate:", ""]
    lines += table(["estimate, RC", "WNS estimate", "WNS sign-off", "sign-off's, median", "max",
                    "estimate's, median", "max"], endpoint_rows)
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as output:
        output.write(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except (CorrelationError, SpefError, OSError) as error:
        sys.exit(f"rc_correlation: {error}")
