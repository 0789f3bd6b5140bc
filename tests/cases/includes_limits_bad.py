#!/usr/bin/env python3
"""Bad cases of scripts/includes_limits.py: a grade's configuration without the
locked limits, and one that is not TOML, must fail; the committed one passes."""

import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = [sys.executable, "scripts/includes_limits.py"]
LIMITS = "signoff/tru.limits.toml"


def run(config):
    return subprocess.run(CHECK + [str(config), LIMITS], capture_output=True, text=True)


def main():
    failures = []
    good = run("signoff/tru-1000.toml")
    print(good.stdout.strip())
    if good.returncode != 0:
        failures.append("the committed configuration of the 1 GHz grade fails")
    text = Path("signoff/tru-1000.toml").read_text()
    with tempfile.TemporaryDirectory() as folder:
        dropped = Path(folder) / "dropped.toml"
        dropped.write_text(text.replace('"signoff/tru.limits.toml", ', ""))
        result = run(dropped)
        print(result.stdout.strip())
        if result.returncode != 1:
            failures.append("a configuration without the limits was not failed")
        broken = Path(folder) / "broken.toml"
        broken.write_text("include = [\n")
        result = run(broken)
        print(result.stdout.strip())
        if result.returncode != 2:
            failures.append("a configuration that is not TOML was not refused")
    if failures:
        print("includes_limits_bad: FAIL, " + "; ".join(failures))
        return 1
    print("includes_limits_bad: PASS, both bad configurations failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
