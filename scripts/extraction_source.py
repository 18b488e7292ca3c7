#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# extraction_source.py   Sign-off extraction against the DEF it times
# ------------------------------------------------------------------------------
"""Usage: extraction_source.py [--root DIR] [--corners SS,FF] [-D NAME=VALUE] CONFIG=TARGET...

CONFIG is a sign-off configuration and TARGET the make target that runs it.
The extraction of its run must exist for every corner, and the run's report
must list the configuration's DEF with the SHA-256 that the DEF has now.
"""

import argparse
import hashlib
import json
import os
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(root, config, target, corners, defines):
    with open(os.path.join(root, config), "rb") as handle:
        settings = tomllib.load(handle)
    name = settings.get("name", os.path.splitext(os.path.basename(config))[0])
    def_path = settings.get("files", {}).get("def")
    if not def_path:
        return f"{config}: no [files] def"

    # The sign-off command lists its inputs with [vars] and -D values filled in
    variables = dict(settings.get("vars", {}))
    variables.update(defines)
    for variable, value in sorted(variables.items(), key=lambda item: -len(item[0])):
        def_path = def_path.replace(f"${variable}", str(value))
    if "$" in def_path:
        return f"{config}: [files] def {def_path} names an unknown variable"
    run_dir = os.path.join("build", "signoff", name)

    for corner in corners:
        spef = os.path.join(run_dir, "parasitics", f"{corner}.spef")
        if not os.path.isfile(os.path.join(root, spef)):
            return f"{name}: no sign-off extraction {spef}; run make {target} first"

    report_path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(os.path.join(root, report_path)):
        return f"{name}: no {report_path} beside the extraction; run make {target} first"
    try:
        with open(os.path.join(root, report_path)) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return f"{name}: {report_path} unreadable ({error}); run make {target} again"

    recorded = inputs.get(def_path) if isinstance(inputs, dict) else None
    if not recorded:
        return f"{name}: {report_path} lists no {def_path}; run make {target} again"
    if not os.path.isfile(os.path.join(root, def_path)):
        return f"{name}: {def_path} is missing"
    current = sha256(os.path.join(root, def_path))
    if current != recorded:
        return (f"{name}: the extraction was made from a {def_path} with SHA-256 {recorded[:16]}, "
                f"which now has {current[:16]}; run make {target} again")

    print(f"extraction_source: {name}: made from {def_path} {current[:16]}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE",
                        help="a value of the configuration's [vars], as the sign-off command takes it")
    parser.add_argument("pairs", nargs="+", metavar="CONFIG=TARGET")
    args = parser.parse_args()

    defines = {}
    for define in args.defines:
        variable, separator, value = define.partition("=")
        if not separator or not variable:
            print(f"extraction_source: FAIL -D {define}: expected NAME=VALUE")
            return 1
        defines[variable] = value

    failures = 0
    for pair in args.pairs:
        config, separator, target = pair.partition("=")
        if not separator or not target:
            print(f"extraction_source: {pair}: expected CONFIG=TARGET")
            failures += 1
            continue
        try:
            problem = check(args.root, config, target, args.corners.split(","), defines)
        except (OSError, tomllib.TOMLDecodeError) as error:
            problem = f"{config}: {error}"
        if problem:
            print(f"extraction_source: FAIL {problem}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
