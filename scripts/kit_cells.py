"""Kit cells for the project's own checks: facts from Liberty and simulation models."""

import os
import re
import shutil
import subprocess
import sys

STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
SRAM_VERILOG = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
STDCELL_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
CORNERS = {
    "typ": "sg13g2_stdcell_typ_1p20V_25C.lib",
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
}
SRAM_CORNERS = {
    "typ": "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "slow": "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
}
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


class CheckError(Exception):
    """A check that cannot run: the caller reports it and exits non-zero."""


def pdk_file(relative):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(root, relative)
    if not os.path.isfile(path):
        raise CheckError(f"kit file not found: {path}")
    return path


def stdcell_liberty(corner):
    if corner not in CORNERS:
        raise CheckError(f"unknown corner {corner}, expected one of {', '.join(CORNERS)}")
    return pdk_file(os.path.join(STDCELL_LIB, CORNERS[corner]))


def sram_liberty(corner):
    return pdk_file(os.path.join(SRAM_LIB, SRAM_CORNERS[corner]))


def sram_models():
    return [pdk_file(os.path.join(SRAM_VERILOG, name)) for name in SRAM_MODELS]


def lefs():
    return [pdk_file(os.path.join(STDCELL_LEF, "sg13g2_tech.lef")),
            pdk_file(os.path.join(STDCELL_LEF, "sg13g2_stdcell.lef")),
            pdk_file(os.path.join(SRAM_LEF, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"))]


def need_tool(name):
    path = shutil.which(name)
    if not path:
        raise CheckError(f"tool not found on PATH: {name}")
    return path


def run(command, log_path, timeout, cwd=None):
    """Run a tool with its output in a log; a non-zero exit or a time-out is an error."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(2)


# liberty reading

def _unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value


def read_cells(liberty_path):
    """Cells of a Liberty file: pins with direction and function, ff, latch and statetable groups."""
    with open(liberty_path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                       r'|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;)')
    cells = {}
    stack = []
    position = 0
    length = len(text)
    while position < length:
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{liberty_path}: unparsed text near line {line}")
        position = match.end()
        if match.group(1):
            kind = match.group(1)
            name = _unquote(match.group(2))
            entry = {"kind": kind, "name": name, "args": match.group(2), "attributes": {}}
            if kind == "cell" and len(stack) == 1:
                entry["pins"] = {}
                entry["ff"] = None
                entry["latch"] = None
                entry["statetable"] = None
                cells[name] = entry
            elif len(stack) >= 2 and stack[1]["kind"] == "cell":
                cell = stack[1]
                if kind == "pin" and len(stack) == 2:
                    cell["pins"][name] = entry
                elif kind in ("ff", "latch", "statetable") and len(stack) == 2:
                    cell[kind] = entry
            stack.append(entry)
        elif match.group(0).strip() == "}":
            if not stack:
                raise CheckError(f"{liberty_path}: unbalanced braces")
            stack.pop()
        elif match.group(3):
            if stack:
                stack[-1]["attributes"][match.group(3)] = _unquote(match.group(4))
    if not cells:
        raise CheckError(f"{liberty_path}: no cells read")
    return cells


def pin_names(expression):
    return re.findall(r"[A-Za-z_]\w*", expression)


def flop_clock_pin(cell):
    """Clock pin of a flip-flop cell, or None for any other cell."""
    if cell["ff"] is None:
        return None
    clocked_on = cell["ff"]["attributes"].get("clocked_on", "")
    names = pin_names(clocked_on)
    if len(names) != 1 or names[0] not in cell["pins"]:
        raise CheckError(f"{cell['name']}: clocked_on '{clocked_on}' is not one pin")
    return names[0]


def clock_gate_output(cell):
    """Gated clock output of an integrated clock gate cell, or None."""
    if "clock_gating_integrated_cell" not in cell["attributes"]:
        return None
    outputs = [name for name, pin in cell["pins"].items()
               if pin["attributes"].get("clock_gate_out_pin") == "true"]
    if len(outputs) != 1:
        raise CheckError(f"{cell['name']}: no single clock_gate_out_pin")
    return outputs[0]


def buffer_input(cell):
    """Input pin of a one-input buffer or inverter cell, or None."""
    inputs = [name for name, pin in cell["pins"].items() if pin["attributes"].get("direction") == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["attributes"].get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]]["attributes"].get("function", "").replace(" ", "")
    name = inputs[0]
    if function in (name, f"({name})", f"!{name}", f"{name}'", f"(!{name})"):
        return name
    return None


def output_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin["attributes"].get("direction") == "output"]


# simulation models

def _verilog_expression(expression, cell_name):
    if not re.fullmatch(r"[\w\s!*&|+()']+", expression):
        raise CheckError(f"{cell_name}: function '{expression}' not understood")
    expression = re.sub(r"(\w+)'", r"!\1", expression)
    expression = expression.replace("*", "&").replace("+", "|").replace("!", "~")
    return expression


def statetable_model(cell):
    """A latch model of a cell whose state is given by a statetable (the integrated clock gates)."""
    table = cell["statetable"]
    header = re.findall(r'"([^"]*)"', table["args"])
    if len(header) != 2:
        raise CheckError(f"{cell['name']}: statetable header '{table['args']}' not understood")
    inputs = header[0].split()
    nodes = header[1].split()
    if len(nodes) != 1:
        raise CheckError(f"{cell['name']}: statetable with {len(nodes)} nodes")
    node = nodes[0]
    rows = [row.strip() for row in table["attributes"].get("table", "").split(",") if row.strip()]
    if not rows:
        raise CheckError(f"{cell['name']}: empty statetable")
    hold_terms = []
    high_terms = []
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
            raise CheckError(f"{cell['name']}: statetable row '{row}' not understood")
        literals = []
        for name, level in zip(inputs, fields[0]):
            if level == "H":
                literals.append(name)
            elif level == "L":
                literals.append(f"!{name}")
            elif level != "-":
                raise CheckError(f"{cell['name']}: statetable level '{level}' not understood")
        term = " & ".join(literals) if literals else "1'b1"
        result = fields[2][0]
        if result == "N":
            hold_terms.append(f"({term})")
        elif result == "H":
            high_terms.append(f"({term})")
        elif result != "L":
            raise CheckError(f"{cell['name']}: statetable result '{result}' not understood")
    if not hold_terms:
        raise CheckError(f"{cell['name']}: statetable without a hold row")
    ports = [name for name, pin in cell["pins"].items()
             if pin["attributes"].get("direction") in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for name, pin in cell["pins"].items():
        direction = pin["attributes"].get("direction")
        if direction in ("input", "output"):
            lines.append(f"  {direction} {name};")
    lines.append("  // verilator tracing_off")
    lines.append(f"  reg {node};")
    hold = " | ".join(hold_terms)
    high = " | ".join(high_terms) if high_terms else "1'b0"
    lines.append("  always_latch")
    lines.append(f"    if (!({hold.replace('!', '~')}))")
    lines.append(f"      {node} = {high.replace('!', '~')};")
    for name, pin in cell["pins"].items():
        if pin["attributes"].get("direction") != "output":
            continue
        function = pin["attributes"].get("state_function") or pin["attributes"].get("function")
        if not function:
            raise CheckError(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {_verilog_expression(function, cell['name'])};")
    lines.append("  // verilator tracing_on")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cell_models(liberty_path, out_path, log_path):
    """All standard cells: Yosys's read_liberty for combinational cells and flops, statetable cells from here.

    Internal nets of the models are kept out of traces, so that a dump holds the cells' pins only.
    """
    need_tool("yosys")
    cells = read_cells(liberty_path)
    converted = out_path + ".yosys.v"
    run(["yosys", "-q", "-l", log_path, "-p",
         f"read_liberty -ignore_miss_func {liberty_path}; write_verilog -noattr {converted}"],
        log_path + ".run", timeout=300)
    with open(converted) as handle:
        text = handle.read()
    written = set(re.findall(r"^module\s+(\S+?)\s*\(", text, flags=re.M))
    models = []
    for module in re.split(r"(?m)^(?=module\s)", text):
        if not module.startswith("module"):
            continue
        body = []
        ports_done = False
        for line in module.splitlines():
            declaration = re.match(r"\s*(reg|wire)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", line)
            if not ports_done and declaration and not _is_port(module, declaration.group(2)):
                body.append("  // verilator tracing_off")
                ports_done = True
            if line.startswith("endmodule") and ports_done:
                body.append("  // verilator tracing_on")
            body.append(line)
        models.append("\n".join(body) + "\n")
    missing = sorted(name for name in cells if name not in written)
    for name in missing:
        cell = cells[name]
        if cell["statetable"] is not None:
            models.append(statetable_model(cell))
    with open(out_path, "w") as handle:
        handle.write(f"// generated by scripts/kit_cells.py from {os.path.basename(liberty_path)}\n")
        handle.write("\n".join(models))
    modeled = set(re.findall(r"^module\s+(\S+?)\s*\(", "".join(models), flags=re.M))
    return cells, sorted(name for name in cells if name not in modeled)


def _is_port(module, name):
    return re.search(rf"^\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?{re.escape(name)}\s*;", module, flags=re.M) is not None
