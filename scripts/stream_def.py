"""Copy of a routed DEF for streaming, without the router's stub ends.

The router sometimes ends a wire with a stub a few nanometres long and no
extension, such as ( 81009 * ) ( 80940 * ) ( 80937 * 0 ). KLayout joins the
stub to the wire and drops the extension of the point before it, so that the
layout loses the end of the wire that the database has. A stub no longer than
the smallest half width lies inside that extension, so it is left out.
"""
import re
import sys

HALF_WIDTH = 9

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()

stubs = 0


def trim(match):
    global stubs
    if abs(int(match.group("end")) - int(match.group("last"))) > HALF_WIDTH:
        return match.group(0)
    stubs += 1
    return match.group("keep")


along_x = r"(?P<keep>\(\s*(?P<last>-?\d+)\s+\*\s*\))\s+\(\s*(?P<end>-?\d+)\s+\*\s+0\s*\)"
along_y = r"(?P<keep>\(\s*\*\s+(?P<last>-?\d+)\s*\))\s+\(\s*\*\s+(?P<end>-?\d+)\s+0\s*\)"
text = re.sub(along_x, trim, text)
text = re.sub(along_y, trim, text)

with open(target, "w") as file:
    file.write(text)
print(f"stub ends left out: {stubs}")
