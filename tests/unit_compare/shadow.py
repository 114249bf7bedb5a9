#!/usr/bin/env python3
"""Writes the shadow of a das_band unit: the release's unit beside every instance of the unit under test."""

import argparse
import pathlib
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(.*?)\s*\b(\w+)\s*,?\s*(//.*)?$")
PARAMETER = re.compile(r"^\s*parameter\s+(.*?)\s*\b(\w+)\s*=\s*([^,]+?)\s*,?\s*(//.*)?$")
IMPORT = re.compile(r"^\s*import\s+[\w:*]+\s*;")

# The release's units name the package's plain tag and configuration types, which the package now holds
# only sized by the bin width, so the release's copy takes them at its own width
RELEASE_BIN_W = 11
PLAIN_TYPE = re.compile(r"(?<!::)\b(pair_tag_t|dec_tag_t|band_cfg_t)\b")
SIZED_TYPE = f"bin_types#({RELEASE_BIN_W})::\\1"


class Unit:
    """The name, package imports, parameters and ANSI ports of the one module in a file."""

    def __init__(self, path, sized=False):
        self.path = path
        text = pathlib.Path(path).read_text()
        if sized:
            text = PLAIN_TYPE.sub(SIZED_TYPE, text)
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            sys.exit(f"{path}: {len(modules)} modules, one expected")
        self.name = modules[0]
        head = text[re.search(r"^module\s+\w+", text, re.M).start():]
        head = head[:head.index(");") + 2]
        self.imports = []
        self.parameters = []
        self.ports = []
        for line in head.splitlines()[1:]:
            if IMPORT.match(line):
                self.imports.append(line.strip())
            elif PARAMETER.match(line):
                kind, name, default = PARAMETER.match(line).group(1, 2, 3)
                self.parameters.append((kind, name, default))
            elif PORT.match(line):
                direction, kind, name = PORT.match(line).group(1, 2, 3)
                self.ports.append((direction, kind, name))
            elif line.strip() not in ("", "(", ");", "#(", ") (") and not line.strip().startswith("//"):
                sys.exit(f"{path}: unparsed line in the header of {self.name}: '{line.strip()}'")
        if not any(name == "clk" and direction == "input" for direction, _, name in self.ports):
            sys.exit(f"{path}: {self.name} has no clk input")
        if not any(direction == "output" for direction, _, _ in self.ports):
            sys.exit(f"{path}: {self.name} has no output")

    def outputs(self):
        return [name for direction, _, name in self.ports if direction == "output"]

    def header(self, name, all_inputs=False):
        lines = [f"module {name}"] + [f"  {line}" for line in self.imports]
        if self.parameters:
            lines.append("#(")
            lines.append(",\n".join(f"  parameter {kind} {param} = {default}"
                                    for kind, param, default in self.parameters))
            lines.append(") (")
        else:
            lines.append("(")
        ports = [("input" if all_inputs else direction, kind, port) for direction, kind, port in self.ports]
        lines.append(",\n".join(f"  {direction:<6} {kind} {port}" for direction, kind, port in ports))
        lines.append(");")
        return "\n".join(lines)

    def parameter_list(self):
        if not self.parameters:
            return ""
        return " #(" + ", ".join(f".{name}({name})" for _, name, _ in self.parameters) + ")"


def renamed(path, old, new, sized=False):
    text = pathlib.Path(path).read_text()
    if sized:
        text = PLAIN_TYPE.sub(SIZED_TYPE, text)
    text, count = re.subn(rf"^module\s+{old}\b", f"module {new}", text, flags=re.M)
    if count != 1:
        sys.exit(f"{path}: no module {old}")
    return text


def shadow(args):
    unit = Unit(args.unit)
    release = Unit(args.release, sized=True)
    if unit.name != release.name:
        sys.exit(f"{args.unit} holds {unit.name}, {args.release} holds {release.name}")
    # The unit under test may have gained BIN_W, which the release's copy has fixed at its own width
    widened = [param for _, param, _ in unit.parameters] != [param for _, param, _ in release.parameters]
    at_release_width = [(direction, kind.replace("#(BIN_W)", f"#({RELEASE_BIN_W})"), port)
                        for direction, kind, port in unit.ports]
    if widened and [param for _, param, _ in unit.parameters if param != "BIN_W"] != \
            [param for _, param, _ in release.parameters]:
        sys.exit(f"{unit.name}: the parameters differ from the release's, so no clock-by-clock comparison")
    if at_release_width != release.ports:
        sys.exit(f"{unit.name}: the ports differ from the release's, so no clock-by-clock comparison")
    name = unit.name
    outputs = unit.outputs()
    connections = ",\n".join(
        f"    .{port}({'release_' + port if direction == 'output' else port})" for direction, _, port in unit.ports)
    declarations = "\n".join(f"  {kind} release_{port};" for direction, kind, port in unit.ports
                             if direction == "output")
    under_test = ", ".join(outputs)
    reference = ", ".join(f"release_{port}" for port in outputs)
    shown = " ".join(f"{port} %h/%h" for port in outputs)
    values = ", ".join(f"{port}, release_{port}" for port in outputs)
    width_check = ""
    if widened:
        width_check = f"""
  // The release's copy holds bins of {RELEASE_BIN_W} bits only
  initial if (BIN_W != {RELEASE_BIN_W}) $fatal(1, "%m: BIN_W %0d, the release's {name} has {RELEASE_BIN_W}", BIN_W);
"""
    text = f"""// generated by tests/unit_compare/shadow.py from {name} and the release's copy of it
{renamed(args.release, name, name + "_release", sized=True)}

{unit.header(name + "_shadow", all_inputs=True)}

{declarations}
{width_check}
  {name}_release{release.parameter_list()} u_release (
{connections}
  );

  // Outputs are read at the falling edge, after every register of both copies has settled
  int unsigned clocks = 0;
  int unsigned changes = 0;
  int unsigned mismatches = 0;
  logic [$bits({{{under_test}}})-1:0] last = '0;

  always @(negedge clk) begin
    clocks++;
    if ({{{under_test}}} !== last) changes++;
    last = {{{under_test}}};
    if ({{{under_test}}} !== {{{reference}}}) begin
      mismatches++;
      if (mismatches <= 4)
        $display("UNIT MISMATCH %m clock %0d: {shown}", clocks, {values});
    end
  end

  final $display("UNIT COMPARE {name} %m: %0d clocks, %0d with a change, %0d mismatches", clocks, changes,
                 mismatches);

endmodule

bind {name} {name}_shadow{unit.parameter_list()} u_shadow (.*);
"""
    pathlib.Path(args.output).write_text(text)


def late(args):
    """A bad copy: the unit renamed and wrapped, with every output one clock late."""
    unit = Unit(args.unit)
    name = unit.name
    declarations = "\n".join(f"  {kind} on_time_{port};" for direction, kind, port in unit.ports
                             if direction == "output")
    connections = ",\n".join(
        f"    .{port}({'on_time_' + port if direction == 'output' else port})" for direction, _, port in unit.ports)
    delays = "\n".join(f"    {port} <= on_time_{port};" for port in unit.outputs())
    text = f"""// generated by tests/unit_compare/shadow.py: {name} with every output one clock late
{renamed(args.unit, name, name + "_on_time")}

{unit.header(name)}

{declarations}

  {name}_on_time{unit.parameter_list()} u_on_time (
{connections}
  );

  always_ff @(posedge clk) begin
{delays}
  end

endmodule
"""
    pathlib.Path(args.output).write_text(text)


def release_copy(args):
    """The release's unit alone, renamed NAME_release, with its types at the release's width."""
    name = Unit(args.release, sized=True).name
    text = f"// generated by tests/unit_compare/shadow.py from the release's {name}\n"
    pathlib.Path(args.output).write_text(text + renamed(args.release, name, name + "_release", sized=True))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("shadow", help="the release's unit, its shadow and the bind")
    command.add_argument("unit", help="the unit under test")
    command.add_argument("release", help="the release's copy of the unit")
    command.add_argument("output")
    command.set_defaults(run=shadow)
    command = commands.add_parser("late", help="a bad copy with every output one clock late")
    command.add_argument("unit")
    command.add_argument("output")
    command.set_defaults(run=late)
    command = commands.add_parser("release", help="the release's unit renamed, for a bench of its own")
    command.add_argument("release")
    command.add_argument("output")
    command.set_defaults(run=release_copy)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
