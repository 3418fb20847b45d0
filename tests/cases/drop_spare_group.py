#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_spare_group.py  Removes one group of spare cells from a DEF
# ----------------------------------------------------------------------------
"""Usage: drop_spare_group.py IN.def OUT.def GROUP

Writes a copy of a placed DEF without the components of one spare group
(spare_GROUP_*), as a bad input for the spare check. The nets are left as
they are.
"""

import re
import sys

source, target, group = sys.argv[1:4]
text = open(source).read()
section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S)
entry = re.compile(r"^\s*-\s+spare_%s_\S+\s[^;]*;\n" % re.escape(group), re.M)
body, count = entry.subn("", section.group(2))
if count == 0:
    sys.exit("no cell of spare group %s in %s" % (group, source))
text = text[:section.start(1)] + str(int(section.group(1)) - count) + " ;\n" + body \
    + text[section.end(2):]
open(target, "w").write(text)
