#!/usr/bin/env python3
"""Mutated copies of RTL modules for the formal proofs: mutate.py MUTANT[:BANK] OUTDIR"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


# Every edit must match the frozen RTL exactly once, so that a change to the
# RTL stops the proof rather than letting it prove something else.
def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"mutate.py: {what}: expected text found {text.count(old)} times")
    return text.replace(old, new)


def rename(text, source, target):
    if source != target:
        module = source[:-len(".sv")]
        text = replace_once(text, f"module {module} ", f"module {target[:-len('.sv')]} ", "module name")
    return text


def loader_step(text, call, bank):
    """'now.bank == 3'(b)' stuck at 0 for bank b at dm_loader.sv:128, in one call of advance."""
    start = text.index("  function automatic step_t advance(")
    end = text.index("  endfunction\n", start) + len("  endfunction\n")
    body = text[start:end]
    body = replace_once(body, "step_t advance(", "step_t advance_mutant(", "function name")
    body = replace_once(body,
                        "        if (now.bank == 3'(b) && now.column == '0) begin",
                        f"        if ((b == {bank} ? 1'b0 : now.bank == 3'(b)) && now.column == '0) begin",
                        "bank compare at column 0")
    text = text[:end] + "\n" + body + text[end:]
    return replace_once(text, f"  assign {call} = advance(", f"  assign {call} = advance_mutant(", call)


def bank_hold_reset(text):
    """hold_valid is never reset (dm_bank.sv:35): a plain flip-flop with the same next state."""
    return replace_once(text,
                        "  always_ff @(posedge clk or negedge rst_n) begin\n"
                        "    if (!rst_n) begin\n"
                        "      hold_valid <= 1'b0;\n"
                        "    end else if (hold_valid) begin\n",
                        "  always_ff @(posedge clk) begin\n"
                        "    if (hold_valid) begin\n",
                        "reset of hold_valid")


def bank_ready(text):
    """hold_valid stuck at 0 in '!hold_valid', in wr_ready (dm_bank.sv:68)."""
    return replace_once(text, "  assign wr_ready = !hold_valid;", "  assign wr_ready = !1'b0;", "wr_ready")


def loader_tags_kept(text):
    """The bank tags survive a clk reset (dm_loader.sv:215) and a frame restart (dm_loader.sv:106)."""
    text = replace_once(text, "      current <= '0;\n", "", "reset of the table state")
    return replace_once(text,
                        "      if (restart || now.state == LOAD) begin\n        used = '0;\n        full = '0;\n      end\n",
                        "", "tags cleared at a restart")


def window_three(text):
    """The window stops filling at three columns (dm_window.sv:30)."""
    return replace_once(text, "  assign filling = window_count != 3'd4;", "  assign filling = window_count != 3'd3;", "filling")


MUTANTS = {
    # mutant 104 of the sign-off list, and the same fault where it is live
    "loader_mark": ("dm_loader.sv", "dm_loader_mutant.sv", lambda t, b: loader_step(t, "step_mark", b)),
    "loader_plain": ("dm_loader.sv", "dm_loader_mutant.sv", lambda t, b: loader_step(t, "step_plain", b)),
    # mutant 96, and mutant 109 as a fault that the bank miter must see
    "bank_hold_reset": ("dm_bank.sv", "dm_bank_mutant.sv", lambda t, b: bank_hold_reset(t)),
    "bank_ready": ("dm_bank.sv", "dm_bank_mutant.sv", lambda t, b: bank_ready(t)),
    # a fault that lets a bank be read before it is written
    "loader_tags_kept": ("dm_loader.sv", "dm_loader.sv", lambda t, b: loader_tags_kept(t)),
    # a window that is never full, for the proofs of mutant 17
    "window_three": ("dm_window.sv", "dm_window_mutant.sv", lambda t, b: window_three(t)),
    "window_three_in_place": ("dm_window.sv", "dm_window.sv", lambda t, b: window_three(t)),
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    name, _, bank = sys.argv[1].partition(":")
    if name not in MUTANTS:
        sys.exit(f"mutate.py: unknown mutant {name}; known: {', '.join(MUTANTS)}")
    source, target, edit = MUTANTS[name]
    text = (ROOT / "rtl" / source).read_text()
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    (out / target).write_text(rename(edit(text, int(bank) if bank else 0), source, target))


if __name__ == "__main__":
    main()
