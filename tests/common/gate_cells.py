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
