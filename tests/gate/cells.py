import argparse
import glob
import os
import re
import sys

SUFFIX = "_ASAP7_75t_"
KIT_VT = "R"


def blocks(text, keyword):
    pattern = re.compile(rf"^{keyword}\s+(\w+)\b.*?^end{keyword}\b", re.S | re.M)
    return {match.group(1): match.group(0) for match in pattern.finditer(text)}


def used_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return set(re.findall(rf"^\s*(\w+{SUFFIX}\w+)\s", text, re.M))


def zero_delay(body):
    # Timing checks drive the delayed_ copies of the inputs. Without them the copies float, so they
    # are tied to the inputs and the specify block goes.
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", body, flags=re.S | re.M)
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", body)))
    if delayed:
        ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
        body = re.sub(r"^endmodule\b", lambda _: ties + "endmodule", body, flags=re.M)
    return body


# Verilator runs a sequential UDP as a blocking update, so a flop whose clock comes through more
# buffers samples the new output of a flop on an earlier clock. The state tables are replaced by
# nonblocking processes with the same behaviour for 0 and 1, and the kit's gates around them stay.
STATE = {
    "altos_dff": ("q, v, clk, d, xcr", "always @(posedge {clk}) {state} <= {d};"),
    "altos_dff_sr_0": ("q, v, clk, d, s, r, xcr",
                       "always @(posedge {clk} or posedge {s} or posedge {r})\n"
                       "\t\tif ({r}) {state} <= 1'b0;\n"
                       "\t\telse if ({s}) {state} <= 1'b1;\n"
                       "\t\telse {state} <= {d};"),
}
CHECKS = ("altos_dff_err", "altos_dff_sr_err")


def nonblocking(body, cell):
    def replace(match):
        name = match.group(1)
        if name in CHECKS:
            return ""
        if name not in STATE:
            raise ValueError(f"{cell}: no replacement for primitive {name}")
        ports, process = STATE[name]
        values = dict(zip([port.strip() for port in ports.split(",")],
                          [value.strip() for value in match.group(2).split(",")]))
        state = f"{values['q']}_state"
        return (f"\treg {state};\n\t" + process.format(state=state, **values)
                + f"\n\tassign {values['q']} = {state};\n")

    return re.sub(r"^\s*(altos_\w+)\s*\(([^;]*)\);\n", replace, body, flags=re.M)


def ports(body, direction):
    names = []
    for match in re.finditer(rf"^\s*{direction}\s+([^;]+);", body, re.M):
        names += [name.strip() for name in match.group(1).split(",")]
    return names


def compare_bench(flops):
    """Bench that drives each flop cell in both forms with the same random inputs and counts differences."""
    lines = ["`timescale 1ns/1ps", "module flop_compare;", "  integer differences = 0;", "  integer compared = 0;"]
    for index, (cell, inputs, outputs) in enumerate(flops):
        for name in inputs:
            lines.append(f"  reg in{index}_{name} = 1'b1;")
        for form in ("kit", "nonblocking"):
            for name in outputs:
                lines.append(f"  wire {form}{index}_{name};")
            connections = [f".{name}(in{index}_{name})" for name in inputs]
            connections += [f".{name}({form}{index}_{name})" for name in outputs]
            suffix = "_kit" if form == "kit" else ""
            lines.append(f"  {cell}{suffix} {form}{index} ({', '.join(connections)});")
    lines += ["  initial begin", "    repeat (4000) begin"]
    for index, (cell, inputs, outputs) in enumerate(flops):
        data = [name for name in inputs if name not in ("CLK", "RESETN", "SETN")]
        for name in data:
            lines.append(f"      in{index}_{name} = $random;")
        # set and reset are never low together, where the two forms need not agree
        if "RESETN" in inputs and "SETN" in inputs:
            lines += [f"      case ($unsigned($random) % 8)",
                      f"        0: begin in{index}_RESETN = 1'b0; in{index}_SETN = 1'b1; end",
                      f"        1: begin in{index}_RESETN = 1'b1; in{index}_SETN = 1'b0; end",
                      f"        default: begin in{index}_RESETN = 1'b1; in{index}_SETN = 1'b1; end",
                      f"      endcase"]
    lines += ["      #1;"]
    for index, (cell, inputs, outputs) in enumerate(flops):
        lines.append(f"      in{index}_CLK = 1'b1;")
    lines += ["      #1;"]
    for index, (cell, inputs, outputs) in enumerate(flops):
        for name in outputs:
            lines += [f"      if (kit{index}_{name} === 1'b0 || kit{index}_{name} === 1'b1) begin",
                      f"        compared = compared + 1;",
                      f"        if (nonblocking{index}_{name} !== kit{index}_{name}) begin",
                      f"          differences = differences + 1;",
                      f"          if (differences <= 10) $display(\"{cell} {name}: kit %b, nonblocking %b\", "
                      f"kit{index}_{name}, nonblocking{index}_{name});",
                      f"        end",
                      f"      end"]
    for index, (cell, inputs, outputs) in enumerate(flops):
        lines.append(f"      in{index}_CLK = 1'b0;")
    lines += ["      #1;", "    end",
              f"    $display(\"flops: {len(flops)} cells, %0d outputs compared, %0d differ\", compared, differences);",
              "    if (differences == 0 && compared > 1000) $display(\"FLOPS SAME\");",
              "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="cell models for a netlist from the kit's behavioural Verilog")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--compare", metavar="FILE", help="write a bench comparing the flops with the kit's tables")
    parser.add_argument("--skip", nargs="*", default=[], help="cells that come from other models")
    arguments = parser.parse_args()

    # empty.v holds the physical-only cells (fill, decap, tap)
    files = sorted(glob.glob(os.path.join(arguments.kit, f"asap7sc7p5t_*_{KIT_VT}VT_*.v")))
    if files:
        files.append(os.path.join(arguments.kit, "empty.v"))
    if not files or not all(os.path.isfile(path) for path in files):
        print(f"cells: no kit models in {arguments.kit}")
        return 1
    modules = {}
    primitives = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        modules.update(blocks(text, "module"))
        primitives.update(blocks(text, "primitive"))

    wanted = sorted(used_cells(arguments.netlist) - set(arguments.skip))
    missing = []
    flops = []
    kit_forms = []
    lines = ["`timescale 1ns/1ps", ""]
    for cell in wanted:
        base, vt = cell.rsplit(SUFFIX, 1)
        kit_name = f"{base}{SUFFIX}{KIT_VT}"
        if kit_name not in modules:
            missing.append(cell)
            continue
        body = re.sub(rf"^module\s+{kit_name}\b", f"module {cell}", modules[kit_name], flags=re.M)
        body = zero_delay(body)
        try:
            changed = nonblocking(body, cell)
        except ValueError as error:
            missing.append(str(error))
            continue
        lines += [changed, ""]
        if changed != body:
            flops.append((cell, ports(body, "input"), ports(body, "output")))
            kit_forms += [re.sub(rf"^module\s+{cell}\b", f"module {cell}_kit", body, flags=re.M), ""]
    if missing:
        print(f"cells: no model for {', '.join(missing)}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))

    # the kit's flops with their state tables, and the bench that compares them with the models
    if arguments.compare:
        text = "\n".join(kit_forms)
        kit_forms += [body for name, body in sorted(primitives.items()) if re.search(rf"\b{name}\s*\(", text)]
        with open(arguments.compare, "w") as handle:
            handle.write("`timescale 1ns/1ps\n\n" + "\n".join(kit_forms) + "\n" + compare_bench(flops))
    print(f"cells: {len(wanted)} cell types from {len(files)} kit files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
