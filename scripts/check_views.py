#!/usr/bin/env python3
# Hand-off views read back

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "")
KIT_LIB = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib")
TECH_LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNERS = ("slow", "typ", "fast")
# The project's SRAM Liberty copies, whose load limit is in picofarads.
CELL_LIBS = {
    "slow": [f"{KIT_LIB}/sg13g2_stdcell_slow_1p08V_125C.lib", f"build/flow/lib/{SRAM}_slow_1p08V_125C.lib"],
    "typ": [f"{KIT_LIB}/sg13g2_stdcell_typ_1p20V_25C.lib", f"build/flow/lib/{SRAM}_typ_1p20V_25C.lib"],
    "fast": [f"{KIT_LIB}/sg13g2_stdcell_fast_1p32V_m40C.lib", f"build/flow/lib/{SRAM}_fast_1p32V_m55C.lib"],
}
PART_DIR = "build/flow/results/ihp-sg13g2/ubp_part/base"
TOP_DIR = "build/flow_top/results/ihp-sg13g2/laredo_ubp/eco"
LEVELS = {
    "part": {
        "cell": "ubp_part", "dir": PART_DIR, "lef": "ubp_part.lef", "gds": "6_final.gds",
        "lib": "ubp_part_{corner}.lib", "spef": "ubp_part_{corner}.spef", "netlist": "ubp_part.v",
        "sdc": {"func": "ubp_part_func.sdc", "shift": "ubp_part_shift.sdc"},
    },
    "top": {
        "cell": "laredo_ubp", "dir": TOP_DIR, "lef": "laredo_ubp.lef", "gds": "6_final.gds",
        "lib": "laredo_ubp_{corner}.lib", "spef": "laredo_ubp_{corner}.spef", "netlist": "laredo_ubp.v",
        "sdc": {"final": "6_final.sdc", "func": "constraints/laredo_ubp.sdc",
                "func_off": "constraints/laredo_ubp_func_off.sdc", "shift": "constraints/laredo_ubp_shift.sdc"},
    },
}
STEPS = ("lef", "gds", "liberty", "spef", "sdc")
SESSION_TIMEOUT_S = 1800
TOOL_THREADS = "2"
COMPLAINT = re.compile(r"^(Warning|Error|\[WARNING|\[ERROR|\[CRITICAL)")

LEF_TCL = """\
read_lef $::env(VIEWS_TECH_LEF)
read_lef -library $::env(VIEWS_LEF)
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        set supply 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} { incr supply } else { incr signal }
            puts "views: pin [$term getName] [$term getSigType]"
        }
        puts "views: macro [$master getName] [$master getType] [ord::dbu_to_microns [$master getWidth]]\
            [ord::dbu_to_microns [$master getHeight]] $signal $supply [llength [$master getObstructions]]"
    }
}
puts "views: end"
"""

LIBERTY_TCL = """\
read_liberty $::env(VIEWS_LIB)
foreach lib [get_libs *] {
    puts "views: library [get_name $lib]"
    foreach cell [get_lib_cells [get_name $lib]/*] {
        puts "views: cell [get_name $cell]"
        foreach pin [get_lib_pins [get_name $lib]/[get_name $cell]/*] {
            puts "views: pin [get_name $pin] [get_property $pin direction]"
        }
    }
}
puts "views: end"
"""

NETLIST_TCL = """\
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
if {![link_design $::env(VIEWS_CELL)]} {
    puts "views: link failed"
    exit 1
}
puts "views: linked [llength [get_cells -hierarchical *]] [llength [get_nets -hierarchical *]]"
"""

# Drivers that drive nothing (dummy clock loads, an unused input) have no
# D_NET, so they are counted apart from the loaded ones.
SPEF_TCL = NETLIST_TCL + """\
read_spef $::env(VIEWS_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
set unloaded 0
set partial -1
set total -1
set section none
foreach line [split $annotation \\n] {
    if {[regexp {Found (\\d+) unannotated drivers} $line -> count]} {
        set total $count
        set section unannotated
    }
    if {[regexp {Found (\\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
        set section partial
    }
    if {$section ne "unannotated" || ![regexp {^ (\\S+)$} $line -> name]} continue
    set pattern [string map {[ \\\\[ ] \\\\] * \\\\* ? \\\\?} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $pattern]
    }
    set loads {}
    if {$net ni {{} NULL}} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \\
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} { lappend loaded $name } else { incr unloaded }
}
puts "views: annotation $total $partial $unloaded [llength $loaded] [lrange $loaded 0 4]"
puts "views: end"
"""

SDC_TCL = NETLIST_TCL + """\
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach clock [all_clocks] {
    puts "views: clock [get_name $clock] [get_property $clock period]"
}
puts "views: end"
"""


class Checks:
    def __init__(self, level):
        self.level = level
        self.failed = []
        self.count = 0

    def report(self, name, passed, text):
        self.count += 1
        status = "PASS" if passed else "FAIL"
        print(f"check {self.level} {name}: {status} {text}", flush=True)
        if not passed:
            self.failed.append(name)


def run_tool(command, script, env_extra, folder, name):
    path = os.path.join(folder, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    env = {key: value for key, value in os.environ.items() if key != "VIEW_SESSION"}
    env.update(env_extra)
    log_path = os.path.join(folder, f"{name}.log")
    begin = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command + [path], env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
        code = result.returncode
    except FileNotFoundError:
        code = f"{command[0]} not found"
    except subprocess.TimeoutExpired:
        code = "time-out"
    with open(log_path) as log:
        lines = log.read().splitlines()
    return code, lines, log_path, time.time() - begin


def openroad(script, env_extra, folder, name):
    return run_tool(["openroad", "-no_init", "-no_splash", "-threads", TOOL_THREADS, "-exit"],
                    script, env_extra, folder, name)


def sta(script, env_extra, folder, name):
    return run_tool(["sta", "-no_init", "-no_splash", "-threads", TOOL_THREADS, "-exit"],
                    script, env_extra, folder, name)


def session_faults(code, lines):
    faults = []
    if code != 0:
        faults.append(f"exit {code}")
    complaints = [line for line in lines if COMPLAINT.match(line)]
    if complaints:
        kinds = {}
        for line in complaints:
            kind = " ".join(line.split()[:2]).rstrip(":")
            kinds[kind] = kinds.get(kind, 0) + 1
        faults.append(f"{len(complaints)} warnings or errors ({', '.join(f'{kind} x{count}' for kind, count in kinds.items())}), "
                      f"first: {complaints[0]}")
    if "views: end" not in lines:
        faults.append("the session did not reach its end")
    return faults


def figures(lines, key):
    return [line.split()[2:] for line in lines if line.startswith(f"views: {key} ")]


def bit_pins(names):
    buses = {name.split("[", 1)[0] for name in names if "[" in name}
    return {name for name in names if name not in buses}


def parse_pairs(entries, option):
    pairs = {}
    for entry in entries or []:
        if "=" not in entry:
            raise SystemExit(f"{option} takes NAME=FILE, not {entry}")
        key, value = entry.split("=", 1)
        pairs[key] = value
    return pairs


# Inputs that each level does not read (the sign-off configuration's
# [[allow]] unread_input), which reach neither a gate nor a diffusion.
UNREAD_INPUTS = {"part": {"test_mode"}, "top": {"htrans[0]"}}


def lef_antenna_pins(path):
    pins = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "PIN":
                current = words[1].replace("\\", "")
                pins[current] = {"direction": None, "use": None, "gate": False, "diff": False, "metal": False,
                                 "lines": []}
            elif current is not None and words[:1] == ["DIRECTION"] and len(words) >= 2:
                pins[current]["direction"] = words[1]
            elif current is not None and words[:1] == ["USE"] and len(words) >= 2:
                pins[current]["use"] = words[1]
            elif current is not None and words == ["END", current]:
                current = None
            if current is not None and words[:1] and words[0].startswith("ANTENNA"):
                pins[current]["lines"].append(" ".join(words))
                pins[current]["gate"] |= words[0] == "ANTENNAGATEAREA"
                pins[current]["diff"] |= words[0] == "ANTENNADIFFAREA"
                pins[current]["metal"] |= words[0] == "ANTENNAPARTIALMETALAREA"
    return pins


def lef_antenna_faults(path, level):
    """Each input pin that the level reads carries ANTENNAGATEAREA, each
    output pin ANTENNADIFFAREA and each pin but the unread inputs
    ANTENNAPARTIALMETALAREA (scripts/lef_antenna.py writes them)."""
    faults = []
    pins = lef_antenna_pins(path)
    unread = UNREAD_INPUTS[level]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    no_gate = sorted(name for name, pin in signal.items()
                     if pin["direction"] == "INPUT" and not pin["gate"] and name not in unread)
    no_diff = sorted(name for name, pin in signal.items() if pin["direction"] == "OUTPUT" and not pin["diff"])
    no_metal = sorted(name for name, pin in signal.items() if not pin["metal"] and name not in unread)
    if not signal:
        faults.append("no signal pin found")
    if no_gate:
        faults.append(f"{len(no_gate)} inputs without ANTENNAGATEAREA, such as {no_gate[0]}")
    if no_diff:
        faults.append(f"{len(no_diff)} outputs without ANTENNADIFFAREA, such as {no_diff[0]}")
    if no_metal:
        faults.append(f"{len(no_metal)} pins without ANTENNAPARTIALMETALAREA, such as {no_metal[0]}")
    text = (f"{len(signal)} signal pins, {sum(pin['gate'] for pin in signal.values())} with ANTENNAGATEAREA, "
            f"{sum(pin['diff'] for pin in signal.values())} with ANTENNADIFFAREA, "
            f"{sum(pin['metal'] for pin in signal.values())} with ANTENNAPARTIALMETALAREA")
    return faults, text


# The top's copy of the partition LEF must keep every pin's antenna lines.
def lef_copy_faults(source, copy):
    faults = []
    ours = lef_antenna_pins(source)
    theirs = lef_antenna_pins(copy)
    if set(ours) != set(theirs):
        faults.append(f"pins differ, {len(set(ours) - set(theirs))} missing and {len(set(theirs) - set(ours))} extra")
    changed = sorted(name for name in set(ours) & set(theirs) if ours[name]["lines"] != theirs[name]["lines"])
    if changed:
        faults.append(f"{len(changed)} pins with other antenna lines than {source}, such as {changed[0]}")
    text = f"{len(theirs)} pins, {sum(len(pin['lines']) for pin in theirs.values())} antenna lines"
    if not faults:
        text += ", equal to the partition LEF's"
    return faults, text


def read_views(args):
    level = LEVELS[args.level]
    folder = args.dir or level["dir"]
    cell = level["cell"]
    lef = args.lef or os.path.join(folder, level["lef"])
    gds = args.gds or os.path.join(folder, level["gds"])
    libs = {corner: os.path.join(folder, level["lib"].format(corner=corner)) for corner in CORNERS}
    libs.update(parse_pairs(args.lib, "--lib"))
    spefs = {corner: os.path.join(folder, level["spef"].format(corner=corner)) for corner in CORNERS}
    spefs.update(parse_pairs(args.spef, "--spef"))
    netlist = args.netlist or os.path.join(folder, level["netlist"])
    sdcs = {mode: path if path.startswith("constraints/") else os.path.join(folder, path)
            for mode, path in level["sdc"].items()}
    if args.sdc:
        sdcs = parse_pairs(args.sdc, "--sdc")
    part_libs = {corner: os.path.join(args.part_dir, f"ubp_part_{corner}.lib") for corner in CORNERS}
    link_libs = {corner: CELL_LIBS[corner] + ([part_libs[corner]] if args.level == "top" else [])
                 for corner in CORNERS}
    steps = args.steps
    out = os.path.join(args.out, args.level)
    os.makedirs(out, exist_ok=True)
    checks = Checks(args.level)
    started = time.time()

    # files that the chosen steps read
    needed = {}
    if "lef" in steps or "gds" in steps or "liberty" in steps:
        needed["LEF"] = lef
        needed["tech LEF"] = TECH_LEF
    if "gds" in steps:
        needed["GDS"] = gds
    if "liberty" in steps:
        needed.update({f"Liberty {corner}": path for corner, path in libs.items()})
    if "spef" in steps or "sdc" in steps:
        needed["netlist"] = netlist
        for corner in CORNERS if "spef" in steps else ["slow"]:
            needed.update({f"{corner} link library {os.path.basename(path)}": path for path in link_libs[corner]})
    if "spef" in steps:
        needed.update({f"SPEF {corner}": path for corner, path in spefs.items()})
    if "sdc" in steps:
        needed.update({f"SDC {mode}": path for mode, path in sdcs.items()})
    missing = [f"{name} ({path})" for name, path in needed.items()
               if not os.path.isfile(path) or not os.path.getsize(path)]
    print(f"views {args.level}: {len(needed)} files for steps {' '.join(steps)} in {folder}", flush=True)
    checks.report("files", not missing, f"{len(needed) - len(missing)} of {len(needed)} present"
                  + (f", missing: {', '.join(missing)}" if missing else ""))
    absent = {path for path in needed.values() if not os.path.isfile(path) or not os.path.getsize(path)}

    # LEF in OpenROAD
    lef_pins = None
    lef_size = None
    if "lef" in steps or "gds" in steps or "liberty" in steps:
        print(f"views {args.level}: reading {lef} in OpenROAD", flush=True)
        if lef in absent or TECH_LEF in absent:
            checks.report("lef", False, "cannot run, a LEF is missing")
        else:
            code, lines, log_path, seconds = openroad(LEF_TCL, {"VIEWS_TECH_LEF": TECH_LEF, "VIEWS_LEF": lef},
                                                      out, "lef")
            faults = session_faults(code, lines)
            macros = figures(lines, "macro")
            pins = figures(lines, "pin")
            if len(macros) != 1 or len(macros[0]) != 7:
                faults.append(f"{len(macros)} macros read, expected 1")
            else:
                name, kind, width, height, signal, supply, obstructions = macros[0]
                if name != cell:
                    faults.append(f"macro {name}, expected {cell}")
                if kind != "BLOCK":
                    faults.append(f"class {kind}, expected BLOCK")
                if int(signal) == 0 or int(obstructions) == 0:
                    faults.append("no signal pins or no obstructions")
                if not faults:
                    lef_pins = {pin[0] for pin in pins}
                    lef_size = (float(width), float(height))
            text = (f"macro {name} ({kind}) {width} x {height} um, {signal} signal and {supply} supply pins, "
                    f"{obstructions} obstruction shapes" if len(macros) == 1 and len(macros[0]) == 7 else "no macro read")
            checks.report("lef", not faults, text + (f"; {'; '.join(faults)}; log {log_path}" if faults else ""))
            antenna_faults, antenna_text = lef_antenna_faults(lef, args.level)
            checks.report("lef antenna", not antenna_faults,
                          antenna_text + (f"; {'; '.join(antenna_faults)}" if antenna_faults else ""))

    # the top's copy of the partition LEF, in OpenROAD and against the LEF
    if args.level == "part" and args.lef_copy and "lef" in steps:
        print(f"views {args.level}: reading {args.lef_copy} in OpenROAD", flush=True)
        if not os.path.isfile(args.lef_copy) or lef in absent:
            checks.report("lef copy", False, f"cannot run, {args.lef_copy} or {lef} is missing")
        else:
            code, lines, log_path, seconds = openroad(LEF_TCL, {"VIEWS_TECH_LEF": TECH_LEF,
                                                                "VIEWS_LEF": args.lef_copy}, out, "lef_copy")
            faults = session_faults(code, lines)
            macros = figures(lines, "macro")
            if len(macros) != 1 or macros[0][:1] != [cell]:
                faults.append(f"{len(macros)} macros read, expected {cell} alone")
            copy_faults, copy_text = lef_copy_faults(lef, args.lef_copy)
            antenna_faults, antenna_text = lef_antenna_faults(args.lef_copy, args.level)
            faults += copy_faults + antenna_faults
            checks.report("lef copy", not faults, f"{args.lef_copy}, {copy_text}"
                          + (f"; {'; '.join(faults)}; log {log_path}" if faults else ""))

    # GDS in KLayout
    if "gds" in steps:
        print(f"views {args.level}: reading {gds} in KLayout", flush=True)
        if gds in absent:
            checks.report("gds", False, "cannot run, the GDS is missing")
        else:
            try:
                import klayout.db as kdb
                layout = kdb.Layout()
                layout.read(gds)
                tops = layout.top_cells()
                faults = []
                if len(tops) != 1 or tops[0].name != cell:
                    faults.append(f"top cells {' '.join(top.name for top in tops)}, expected {cell} alone")
                box = tops[0].dbbox() if tops else None
                layers = len(list(layout.layer_indexes()))
                tolerance = layout.dbu / 2
                if lef_size is None:
                    faults.append("no LEF size to compare with")
                elif box is not None and (abs(box.left) > tolerance or abs(box.bottom) > tolerance
                                          or abs(box.right - lef_size[0]) > tolerance
                                          or abs(box.top - lef_size[1]) > tolerance):
                    faults.append(f"box differs from the LEF's SIZE {lef_size[0]:g} x {lef_size[1]:g} um")
                    for index in layout.layer_indexes():
                        part = tops[0].dbbox_per_layer(index)
                        if part.empty():
                            continue
                        if (part.left < -tolerance or part.bottom < -tolerance
                                or part.right > lef_size[0] + tolerance or part.top > lef_size[1] + tolerance):
                            faults.append(f"layer {layout.get_info(index)} spans {part}")
                if layers == 0:
                    faults.append("no layers")
                text = (f"top cell {' '.join(top.name for top in tops)}, box {box} um, {layers} layers, "
                        f"{layout.cells()} cells")
                checks.report("gds", not faults, text + (f"; {'; '.join(faults)}" if faults else ""))
            except ImportError:
                checks.report("gds", False, f"cannot run, {sys.executable} has no klayout module")
            except RuntimeError as error:
                checks.report("gds", False, f"KLayout cannot read it: {error}")

    # Liberty, SPEF and SDC in OpenSTA, a session each
    jobs = {}
    blocked = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if "liberty" in steps:
            for corner, path in libs.items():
                if path not in absent:
                    print(f"views {args.level}: reading {path} in OpenSTA", flush=True)
                    jobs[("liberty", corner)] = pool.submit(sta, LIBERTY_TCL, {"VIEWS_LIB": path}, out,
                                                            f"liberty_{corner}")
        if "spef" in steps:
            for corner, path in spefs.items():
                inputs = [path, netlist] + link_libs[corner]
                blocked[("spef", corner)] = " ".join(sorted(absent.intersection(inputs)))
                if not absent.intersection(inputs):
                    print(f"views {args.level}: reading {path} with {netlist} in OpenSTA", flush=True)
                    jobs[("spef", corner)] = pool.submit(sta, SPEF_TCL, {
                        "VIEWS_LIBS": " ".join(link_libs[corner]), "VIEWS_NETLIST": netlist,
                        "VIEWS_CELL": cell, "VIEWS_SPEF": path}, out, f"spef_{corner}")
        if "sdc" in steps:
            for mode, path in sdcs.items():
                inputs = [path, netlist] + link_libs["slow"]
                blocked[("sdc", mode)] = " ".join(sorted(absent.intersection(inputs)))
                if not absent.intersection(inputs):
                    print(f"views {args.level}: reading {path} with {netlist} in OpenSTA", flush=True)
                    jobs[("sdc", mode)] = pool.submit(sta, SDC_TCL, {
                        "VIEWS_LIBS": " ".join(link_libs["slow"]), "VIEWS_NETLIST": netlist,
                        "VIEWS_CELL": cell, "VIEWS_SDC": path}, out, f"sdc_{mode}")

        if "liberty" in steps:
            for corner, path in libs.items():
                if ("liberty", corner) not in jobs:
                    checks.report(f"liberty {corner}", False, f"cannot run, {path} is missing")
                    continue
                code, lines, log_path, seconds = jobs[("liberty", corner)].result()
                faults = session_faults(code, lines)
                names = [entry[0] for entry in figures(lines, "library")]
                cells = [entry[0] for entry in figures(lines, "cell")]
                pins = bit_pins([entry[0] for entry in figures(lines, "pin")])
                if cells != [cell]:
                    faults.append(f"cells {' '.join(cells) or 'none'}, expected {cell} alone")
                if lef_pins is None:
                    faults.append("no LEF pins to compare with")
                elif pins != lef_pins:
                    only_lef = sorted(lef_pins - pins)
                    only_lib = sorted(pins - lef_pins)
                    faults.append(f"pins differ from the LEF's, missing {' '.join(only_lef[:6]) or 'none'}, "
                                  f"extra {' '.join(only_lib[:6]) or 'none'}")
                text = (f"library {' '.join(names) or 'none'}, {len(cells)} cell, {len(pins)} pins"
                        + (f" against {len(lef_pins)} in the LEF" if lef_pins is not None else ""))
                checks.report(f"liberty {corner}", not faults,
                              text + (f"; {'; '.join(faults)}; log {log_path}" if faults else ""))

        if "spef" in steps:
            for corner, path in spefs.items():
                if ("spef", corner) not in jobs:
                    checks.report(f"spef {corner}", False, f"cannot run, missing {blocked[('spef', corner)]}")
                    continue
                code, lines, log_path, seconds = jobs[("spef", corner)].result()
                faults = session_faults(code, lines)
                linked = figures(lines, "linked")
                annotation = figures(lines, "annotation")
                text = "no figures"
                if len(annotation) != 1 or len(linked) != 1:
                    faults.append("annotation report not parsed")
                else:
                    total, partial, unloaded, loaded = (int(value) for value in annotation[0][:4])
                    names = annotation[0][4:]
                    if total < 0 or partial < 0 or total != unloaded + loaded:
                        faults.append("annotation report not parsed")
                    if loaded or partial:
                        faults.append(f"{loaded} loaded drivers unannotated ({' '.join(names)}), {partial} partly")
                    text = (f"{linked[0][0]} instances, {linked[0][1]} nets, {loaded} loaded drivers without "
                            f"parasitics, {partial} partly annotated, {unloaded} drivers of no load left out")
                checks.report(f"spef {corner}", not faults,
                              text + (f"; {'; '.join(faults)}; log {log_path}" if faults else ""))

        if "sdc" in steps:
            for mode, path in sdcs.items():
                if ("sdc", mode) not in jobs:
                    checks.report(f"sdc {mode}", False, f"cannot run, missing {blocked[('sdc', mode)]}")
                    continue
                code, lines, log_path, seconds = jobs[("sdc", mode)].result()
                faults = session_faults(code, lines)
                clocks = figures(lines, "clock")
                if not clocks:
                    faults.append("no clock defined")
                text = f"{path}, clocks " + (", ".join(f"{name} {float(period):g} ns" for name, period in clocks)
                                             or "none")
                checks.report(f"sdc {mode}", not faults,
                              text + (f"; {'; '.join(faults)}; log {log_path}" if faults else ""))

    print(f"views {args.level}: {checks.count} checks in {time.time() - started:.0f} s", flush=True)
    if checks.failed:
        print(f"VIEWS CHECK {args.level} FAIL ({len(checks.failed)} of {checks.count}: {' '.join(checks.failed)})",
              flush=True)
        return 1
    print(f"VIEWS CHECK {args.level} PASS", flush=True)
    return 0


# Liberty setup and hold figures of each input bit, by data edge.
def liberty_checks(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    blocks = re.split(r'\bpin\("([^"]+)"\)\s*\{', text)
    for name, body in zip(blocks[1::2], blocks[2::2]):
        for arc in body.split("timing()")[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if kind is None or kind.group(1) not in ("setup_rising", "hold_rising"):
                continue
            role = "setup" if kind.group(1) == "setup_rising" else "hold"
            for edge in ("rise", "fall"):
                value = re.search(rf'{edge}_constraint\(scalar\)\s*\{{\s*values\("([-\d.eE+]+)"\)', arc)
                if value:
                    found[(name, role, edge)] = float(value.group(1))
    return found


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}: unparsed line {line.strip()}")
            row = dict(zip(header, fields))
            for key in header[4:]:
                row[key] = None if row[key] == "NA" else float(row[key])
            rows.append(row)
    return rows


def worst(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


# Differences between the flat session and the session on the view, arc by
# arc, for one mode and corner. An input is measured at its pin on the view
# and at its first cells when flat; the driver's arrival is subtracted, since
# the port budgets move with each session's mean clock arrival.
def port_differences(view_rows, flat_rows, lib):
    def group(rows):
        grouped = {}
        for row in rows:
            grouped.setdefault((row["instance"], row["port"]), {}).setdefault(row["kind"], []).append(row)
        return grouped

    view, flat = group(view_rows), group(flat_rows)
    clocks = {instance: rows["clock"][0] for (instance, port), rows in view.items() if port == "clk"}
    arcs = []
    for key in sorted(set(view) | set(flat)):
        instance, port = key
        if port == "clk":
            continue
        here, there = view.get(key, {}), flat.get(key, {})
        if "sink" in here:
            for edge in ("rise", "fall"):
                for role, side, sign in (("setup", "max", 1), ("hold", "min", -1)):
                    slack_view = worst([row[f"slack_{side}_{edge}"] for row in here["sink"]], min)
                    slack_flat = worst([row[f"slack_{side}_{edge}"] for row in there.get("sink", [])], min)
                    driver_view = worst([row[f"arrival_{side}_{edge}"] for row in here.get("driver", [])], max)
                    driver_flat = worst([row[f"arrival_{side}_{edge}"] for row in there.get("driver", [])], max)
                    figure = lib.get((port, role, edge))
                    if slack_view is None or slack_flat is None or figure is None:
                        arcs.append((instance, port, role, edge, figure, None, None,
                                     slack_view is not None, slack_flat is not None))
                        continue
                    shift = 0.0
                    if driver_view is not None and driver_flat is not None:
                        shift = sign * (driver_view - driver_flat)
                    difference = slack_view - slack_flat + shift
                    arcs.append((instance, port, role, edge, figure, figure + difference, difference, True, True))
        elif "source" in here:
            clock = clocks.get(instance)
            for edge in ("rise", "fall"):
                for role, side, pick in (("c2q max", "max", max), ("c2q min", "min", min)):
                    source = here["source"][0][f"arrival_{side}_{edge}"]
                    loads_view = {row["pin"]: row[f"arrival_{side}_{edge}"] for row in here.get("load", [])}
                    loads_flat = {row["pin"]: row[f"arrival_{side}_{edge}"] for row in there.get("load", [])}
                    common = [pin for pin in loads_view if pin in loads_flat
                              and loads_view[pin] is not None and loads_flat[pin] is not None]
                    latency = clock[f"arrival_{side}_rise"] if clock else None
                    if source is None or latency is None or not common:
                        present_flat = any(value is not None for value in loads_flat.values())
                        arcs.append((instance, port, role, edge, None, None, None, source is not None, present_flat))
                        continue
                    figure = source - latency
                    difference = pick(loads_flat[pin] for pin in common) - pick(loads_view[pin] for pin in common)
                    arcs.append((instance, port, role, edge, figure, figure + difference, difference, True, True))
    return arcs


def compare(args):
    modes = parse_pairs(args.mode, "--mode")
    libs = {"slow": args.libs_slow, "fast": args.libs_fast}
    views = parse_pairs(args.view_lib, "--view-lib")
    spefs = {"slow": (args.top_spef_slow, args.part_spef_slow), "fast": (args.top_spef_fast, args.part_spef_fast)}
    variants = [("derated", False)] + ([("underated", True)] if args.underated else [])
    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")

    inputs = [args.part_netlist, args.top_netlist] + list(modes.values())
    for corner in args.corners:
        inputs += libs[corner] + [views.get(corner, "")] + list(spefs[corner])
    missing = [path for path in inputs if not path or not os.path.isfile(path)]
    if missing:
        print(f"port compare: cannot run, missing {' '.join(missing) or 'a view of each corner'}", flush=True)
        print("PORT COMPARE FAIL", flush=True)
        return 1

    # one session flat and one on the view, each mode and corner
    sessions = {}
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for variant, underated in variants:
            for mode, sdc in modes.items():
                for corner in args.corners:
                    for kind in ("view", "flat"):
                        name = f"{variant}_{mode}_{corner}_{kind}"
                        env = {
                            "PORT_LIBS": " ".join(libs[corner] + ([views[corner]] if kind == "view" else [])),
                            "PORT_NETLISTS": args.top_netlist if kind == "view"
                            else f"{args.part_netlist} {args.top_netlist}",
                            "PORT_TOP": "laredo_ubp", "PORT_PARTITION": "ubp_part", "PORT_SDC": sdc,
                            "PORT_TOP_SPEF": spefs[corner][0], "PORT_PART_SPEF": spefs[corner][1],
                            "PORT_OUT": os.path.join(args.out, f"{name}.tsv"),
                            "PORT_VIEW": "1" if kind == "view" else "0",
                            "PORT_NO_DERATE": "1" if underated else "0",
                        }
                        print(f"port compare: session {name} started", flush=True)
                        sessions[name] = pool.submit(run_tool, ["sta", "-no_init", "-no_splash", "-threads",
                                                                TOOL_THREADS, "-exit"],
                                                     open(script).read(), env, args.out, name)
        broken = []
        for name, future in sessions.items():
            code, lines, log_path, seconds = future.result()
            complaints = [line for line in lines if COMPLAINT.match(line)]
            print(f"port compare: session {name} ended ({code}) after {seconds:.0f} s, "
                  f"{len(complaints)} warnings, log {log_path}", flush=True)
            if code != 0 or complaints or not os.path.isfile(os.path.join(args.out, f"{name}.tsv")):
                errors = complaints + [line for line in lines if line.startswith("ports: ERROR")]
                print(f"  {errors[0] if errors else 'no table written'}", flush=True)
                broken.append(name)
    if broken:
        print(f"port compare: sessions failed: {' '.join(broken)}", flush=True)
        print("PORT COMPARE FAIL", flush=True)
        return 1

    # each arc from the first mode that times it in both sessions
    results = {}
    for variant, underated in variants:
        for corner in args.corners:
            lib = liberty_checks(views[corner])
            chosen = {}
            for mode in modes:
                name = f"{variant}_{mode}_{corner}"
                arcs = port_differences(read_table(os.path.join(args.out, f"{name}_view.tsv")),
                                        read_table(os.path.join(args.out, f"{name}_flat.tsv")), lib)
                for arc in arcs:
                    key = arc[:4]
                    if key not in chosen or (chosen[key][1][6] is None and arc[6] is not None):
                        chosen[key] = (mode, arc)
            results[(variant, corner)] = chosen

    lines = ["Partition ports, Liberty view against flat timing",
             "",
             f"Views: {', '.join(views[corner] for corner in args.corners)}",
             f"Flat: {args.part_netlist} and {args.top_netlist}, partition SPEF "
             f"{', '.join(spefs[corner][1] for corner in args.corners)}, top SPEF "
             f"{', '.join(sorted(set(spefs[corner][0] for corner in args.corners)))}",
             f"Modes: {', '.join(f'{mode} ({sdc})' for mode, sdc in modes.items())}",
             "",
             "Setup and hold are the view's constraint figures (scalar, no derate) against the same",
             "constraint taken from flat timing at the partition's first cells. Clock-to-output is",
             "measured from the partition clock pin to the port, at the top's load and with the mode's",
             "derate, in both sessions. A positive difference means that flat timing is worse than",
             "the view for setup, hold and the late clock-to-output, and better for the early one.",
             ""]
    failed = False
    for (variant, corner), chosen in results.items():
        arcs = [(mode, arc) for mode, arc in chosen.values()]
        compared = [(mode, arc) for mode, arc in arcs if arc[6] is not None]
        one_sided = [(mode, arc) for mode, arc in arcs if arc[6] is None and (arc[7] or arc[8])]
        timed = {arc[:2] for mode, arc in arcs if arc[6] is not None or arc[7] or arc[8]}
        untimed = [f"{instance}/{port}" for instance, port in sorted({arc[:2] for mode, arc in arcs} - timed)]
        lines.append(f"Corner {corner}, {'mode derates' if variant == 'derated' else 'derates removed'}: "
                     f"{len(compared)} arcs compared on {len({arc[0] for mode, arc in compared})} instances")
        lines.append("")
        lines.append(f"  {'arc':<8} {'count':>5} {'largest':>8} {'smallest':>8} {'mean':>8}  (ns, flat minus view)")
        for role in ("setup", "hold", "c2q max", "c2q min"):
            values = [arc[6] for mode, arc in compared if arc[2] == role]
            if values:
                lines.append(f"  {role:<8} {len(values):>5} {max(values):>+8.3f} {min(values):>+8.3f} "
                             f"{sum(values) / len(values):>+8.3f}")
            else:
                lines.append(f"  {role:<8} {0:>5} {'-':>8} {'-':>8} {'-':>8}")
        if variant == "derated":
            lines.append("")
            lines.append("  Largest differences of each arc")
            lines.append(f"  {'instance':<8} {'port':<14} {'arc':<8} {'edge':<5} {'mode':<6} "
                         f"{'view':>8} {'flat':>8} {'diff':>8}")
            ranked = []
            for role in ("setup", "hold", "c2q max", "c2q min"):
                ranked += sorted([item for item in compared if item[1][2] == role],
                                 key=lambda item: -abs(item[1][6]))[:args.rows]
            for mode, (instance, port, role, edge, figure, flat_figure, difference, _, _) in ranked:
                lines.append(f"  {instance:<8} {port:<14} {role:<8} {edge:<5} {mode:<6} "
                             f"{figure:>8.3f} {flat_figure:>8.3f} {difference:>+8.3f}")
            if one_sided:
                failed = True
                lines.append("")
                lines.append(f"  Timed on one side only ({len(one_sided)} arcs):")
                for mode, (instance, port, role, edge, *rest) in one_sided[:args.rows]:
                    lines.append(f"  {instance} {port} {role} {edge}: "
                                 f"{'view' if rest[3] else 'flat'} only")
            lines.append("")
            lines.append(f"  Not timed in any mode, in either session: {' '.join(untimed) or 'none'}")
        lines.append("")
        if not compared:
            failed = True

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines), flush=True)
    print(f"port compare: table in {args.table}, {time.time() - started:.0f} s", flush=True)
    if failed:
        print("PORT COMPARE FAIL (arcs timed on one side only, or none compared)", flush=True)
        return 1
    print("PORT COMPARE DONE", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views of ubp_part and laredo_ubp.")
    commands = parser.add_subparsers(dest="command", required=True)

    read = commands.add_parser("read", help="read every view of one level in the tool that uses it")
    read.add_argument("level", choices=sorted(LEVELS))
    read.add_argument("--dir", help="results folder of the level")
    read.add_argument("--lef")
    read.add_argument("--gds")
    read.add_argument("--lib", action="append", help="CORNER=FILE")
    read.add_argument("--spef", action="append", help="CORNER=FILE")
    read.add_argument("--netlist")
    read.add_argument("--sdc", action="append", help="MODE=FILE, replaces the level's list")
    read.add_argument("--part-dir", default=PART_DIR, help="partition views that the top links")
    read.add_argument("--lef-copy", help="the top's copy of the partition LEF, which must keep its antenna lines")
    read.add_argument("--steps", nargs="+", choices=STEPS, default=list(STEPS))
    read.add_argument("--jobs", type=int, default=4)
    read.add_argument("--out", default="build/views")

    ports = commands.add_parser("compare", help="partition ports, Liberty view against flat timing")
    ports.add_argument("--part-netlist", required=True)
    ports.add_argument("--top-netlist", required=True)
    ports.add_argument("--view-lib", action="append", required=True, help="CORNER=FILE")
    for corner in ("slow", "fast"):
        ports.add_argument(f"--libs-{corner}", nargs="+", required=True)
        ports.add_argument(f"--top-spef-{corner}", default="")
        ports.add_argument(f"--part-spef-{corner}", default="")
    ports.add_argument("--mode", action="append", required=True, help="MODE=SDC, in order of preference")
    ports.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    ports.add_argument("--underated", action="store_true", help="also compare with the derates removed")
    ports.add_argument("--rows", type=int, default=4, help="largest differences listed for each arc")
    ports.add_argument("--jobs", type=int, default=4)
    ports.add_argument("--out", required=True)
    ports.add_argument("--table", required=True)

    args = parser.parse_args()
    if args.command == "read":
        return read_views(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
