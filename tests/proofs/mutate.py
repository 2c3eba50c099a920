import re
import sys

# mutate.py SOURCE OUTPUT [--same-name] OLD NEW [OLD NEW ...]
# Writes SOURCE with each OLD text (found exactly once) replaced by NEW and
# the module renamed with the suffix _mutant, unless --same-name is given.
source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
pairs = sys.argv[3:]
rename = True
if pairs and pairs[0] == "--same-name":
    rename = False
    pairs = pairs[1:]
for old, new in zip(pairs[0::2], pairs[1::2]):
    count = text.count(old)
    if count != 1:
        sys.exit(f"{source}: {old!r} found {count} times")
    text = text.replace(old, new)
if rename:
    text, renamed = re.subn(r"^module (\w+)", r"module \1_mutant", text, count=1, flags=re.M)
    if renamed != 1:
        sys.exit(f"{source}: no module line")
open(output, "w").write(text)
