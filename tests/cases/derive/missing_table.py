"""Writes a copy of the kit's extraction rules without the table of M4 between M3 and M5."""

import re
import sys

source, target = sys.argv[1:3]
rules = open(source).read()
table = re.compile(r"^Metal 4 OVER 3 UNDER 5\n.*?^END DIST\n\n", re.M | re.S)
rules, count = table.subn("", rules)
if count != 1:
    sys.exit(f"{source} has no single table Metal 4 OVER 3 UNDER 5")
with open(target, "w") as handle:
    handle.write(rules)
