#!/usr/bin/env python3
"""Drop the parameter lists that Yosys writes on black-box instances, which OpenROAD's reader rejects."""

import re
import sys

path, blocks = sys.argv[1], sys.argv[2:]
text = open(path).read()
pattern = re.compile(r"^(\s*(?:%s))\s+#\(.*?\n\s*\)\s+" % "|".join(map(re.escape, blocks)), re.M | re.S)
text, count = pattern.subn(r"\1 ", text)
open(path, "w").write(text)
print(f"dropped parameters of {count} block instances in {path}")
