import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: equiv_netlist.py NETLIST COPY TOP OUTPUT...")
source, target, top = sys.argv[1:4]
removed = sys.argv[4:]

with open(source) as handle:
    text = handle.read()

# top module's port list and body
header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
if header is None:
    sys.exit(f"equiv_netlist: {source} has no module {top} with a plain port list")
body_end = text.find("endmodule", header.end())
if body_end < 0:
    sys.exit(f"equiv_netlist: module {top} in {source} has no endmodule")
ports = [port.strip() for port in header.group(1).split(",")]
body = text[header.end():body_end]

# each removed output becomes a wire of the same width
for port in removed:
    if port not in ports:
        sys.exit(f"equiv_netlist: {top} in {source} has no port {port}")
    ports.remove(port)
    pattern = r"^(\s*)output(\s*\[\s*\d+\s*:\s*\d+\s*\])?\s+" + re.escape(port) + r"\s*;"
    body, count = re.subn(pattern, r"\1wire\2 " + port + ";", body, flags=re.M)
    if count != 1:
        sys.exit(f"equiv_netlist: {top} in {source} has {count} plain output declarations of {port}")

text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):header.end()] + body + text[body_end:]
with open(target, "w") as handle:
    handle.write(text)
