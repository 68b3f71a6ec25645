"""Turn one output port of a flat netlist's top module into a wire, in place.

usage: equiv_drop_output.py NETLIST PORT
"""
import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()

# the port list ends with the port, or holds it before a comma
pattern_last = re.compile(r",\s*" + re.escape(port) + r"\s*\)\s*;")
pattern_inner = re.compile(r"([(,]\s*)" + re.escape(port) + r"\s*,")
declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")

text, count_list = pattern_last.subn(");", text, count=1)
if count_list == 0:
    text, count_list = pattern_inner.subn(r"\1", text, count=1)
text, count_declaration = declaration.subn(lambda match: "wire%s %s;" % (match.group(1) or "", port), text, count=1)
if count_list != 1 or count_declaration != 1:
    sys.exit("FAIL: output %s not found in the port list and declarations of %s" % (port, path))
open(path, "w").write(text)
