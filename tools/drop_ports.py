"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    pattern = r"(?<![\w$])\\?%s(?![\w$])" % re.escape(port)
    head, sep, body = text.partition(";")
    head = re.sub(r"\s*,\s*" + pattern + r"\s*(?=[,)])|" + pattern + r"\s*,\s*", "", head, count=1)
    body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + pattern + r"\s*;", r"wire\1" + port + ";", body)
    if count != 1:
        sys.exit("drop_ports: no output declaration of %s in %s" % (port, source))
    text = head + sep + body
open(target, "w").write(text)
