"""Reads the hand-off views back against the database they were written from.

    python3 scripts/check_views.py --views DIR --odb 6_final.odb --sdc constraints/scorpius_ce_func.sdc \
        --corner slow "STDCELL.lib MACRO.lib" SIGNOFF.spef --corner typ ... --corner fast ...

The abstract is loaded with read_lef beside the database. Each corner's SPEF
must be the sign-off extraction named for it and give parasitics to every
loaded net of the database, and each corner's two timing models are compared
with the block's own timing on that SPEF: the model with the latest
clock-to-output arrivals and the early model with the earliest. Prints one line a check and ends with
VIEWS PASS or VIEWS FAIL (exit 1). A check that cannot be made counts as
failed.
"""
import argparse
import bisect
import filecmp
import os
import re
import subprocess
import sys

DESIGN = "scorpius_ce"

# A figure agrees when it is within 2% of the block's own timing, or within
# 5 ps, a tenth of the hold uncertainty. The floor serves figures near zero
# (a setup of -0.02 ns, say), for which 2% would be a fraction of a picosecond.
TOLERANCE = 0.02
FLOOR_NS = 0.005

LEF_SESSION = r"""
read_db {odb}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "readback die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach bterm [$block getBTerms] {{
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts "readback block_pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach obstruction [$block getObstructions] {{
  set box [$obstruction getBBox]
  puts "readback keepout [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts "readback read_lef start"
read_lef -library {lef}
puts "readback read_lef end"
foreach library [[ord::get_db] getLibs] {{
  set master [$library findMaster {design}]
  if {{$master eq "NULL"}} {{
    continue
  }}
  puts "readback master [$library getName] [$master getType] [$master getWidth] [$master getHeight] [$master getOrigin]"
  foreach mterm [$master getMTerms] {{
    foreach mpin [$mterm getMPins] {{
      foreach box [$mpin getGeometry] {{
        puts "readback lef_pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }}
    }}
  }}
  foreach box [$master getObstructions] {{
    puts "readback lef_obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}
"""

# The session is the Liberty view's own: the corner's libraries alone, the
# SPEF, the functional constraints without port drivers, propagated clocks
# and no source latency. write_timing_model leaves out OCV derates and clock
# uncertainty, so both are taken off before the figures are read.
TIMING_SESSION = r"""
foreach library {{{libs}}} {{
  read_liberty $library
}}
read_db {odb}
read_spef {spef}

# loaded nets that the SPEF leaves without parasitics, in whole or in part,
# by the drivers and loads that the annotation report names
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set unannotated {{}}
set reported 0
foreach line [split $annotation "\n"] {{
  if {{[regexp {{^Found \d+ }} $line]}} {{
    incr reported
  }} elseif {{[regexp {{^\s+(\S+)$}} $line -> name]}} {{
    set pin [sta::find_pin $name]
    if {{$pin eq "NULL"}} {{
      puts "readback unannotated_unknown $name"
      continue
    }}
    set net [$pin net]
    if {{$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0}} {{
      dict set unannotated [get_full_name $net] 1
    }}
  }}
}}
if {{$reported == 2}} {{
  puts "readback unannotated [dict size $unannotated] [dict keys $unannotated]"
}}
rename set_driving_cell {{}}
proc set_driving_cell {{ args }} {{ }}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
report_worst_slack -max

# clock port of each clock, or the clock's own name where it is generated inside
set clock_ports {{}}
set clock_sources {{}}
foreach clock [all_clocks] {{
  set name [get_name $clock]
  set where "inside:$name"
  foreach source [get_property $clock sources] {{
    set source_name [get_full_name $source]
    if {{[llength [get_ports -quiet $source_name]]}} {{
      set where $source_name
      lappend clock_sources $source_name
    }}
  }}
  dict set clock_ports $name $where
}}

proc ns {{ seconds }} {{
  return [format %.6f [sta::time_sta_ui $seconds]]
}}

foreach port [get_ports *] {{
  puts "readback port [get_full_name $port] [get_property $port direction]"
}}

# setup and hold at each input: the data delay from the port less the
# capture clock's latency, plus the register's own check, worst over the
# endpoints of each clock
foreach port [get_ports -filter "direction == input"] {{
  set name [get_full_name $port]
  if {{$name in $clock_sources}} {{
    continue
  }}
  foreach check {{setup hold}} delay {{max min}} {{
    foreach edge {{rise fall}} {{
      set worst {{}}
      set unclocked 0
      foreach end [find_timing_paths -${{edge}}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {{
        set clock [$end target_clk]
        if {{$clock eq "NULL"}} {{
          incr unclocked
          continue
        }}
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set data [expr {{[ns [$end data_arrival_time]] - $start}}]
        set latency [ns [$end target_clk_delay]]
        set margin [ns [$end margin]]
        set value [expr {{$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}}]
        set clock_edge [expr {{[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}}]
        set key "[dict get $clock_ports [get_name $clock]] $clock_edge"
        if {{![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]}} {{
          dict set worst $key [list $value [get_full_name [$end pin]]]
        }}
      }}
      dict for {{key figure}} $worst {{
        puts "readback input $name $check $edge $key [format %.6f [lindex $figure 0]] [lindex $figure 1]"
      }}
      if {{$unclocked}} {{
        puts "readback unclocked $name $check $edge $unclocked"
      }}
    }}
  }}
}}

# clock to output, latest and earliest, from each clock edge
foreach port [get_ports -filter "direction == output"] {{
  set name [get_full_name $port]
  set load [expr {{([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}}]
  foreach clock [all_clocks] {{
    foreach clock_edge {{rise fall}} {{
      foreach edge {{rise fall}} {{
        foreach delay {{max min}} {{
          foreach end [find_timing_paths -${{clock_edge}}_from $clock -${{edge}}_to $port -path_delay $delay] {{
            set arrival [expr {{[ns [$end data_arrival_time]] - [ns [$clock time $clock_edge]]}}]
            puts "readback output $name $delay $edge [dict get $clock_ports [get_name $clock]] $clock_edge [format %.6f $arrival] [format %.6f $load]"
          }}
        }}
      }}
    }}
  }}
}}
puts "readback done"
"""

failures = []


def check(name, ok, detail=""):
    print(f"{'pass' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
    if not ok:
        failures.append(name)


def note(name, detail):
    print(f"note  {name}  {detail}")


def run_openroad(script, work, label, threads):
    path = os.path.join(work, f"{label}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log_path = os.path.join(work, f"{label}.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), path],
                                stdout=log, stderr=subprocess.STDOUT, text=True)
    lines = open(log_path).read().splitlines()
    ended = any(line == "readback done" or line == "readback read_lef end" for line in lines)
    if result.returncode != 0 or not ended:
        tail = [line for line in lines if "ERROR" in line or "Error" in line][-3:] or lines[-3:]
        check(f"{label}/session", False, f"openroad exit {result.returncode}, log {log_path}: " + " | ".join(tail))
        return None
    return lines


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


GROUP_LINE = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
SIMPLE_LINE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
COMPLEX_LINE = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;?\s*$')


def read_liberty(path):
    """Strict reader for the one-line statements that write_timing_model writes."""
    root = Group("file", "")
    stack = [root]
    unparsed = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text == "}":
            if len(stack) < 2:
                unparsed.append((number, text))
            else:
                stack.pop()
            continue
        match = GROUP_LINE.match(line)
        if match:
            group = Group(match.group(1), match.group(2))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = SIMPLE_LINE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = COMPLEX_LINE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2)
            continue
        unparsed.append((number, text))
    if len(stack) != 1:
        unparsed.append(("end", f"{len(stack) - 1} groups left open"))
    return root, unparsed


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def all_groups(group, kind):
    for child in group.groups:
        if child.kind == kind:
            yield child
        yield from all_groups(child, kind)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def model_arcs(library_group):
    """{(pin, related pin, timing type): {rise|fall: scalar or (index, values)}} and pin directions."""
    templates = {}
    for template in all_groups(library_group, "lu_table_template"):
        if "index_1" in template.attributes:
            templates[template.args] = numbers(template.attributes["index_1"])
    cells = [cell for cell in all_groups(library_group, "cell") if cell.args == DESIGN]
    if len(cells) != 1:
        return None, None, None
    arcs = {}
    pins = {}
    capacitance = {}
    for pin in all_groups(cells[0], "pin"):
        pins[pin.args] = pin.attributes.get("direction")
        capacitance[pin.args] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (pin.args, timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
            tables = arcs.setdefault(key, {})
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if edge is None:
                    continue
                values = numbers(table.attributes.get("values", ""))
                if table.args == "scalar":
                    tables[edge] = values[0]
                else:
                    index = numbers(table.attributes["index_1"]) if "index_1" in table.attributes \
                        else templates.get(table.args, [])
                    tables[edge] = (index, values)
    return arcs, pins, capacitance


def operating_point(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.eE+]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2:
                break
    return found


# abstract

def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = [side for side, on in (("west", x0 == 0), ("east", x1 == width),
                                   ("south", y0 == 0), ("north", y1 == height)) if on]
    return "+".join(sides) or "inside"


def check_abstract(args, work):
    lef = os.path.join(args.views, f"{DESIGN}.lef")
    if not os.path.isfile(lef):
        check("lef/file", False, f"{lef} is missing")
        return
    lines = run_openroad(LEF_SESSION.format(odb=args.odb, lef=lef, design=DESIGN), work, "lef", args.threads)
    if lines is None:
        return
    reading = False
    messages = []
    die = None
    block_pins = {}
    lef_pins = {}
    masters = []
    keepout = set()
    overlap = []
    for line in lines:
        if line == "readback read_lef start":
            reading = True
            continue
        if line == "readback read_lef end":
            reading = False
            continue
        if reading and re.search(r"\[(WARNING|ERROR)", line):
            messages.append(line.strip())
        words = line.split()
        if not words or words[0] != "readback":
            continue
        kind = words[1]
        if kind == "die":
            die = [int(value) for value in words[2:7]]
        elif kind in ("block_pin", "lef_pin"):
            pins = block_pins if kind == "block_pin" else lef_pins
            name, signal, layer = words[2:5]
            entry = pins.setdefault(name, {"type": signal, "shapes": set()})
            entry["shapes"].add((layer, tuple(int(value) for value in words[5:9])))
        elif kind == "master":
            masters.append(words[2:])
        elif kind == "keepout":
            keepout.add(tuple(int(value) for value in words[3:7]))
        elif kind == "lef_obstruction" and words[2] == "OVERLAP":
            overlap.append(tuple(int(value) for value in words[3:7]))

    check("lef/read_lef", not messages, f"{len(messages)} warnings or errors: " + " | ".join(messages[:3])
          if messages else "no warning or error")
    if die is None or len(masters) != 1:
        check("lef/macro", False, f"die {die}, {len(masters)} masters named {DESIGN} after read_lef")
        return
    x0, y0, x1, y1, dbu = die
    kind, width, height = masters[0][1:4]
    origin = masters[0][4:]
    width, height = int(width), int(height)
    check("lef/class", kind == "BLOCK", f"CLASS {kind}")
    check("lef/size", (width, height) == (x1 - x0, y1 - y0) and (x0, y0) == (0, 0) and origin == ["0", "0"],
          f"SIZE {width / dbu:.3f} x {height / dbu:.3f} um, die {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um"
          f" at ({x0 / dbu:.3f}, {y0 / dbu:.3f}), origin {' '.join(origin)}")

    # every pin on its edge and layer, with the database's shapes
    wrong = []
    for name, entry in sorted(block_pins.items()):
        if name not in lef_pins:
            wrong.append(f"{name} missing")
            continue
        other = lef_pins[name]
        if other["type"] != entry["type"]:
            wrong.append(f"{name} is {other['type']}, database {entry['type']}")
        block_places = sorted({(edge_of(box, width, height), layer) for layer, box in entry["shapes"]})
        lef_places = sorted({(edge_of(box, width, height), layer) for layer, box in other["shapes"]})
        if block_places != lef_places:
            wrong.append(f"{name} on {lef_places}, database {block_places}")
        elif other["shapes"] != entry["shapes"]:
            moved = sorted(other["shapes"] - entry["shapes"])[:1]
            expected = sorted(entry["shapes"] - other["shapes"])[:1]
            wrong.append(f"{name} at {[(layer, [v / dbu for v in box]) for layer, box in moved]},"
                         f" database {[(layer, [v / dbu for v in box]) for layer, box in expected]}")
    for name in sorted(set(lef_pins) - set(block_pins)):
        wrong.append(f"{name} is not a pin of the block")
    signal = [name for name, entry in block_pins.items() if entry["type"] not in ("POWER", "GROUND")]
    places = {}
    for name in signal:
        for layer, box in block_pins[name]["shapes"]:
            places.setdefault((edge_of(box, width, height), layer), set()).add(name)
    summary = ", ".join(f"{len(names)} {edge} {layer}" for (edge, layer), names in sorted(places.items()))
    supply = sorted({layer for name, entry in block_pins.items() if entry["type"] in ("POWER", "GROUND")
                     for layer, box in entry["shapes"]})
    check("lef/pins", not wrong, "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
          if wrong else f"{len(block_pins)} pins as in the database: {summary}; supplies on {', '.join(supply)}")

    # The outline on OVERLAP is the die less the database's keep-out.
    if len(keepout) != 1:
        check("lef/keepout", False, f"the database's keep-out obstructions are {sorted(keepout)}")
        return
    kx0, ky0, kx1, ky1 = keepout.pop()
    area = sum((bx1 - bx0) * (by1 - by0) for bx0, by0, bx1, by1 in overlap)
    inside = [box for box in overlap if min(box[2], kx1) > max(box[0], kx0) and min(box[3], ky1) > max(box[1], ky0)]
    expected = width * height - (kx1 - kx0) * (ky1 - ky0)
    check("lef/keepout", overlap and not inside and area == expected,
          f"OVERLAP outline {area / dbu / dbu:.2f} um2 in {len(overlap)} rectangles, die less the keep-out"
          f" ({kx0 / dbu:.2f}, {ky0 / dbu:.2f}) to ({kx1 / dbu:.2f}, {ky1 / dbu:.2f}) {expected / dbu / dbu:.2f} um2"
          + (f", {len(inside)} rectangles reach into the keep-out" if inside else ""))


# timing models

def agrees(model, block):
    return abs(model - block) <= max(TOLERANCE * abs(block), FLOOR_NS)


def read_model(corner, label, path, libraries):
    """The model's arcs, pin directions and pin capacitances, or None where it cannot be read."""
    name = f"timing/{corner}/{label}"
    root, unparsed = read_liberty(path)
    check(f"{name}/parse", not unparsed,
          f"{len(unparsed)} unparsed lines, first {unparsed[0]}" if unparsed else f"{path} read whole")
    if unparsed:
        return None
    libraries_found = [group for group in root.groups if group.kind == "library"]
    if len(libraries_found) != 1:
        check(f"{name}/library", False, f"{len(libraries_found)} library groups")
        return None
    library = libraries_found[0]
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    check(f"{name}/units", units == ("1ns", "1,pF"), f"time {units[0]}, capacitance {units[1]}")
    if units != ("1ns", "1,pF"):
        return None
    standard = operating_point(libraries[0])
    point = {key: float(library.attributes[key]) for key in ("nom_voltage", "nom_temperature")
             if key in library.attributes}
    check(f"{name}/operating_point", point == standard and len(point) == 2,
          f"model {point.get('nom_voltage')} V {point.get('nom_temperature')} C,"
          f" {os.path.basename(libraries[0])} {standard.get('nom_voltage')} V {standard.get('nom_temperature')} C")
    arcs, directions, capacitance = model_arcs(library)
    if arcs is None:
        check(f"{name}/cell", False, f"no single cell {DESIGN} in {path}")
        return None
    return arcs, directions, capacitance


def compare_model(corner, label, model, ports, inputs, outputs, delay):
    """Each setup, hold and clock-to-output figure of the model against the block's, the latter at the
    latest arrival (delay "max") or the earliest ("min")."""
    name = f"timing/{corner}/{label}"
    arcs, directions, capacitance = model

    # ports and their directions
    # write_timing_model declares the supply ports as plain inputs
    supplies = sorted(port for port, direction in ports.items()
                      if direction in ("power", "ground") and directions.get(port) == "input")
    wrong = [f"{port} {direction}, model {directions.get(port)}" for port, direction in sorted(ports.items())
             if directions.get(port) != direction and port not in supplies]
    wrong += [f"{port} is not a port of the block" for port in sorted(set(directions) - set(ports))]
    check(f"{name}/ports", not wrong, "; ".join(wrong[:5]) if wrong else
          f"{len(ports)} ports with their directions" + (f", {' and '.join(supplies)} as inputs" if supplies else ""))

    # clock to output at the SDC's load, with the model pin's own capacitance,
    # which the chip's timer adds to the net
    figures = dict(inputs)
    for key, entry in outputs.items():
        if delay in entry:
            figures[key] = (entry[delay], f"load {entry['load']:.4f} pF")

    counts = {}
    worst = {}
    problems = []
    for key, (value, where) in sorted(figures.items()):
        port, clock, timing_type, edge = key
        kind = timing_type.split("_")[0] if "edge" not in timing_type else "clock-to-output"
        text = f"{port} {timing_type} {clock} {edge}"
        if clock.startswith("inside:"):
            problems.append(f"{text}: the block's clock {clock[7:]} has no port, so the model has no arc")
            continue
        tables = arcs.get((port, clock, timing_type))
        if tables is None or edge not in tables:
            problems.append(f"{text}: missing arc (block {value:.4f} ns)")
            continue
        table = tables[edge]
        if isinstance(table, tuple):
            load = float(where.split()[1]) + capacitance.get(port, 0.0)
            figure = interpolate(table[0], table[1], load)
        else:
            figure = table
        difference = figure - value
        counts[kind] = counts.get(kind, 0) + 1
        share = abs(difference) / abs(value) if value else float("inf")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, share, text)
        if not agrees(figure, value):
            problems.append(f"{text}: model {figure:.4f} ns, block {value:.4f} ns"
                            f" ({difference:+.4f} ns, {100 * share:.1f}%, {where})")
    compared = {(port, clock, timing_type) for port, clock, timing_type, edge in figures}
    for (port, clock, timing_type), tables in sorted(arcs.items()):
        if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        if (port, clock, timing_type) not in compared:
            problems.append(f"{port} {timing_type} {clock}: an arc of the model with no path in the block")
    summary = ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in ("setup", "hold", "clock-to-output"))
    arrival = "latest" if delay == "max" else "earliest"
    largest = "; ".join(f"largest {kind} difference {difference * 1000:+.1f} ps ({100 * share:.2f}%) at {text}"
                        for kind, (difference, share, text) in sorted(worst.items()))
    check(f"{name}/arcs", not problems and bool(counts.get("clock-to-output")),
          f"{summary} figures, clock to output at the {arrival} arrival, within {100 * TOLERANCE:.0f}%"
          f" or {FLOOR_NS * 1000:.0f} ps; {largest}" if not problems else f"{len(problems)} of {len(figures)} figures")
    for problem in problems:
        print(f"      {problem}")


def check_corner(args, work, corner, libraries, extraction):
    model_path = os.path.join(args.views, f"{DESIGN}_{corner}.lib")
    early_path = os.path.join(args.views, f"{DESIGN}_{corner}_early.lib")
    spef = os.path.join(args.views, f"{DESIGN}_{corner}.spef")
    missing = [path for path in [model_path, early_path, spef, extraction] + libraries if not os.path.isfile(path)]
    if missing:
        check(f"timing/{corner}/files", False, "missing: " + ", ".join(missing))
        return

    # the corner's SPEF is sign-off's extraction at that corner
    same = filecmp.cmp(spef, extraction, shallow=False)
    check(f"timing/{corner}/extraction", same,
          f"{os.path.basename(spef)} is {extraction}" if same else f"{os.path.basename(spef)} differs from {extraction}")

    models = {}
    for label, path in (("model", model_path), ("early", early_path)):
        models[label] = read_model(corner, label, path, libraries)

    # the block's own timing on sign-off's extraction
    script = TIMING_SESSION.format(libs=" ".join(libraries), odb=args.odb, spef=extraction, sdc=args.sdc)
    lines = run_openroad(script, work, f"timing_{corner}", args.threads)
    if lines is None:
        return
    ports = {}
    inputs = {}
    unclocked = []
    outputs = {}
    unannotated = None
    unknown = []
    for line in lines:
        words = line.split()
        if len(words) < 2 or words[0] != "readback":
            continue
        if words[1] == "port":
            ports[words[2]] = words[3]
        elif words[1] == "unannotated":
            unannotated = (int(words[2]), [word.strip('{}') for word in words[3:]])
        elif words[1] == "unannotated_unknown":
            unknown.append(words[2])
        elif words[1] == "input":
            name, kind, edge, clock, clock_edge, value, endpoint = words[2:9]
            timing_type = f"{kind}_{'rising' if clock_edge == 'rise' else 'falling'}"
            inputs[(name, clock, timing_type, edge)] = (float(value), endpoint)
        elif words[1] == "unclocked":
            unclocked.append(f"{words[2]} {words[3]} {words[4]} ({words[5]})")
        elif words[1] == "output":
            name, delay, edge, clock, clock_edge, value, load = words[2:9]
            key = (name, clock, "rising_edge" if clock_edge == "rise" else "falling_edge", edge)
            entry = outputs.setdefault(key, {"load": float(load)})
            entry[delay] = max(entry.get(delay, float("-inf")), float(value)) if delay == "max" \
                else min(entry.get(delay, float("inf")), float(value))

    if unannotated is None or unknown:
        check(f"timing/{corner}/annotation", False, "no annotation report" if unannotated is None else
              f"pins of the annotation report not in the database: {' '.join(unknown[:5])}")
    else:
        count, nets = unannotated
        check(f"timing/{corner}/annotation", count == 0, "every loaded net has parasitics" if count == 0 else
              f"{count} loaded nets without parasitics in whole or in part: {' '.join(nets[:8])}"
              + (f" and {count - 8} more" if count > 8 else ""))
    for label, delay in (("model", "max"), ("early", "min")):
        if models[label] is not None:
            compare_model(corner, label, models[label], ports, inputs, outputs, delay)
    if unclocked:
        note(f"timing/{corner}/unclocked", f"paths with no capture clock, which no arc can carry: {', '.join(unclocked)}")
    spread = [(entry["max"] - entry["min"], key[0]) for key, entry in outputs.items() if "max" in entry and "min" in entry]
    if spread:
        gap, name = max(spread)
        note(f"timing/{corner}/spread", f"the earliest clock-to-output arrival is up to {gap * 1000:.0f} ps"
             f" before the latest ({name})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBRARIES", "EXTRACTION"),
                        default=[], help="a corner, its libraries and sign-off's SPEF of it")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--work", help="folder for the sessions' scripts and logs (default: VIEWS/check)")
    args = parser.parse_args()
    args.odb = os.path.abspath(args.odb)
    args.sdc = os.path.abspath(args.sdc)
    args.views = os.path.abspath(args.views)
    work = args.work or os.path.join(args.views, "check")
    os.makedirs(work, exist_ok=True)

    if not os.path.isfile(args.odb) or not os.path.isfile(args.sdc):
        check("inputs", False, f"database {args.odb} or constraints {args.sdc} missing")
    else:
        check_abstract(args, work)
        if not args.corner:
            check("timing", False, "no corner given")
        for corner, libraries, extraction in args.corner:
            check_corner(args, work, corner, libraries.split(), os.path.abspath(extraction))

    print(f"VIEWS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
