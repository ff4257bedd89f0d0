#!/usr/bin/env python3
"""Load enables of the registers on the free-running clock, counted on the bench's workload."""
import argparse
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REGISTER_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
                  "$sdffce", "$dlatch", "$adlatch"}
MAX_ATOMS = 14


def fail(message):
    sys.exit(f"gating_loads: {message}")


def run(command, log):
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-30:]
        fail(f"{command[0]} ended with status {result.returncode}, see {log}:\n" + "\n".join(tail))


# Source text of always_ff blocks

class Unsupported(Exception):
    pass


def strip_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


class BlockParser:
    """Statements of one always_ff body: begin/end, if/else and nonblocking assignments."""

    def __init__(self, text, start):
        self.text = text
        self.pos = start

    def line(self, pos=None):
        return self.text.count("\n", 0, self.pos if pos is None else pos) + 1

    def skip(self):
        while self.pos < len(self.text) and self.text[self.pos].isspace():
            self.pos += 1

    def word(self):
        self.skip()
        match = re.compile(r"[A-Za-z_$][\w$]*").match(self.text, self.pos)
        return match.group(0) if match else ""

    def take(self, word):
        self.skip()
        self.pos += len(word)

    def label(self):
        self.skip()
        if self.text.startswith(":", self.pos):
            self.pos += 1
            self.take(self.word())

    def balanced(self):
        # text inside the parentheses that open at pos
        self.skip()
        if self.text[self.pos] != "(":
            raise Unsupported(f"line {self.line()}: expected '('")
        depth = 0
        start = self.pos
        while self.pos < len(self.text):
            character = self.text[self.pos]
            if character in "([{":
                depth += 1
            elif character in ")]}":
                depth -= 1
                if depth == 0:
                    self.pos += 1
                    return " ".join(self.text[start + 1:self.pos - 1].split())
            self.pos += 1
        raise Unsupported("unbalanced parentheses")

    def statement(self):
        word = self.word()
        line = self.line()
        if word == "begin":
            self.take(word)
            self.label()
            body = []
            while self.word() != "end":
                if self.pos >= len(self.text):
                    raise Unsupported("begin without end")
                body.append(self.statement())
            self.take("end")
            self.label()
            return ("block", body)
        if word == "if":
            self.take(word)
            condition_line = self.line(self.text.index("(", self.pos))
            condition = self.balanced()
            then_branch = self.statement()
            else_branch = None
            if self.word() == "else":
                self.take("else")
                else_branch = self.statement()
            return ("if", condition, condition_line, then_branch, else_branch)
        if word in ("for", "foreach", "case", "casez", "casex", "unique", "priority", "while", "repeat", "assert",
                    "fork"):
            raise Unsupported(f"line {line}: '{word}' statement")
        end = self.text.find(";", self.pos)
        if end < 0:
            raise Unsupported(f"line {line}: statement without ';'")
        statement = " ".join(self.text[self.pos:end].split())
        self.pos = end + 1
        match = re.match(r"^([A-Za-z_][\w$]*)(\s*[\[.].*?)?\s*<=(?!=)", statement)
        if not match:
            raise Unsupported(f"line {line}: statement '{statement[:60]}' is not a nonblocking assignment")
        return ("assign", match.group(1), bool(match.group(2)), line)


def negate(condition):
    comparison = re.fullmatch(r"([^=!<>&|?()]+?)\s*(==|!=)\s*([^=!<>&|?()]+)", condition)
    if comparison:
        return f"{comparison.group(1)} {'!=' if comparison.group(2) == '==' else '=='} {comparison.group(3)}"
    if re.fullmatch(r"![A-Za-z_][\w$.]*(\[[^\]]*\])?", condition):
        return condition[1:]
    if re.fullmatch(r"[A-Za-z_][\w$.]*(\[[^\]]*\])?", condition):
        return "!" + condition
    if condition.startswith("!(") and condition.endswith(")") and condition.count("(") == 1:
        return condition[2:-1]
    return f"!({condition})"


def read_blocks(path):
    """always_ff blocks of one file by the line of their keyword: clock, reset and the assignments of each
    variable with the conditions on their path, or the reason the block cannot be read."""
    text = strip_comments(path.read_text())
    blocks = {}
    for match in re.finditer(r"\balways_ff\s*@\s*\(([^)]*)\)", text):
        line = text.count("\n", 0, match.start()) + 1
        events = re.findall(r"(posedge|negedge)\s+([\w$.\[\]]+)", match.group(1))
        block = {"clock": events[0][1] if events else None, "assignments": defaultdict(list), "error": None,
                 "partial": set()}
        blocks[line] = block
        reset = events[1] if len(events) > 1 else None
        try:
            body = BlockParser(text, match.end()).statement()
        except Unsupported as problem:
            block["error"] = str(problem)
            continue

        def walk(node, path):
            kind = node[0]
            if kind == "block":
                for child in node[1]:
                    walk(child, path)
            elif kind == "assign":
                block["assignments"][node[1]].append((tuple(path), node[3]))
                if node[2]:
                    block["partial"].add(node[1])
            else:
                _, condition, condition_line, then_branch, else_branch = node
                walk(then_branch, path + [(condition, condition_line, True)])
                if else_branch is not None:
                    walk(else_branch, path + [(condition, condition_line, False)])

        # the reset branch of an asynchronous reset sets values, it is not a load
        if reset and body[0] == "block" and body[1] and body[1][0][0] == "if":
            first = body[1][0]
            asserted = f"!{reset[1]}" if reset[0] == "negedge" else reset[1]
            if first[1].replace(" ", "") in (asserted, f"~{reset[1]}") and len(body[1]) == 1:
                if first[4] is not None:
                    walk(first[4], [])
                continue
        walk(body, [])
    return blocks


# Load condition as a sum of products over the conditions as written

def simplify(terms):
    """Terms are tuples of (atom, polarity). Returns prime terms covering the same function, each made
    as small as the truth table over the atoms allows, or the terms unchanged past MAX_ATOMS atoms."""
    atoms = sorted({atom for term in terms for atom, _ in term})
    if any(len(term) == 0 for term in terms):
        return [()]
    if len(atoms) > MAX_ATOMS:
        return [tuple(term) for term in terms]
    index = {atom: position for position, atom in enumerate(atoms)}

    def covers(term, point):
        return all(((point >> index[atom]) & 1) == polarity for atom, polarity in term)

    onset = {point for point in range(1 << len(atoms)) if any(covers(term, point) for term in terms)}

    def inside(term):
        free = [position for position in range(len(atoms))
                if atoms[position] not in {atom for atom, _ in term}]
        fixed = 0
        for atom, polarity in term:
            fixed |= polarity << index[atom]
        for values in itertools.product((0, 1), repeat=len(free)):
            point = fixed
            for position, value in zip(free, values):
                point |= value << position
            if point not in onset:
                return False
        return True

    expanded = []
    for term in terms:
        literals = list(dict.fromkeys(term))
        for literal in sorted(literals, key=lambda item: item[1]):
            trial = [other for other in literals if other != literal]
            if inside(trial):
                literals = trial
        expanded.append(tuple(sorted(literals)))
    expanded = list(dict.fromkeys(expanded))
    kept = []
    for term in sorted(expanded, key=len):
        if not any(set(other) <= set(term) for other in kept):
            kept.append(term)

    # drop a term whose points the others cover
    result = list(kept)
    for term in list(kept):
        others = [other for other in result if other != term]
        points = {point for point in onset if covers(term, point)}
        if others and all(any(covers(other, point) for other in others) for point in points):
            result = others
    return result


def render(terms, wrap):
    """The probe's text puts every condition in parentheses; the table's only those with operators."""
    def literal(atom, polarity, alone):
        text = atom if polarity else negate(atom)
        if wrap or (re.search(r"\|\||&&|\?", text) and not alone):
            return f"({text})"
        return text

    products = []
    for term in terms:
        alone = len(terms) == 1 and len(term) == 1
        parts = [literal(atom, polarity, alone) for atom, polarity in term]
        joined = " && ".join(parts)
        products.append(f"({joined})" if len(parts) > 1 and len(terms) > 1 else joined)
    return " || ".join(products)


def load_condition(block, variable):
    paths = block["assignments"].get(variable)
    if not paths:
        return None
    terms = []
    lines = {}
    for path, _ in paths:
        terms.append(tuple((condition, polarity) for condition, _, polarity in path))
        for condition, line, _ in path:
            lines.setdefault(condition, line)
    terms = simplify(terms)
    if terms == [()]:
        return {"always": True, "text": "", "probe": "1'b1", "lines": []}
    used = sorted({lines[atom] for term in terms for atom, _ in term})
    return {"always": False, "text": render(terms, False), "probe": render(terms, True), "lines": used}


# Registers from Yosys

def yosys_registers(files, top, macros, clock, build):
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    cells = pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    srams = [pdk / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in macros]
    for path in [cells] + srams:
        if not path.is_file():
            fail(f"missing {path}")
    script = build / "registers.ys"
    netlist = build / "registers.json"
    lines = [f"read_liberty -lib {path}" for path in [cells] + srams]
    lines += [f"read_slang --top {top} --keep-hierarchy --ignore-assertions " + " ".join(str(f) for f in files),
              f"hierarchy -check -top {top}", "flatten", "opt_clean", f"write_json {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-m", "slang", "-q", "-s", str(script)], build / "registers.log")
    design = json.loads(netlist.read_text())["modules"][top]
    if clock not in design["ports"]:
        fail(f"top {top} has no port {clock}")
    clock_bit = design["ports"][clock]["bits"][0]

    scopes = {"": top}
    kit_cells = set()
    for name, cell in design["cells"].items():
        if cell["type"] == "$scopeinfo" and cell["parameters"].get("TYPE") == "module":
            scopes[name] = cell["attributes"]["module"].split("$")[0]
        elif cell["type"].startswith("sg13g2_"):
            kit_cells.add(cell["type"])

    aliases = defaultdict(list)
    for name, net in design["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            index = offset + (len(bits) - 1 - position if net.get("upto") else position)
            aliases[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
            if len(bits) == 1:
                aliases[bit].append(f"{name}[{index}]")

    registers = []
    for name, cell in design["cells"].items():
        if cell["type"] not in REGISTER_TYPES:
            continue
        match = re.match(r"^(?:\$flatten(.*)\.)?\$driver\$(.+)$", name)
        if not match:
            fail(f"register cell {name} is not named after its variable")
        path = (match.group(1) or "").replace("\\", "")
        source = cell["attributes"].get("src", "")
        where = re.match(r"^(.*):(\d+)\.\d+", source)
        if not where:
            fail(f"register cell {name} has no source line ({source})")
        if path not in scopes:
            fail(f"no module instance {path} for register cell {name}")
        clock_pin = cell["connections"].get("CLK", cell["connections"].get("EN"))
        bits = cell["connections"]["Q"]
        registers.append({
            "path": path,
            "variable": match.group(2),
            "module": scopes[path],
            "file": str(Path(where.group(1)).resolve()),
            "line": int(where.group(2)),
            "width": len(bits),
            "free_running": clock_pin == [clock_bit],
            "names": [sorted(set(aliases[bit])) for bit in bits],
        })
    return registers, kit_cells


# Verilator build and runs

def probe_sources(registers, top, build):
    """Bind statements, one probe per module and clock, and the probe slot of each register."""
    binds = defaultdict(list)
    for register in registers:
        if not register["free_running"] or register["condition"] is None:
            continue
        key = (register["module"], register["clock"])
        entry = (register["base"], register["file"], register["line"])
        if entry not in [item[0] for item in binds[key]]:
            binds[key].append((entry, register["condition"]["probe"]))
        register["slot"] = [item[0] for item in binds[key]].index(entry)
    lines = ["// Generated by scripts/gating_loads.py"]
    for (module, clock), entries in sorted(binds.items()):
        if not re.fullmatch(r"[A-Za-z_]\w*", clock):
            fail(f"clock {clock} of module {module} is not a plain name")
        enables = ",\n    ".join(probe for _, probe in reversed(entries))
        lines.append(f"bind {module} gating_probe #(.COUNT({len(entries)})) gating_probe_{clock} (\n"
                     f"  .clk({clock}),\n  .enable({{\n    {enables}\n  }})\n);")
    lines.append(f"bind {top} gating_probe #(.COUNT(1)) gating_probe_top (.clk(1'b0), .enable(1'b0));")
    (build / "gating_binds.sv").write_text("\n".join(lines) + "\n")
    return build / "gating_binds.sv"


def kit_models(kit_cells, macros, build):
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    library = pdk / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    primitives = pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v"
    sram = pdk / "sg13g2_sram/verilog"
    models = [primitives, sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [sram / f"{macro}.v" for macro in macros]
    for path in [library] + models:
        if not path.is_file():
            fail(f"missing {path}")
    # cells that the RTL instantiates, taken from the kit's library as they are
    text = library.read_text()
    extracted = []
    for cell in sorted(kit_cells):
        match = re.search(rf"^module {cell} .*?^endmodule", text, flags=re.S | re.M)
        if not match:
            fail(f"cell {cell} not found in {library}")
        extracted.append(match.group(0))
    cells = build / "kit_cells.v"
    cells.write_text("\n\n".join(extracted) + "\n")
    return models + [cells]


def bench_run(binary, test, plusargs, log, cwd):
    command = [str(binary), f"+test={test}"] + plusargs
    with open(log, "w") as channel:
        result = subprocess.run(command, cwd=cwd, stdout=channel, stderr=subprocess.STDOUT, timeout=3600)
    text = Path(log).read_text()
    if result.returncode != 0 or not re.search(r"^BENCH PASS$", text, flags=re.M):
        fail(f"bench +test={test} did not pass, see {log}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, flags=re.M))
    return text, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", type=Path, required=True, help="testbench file")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--root", type=Path, default=ROOT, help="folder that the design file's paths start from")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for both runs")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.threads > 4:
        fail("at most 4 threads")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    for path in (args.bench, args.design, ROOT / "scripts/gating_probe.sv"):
        if not path.is_file():
            fail(f"missing {path}")
    design = json.loads(args.design.read_text())
    files = [(args.root / name).resolve() for name in design["files"]]
    for path in files:
        if not path.is_file():
            fail(f"missing {path}")
    bench_top = design["bench"]["top"]
    args.build.mkdir(parents=True, exist_ok=True)

    # registers, their clocks and load conditions
    registers, kit_cells = yosys_registers(files, design["top"], design.get("macros", []), args.clock, args.build)
    blocks = {}
    missing = []
    for register in registers:
        register["base"] = re.match(r"[A-Za-z_][\w$]*", register["variable"]).group(0)
        path = Path(register["file"])
        if path not in blocks:
            blocks[path] = read_blocks(path)
        block = blocks[path].get(register["line"])
        register["clock"] = block["clock"] if block else None
        register["condition"] = None
        if not register["free_running"]:
            continue
        where = f"{path.name}:{register['line']}"
        label = f"{register['path']}.{register['variable']}".lstrip(".")
        if block is None:
            missing.append(f"{label}: no always_ff block at {where}")
        elif block["error"]:
            missing.append(f"{label}: always_ff at {where} not read ({block['error']})")
        elif register["base"] in block["partial"]:
            missing.append(f"{label}: part-select assignments in the always_ff at {where}")
        else:
            register["condition"] = load_condition(block, register["base"])
            if register["condition"] is None:
                missing.append(f"{label}: no assignment to {register['base']} in the always_ff at {where}")
    if missing:
        fail("load condition not found for these registers on the free-running clock:\n  " + "\n  ".join(missing))

    # bench with the probes
    binds = probe_sources(registers, design["top"], args.build)
    models = kit_models(kit_cells, design.get("macros", []), args.build)
    sources = models + files + [ROOT / "scripts/gating_probe.sv", binds, args.bench.resolve()]
    timescale = design["bench"].get("timescale", "1ns/1ps")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", timescale,
               "--top-module", bench_top, "--Mdir", str(args.build / "obj"), "-o", "bench",
               "--output-split", "20000"]
    for flag in ("OPT_FAST=-O1", "OPT_SLOW=-O1", "OPT_GLOBAL=-O1"):
        command += ["-MAKEFLAGS", flag]
    command += [str(path) for path in sources]
    stamp = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        stamp.update(Path(path).read_bytes())
    binary = args.build / "obj/bench"
    stamp_file = args.build / "bench.sha256"
    if not (binary.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp.hexdigest()):
        stamp_file.unlink(missing_ok=True)
        run(command, args.build / "build.log")
        stamp_file.write_text(stamp.hexdigest())

    _, figures = bench_run(binary, args.test, args.plusarg, args.build / "window.log", args.root)
    for key in ("workload_start_ns", "workload_end_ns"):
        if key not in figures:
            fail(f"bench printed no FIGURE {key}, see {args.build / 'window.log'}")
    start, end = float(figures["workload_start_ns"]), float(figures["workload_end_ns"])
    if not end > start:
        fail(f"empty workload window {start} to {end} ns")
    window = [f"+gating_from_ns={start}", f"+gating_to_ns={end}"]
    text, counted = bench_run(binary, args.test, args.plusarg + window, args.build / "loads.log", args.root)
    if counted != figures:
        fail("the second run printed other figures than the first")

    # counts of each probe slot
    counts = {}
    prefix = None
    for match in re.finditer(r"^GATING (\S+) (\d+) (\d+) (\d+) (\d+)$", text, flags=re.M):
        scope, slot = match.group(1), int(match.group(2))
        owner, probe = scope.rsplit(".", 1)
        if probe == "gating_probe_top":
            prefix = owner
            continue
        counts[(owner, probe, slot)] = tuple(int(match.group(n)) for n in (3, 4, 5))
    if prefix is None:
        fail(f"no count from the top probe, see {args.build / 'loads.log'}")
    cycles = set()
    for register in registers:
        if not register["free_running"]:
            continue
        scope = f"{prefix}.{register['path']}".rstrip(".")
        key = (scope, f"gating_probe_{register['clock']}", register["slot"])
        if key not in counts:
            fail(f"no count for {register['path']}.{register['variable']} ({key})")
        register["cycles"], register["loads"], register["changes"] = counts[key]
        cycles.add(register["cycles"])
    if len(cycles) != 1 or 0 in cycles:
        fail(f"probes on {args.clock} counted different or no window cycles: {sorted(cycles)}")
    if "workload_clocks" in figures and int(figures["workload_clocks"]) not in cycles:
        fail(f"probes counted {sorted(cycles)} edges, the bench {figures['workload_clocks']} clocks")

    for register in registers:
        path = Path(register["file"])
        if path.is_relative_to(args.root.resolve()):
            register["file"] = str(path.relative_to(args.root.resolve()))

    result = {
        "bench": str(args.bench),
        "bench_sha256": hashlib.sha256(args.bench.read_bytes()).hexdigest(),
        "design": str(args.design),
        "test": args.test,
        "plusargs": args.plusarg,
        "clock": args.clock,
        "figures": figures,
        "window_cycles": cycles.pop(),
        "registers": [{key: register[key] for key in
                       ("path", "variable", "module", "file", "line", "width", "free_running", "names", "condition",
                        "cycles", "loads", "changes") if key in register} for register in registers],
    }
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(result, indent=1) + "\n")
    free = [register for register in registers if register["free_running"]]
    print(f"{len(registers)} registers, {len(free)} on the free-running {args.clock}; workload window "
          f"{start} to {end} ns, {result['window_cycles']} edges of {args.clock}; counts in {args.out}")


if __name__ == "__main__":
    main()
