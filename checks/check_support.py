# ==============================================================================
# check_support.py
# Netlists, cell models and simulator runs
# ==============================================================================

import glob
import json
import os
import re
import shlex
import subprocess
import sys

VT_SUFFIXES = ("R", "L", "SL")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam",
}


def fail(check, message):
    print(f"{check}: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist instances
# ------------------------------------------------------------------------------

def netlist_instances(check, path):
    """Returns (master, instance path) for every leaf cell of a netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(check, f"can't read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)

    # Escaped names may hold any character, so they are swapped for plain
    # words before the text is cut at semicolons.
    escaped = []

    def hide(match):
        escaped.append(match.group(0))
        return f"ESCAPED{len(escaped) - 1}X"

    text = re.sub(r"\\\S+", hide, text)

    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            current = None
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"module\s+(\w+)", " ".join(words)).group(1)
            modules[current] = []
            continue
        if words[0] in VERILOG_KEYWORDS:
            continue
        instance = re.match(r"(\w+)\s+(#\s*\(.*?\)\s*)?(\w+)\s*(\[[^\]]*\]\s*)?\(",
                            " ".join(words), re.DOTALL)
        if current is None or not instance:
            fail(check, f"unparsed statement in {path}: {' '.join(words)[:80]}")
        name = re.sub(r"ESCAPED(\d+)X", lambda hidden: escaped[int(hidden.group(1))],
                      instance.group(3))
        modules[current].append((instance.group(1), name))
    if not modules:
        fail(check, f"{path} holds no module")

    # Hierarchy expanded from the one module that nothing instantiates
    used = {master for cells in modules.values() for master, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(check, f"{path} has {len(tops)} top modules")

    def expand(module, prefix):
        flat = []
        for master, name in modules[module]:
            if master in modules:
                flat.extend(expand(master, f"{prefix}{name}."))
            else:
                flat.append((master, prefix + name))
        return flat

    return expand(tops[0], "")


# ------------------------------------------------------------------------------
# Kit cell models
# ------------------------------------------------------------------------------

def kit_models(check, platform, out_dir):
    """Writes one model file for every Vt flavour of the kit's cells.

    The kit ships behavioural models for RVT only. The LVT and SLVT cells
    share their functions, so renamed copies stand in for them.
    """
    sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        fail(check, f"no cell models under {platform}/verilog/stdcell")

    text = ""
    for source in sources:
        with open(source) as handle:
            text += handle.read() + "\n"
    # Every file repeats the same primitives, which are kept once
    primitive = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.MULTILINE | re.DOTALL)
    primitives = {}
    for block in primitive.findall(text):
        primitives.setdefault(block.split("(")[0].split()[-1], block)
    modules_only = primitive.sub("", text)

    # Register outputs change 10 ps after the edge, so that registers on
    # deeper branches of a clock tree still take the old value in a run
    # without delays.
    def delay_outputs(match):
        block = match.group(0)
        if re.match(r"module\s+(DFF|SDF|DHL|DLL)", block):
            block = re.sub(r"\bbuf\s*\((QN?),", r"buf #(0.01) (\1,", block)
        return block

    modules_only = re.sub(r"^module\b.*?^endmodule\b", delay_outputs, modules_only,
                          flags=re.MULTILINE | re.DOTALL)

    models = list(primitives.values())
    for suffix in VT_SUFFIXES:
        models.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", modules_only))
    defined = set(re.findall(r"^\s*module\s+(\w+)", "\n".join(models), re.MULTILINE))

    # Taps, fillers and decaps have no ports and no model
    empty = []
    for lef in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        with open(lef) as handle:
            for name in re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE):
                if PHYSICAL_ONLY.match(name) and name not in defined:
                    defined.add(name)
                    empty.append(f"module {name};\nendmodule\n")

    os.makedirs(out_dir, exist_ok=True)
    path = os.path.join(out_dir, "kit_cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(models))
        handle.write("\n")
        handle.writelines(empty)
    return path


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def design_sources(check, design_json):
    try:
        with open(design_json) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(check, f"can't read {design_json}: {error}")
    files = design.get("files") or []
    missing = [name for name in files if not os.path.isfile(name)]
    if not files or missing:
        fail(check, f"{design_json} lists no sources or missing ones: {missing}")
    return files


def macro_models(check, model_dir, names):
    paths = []
    for name in names:
        path = os.path.join(model_dir, f"{name}.sv")
        if not os.path.isfile(path):
            fail(check, f"no model {path}")
        paths.append(path)
    return paths


# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------

def simulate(check, template, top, files, out_dir, timeout_s):
    """Runs the simulator command of the tool settings on a file list.

    The template holds {top} and {files}, the name of the list.
    """
    if "{top}" not in template or "{files}" not in template:
        fail(check, f"simulator command lacks {{top}} or {{files}}: {template}")
    for name in files:
        if not os.path.isfile(name):
            fail(check, f"missing source {name}")

    os.makedirs(out_dir, exist_ok=True)
    file_list = os.path.join(out_dir, f"{top}.f")
    with open(file_list, "w") as handle:
        handle.writelines(os.path.abspath(name) + "\n" for name in files)

    command = shlex.split(template.format(top=top, files=file_list))
    log_path = os.path.join(out_dir, f"{top}.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        fail(check, f"simulation ran past {timeout_s} s")
    except OSError as error:
        fail(check, f"can't start the simulator: {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout, log_path
