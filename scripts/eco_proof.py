#!/usr/bin/env python3
"""Metal-only ECO register proof"""
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

SCRIPT = "scripts/eco_proof.py"
YOSYS = os.environ.get("YOSYS", "yosys")

BLACKBOXES = ["scu_slice", "scu_pll", "fakeram7_128x64", "fakeram_256x128"]
FUNCTIONAL_OFF = ["scan_en", "test_mode"]
SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")
SHOWN = 12

# A register is compared at its next state (D), its set and reset (S, R) and its clock (C). The clock must be the
# same function of the inputs as the RTL's, which holds each spare to its clock domain.
COMPARED_PINS = "DSRC"


class ProofError(Exception):
    pass


def report(message):
    print(f"eco-proof: {message}", flush=True)


# Liberty

LIB_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
LIB_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path):
    """Return the cells of a Liberty file: pins with direction and clock flag, and sequential groups."""
    cells = {}
    stack = []
    cell = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            if "{" in line:
                match = LIB_GROUP.match(line)
                kind, name = (match.group(1), match.group(2).strip()) if match else ("?", "")
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "sequential": []})
                elif cell is not None and kind in ("pin", "bus") and len(stack) in (3, 4):
                    cell["pins"].setdefault(name, {})
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch", "statetable", "ff_bank",
                                                                        "latch_bank"):
                    cell["sequential"].append({"kind": kind, "variables": name})
            elif ":" in line and cell is not None and len(stack) >= 3:
                kind, name = stack[-1]
                if kind in ("pin", "bus") or (len(stack) == 3 and kind in ("ff", "latch", "statetable")):
                    match = LIB_ATTRIBUTE.match(line)
                    if match:
                        target = cell["pins"][name] if kind in ("pin", "bus") else cell["sequential"][-1]
                        target[match.group(1)] = match.group(2).strip()
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
                    if len(stack) == 1:
                        cell = None
    return cells


def pin_info(cell, pin):
    """Return the Liberty entry of a pin or of the bus that holds it."""
    entry = cell["pins"].get(pin)
    if entry is None:
        entry = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    return entry


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|"
                           r"(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.parse(open(path).read())

    def parse(self, text):
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, word, constant, number, comment, symbol = match.groups()
            if comment:
                continue
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.position = 0
        self.expect("id", "module")
        self.module = self.take("id")
        self.skip_to(";")
        while True:
            kind, value = self.peek()
            if kind == "id" and value == "endmodule":
                break
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif kind == "id" and value in ("assign", "module", "parameter", "reg", "always", "initial"):
                raise ProofError(f"{self.path}: a {value} statement is not read")
            elif kind == "id":
                self.instance()
            else:
                raise ProofError(f"{self.path}: cannot parse the statement at token {value!r}")
        self.position += 1
        if self.position != len(tokens):
            raise ProofError(f"{self.path}: holds more than the module {self.module}")
        del self.tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise ProofError(f"{self.path}: the file ends inside the module")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ProofError(f"{self.path}: expected {value or kind}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def expect(self, kind, value):
        self.take(kind, value)

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def declaration(self):
        kind = self.take("id")
        bits = None
        if self.peek() == ("sym", "["):
            self.take()
            msb = int(self.take("num"))
            self.expect("sym", ":")
            lsb = int(self.take("num"))
            self.expect("sym", "]")
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = self.take("id")
            if bits is not None:
                self.vectors[name] = bits
            if kind != "wire":
                for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                    self.ports[bit] = kind
            if self.take("sym") == ";":
                break

    def expression(self):
        """Return the bits of a connection, most significant first."""
        kind, value = self.peek()
        if (kind, value) == ("sym", "{"):
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take("sym") == "}":
                    return bits
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            if digits[0] not in "bB" or len(digits) - 1 != int(width):
                raise ProofError(f"{self.path}: constant {value} is not written bit by bit")
            return [f"1'b{digit}" for digit in digits[1:]]
        name = self.take("id")
        if self.peek() == ("sym", "["):
            self.take()
            index = self.take("num")
            self.expect("sym", "]")
            return [f"{name}[{index}]"]
        if name in self.vectors:
            return [f"{name}[{index}]" for index in self.vectors[name]]
        return [name]

    def instance(self):
        master = self.take("id")
        name = self.take("id")
        self.expect("sym", "(")
        connections = {}
        if self.peek() != ("sym", ")"):
            while True:
                self.expect("sym", ".")
                pin = self.take("id")
                self.expect("sym", "(")
                bits = [] if self.peek() == ("sym", ")") else self.expression()
                self.expect("sym", ")")
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if self.take("sym") == ")":
                    break
        else:
            self.take()
        self.expect("sym", ";")
        if name in self.instances:
            raise ProofError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, connections)


# Netlist difference and the points that it reaches

def classify(cells, master):
    cell = cells.get(master)
    if cell is None:
        return None
    if cell.get("macro"):
        return "macro"
    if any(group["kind"] == "ff" for group in cell["sequential"]):
        return "register"
    if cell["sequential"] or any(pin.get("direction") == "internal" for pin in cell["pins"].values()):
        return "state"
    return "logic"


def changed_cells(base, revision):
    changed = []
    for name, (master, connections) in revision.instances.items():
        if base.instances.get(name) != (master, connections):
            changed.append(name)
    removed = sorted(set(base.instances) - set(revision.instances))
    return sorted(changed), removed


def compared_points(revision, cells, changed):
    """Return the registers, output ports and macro input pins whose combinational fan-in holds a changed cell."""
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for port, direction in revision.ports.items():
        if direction == "input":
            drivers[port].append(port)
    for name, (master, connections) in revision.instances.items():
        cell = cells[master]
        for pin, net in connections.items():
            direction = pin_info(cell, pin).get("direction")
            if direction == "input":
                loads[net].append((name, pin))
            elif direction in ("output", "inout"):
                drivers[net].append(f"{name}.{pin}")
    shorted = sorted(net for net, found in drivers.items() if len(found) > 1)
    if shorted:
        shown = ", ".join(f"{net} ({' and '.join(drivers[net])})" for net in shorted[:3])
        raise ProofError(f"{len(shorted)} nets of {revision.path} have more than one driver: {shown}")
    registers = set()
    ports = set()
    macro_pins = set()
    other = set()
    seen = set()
    queue = []
    for name in changed:
        kind = classify(cells, revision.instances[name][0])
        if kind == "register":
            registers.add(name)
        elif kind == "logic":
            queue.append(name)
        elif kind == "macro":
            master, connections = revision.instances[name]
            macro_pins.update(f"{name}.{pin}" for pin in connections
                              if pin_info(cells[master], pin).get("direction") == "input")
        else:
            other.add(name)
    seen.update(queue)
    while queue:
        name = queue.pop()
        master, connections = revision.instances[name]
        for pin, net in connections.items():
            if pin_info(cells[master], pin).get("direction") != "output":
                continue
            if revision.ports.get(net) == "output":
                ports.add(net)
            for load, load_pin in loads[net]:
                kind = classify(cells, revision.instances[load][0])
                if kind == "logic":
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
                elif kind == "register":
                    registers.add(load)
                elif kind == "macro":
                    macro_pins.add(f"{load}.{load_pin}")
                else:
                    other.add(load)
    return registers, ports, macro_pins, other


def read_spares(path):
    """Return the spare flip-flops that the edit log names, each with the RTL register that it builds.

    The connect script prints one line a spare flip-flop: 'eco: register RTL_NAME is INSTANCE'.
    """
    if not os.path.isfile(path):
        raise ProofError(f"edit log {path} is missing")
    found = {}
    for line in open(path):
        match = re.match(r"^eco: register (\S+) is (\S+?),?(?:\s|$)", line)
        if match:
            instance = match.group(2).replace("\\", "")
            if instance in found:
                raise ProofError(f"{path} names {instance} for both {found[instance]} and {match.group(1)}")
            found[instance] = match.group(1)
    return found


# Yosys scripts

CUT_BOX = """\
(* blackbox *)
module proof_cut (input C, input D, input S, input R, output Q);
endmodule
"""

# Each register becomes a proof_cut, whose Q is the state input and whose D, S, R and C become outputs
# A falling-edge clock is inverted, so that C compares the edge as well as the clock.
CUT_PLAIN = """\
(* techmap_celltype = "$_DFF_P_ $_DFF_N_" *)
module proof_cut_dff (input C, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  wire clock = _TECHMAP_CELLTYPE_[15:8] == "N" ? !C : C;
  proof_cut _TECHMAP_REPLACE_ (.C(clock), .D(D), .S(1'b0), .R(1'b0), .Q(Q));
endmodule

(* techmap_celltype = "$_DFF_PP0_ $_DFF_PN0_ $_DFF_NP0_ $_DFF_NN0_" *)
module proof_cut_dff_reset (input C, input D, input R, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  wire clock = _TECHMAP_CELLTYPE_[31:24] == "N" ? !C : C;
  wire reset = _TECHMAP_CELLTYPE_[23:16] == "N" ? !R : R;
  proof_cut _TECHMAP_REPLACE_ (.C(clock), .D(D), .S(1'b0), .R(reset), .Q(Q));
endmodule

(* techmap_celltype = "$_DFF_PP1_ $_DFF_PN1_ $_DFF_NP1_ $_DFF_NN1_" *)
module proof_cut_dff_set (input C, input D, input R, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  wire clock = _TECHMAP_CELLTYPE_[31:24] == "N" ? !C : C;
  wire set = _TECHMAP_CELLTYPE_[23:16] == "N" ? !R : R;
  proof_cut _TECHMAP_REPLACE_ (.C(clock), .D(D), .S(set), .R(1'b0), .Q(Q));
endmodule
"""

# The kit's flip-flops hold IQN, the inverse of what D captured, so their cut inverts both its state and next state.
# Set and reset swap for the same reason.
CUT_INVERTED = """\
(* techmap_celltype = "$_DFF_P_ $_DFF_N_" *)
module proof_cut_dff (input C, input D, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  wire clock = _TECHMAP_CELLTYPE_[15:8] == "N" ? !C : C;
  wire state;
  proof_cut _TECHMAP_REPLACE_ (.C(clock), .D(!D), .S(1'b0), .R(1'b0), .Q(state));
  assign Q = !state;
endmodule

(* techmap_celltype = "$_DFFSR_PPP_ $_DFFSR_PPN_ $_DFFSR_PNP_ $_DFFSR_PNN_ $_DFFSR_NPP_ $_DFFSR_NPN_ $_DFFSR_NNP_ $_DFFSR_NNN_" *)
module proof_cut_dffsr (input C, input D, input S, input R, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  wire clock = _TECHMAP_CELLTYPE_[31:24] == "N" ? !C : C;
  wire set = _TECHMAP_CELLTYPE_[23:16] == "N" ? !S : S;
  wire reset = _TECHMAP_CELLTYPE_[15:8] == "N" ? !R : R;
  wire state;
  proof_cut _TECHMAP_REPLACE_ (.C(clock), .D(!D), .S(reset), .R(set), .Q(state));
  assign Q = !state;
endmodule
"""

SEQUENTIAL_TYPES = ("t:$_DFF_* t:$_DFFE_* t:$_DFFSR_* t:$_DFFSRE_* t:$_SDFF_* t:$_SDFFE_* t:$_SDFFCE_* t:$_ALDFF_* "
                    "t:$_ALDFFE_* t:$_DLATCH_* t:$_DLATCHSR_* t:$_SR_* t:$_FF_ t:$dff t:$dffe t:$adff t:$adffe "
                    "t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$aldff t:$aldffe t:$dlatch t:$adlatch "
                    "t:$dlatchsr t:$sr t:$ff t:$mem t:$mem_v2 t:$memrd t:$memrd_v2 t:$memwr t:$memwr_v2 "
                    "t:$meminit t:$meminit_v2")


def kit_reads(libs):
    # Read every cell as a black box first, so that the clock gate, which has no function, stays one
    lines = [f"read_liberty -lib -setattr proof_kit {lib}" for lib in libs]
    lines += [f"read_liberty -ignore_miss_func -setattr proof_kit {lib}" for lib in libs]
    return lines


def cut_kit(cells, used):
    """Cut the flip-flops of the kit's cells that a design uses, inside their own modules."""
    inverted = []
    for master in sorted(used):
        if classify(cells, master) != "register":
            continue
        groups = [group for group in cells[master]["sequential"] if group["kind"] == "ff"]
        variables = [name.strip() for name in groups[0]["variables"].split(",")]
        functions = {pin: info.get("function") for pin, info in cells[master]["pins"].items()
                     if info.get("direction") == "output"}
        if len(groups) != 1 or variables[0] != "IQN" or set(functions.values()) != {"IQN"}:
            raise ProofError(f"{master} holds its state as {groups[0]['variables']} with outputs {functions}, "
                             "which the cut does not model")
        inverted.append(master)
    if not inverted:
        return []
    # Drop the unused IQNN flip-flop that read_liberty builds beside IQN
    lines = [f"opt_clean {' '.join(inverted)}", f"techmap -map cut_inverted.v {' '.join(inverted)}"]
    lines += [f"select -assert-count 1 {master}/t:proof_cut" for master in inverted]
    lines.append("rename -enumerate -pattern proof_state_% " + " ".join(f"{master}/t:proof_cut" for master in inverted))
    return lines


def cut_common():
    return [
        f"select -assert-none {SEQUENTIAL_TYPES}",
        "expose -evert t:proof_cut",
        "expose -evert t:* t:$* %d",
        "select -assert-none t:* t:$* %d",
        "hierarchy -top scu_top -purge_lib",
        "splitnets -ports",
    ]


def gold_script(design, libs, macro_libs, cells, used):
    files = " ".join(os.path.abspath(path) for path in design["files"])
    includes = " ".join(f"-I {os.path.abspath(folder)}" for folder in design.get("inc", []))
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in BLACKBOXES)
    lines = [f"# Written by {SCRIPT}: the patched RTL, each register cut into a state input and next-state outputs"]
    lines += kit_reads(libs)
    lines += [f"read_liberty -lib {lib}" for lib in macro_libs if os.path.basename(lib).startswith("fakeram")]
    lines += [
        "read_verilog cut_box.v",
        f"read_slang --top {design['top']} --keep-hierarchy --ignore-assertions -D SYNTHESIS {blackboxes} "
        f"{includes} {files}",
        "setattr -unset init",
        f"hierarchy -check -top {design['top']}",
        "proc",
    ]
    lines += cut_kit(cells, used)
    lines += [
        "flatten",
        "delete t:$scopeinfo",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "simplemap t:$dff t:$adff",
        "rename -wire t:$_DFF_*",
        "techmap -map cut_plain.v t:$_DFF_*",
    ]
    lines += cut_common()
    lines += ["opt_clean", "write_json gold.json", "write_rtlil gold.il"]
    return "\n".join(lines) + "\n"


def gate_script(netlist, libs, macro_libs, cells, used, outputs):
    lines = [f"# Written by {SCRIPT}: the final netlist on the kit's functional models, each register cut"]
    lines += kit_reads(libs)
    lines += [f"read_liberty -lib {lib}" for lib in macro_libs]
    lines += [
        "read_verilog cut_box.v",
        f"read_verilog {os.path.abspath(netlist)}",
        "hierarchy -check -top scu_top",
    ]
    lines += cut_kit(cells, used)
    lines += ["flatten", "delete t:$scopeinfo"]
    lines += cut_common()
    lines += ["cd scu_top"]
    lines += [f"rename {old} {new}" for old, new in outputs]
    lines += [
        "delete -output o:* o:proof_point_* %d",
        "cd ..",
        "opt_clean",
        "tee -q -o gate_inputs.txt select -list i:*",
        "tee -q -o gate_outputs.txt select -list o:*",
        "tee -q -o gate_cone.txt select -list o:* %ci* i:* %i",
        "write_rtlil gate.il",
    ]
    return "\n".join(lines) + "\n"


def start_yosys(work, script, log, limit):
    command = [YOSYS, "-q", "-l", log, "-s", script]
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                               env=dict(os.environ, TMPDIR="/tmp"))
    return process, time.time(), limit


def wait_yosys(jobs):
    failures = []
    for name, (process, start, limit) in jobs.items():
        try:
            code = process.wait(timeout=max(1.0, limit - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failures.append(f"{name} ran past {limit} s and was stopped")
            continue
        if code != 0:
            failures.append(f"{name} exited with {code}")
        else:
            report(f"{name} done in {time.time() - start:.0f} s")
    return failures


def read_list(path):
    if not os.path.isfile(path):
        raise ProofError(f"{path} was not written")
    names = []
    for line in open(path):
        line = line.strip()
        if line:
            if "/" not in line:
                raise ProofError(f"{path}: cannot read {line!r}")
            names.append(line.split("/", 1)[1])
    return names


def cut_name(name):
    """Return (register, pin) for a port of a cut register, or None for any other port."""
    match = re.match(r"^(.*?)(?:\.proof_state_\d+)?\.([QDSRC])$", name)
    if not match:
        return None
    return match.group(1), match.group(2)


def register_key(instance, spares):
    if instance in spares:
        return spares[instance]
    match = SUFFIX.match(instance)
    return match.group(1) if match else instance


def port_key(name, spares):
    """Return the name under which a port of either side is paired, and its pin for a register."""
    cut = cut_name(name)
    if cut is None:
        return ("port", name, "")
    return ("register", register_key(cut[0], spares), cut[1])


def sat_summary(text, names, cone):
    """Return a counterexample: the compared values that differ and the inputs of the cones at 1."""
    values = {}
    for line in text.splitlines():
        match = re.match(r"^\s*\\?((?:in|gold|gate)_\S+)\s+\S+\s+\S+\s+([01xz]+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    differences = []
    for port, value in sorted(values.items()):
        if port.startswith("gold_"):
            other = values.get("gate_" + port[5:])
            if other != value:
                differences.append(f"{port.rsplit('_', 1)[1]} is {value} in the RTL and {other} in the netlist")
    raised = sorted(names.get(port[3:], port[3:]) for port, value in values.items()
                    if port.startswith("in_") and port[3:] in cone and value == "1")
    shown = ", ".join(raised[:SHOWN]) + (f" and {len(raised) - SHOWN} more" if len(raised) > SHOWN else "")
    return f"{', '.join(differences) or 'no difference shown'}, with {len(raised)} of the {len(cone)} inputs of " \
           f"the cones at 1 ({shown or 'none'})"


def main():
    parser = argparse.ArgumentParser(description="Prove an ECO's next state against the patched RTL at every "
                                                 "register and output that the ECO reaches.")
    parser.add_argument("--design", required=True, help="design description of the patched RTL (JSON)")
    parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--base", required=True, help="the base's final netlist")
    parser.add_argument("--edit-log", required=True,
                        help="log of the connect script, which names the RTL register of each spare flip-flop")
    parser.add_argument("--libs", required=True, help="the kit's Liberty files at one corner")
    parser.add_argument("--macro-libs", required=True, help="Liberty views of the macros")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--lib-folder", help="folder for the unpacked copies of the libraries (default OUT/lib)")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    parser.add_argument("--limit", type=int, default=900, help="seconds for each Yosys run")
    arguments = parser.parse_args()
    start = time.time()
    try:
        status = prove(arguments)
    except ProofError as error:
        report(f"ERROR: {error}")
        status = 2
    report(f"{time.time() - start:.0f} s")
    sys.exit(status)


def copy_libraries(paths, folder):
    """Copy each Liberty file into the work folder, unpacked."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in paths:
        target = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        if not os.path.isfile(target) or os.path.getmtime(target) < os.path.getmtime(path):
            if path.endswith(".gz"):
                with gzip.open(path, "rb") as source, open(target + ".part", "wb") as copy:
                    shutil.copyfileobj(source, copy)
                os.replace(target + ".part", target)
            else:
                shutil.copyfile(path, target)
        copies.append(target)
    return copies


def write(work, name, text):
    with open(os.path.join(work, name), "w") as handle:
        handle.write(text)


def prove(arguments):
    # Check the inputs
    libs = arguments.libs.split()
    macro_libs = arguments.macro_libs.split()
    if not libs:
        raise ProofError("no Liberty files given")
    for path in [arguments.design, arguments.netlist, arguments.base, arguments.edit_log] + libs + macro_libs:
        if not os.path.isfile(path):
            raise ProofError(f"{path} is missing")
    with open(arguments.design) as handle:
        design = json.load(handle)
    for path in design["files"]:
        if not os.path.isfile(path):
            raise ProofError(f"RTL file {path} is missing")
    spares = read_spares(arguments.edit_log)
    for spare, register in spares.items():
        report(f"{spare} holds {register} (from {arguments.edit_log})")
    if not spares:
        report(f"{arguments.edit_log} names no spare flip-flop")

    # Clear the last run's files and read the cells from copies of the libraries
    work = os.path.abspath(arguments.out)
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if re.match(r"^(point_|hold_|gold|gate|prove|cut_)", name):
            os.remove(os.path.join(work, name))
    library_folder = os.path.abspath(arguments.lib_folder or os.path.join(work, "lib"))
    copies = copy_libraries(libs + macro_libs, library_folder)
    kit_copies = copies[:len(libs)]
    macro_copies = copies[len(libs):]
    report(f"{len(kit_copies)} kit libraries and {len(macro_copies)} macro views copied to {library_folder}")
    cells = {}
    for path in kit_copies:
        cells.update(read_liberty(path))
    for path in macro_copies:
        for name, cell in read_liberty(path).items():
            cell["macro"] = True
            cells[name] = cell

    # Read both netlists and find the cells whose connections changed
    base = Netlist(arguments.base)
    revision = Netlist(arguments.netlist)
    for netlist in (base, revision):
        unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells})
        if unknown:
            raise ProofError(f"{netlist.path} uses cells without a Liberty view: {', '.join(unknown[:5])}")
        for name, (master, connections) in netlist.instances.items():
            for pin in connections:
                if pin_info(cells[master], pin) is None:
                    raise ProofError(f"{netlist.path}: {name} ({master}) has no pin {pin}")
    report(f"{len(base.instances)} cells in {arguments.base}, {len(revision.instances)} in {arguments.netlist}")
    changed, removed = changed_cells(base, revision)
    if removed:
        raise ProofError(f"{len(removed)} cells of the base are missing from the ECO's netlist: {', '.join(removed[:5])}")
    report(f"{len(changed)} cells change connections: {', '.join(changed)}")
    for spare in spares:
        if spare not in revision.instances or classify(cells, revision.instances[spare][0]) != "register":
            raise ProofError(f"spare {spare} is not a flip-flop of {arguments.netlist}")

    # Select the compared points
    registers, ports, macro_pins, other = compared_points(revision, cells, changed)
    if other:
        raise ProofError(f"the change reaches state elements that are not flip-flops: {', '.join(sorted(other))}")
    registers |= set(spares)
    points = [("register", name) for name in sorted(registers)]
    points += [("port", name) for name in sorted(ports) + sorted(macro_pins)]
    if not points:
        raise ProofError("the ECO reaches no register, output or macro input, so nothing is compared")
    labels = [f"{name} ({spares[name]})" if name in spares else name for _, name in points]
    report(f"{len(points)} compared points: {len(registers)} registers, {len(ports)} output ports, "
           f"{len(macro_pins)} macro inputs")
    for label in labels:
        report(f"  {label}")

    # Name the compared outputs of the netlist after their point
    gate_outputs = []
    point_outputs = []
    for index, (kind, name) in enumerate(points):
        if kind == "register":
            pins = [(f"{name}.proof_state_0.{pin}", f"proof_point_{index}_{pin}") for pin in COMPARED_PINS]
        else:
            pins = [(name, f"proof_point_{index}_Y")]
        gate_outputs += pins
        point_outputs.append([new for _, new in pins])

    # Cut both designs
    write(work, "cut_box.v", f"// Written by {SCRIPT}\n{CUT_BOX}")
    write(work, "cut_plain.v", f"// Written by {SCRIPT}\n{CUT_PLAIN}")
    write(work, "cut_inverted.v", f"// Written by {SCRIPT}\n{CUT_INVERTED}")
    rtl_cells = set()
    for path in design["files"]:
        rtl_cells.update(name for name in re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", open(path).read()) if name in cells)
    gate_cells = {master for master, _ in revision.instances.values()}
    write(work, "gold.ys", gold_script(design, kit_copies, macro_copies, cells, rtl_cells))
    write(work, "gate.ys", gate_script(arguments.netlist, kit_copies, macro_copies, cells, gate_cells, gate_outputs))
    report(f"cutting the RTL ({work}/gold.ys) and the netlist ({work}/gate.ys)")
    failures = wait_yosys({
        "gold.ys": start_yosys(work, "gold.ys", "gold.log", arguments.limit),
        "gate.ys": start_yosys(work, "gate.ys", "gate.log", arguments.limit),
    })
    if failures:
        raise ProofError("; ".join(failures) + f" (see {work}/gold.log and gate.log)")

    # Index the ports of both sides under the names that they can be paired by
    gold_inputs, gold_outputs, aliases = read_gold_ports(os.path.join(work, "gold.json"))
    gate_inputs = read_list(os.path.join(work, "gate_inputs.txt"))
    found = set(read_list(os.path.join(work, "gate_outputs.txt")))
    missing = [new for _, new in gate_outputs if new not in found]
    if missing:
        raise ProofError(f"the cut netlist lacks the compared outputs {', '.join(missing[:5])}")
    gate_by_key = defaultdict(list)
    gate_key = {}
    for name in gate_inputs:
        gate_key[name] = port_key(name, spares)
        gate_by_key[gate_key[name]].append(name)
    gold_by_key = defaultdict(list)
    gold_keys = {}
    for name in gold_inputs:
        gold_keys[name] = gold_candidates(name, aliases)
        for key in gold_keys[name]:
            gold_by_key[key].append(name)
    report(f"{len(gold_inputs)} inputs of the cut RTL, {len(gate_inputs)} of the cut netlist")

    # Find the RTL's partner of each compared output
    gold_registers = defaultdict(list)
    for name in gold_inputs:
        cut = cut_name(name)
        if cut is not None:
            for _, register, _ in gold_keys[name]:
                gold_registers[register].append(cut[0])
    gold_output_set = set(gold_outputs)
    missing_points = {}
    point_renames = []
    for index, (kind, name) in enumerate(points):
        if kind == "register":
            key = register_key(name, spares)
            found = sorted(set(gold_registers.get(key, [])))
            if len(found) != 1:
                missing_points[index] = f"the RTL has {len(found)} registers named {key}"
                continue
            prefix = [output for output in (f"{found[0]}.D", f"{found[0]}.proof_state_0.D") if output in gold_output_set]
            if len(prefix) != 1:
                missing_points[index] = f"the RTL register {found[0]} has no next-state output"
                continue
            base_name = prefix[0][:-2]
            for pin, output in zip(COMPARED_PINS, point_outputs[index]):
                point_renames.append((f"{base_name}.{pin}", output))
        else:
            if name not in gold_output_set:
                missing_points[index] = f"the RTL has no output {name}"
                continue
            point_renames.append((name, point_outputs[index][0]))
    for index in missing_points:
        report(f"{labels[index]}: {missing_points[index]}")

    # Cut the RTL down to the cones of the compared outputs
    lines = [f"# Written by {SCRIPT}: the cut RTL down to the cones of the compared outputs",
             "read_rtlil gold.il", "cd scu_top"]
    lines += [f"rename {old} {new}" for old, new in point_renames]
    lines += [
        "delete -output o:* o:proof_point_* %d",
        "cd ..",
        "opt_clean",
        "# Map to single-bit gates, so that a cone holds only the bits that reach its output",
        "techmap",
        "opt_clean",
        "tee -q -o gold_cone.txt select -list o:* %ci* i:* %i",
        "write_rtlil gold_cone.il",
    ]
    write(work, "gold_cone.ys", "\n".join(lines) + "\n")
    failures = wait_yosys({"gold_cone.ys": start_yosys(work, "gold_cone.ys", "gold_cone.log", arguments.limit)})
    if failures:
        raise ProofError("; ".join(failures) + f" (see {work}/gold_cone.log)")

    # Pair every input of the two cones
    cone = {"gold": set(read_list(os.path.join(work, "gold_cone.txt"))),
            "gate": set(read_list(os.path.join(work, "gate_cone.txt")))}
    renames = {"gold": [], "gate": []}
    names = {}
    unpaired = {}
    paired_gold = {}
    paired_gate = {}
    for name in sorted(cone["gate"]):
        partners = sorted(set(gold_by_key.get(gate_key[name], [])))
        if len(partners) == 1 and partners[0] not in paired_gold:
            paired_gold[partners[0]] = name
            paired_gate[name] = partners[0]
    for name in sorted(cone["gold"]):
        if name in paired_gold:
            continue
        partners = sorted({gate for key in gold_keys[name] for gate in gate_by_key.get(key, [])})
        if len(partners) == 1 and partners[0] not in paired_gate:
            paired_gold[name] = partners[0]
            paired_gate[partners[0]] = name
    for gold, gate in sorted(paired_gold.items()):
        key = gate_key[gate]
        new = key[1] if key[0] == "port" and key[1] in FUNCTIONAL_OFF else f"proof_input_{len(names)}"
        names[new] = key[1]
        renames["gold"].append((gold, new))
        renames["gate"].append((gate, new))

    # Hold at a constant each RTL register of the cones that the netlist lacks, where that is an invariant
    lacking = [name for name in sorted(cone["gold"] - set(paired_gold)) if lacks_partner(name, gold_keys, gate_by_key)]
    held = {}
    if lacking:
        held = hold_constants(work, lacking, gold_output_set, gold_keys, gate_by_key, arguments)
    connections = []
    for name, value in sorted(held.items()):
        new = f"proof_held_{len(connections)}"
        renames["gold"].append((name, new))
        connections.append(f"connect -set {new} 1'b{value}")
        report(f"the netlist has no register {port_key(name, {})[1]}, which the RTL holds at {value}")
    for side in ("gold", "gate"):
        paired = paired_gold if side == "gold" else paired_gate
        for name in sorted(cone[side] - set(paired) - set(held)):
            new = f"proof_unpaired_{len(unpaired)}"
            unpaired[new] = f"{name} of the {'RTL' if side == 'gold' else 'netlist'}"
            renames[side].append((name, new))
    for port in FUNCTIONAL_OFF:
        for side, inputs in (("RTL", gold_inputs), ("netlist", gate_inputs)):
            if port not in inputs:
                raise ProofError(f"the cut {side} has no input {port}")
    report(f"{len(paired_gold)} inputs of the cones paired, {len(unpaired)} without a partner")

    # Prove each point on its own miter
    proved = [index for index in range(len(points)) if index not in missing_points]
    lines = [f"# Written by {SCRIPT}: one miter a compared point, proved by SAT with scan_en and test_mode at 0"]
    for side, path in (("gold", "gold_cone.il"), ("gate", "gate.il")):
        lines += [f"read_rtlil {path}", f"rename scu_top {side}", f"cd {side}"]
        lines += [f"rename {old} {new}" for old, new in renames[side] if old != new]
        kept = " ".join(f"i:{port} %d" for port in FUNCTIONAL_OFF)
        lines += [f"delete -input i:* i:proof_input_* %d {kept}"]
        if side == "gold":
            lines += connections
        lines += ["cd .."]
    lines += ["opt_clean", "design -save cones"]
    for index in proved:
        lines += [
            "design -load cones",
            f"delete -output gold/o:* gold/o:proof_point_{index}_* %d",
            f"delete -output gate/o:* gate/o:proof_point_{index}_* %d",
            "opt_clean",
            f"tee -q -o point_{index}_check.txt check",
            f"tee -q -o point_{index}_outputs.txt select -list gold/o:proof_point_{index}_* gate/o:proof_point_{index}_*",
            f"tee -q -o point_{index}_gold.txt select -list gold/o:* %ci* gold/i:* %i",
            f"tee -q -o point_{index}_gate.txt select -list gate/o:* %ci* gate/i:* %i",
            "miter -equiv -flatten -make_assert -make_outputs gold gate miter",
            f"tee -q -o point_{index}_sat.txt sat -prove-asserts -set in_scan_en 0 -set in_test_mode 0 "
            f"-show-ports -timeout {arguments.timeout} miter",
        ]
    write(work, "prove.ys", "\n".join(lines) + "\n")
    report(f"proving {len(proved)} points ({work}/prove.ys)")
    failures = wait_yosys({"prove.ys": start_yosys(work, "prove.ys", "prove.log", arguments.limit)})

    # Report each point
    counts = defaultdict(int)
    for index, label in enumerate(labels):
        if index in missing_points:
            verdict, detail = "ERROR", missing_points[index]
        else:
            verdict, detail = judge(work, index, names, unpaired, len(point_outputs[index]))
        counts[verdict] += 1
        print(f"eco-proof: {verdict} {label}" + (f": {detail}" if detail else ""), flush=True)
    for failure in failures:
        report(f"ERROR: {failure} (see {work}/prove.log)")
    report(f"{len(points)} points, {counts['PROVED']} proved, {counts['DIFFERS']} differ, "
           f"{counts['ERROR']} not decided")
    return 0 if counts["PROVED"] == len(points) and not failures else 1


def lacks_partner(name, gold_keys, gate_by_key):
    return cut_name(name) is not None and not any(gate_by_key.get(key) for key in gold_keys[name])


def next_outputs(name, gold_outputs):
    """Return the D, S and R outputs of the cut RTL register whose state input is name."""
    register = cut_name(name)[0]
    for form in (f"{register}.{{}}", f"{register}.proof_state_0.{{}}"):
        outputs = [form.format(pin) for pin in "DSR"]
        if all(output in gold_outputs for output in outputs):
            return outputs
    raise ProofError(f"the cut RTL has no next-state outputs for {name}")


def gold_fanin(work, outputs, label, limit):
    """Return the inputs of the cut RTL in the cones of the given outputs."""
    lines = [f"# Written by {SCRIPT}: inputs of the RTL's cones", "read_rtlil gold.il", "cd scu_top"]
    lines += [f"rename {output} proof_probe_{index}" for index, output in enumerate(outputs)]
    lines += ["delete -output o:* o:proof_probe_* %d", "cd ..", "opt_clean", "techmap", "opt_clean",
              f"tee -q -o {label}.txt select -list o:* %ci* i:* %i"]
    write(work, f"{label}.ys", "\n".join(lines) + "\n")
    failures = wait_yosys({f"{label}.ys": start_yosys(work, f"{label}.ys", f"{label}.log", limit)})
    if failures:
        raise ProofError("; ".join(failures) + f" (see {work}/{label}.log)")
    return read_list(os.path.join(work, f"{label}.txt"))


def hold_constants(work, lacking, gold_outputs, gold_keys, gate_by_key, arguments):
    """Return the registers that the netlist lacks and that the RTL keeps at a constant, with that constant."""
    # Synthesis takes a register's undefined power-up value as the constant that its next state then keeps, and
    # removes it. A register is held here only if, with every held register at its value, its next state is that
    # value for every input and its set and reset stay low.
    candidates = list(lacking)
    frontier = list(lacking)
    for round_number in range(8):
        outputs = [output for name in frontier for output in next_outputs(name, gold_outputs)]
        found = gold_fanin(work, outputs, f"hold_cone_{round_number}", arguments.limit)
        frontier = [name for name in found if lacks_partner(name, gold_keys, gate_by_key) and name not in candidates]
        candidates += frontier
        if not frontier:
            break
    else:
        raise ProofError("the registers that the netlist lacks did not close in 8 rounds")
    values = {name: 0 for name in candidates}
    tried = {name: {0} for name in candidates}
    for round_number in range(2 * len(candidates) + 1):
        label = f"hold_{round_number}"
        names = sorted(values)
        lines = [f"# Written by {SCRIPT}: next state of the held RTL registers", "read_rtlil gold.il", "cd scu_top"]
        for index, name in enumerate(names):
            lines.append(f"rename {name} proof_held_{index}")
            for pin, output in zip("DSR", next_outputs(name, gold_outputs)):
                lines.append(f"rename {output} proof_next_{index}_{pin}")
        lines += ["delete -output o:* o:proof_next_* %d", "delete -input i:proof_held_*"]
        lines += [f"connect -set proof_held_{index} 1'b{values[name]}" for index, name in enumerate(names)]
        lines += ["cd ..", "opt_clean"]
        for index, name in enumerate(names):
            lines.append(f"tee -q -o {label}_{index}.txt sat -set scan_en 0 -set test_mode 0 "
                         f"-prove proof_next_{index}_D 1'b{values[name]} -prove proof_next_{index}_S 1'b0 "
                         f"-prove proof_next_{index}_R 1'b0 -timeout {arguments.timeout} scu_top")
        write(work, f"{label}.ys", "\n".join(lines) + "\n")
        failures = wait_yosys({f"{label}.ys": start_yosys(work, f"{label}.ys", f"{label}.log", arguments.limit)})
        if failures:
            raise ProofError("; ".join(failures) + f" (see {work}/{label}.log)")
        failing = []
        for index, name in enumerate(names):
            path = os.path.join(work, f"{label}_{index}.txt")
            if not os.path.isfile(path) or "SAT proof finished - no model found: SUCCESS!" not in open(path).read():
                failing.append(name)
        if not failing:
            return values
        for name in failing:
            if 1 not in tried[name]:
                values[name] = 1
                tried[name].add(1)
            else:
                del values[name]
        if not values:
            return values
    raise ProofError("the held registers did not settle")


def read_gold_ports(path):
    """Return the inputs and outputs of the cut RTL, and every public name of each bit."""
    if not os.path.isfile(path):
        raise ProofError(f"{path} was not written")
    with open(path) as handle:
        module = json.load(handle)["modules"].get("scu_top")
    if module is None:
        raise ProofError(f"{path} holds no module scu_top")
    inputs = [name for name, port in module["ports"].items() if port["direction"] == "input"]
    outputs = [name for name, port in module["ports"].items() if port["direction"] == "output"]
    aliases = defaultdict(set)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1:
                aliases[bit].add(name)
                aliases[bit].add(f"{name}[{offset}]")
            else:
                index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                aliases[bit].add(f"{name}[{index}]")
    names = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input" and len(port["bits"]) == 1 and not isinstance(port["bits"][0], str):
            names[name] = aliases[port["bits"][0]]
    return inputs, outputs, names


def gold_candidates(name, aliases):
    """Return the keys under which an input of the cut RTL can meet an input of the netlist."""
    key = port_key(name, {})
    if key[0] == "port":
        return {key}
    keys = {key}
    for alias in aliases.get(name, ()):
        if cut_name(alias) is None:
            keys.add(("register", alias, key[2]))
    return keys


def judge(work, index, names, unpaired, expected):
    """Return the verdict of one point from its check, output and input lists and SAT log."""
    paths = {suffix: os.path.join(work, f"point_{index}_{suffix}.txt")
             for suffix in ("check", "outputs", "gold", "gate", "sat")}
    for path in paths.values():
        if not os.path.isfile(path):
            return "ERROR", f"{os.path.basename(path)} was not written"
    check = open(paths["check"]).read()
    loose = sorted(set(re.findall(r"proof_unpaired_\d+", check)))
    if loose:
        shown = ", ".join(unpaired[name] for name in loose[:SHOWN])
        return "ERROR", f"{len(loose)} inputs of the cone have no partner: {shown}"
    problems = [line.strip() for line in check.splitlines() if "Warning" in line or "ERROR" in line]
    if problems:
        return "ERROR", f"{len(problems)} check warnings, the first: {problems[0]}"
    outputs = [line for line in open(paths["outputs"]) if "/" in line]
    if len(outputs) != 2 * expected:
        return "ERROR", f"{len(outputs)} compared outputs in the miter, {2 * expected} expected"
    cones = {side: {line.strip().split("/", 1)[1] for line in open(paths[side]) if "/" in line}
             for side in ("gold", "gate")}
    inputs = {side: len(cones[side]) for side in cones}
    text = open(paths["sat"]).read()
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "PROVED", f"{inputs['gold']} inputs in the RTL's cone, {inputs['gate']} in the netlist's"
    if "SAT proof finished - model found: FAIL!" in text:
        return "DIFFERS", sat_summary(text, names, cones["gold"] | cones["gate"])
    return "ERROR", "the proof was not decided"


if __name__ == "__main__":
    main()
