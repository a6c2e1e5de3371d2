"""Write the patched copy's design.json with its paths under the copy."""
import json
import sys

copy, output = sys.argv[1], sys.argv[2]
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)

design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["model"] = f"{copy}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
bench["data"] = [f"{copy}/{path}" for path in bench["data"]]
bench["defines"] = {"BENCH_VECTORS": f'"{copy}/tests/cases/bench/"'}

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
