import re
import sys

# netlist copy with the named output ports turned into wires
source, target, *ports = sys.argv[1:]
text = open(source).read()
end = text.index(");") + 2
header, body = text[:end], text[end:]
for port in ports:
    header = re.sub(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (port, port), "", header, count=1)
    body = re.sub(r"^(\s*)output(\s.*\b%s;)" % port, r"\1wire\2", body, count=1, flags=re.M)
open(target, "w").write(header + body)
