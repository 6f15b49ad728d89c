# Writes the ECO's design description for sign-off
#
# Generated file: build/eco/design.json, from design.json. The RTL, the testbench, the cases and the model
# come from the patched copy under build/eco/src, and the clamp run joins the bench's runs. Everything else is
# the release description unchanged.

import json
import sys

release_file, source_dir, output_file = sys.argv[1:4]
design = json.load(open(release_file))


def patched(path):
    for folder in ("rtl/", "tb/", "tests/", "model/"):
        if path.startswith(folder):
            return f"{source_dir}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [patched(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{run} +case_root={source_dir}/tests/cases" for run in design["bench"]["plusargs"]]
design["bench"]["plusargs"].append(f"+test=sizes +case=clamp +case_root={source_dir}/tests/cases")
design["model"] = patched(design["model"])
with open(output_file, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco: wrote {output_file}, {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs"
      f" from {source_dir}")
