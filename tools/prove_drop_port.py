#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# prove_drop_port.py   Remove output ports from a flat netlist
# ------------------------------------------------------------------------------

import re
import sys


def drop_ports(text, top, ports):
    module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        sys.exit(f"prove_drop_port: module {top} not found")
    body_end = text.index("endmodule", module.end())
    names = [name.strip() for name in module.group(1).split(",")]
    body = text[module.end():body_end]

    for port in ports:
        if port not in names:
            sys.exit(f"prove_drop_port: {top} has no port {port}")
        names.remove(port)

        declaration = re.compile(r"^\s*output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        body, found = declaration.subn("", body)
        if found != 1:
            sys.exit(f"prove_drop_port: no single output declaration of {port}")

        # Only the assignments to the port go. The logic behind it stays and
        # is left unread, as the scan chains are in functional mode.
        assignment = re.compile(r"^\s*assign\s+" + re.escape(port) + r"(\[\d+\])?\s*=[^;]*;\n", re.M)
        body = assignment.sub("", body)
        if re.search(r"[\s(.,{]" + re.escape(port) + r"(\[\d+\])?[\s,)};]", body):
            sys.exit(f"prove_drop_port: {port} is still connected inside {top}")

    header = f"module {top} (" + ",\n    ".join(names) + ");"
    return text[:module.start()] + header + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: prove_drop_port.py NETLIST_IN NETLIST_OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
