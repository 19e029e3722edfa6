#!/usr/bin/env python3
# deliberate test bug: the loads of one tie net of the RELEASE field take the constant instead, as if synthesis had
# folded it, so PARAMS still reads 0x12 but no metal change of that tie cell reaches the register
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/r12/synth/router.v"
text = open(path).read()
tie = re.search(r"\\u_register_file\.u_release_field\.bit_4\s+\(\s*\.HI\((\w+)\)", text)
if not tie:
    sys.exit(f"{path}: no tie cell of bit 4 on HI")
net = tie[1]
loads = re.compile(rf"(\.\w+\(){re.escape(net)}\)")
before, after = loads.subn(r"\g<1>1'b1)", text[:tie.start()]), loads.subn(r"\g<1>1'b1)", text[tie.end():])
if before[1] + after[1] == 0:
    sys.exit(f"{path}: the tie net {net} has no load")
open(path, "w").write(before[0] + tie[0] + after[0])
print(f"{path}: {before[1] + after[1]} load(s) of {net} tied to 1'b1")
