# Escaped names of the final DEF in OpenROAD's form
#
# python3 flow/def_names.py NETLIST.v IN.def OUT.def
#
# The router writes the names of escaped Verilog identifiers, such as
# "u_core.u_reg_ring.control[16]$_DFFE_PN1P_", with bare brackets. OpenROAD
# keeps such a name as written, but its SPEF writer escapes the brackets and
# its timer then finds no instance of that name, which leaves the nets of
# every register without parasitics. OpenROAD itself writes these names as
# "control\[16\]", so the brackets of every escaped identifier of the
# netlist are escaped here. Bits of bus ports stay as they are.

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: python3 flow/def_names.py NETLIST.v IN.def OUT.def")
netlist, source, target = sys.argv[1:4]

with open(netlist) as verilog:
    escaped = {name for name in re.findall(r"\\(\S+)", verilog.read()) if "[" in name}


def rename(match):
    token = match.group(0)
    if token in escaped:
        return token.replace("[", "\\[").replace("]", "\\]")
    return token


token_pattern = re.compile(r"[^\s()]*\[[^\s()]*")
with open(source) as lines, open(target, "w") as output:
    for line in lines:
        if "[" in line:
            line = token_pattern.sub(rename, line)
        output.write(line)
