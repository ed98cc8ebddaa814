import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
if body == text[header_end:]:
    sys.exit("strip_scan_outputs: no scan_out declaration in " + source)
open(target, "w").write(header + body)
