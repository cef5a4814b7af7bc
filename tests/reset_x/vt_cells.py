#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+[\\\w]", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            name = match.group(1)
            body = text[match.end():text.index("endmodule", match.end())]
            ports = [p.strip() for p in match.group(2).split(",") if p.strip()]
            directions = {}
            for decl in DIRECTION.finditer(body):
                for port in decl.group(2).split(","):
                    directions[port.strip()] = decl.group(1)
            models[name] = [(port, directions.get(port, "input")) for port in ports]
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    models = read_models(args.models)
    used = set()
    for path in args.netlists:
        used.update(INSTANCE.findall(open(path).read()))

    missing = []
    lines = ["`timescale 1ns/10ps", ""]
    for cell in sorted(used):
        if cell in models:
            continue
        # The kit models its RVT cells only. The flavours share function and pins, so an
        # LVT or SLVT cell is wrapped around its RVT twin.
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in models:
            missing.append(cell)
            continue
        ports = models[twin]
        lines.append(f"module {cell} ({', '.join(p for p, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{p}({p})" for p, _ in ports)
        lines.append(f"  {twin} u_twin ({connections});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        print("no simulation model for: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{len(used)} cell types used, wrappers in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
