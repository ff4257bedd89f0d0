#!/usr/bin/env python3
"""Sign-off configuration for the power run with the knot stream held off.

Writes OUT_DIR/NAME_held.toml and OUT_DIR/demura_common.toml: the revision's own configuration and the
shared one as committed, with the workload run given +stream_held and the name NAME_held. Included
files can't override one another, so the shared file is copied rather than overridden.

Run as: python3 scripts/held_config.py signoff/NAME.toml OUT_DIR
"""
import sys
from pathlib import Path

COMMON = "signoff/demura_common.toml"
WORKLOAD = 'workload = "test=workload"'


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"held_config: {where}: expected one '{old}', found {text.count(old)}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    config = Path(sys.argv[1])
    out = Path(sys.argv[2])
    name = config.stem
    out.mkdir(parents=True, exist_ok=True)

    common = Path(COMMON).read_text()
    common = replace_once(common, WORKLOAD, 'workload = "test=workload +stream_held"', COMMON)
    (out / "demura_common.toml").write_text(common)

    text = config.read_text()
    text = replace_once(text, f'"{COMMON}"', f'"{out}/demura_common.toml"', str(config))
    if f'name = "{name}"' in text:
        text = replace_once(text, f'name = "{name}"', f'name = "{name}_held"', str(config))
    else:
        text = replace_once(text, "\ndesign = ", f'\nname = "{name}_held"\ndesign = ', str(config))
    held = out / f"{name}_held.toml"
    held.write_text(f"# Written by scripts/held_config.py from {config}: workload with the knot stream held off\n" + text)
    print(held)


if __name__ == "__main__":
    main()
