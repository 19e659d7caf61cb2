import re
import sys

# A hardened block is instantiated at its defaults, but Yosys writes the defaults of a black box
# onto every instance, and a gate-level reader rejects parameters on a cell from a LEF.
path = sys.argv[1]
modules = sys.argv[2:]
text = open(path).read()
for module in modules:
    text = re.sub(rf"^(\s*){re.escape(module)} #\(.*?\n\s*\) (\S+) \(", rf"\1{module} \2 (", text, flags=re.M | re.S)
open(path, "w").write(text)
