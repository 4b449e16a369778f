# Simulation models of the kit's cells

import os
import re
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class ModelError(Exception):
    pass


def kit_models():
    """Module text of every kit cell by its name without flavour, and the
    tables that the modules use."""
    modules, tables = {}, {}
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        raise ModelError(f"no cell models in {KIT_MODELS}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive", text, re.S | re.M):
            tables[match.group(1)] = match.group(0)
    return modules, tables


def write(masters, path):
    """Write the kit's model of every named cell, in the flavour named, into
    path, with each table that they use once."""
    modules, tables = kit_models()
    lines, used = [], set()
    for master in sorted(masters):
        match = SUFFIX.search(master)
        if not match or master[:match.start()] not in modules:
            raise ModelError(f"no model for {master}")
        text = modules[master[:match.start()]]
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{match.group(1)}", text, count=1)
        used |= set(re.findall(r"^\s*(altos_\w+)\s", text, re.M))
        lines.append(text + "\n")
    missing = used - set(tables)
    if missing:
        raise ModelError(f"no table {sorted(missing)[0]} among the kit's models")
    path.write_text("\n".join([tables[name] + "\n" for name in sorted(used)] + lines))
    return path
