import json
import os
import re
import subprocess
import sys

release_dir = os.path.abspath(os.environ["RELEASE_DIR"])
patched_dir = os.path.abspath(os.environ["PATCHED_DIR"])
work = os.path.abspath(os.environ["WORK"])
output = os.environ["OUTPUT"]
release_nets_output = os.environ["RELEASE_NETS"]


def fail(message):
    print(f"[ERROR ECO] {message}")
    sys.exit(1)


def read(path):
    with open(path) as file:
        return file.read()


# The copy's description names its files under the copy's folder.
design = json.load(open(os.path.join(release_dir, "design.json")))
top = design["top"]
files = design["files"]
patched_files = [os.path.relpath(name, patched_dir)
                 for name in json.load(open(os.path.join(patched_dir, "design.json")))["files"]]
if [name for name in patched_files if name in files] != files:
    fail("the patch removes or reorders RTL files, which this stage does not handle")

# An added file may only hold new modules, such as a wrapper that a changed
# module instantiates.
release_modules = set()
for name in files:
    release_modules.update(re.findall(r"^\s*module\s+(\w+)", read(os.path.join(release_dir, name)), re.M))
for name in patched_files:
    if name not in files:
        for module in re.findall(r"^\s*module\s+(\w+)", read(os.path.join(patched_dir, name)), re.M):
            if module in release_modules:
                fail(f"{name} adds module {module}, which the release already has")
file_lists = {release_dir: files, patched_dir: patched_files}

# modules of the changed files
changed_modules = []
for name in files:
    if read(os.path.join(release_dir, name)) != read(os.path.join(patched_dir, name)):
        changed_modules += re.findall(r"^\s*module\s+(\w+)", read(os.path.join(patched_dir, name)), re.M)
if not changed_modules:
    fail("the patch changes no RTL module")

# instance of each changed module in the top
top_text = next(read(os.path.join(patched_dir, name)) for name in files
                if re.search(rf"^\s*module\s+{top}\b", read(os.path.join(patched_dir, name)), re.M))
prefixes = {}
for module in changed_modules:
    if module == top:
        prefixes[module] = ""
        continue
    instances = re.findall(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", top_text, re.M | re.S)
    if len(instances) != 1:
        fail(f"module {module} has {len(instances)} instances in {top}; one instance in the top is handled")
    prefixes[module] = instances[0] + "."


# Each flop becomes an input (its output, .q) and an output (its next state,
# .d), so the two versions compare as combinational logic between registers.
def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=work,
                            env=dict(os.environ, TMPDIR="/tmp"), stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        fail(f"yosys failed, see {log}")


# The clock gate cell is read as clock AND enable, so that a changed gate
# enable shows as a changed clock port of its registers and stops the stage.
# The buffer cell marks a release net in a patch.
cell_models = os.path.join(work, "cell_models.sv")


def load(root, module):
    sources = " ".join([os.path.join(root, name) for name in file_lists[root]] + [cell_models])
    return (f"read_slang {sources} --top {module}; proc; flatten; opt_clean; "
            f"splitnets -driver; expose -evert-dff t:$*dff*; rename -hide w:* i:* o:* %u %d")


def ports(root, module, tag):
    path = os.path.join(work, f"{module}.{tag}.json")
    yosys(f"{load(root, module)}; write_json {path}", os.path.join(work, f"{module}.{tag}.ports.log"))
    netlist = json.load(open(path))["modules"][module]
    return {name: (port["direction"], len(port["bits"])) for name, port in netlist["ports"].items()}


def load_keeping(root, module, base):
    sources = " ".join([os.path.join(root, name) for name in file_lists[root]] + [cell_models])
    return (f"read_slang {sources} --top {module}; proc; flatten; opt_clean; "
            f"splitnets -driver; select -assert-count 1 w:{base}_release; expose w:{base}_release; "
            f"expose -evert-dff t:$*dff*; rename -hide w:* i:* o:* %u %d")


os.makedirs(work, exist_ok=True)
release_nets = []
with open(cell_models, "w") as file:
    file.write("module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\n"
               "  assign GCLK = CLK & (ENA | SE);\nendmodule\n"
               "module BUFx2_ASAP7_75t_R (output Y, input A);\n  assign Y = A;\nendmodule\n")
registers = []
for module in changed_modules:
    release_ports = ports(release_dir, module, "release")
    patched_ports = ports(patched_dir, module, "patched")
    removed = [name for name in release_ports if name not in patched_ports]
    if removed:
        fail(f"{module} loses {', '.join(removed)}; removed registers and ports are not handled")
    added = {name: port for name, port in patched_ports.items() if name not in release_ports}
    for name, (direction, width) in added.items():
        if not re.fullmatch(r".+\.[qdc]", name):
            fail(f"{module} gains the port {name}; the ECO keeps the block's ports")

    # new registers' outputs are free inputs of the release side
    release_extra = "; ".join(f"add -input {name} {width}" for name, (direction, width) in added.items()
                              if direction == "input")
    patched_extra = " ".join(f"w:{name}" for name, (direction, width) in added.items() if direction == "output")
    status = os.path.join(work, f"{module}.status.txt")
    script = (f"{load(release_dir, module)}; {release_extra + '; ' if release_extra else ''}"
              f"rename {module} release; design -stash release; "
              f"{load(patched_dir, module)}; {'delete -port ' + patched_extra + '; ' if patched_extra else ''}"
              f"rename {module} patched; design -stash patched; "
              f"design -copy-from release -as release release; design -copy-from patched -as patched patched; "
              f"equiv_make release patched equiv; hierarchy -top equiv; equiv_simple; tee -o {status} equiv_status")
    yosys(script, os.path.join(work, f"{module}.equiv.log"))

    # next state not proved equal
    unproven = 0
    for name, bit in re.findall(r"Unproven \$equiv \S+ \\(\S+)\.d_gold(?: \[(\d+)\])?", read(status)):
        width = release_ports[name + ".d"][1]
        registers.append(prefixes[module] + name + (f"[{bit}]" if width > 1 else ""))
        unproven += 1
    other = re.findall(r"Unproven \$equiv \S+ \\(\S+?)_gold", read(status))
    if len(other) != unproven:
        fail(f"{module}: an output port differs between the versions, see {status}")

    for name, (direction, width) in added.items():
        if name.endswith(".d"):
            base = prefixes[module] + name[:-2]
            registers += [base + (f"[{bit}]" if width > 1 else "") for bit in range(width)]
    print(f"[INFO ECO] {module}: {unproven} register bits change their next state, "
          f"{sum(width for name, (direction, width) in added.items() if name.endswith('.d'))} are new.")

    # A net that the patch keeps as <register>_release must equal the
    # release's next state of that register, which the ECO then reuses.
    module_text = next(read(os.path.join(patched_dir, name)) for name in files
                       if re.search(rf"^\s*module\s+{module}\b", read(os.path.join(patched_dir, name)), re.M))
    for base in re.findall(r"\(\*\s*keep\s*\*\)\s*logic\s+(\w+)_release\s*;", module_text):
        if release_ports.get(base + ".d", ("", 0))[1] != 1:
            fail(f"{module}: {base}_release names no single-bit register of the release")
        status = os.path.join(work, f"{module}.{base}_release.status.txt")
        script = (f"{load(release_dir, module)}; cd {module}; rename {base}.d {base}_release; cd ..; "
                  f"select -assert-count 1 o:{base}_release; rename {module} release; design -stash release; "
                  f"{load_keeping(patched_dir, module, base)}; cd {module}; delete -port w:{base}.d; rename -hide w:{base}.d; cd ..; "
                  f"rename {module} patched; design -stash patched; "
                  f"design -copy-from release -as release release; design -copy-from patched -as patched patched; "
                  f"equiv_make release patched equiv; hierarchy -top equiv; "
                  f"select -assert-count 1 w:{base}_release_gold; equiv_simple; tee -o {status} equiv_status")
        yosys(script, os.path.join(work, f"{module}.{base}_release.log"))
        if re.search(rf"Unproven \$equiv \S+ \\{base}_release_gold", read(status)):
            fail(f"{module}: {base}_release differs from the release's next state of {base}, see {status}")
        release_nets.append(f"{prefixes[module]}{base}_release {prefixes[module]}{base}")
        print(f"[INFO ECO] {module}: {base}_release equals the release's next state of {base}.")

with open(output, "w") as file:
    file.write("\n".join(registers) + "\n")
with open(release_nets_output, "w") as file:
    file.write("".join(line + "\n" for line in release_nets))
print(f"[INFO ECO] {len(registers)} registers to implement: {' '.join(registers)}")
