#!/usr/bin/env python3
import argparse
import ast
import difflib
import re
import subprocess
import sys

LPF = "constraints/ofs.lpf"
PLL = "rtl/prim/ofs_pll.sv"
FILES = "rtl/files.f"
FLOORPLAN = "scripts/floorplan.py"
FLASH = "rtl/host/ofs_flash.sv"


class ParseError(Exception):
    pass


class Source:
    def __init__(self, commit, replace):
        self.commit = commit
        self.replace = replace

    def label(self, path):
        if path in self.replace:
            return f"{path} of {self.commit} read from {self.replace[path]}"
        return f"{path} at {self.commit}"

    def read(self, path):
        if path in self.replace:
            try:
                with open(self.replace[path]) as handle:
                    return handle.read()
            except OSError as error:
                raise ParseError(f"{path}: {error}")
        result = subprocess.run(["git", "show", f"{self.commit}:{path}"], capture_output=True, text=True)
        if result.returncode:
            raise ParseError(f"{path} at {self.commit}: {result.stderr.strip() or 'git show failed'}")
        return result.stdout


# CONSTRAINTS

def constraint_lines(text, path):
    pins, other = [], []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        statement = line.split("#", 1)[0].strip()
        if statement.startswith(("LOCATE ", "IOBUF ")):
            pins.append(line)
        else:
            other.append(line)
    if not any(line.startswith("LOCATE ") for line in pins):
        raise ParseError(f"{path}: no LOCATE lines")
    if not any(line.startswith("IOBUF ") for line in pins):
        raise ParseError(f"{path}: no IOBUF lines")
    return pins, other


# PLL PARAMETERS

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    """Text between the parenthesis at start and its partner."""
    if text[start] != "(":
        raise ParseError("expected '('")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise ParseError("unbalanced parentheses")


def named_connections(body):
    pairs = []
    position = 0
    while True:
        found = re.compile(r"\.(\w+)\s*\(").search(body, position)
        if not found:
            return pairs
        value, position = balanced(body, found.end() - 1)
        pairs.append((found.group(1), " ".join(value.split())))


def module_parameters(text, module):
    found = re.search(r"\bmodule\s+" + module + r"\s*#\s*\(", text)
    if not found:
        return []
    body, _ = balanced(text, found.end() - 1)
    return [(name, " ".join(value.split()))
            for name, value in re.findall(r"parameter\s+(?:\w+\s+)?(\w+)\s*=\s*([^,]+)", body)]


def instances(text, module):
    result = []
    for found in re.finditer(r"\b" + module + r"\s*#\s*\(", text):
        body, end = balanced(text, found.end() - 1)
        name = re.match(r"\s*(\w+)", text[end:])
        result.append((name.group(1) if name else "?", named_connections(body)))
    return result


def pll_parameters(source):
    text = strip_comments(source.read(PLL))
    synthesis = re.search(r"`ifdef\s+SYNTHESIS(.*?)`else", text, flags=re.S)
    if not synthesis:
        raise ParseError(f"{PLL}: no `ifdef SYNTHESIS section")
    primitive = synthesis.group(1)
    rows = [f"ofs_pll parameter {name} = {value}" for name, value in module_parameters(text, "ofs_pll")]
    rows += [f"ofs_pll localparam {name} = {' '.join(value.split())}"
             for name, value in re.findall(r"localparam\s+(?:\w+\s+)?(\w+)\s*=\s*([^;]+);", primitive)]
    rows += [f"ofs_pll attribute {name} = {value}"
             for name, value in re.findall(r"\(\*\s*(\w+)\s*=\s*(\"[^\"]*\"|\w+)\s*\*\)", primitive)]
    plls = instances(primitive, "EHXPLLL")
    if len(plls) != 1 or not plls[0][1]:
        raise ParseError(f"{PLL}: expected one EHXPLLL with parameters, found {len(plls)}")
    rows += [f"ofs_pll EHXPLLL {name} = {value}" for name, value in plls[0][1]]

    # Follow the wrapper's parameters up through every module that instantiates it
    files = [line.strip() for line in source.read(FILES).splitlines()
             if line.strip().endswith(".sv") and line.strip() != PLL]
    wanted = ["ofs_pll"]
    seen = set()
    while wanted:
        module = wanted.pop()
        if module in seen:
            continue
        seen.add(module)
        for path in files:
            text = strip_comments(source.read(path))
            for instance, connections in instances(text, module):
                parent = re.search(r"\bmodule\s+(\w+)", text)
                parent = parent.group(1) if parent else path
                rows += [f"{parent} {instance} ({module}) {name} = {value}" for name, value in connections]
                rows += [f"{parent} parameter {name} = {value}"
                         for name, value in module_parameters(text, parent)
                         if any(re.search(r"\b" + name + r"\b", value) for _, value in connections)]
                wanted.append(parent)
    if not any(" EHXPLLL CLKOP_DIV " in row for row in rows):
        raise ParseError(f"{PLL}: no CLKOP_DIV among the EHXPLLL parameters")
    return sorted(set(rows))


# FLOORPLAN

def floorplan_rectangles(text):
    try:
        tree = ast.parse(text)
    except SyntaxError as error:
        raise ParseError(f"{FLOORPLAN}: {error}")
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", None) == "REGIONS" for t in node.targets):
            try:
                regions = ast.literal_eval(node.value)
            except ValueError as error:
                raise ParseError(f"{FLOORPLAN}: REGIONS is not a literal ({error})")
            rectangles, contents = [], []
            for region in regions:
                if len(region) != 7:
                    raise ParseError(f"{FLOORPLAN}: region {region[0] if region else '?'} has {len(region)} fields, not 7")
                name, x0, y0, x1, y1, logic, patterns = region
                rectangles.append(f"{name} x {x0}..{x1} y {y0}..{y1}")
                if isinstance(logic, bool):
                    binding = "logic bound" if logic else "logic free"
                else:
                    binding = "logic bound of " + " ".join(logic) + " only,"
                contents.append(f"{name} {binding} {' '.join(patterns)}")
            if not rectangles:
                raise ParseError(f"{FLOORPLAN}: REGIONS is empty")
            return rectangles, contents
    raise ParseError(f"{FLOORPLAN}: no REGIONS list")


# REPORT

def show(title, old, new, names):
    diff = list(difflib.unified_diff(old, new, names[0], names[1], lineterm="", n=0))
    print(f"== {title}: {'unchanged' if not diff else 'CHANGED'}")
    for line in diff:
        print(line)
    return bool(diff)


def collect(source):
    pins, other = constraint_lines(source.read(LPF), source.label(LPF))
    rectangles, contents = floorplan_rectangles(source.read(FLOORPLAN))
    flash = source.read(FLASH).splitlines()
    if not flash:
        raise ParseError(f"{source.label(FLASH)}: empty")
    return {"pins": pins, "other": other, "pll": pll_parameters(source),
            "rectangles": rectangles, "contents": contents, "flash": flash}


def main():
    parser = argparse.ArgumentParser(description="Compare pins, PLL parameters, floorplan rectangles and "
                                                 "the flash engine RTL between two commits.")
    parser.add_argument("old", nargs="?", default="202200a")
    parser.add_argument("new", nargs="?", default="HEAD")
    parser.add_argument("--replace", action="append", default=[], metavar="PATH=FILE",
                        help="read PATH of the new commit from FILE instead")
    parser.add_argument("--expect-unchanged", action="store_true",
                        help="exit 1 when the pins, PLL parameters, rectangles or flash engine differ")
    parser.add_argument("--changed-ok", action="append", default=[], choices=("pins", "pll", "rectangles", "flash"),
                        help="a part that may differ under --expect-unchanged; it is still shown")
    args = parser.parse_args()
    replace = dict(item.split("=", 1) for item in args.replace)

    try:
        old = collect(Source(args.old, {}))
        new = collect(Source(args.new, replace))
    except ParseError as error:
        print(f"release_diff: {error}", file=sys.stderr)
        return 2

    names = (args.old, args.new + (" with " + ", ".join(args.replace) if args.replace else ""))
    changed = []
    for key, title in (("pins", f"pin and I/O standard lines of {LPF}"),
                       ("pll", "PLL parameters"),
                       ("rectangles", f"region rectangles of {FLOORPLAN}"),
                       ("flash", f"flash engine {FLASH}")):
        if show(title, old[key], new[key], names):
            changed.append(key)
    show(f"other constraint lines of {LPF}", old["other"], new["other"], names)
    show(f"region contents of {FLOORPLAN}", old["contents"], new["contents"], names)

    print(f"release_diff {args.old} {args.new}: {len(old['pins'])} pin lines, {len(old['pll'])} PLL "
          f"parameters, {len(old['rectangles'])} rectangles, {len(old['flash'])} flash engine lines; "
          + ("changed: " + ", ".join(changed) if changed else "pins, PLL, rectangles and flash engine unchanged"))
    unexpected = [key for key in changed if key not in args.changed_ok]
    if args.changed_ok:
        print("allowed to change: " + ", ".join(args.changed_ok))
    return 1 if args.expect_unchanged and unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
