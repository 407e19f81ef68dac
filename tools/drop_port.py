#!/usr/bin/env python3

import re
import sys

top, port, path = sys.argv[1:4]
text = open(path).read()

header = re.compile(r"(\bmodule\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
match = header.search(text)
if not match:
    sys.exit(f"no module {top} in {path}")

names = [name.strip() for name in match.group(2).split(",")]
if port not in names:
    sys.exit(f"module {top} has no port {port}")
names.remove(port)
start, end = match.span()
body_end = text.index("endmodule", end)
body = text[end:body_end]
declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
body, count = declaration.subn(lambda found: "wire" + found.group(1) + port + ";", body, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port} in {top}")

sys.stdout.write(text[:start] + match.group(1) + ",\n    ".join(names) + match.group(3) + body + text[body_end:])
