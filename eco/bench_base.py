#!/usr/bin/env python3
import json
import os
import sys

# The patched bench on the frozen RTL: the partition's ECO design with its RTL
# taken from rtl/ again and the base revision's cases. The staging run gets a
# configuration of its own, since the design's bench already has twelve runs.
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
out = sys.argv[1] if len(sys.argv) > 1 else "build/eco/bench_base"

with open(os.path.join(root, "designs", "simd_slice_eco.json")) as handle:
    design = json.load(handle)


def frozen(path):
    return path.replace("build/eco/rtl/", "rtl/", 1)


design["files"] = [frozen(path) for path in design["files"]]
design["bench"]["files"] = [frozen(path) for path in design["bench"]["files"]]
design["spec"] = "doc/specification.rst"
runs = {
    "runs": [argument.replace(" +cases=tests/cases/eco", "") for argument in design["bench"]["plusargs"]],
    "staging": ["+test=staging"],
}

os.makedirs(os.path.join(root, out), exist_ok=True)
for name, plusargs in runs.items():
    design["bench"]["plusargs"] = plusargs
    with open(os.path.join(root, out, name + ".json"), "w") as handle:
        json.dump(design, handle, indent=1)
    config = os.path.join(out, name + ".toml")
    with open(os.path.join(root, config), "w") as handle:
        handle.write('include = "signoff/simd_slice.limits.toml"\n'
                     'name = "simd_slice-base_%s"\n'
                     'design = "%s/%s.json"\n\n'
                     '[[macro]]\nname = "fakeram7_64x256"\nmodel = ["rtl/models/fakeram7_64x256.sv"]\n\n'
                     '[[macro]]\nname = "fakeram7_128x64"\nmodel = ["rtl/models/fakeram7_128x64.sv"]\n\n'
                     '[[macro]]\nname = "fakeram_256x128"\n' % (name, out, name))
    print(config)
