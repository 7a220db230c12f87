#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = "platforms/asap7/verilog/stdcell"
OWN_MODELS = ROOT / "tb" / "rdoq_seq_cells.v"


def write_cells(out, own_sequential=False):
    """Return the cell model files for every flavour that the netlist uses.

    The kit has RVT models only, so LVT and SLVT copies are written under out
    with the suffix renamed. With own_sequential, the kit's modules that
    tb/rdoq_seq_cells.v defines are left out of the copies.
    """
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / KIT_MODELS
    models = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [kit / "empty.v"]
    missing = [str(model) for model in models if not model.is_file()]
    if len(models) < 6 or missing:
        raise FileNotFoundError(f"cell models missing in {kit}: {missing or 'too few files'}")
    replaced = set()
    if own_sequential:
        replaced = set(re.findall(r"^`rdoq_\w+\((\w+)", OWN_MODELS.read_text(), re.M))

    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    files = []
    for model in models:
        text = model.read_text()
        for flavour in ("R", "L", "SL"):
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            kept = re.sub(r"`celldefine\nmodule (\w+) \(.*?endmodule\n`endcelldefine\n",
                          lambda module: "" if module.group(1) in replaced else module.group(0), renamed, flags=re.S)
            if kept == text:
                files.append(model)
                continue
            target = out / f"{model.stem}_{flavour}.v"
            if not target.is_file() or target.read_text() != kept:
                target.write_text(kept)
            files.append(target)
    if own_sequential:
        files.append(OWN_MODELS)
    return [str(path) for path in files]


if __name__ == "__main__":
    print("\n".join(write_cells(sys.argv[1] if len(sys.argv) > 1 else "build/gsim/cells", "--own" in sys.argv)))
