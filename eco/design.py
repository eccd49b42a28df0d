"""Design description of the patched sources: a design file with its source, bench and model paths in the copy"""

import json
import sys

source, folder, output = sys.argv[1:4]
with open(source) as channel:
    design = json.load(channel)


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])

# The bench runs from the project's root, so each run names the copy's case files. The runs keep the names of
# the release's, which the power run and the pending list use.
design["bench"]["plusargs"] = {",".join(word[1:] for word in run.split()): f"{run} +cases={folder}/tests/cases"
                               for run in design["bench"]["plusargs"]}

with open(output, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
