# Cell models for netlist simulation

import os
import re

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
THRESHOLDS = ["R", "L", "SL"]

# A register output changes 10 ps after its clock edge. Without it, a flop whose clock passes
# more buffers than its neighbour's would see that neighbour's new value in a zero-delay run.
OUTPUT_DELAY = "#(0.01)"


def write_cell_models(work):
    """Write the kit's models for every threshold into WORK and return their paths."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    os.makedirs(work, exist_ok=True)
    paths = []
    for name in KIT_MODELS:
        text = open(os.path.join(kit, name)).read()
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf {OUTPUT_DELAY} (\1, \2);", text)
        for threshold in THRESHOLDS:
            path = os.path.join(work, f"{threshold}_{name}")
            copy = text if threshold == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            with open(path, "w") as model:
                model.write(copy)
            paths.append(path)
    return paths


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M))


def own_models(root, cells):
    """Return the models of rtl/models for a netlist run, leaving out every cell the kit's models define.

    The clock gate's own model stands in for the kit cell in RTL runs only. Netlist runs take the kit's
    model, whose latch goes unknown on an unknown enable, and two models of one cell cannot be compiled.
    """
    kit = set()
    for path in cells:
        kit |= defined_modules(path)
    folder = os.path.join(root, "rtl/models")
    models = []
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if name.endswith(".v") and not defined_modules(path) & kit:
            models.append(path)
    return models
