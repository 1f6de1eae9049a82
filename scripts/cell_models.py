# ------------------------------------------------------------------
# cell_models.py  ASAP7 cell models for every Vt of a netlist
# ------------------------------------------------------------------
import os
import re
from pathlib import Path

KIT_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4",
                  "DECAPx6", "DECAPx10")


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"


def read_kit_models(model_dir=None):
    model_dir = Path(model_dir or kit_model_dir())
    files = sorted(model_dir.glob("asap7sc7p5t_*.v"))
    if not files:
        raise FileNotFoundError(f"no ASAP7 cell models in {model_dir}")
    primitives = {}
    modules = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


# The kit ships RVT models only. The LVT and SLVT cells have the same
# logic, so their models are the RVT text under the other names. Each UDP
# appears in several kit files and is written once.
def write_models(folder, masters, model_dir=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    primitives, modules = read_kit_models(model_dir)

    wanted = {}
    for master in masters:
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if match:
            wanted[master] = match.group(1)

    lines = ["`timescale 1ns/10ps"]
    lines += list(primitives.values())
    missing = []
    for master, base in sorted(wanted.items()):
        kit_name = base + KIT_SUFFIX
        if kit_name in modules:
            body = modules[kit_name].replace(kit_name, master, 1)
            lines += ["`celldefine", body, "`endcelldefine"]
        elif base in PHYSICAL_CELLS:
            lines.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
    path = folder / "asap7_cells.v"
    path.write_text("\n".join(lines) + "\n")
    return path, missing


def netlist_masters(netlist_text):
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\b", netlist_text, re.M))


def models_for_sources(paths, folder):
    """Models of the kit cells that the given sources instantiate, or None."""
    masters = set()
    for path in paths:
        masters |= netlist_masters(Path(path).read_text())
    if not masters:
        return None
    models, missing = write_models(Path(folder) / "models", masters)
    if missing:
        raise FileNotFoundError(f"no cell model for {', '.join(sorted(missing)[:8])}")
    return models
