#!/usr/bin/env python3
# ==============================================================================
# includes_limits.py  A sign-off configuration includes the locked limits
# ==============================================================================
"""Check that a sign-off configuration includes a given limits file.

Sign-off's lock check confirms this only for a configuration whose name has a
locked limits file of its own, so the configurations of further speed grades
(named BLOCK-N) are checked here. Exits 1 when the file is not included, 2
when the configuration cannot be read.

    python3 scripts/includes_limits.py signoff/tru-1000.toml signoff/tru.limits.toml
"""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("config")
    parser.add_argument("limits")
    args = parser.parse_args()
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"includes_limits: cannot read {args.config}: {error}")
        return 2
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    if args.limits in included:
        print(f"includes_limits: PASS, {args.config} includes {args.limits}")
        return 0
    print(f"includes_limits: FAIL, {args.config} includes {included or 'nothing'}, not {args.limits}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
