"""Find the core reset's scan bypass multiplexer in a netlist or a SPEF of this RTL.

The multiplexer takes the output of the core reset synchronizer's second stage on A0, or on A1
where synthesis swapped the inputs and inverted the select, and feeds every clear of the core
domain. It is found by that connection, not by its generated name, so the fault scripts serve
any synthesis of the RTL.

    core_reset_mux.py netlist FILE.v   prints: instance input-pin input-net X-net
    core_reset_mux.py spef FILE.spef   prints: the SPEF index of the net on X
"""
import re
import sys

SECOND_STAGE = "u_core_rst.second_stage$_DFF_PN0_"


def instances(text):
    """Yield (master, name, {pin: net}) for each cell instance of a flat netlist."""
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        yield master, name.lstrip("\\"), pins


def from_netlist(path):
    cells = list(instances(open(path).read()))
    stage = [pins for master, name, pins in cells if name == SECOND_STAGE]
    if len(stage) != 1:
        sys.exit(f"{SECOND_STAGE} found {len(stage)} times in {path}")
    q = stage[0]["Q"]
    muxes = [(name, pin, pins) for master, name, pins in cells if master.startswith("sg13g2_mux2_")
             for pin in ("A0", "A1") if pins.get(pin) == q]
    if len(muxes) != 1:
        sys.exit(f"{len(muxes)} multiplexers take {q} on A0 or A1 in {path}")
    name, pin, pins = muxes[0]
    print(name, pin, q, pins["X"])


def from_spef(path):
    text = open(path).read()
    names = dict((value.replace("\\", ""), key) for key, value in
                 re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    stage = names.get(SECOND_STAGE)
    if stage is None:
        sys.exit(f"{SECOND_STAGE} is not in the name map of {path}")
    bodies = re.findall(r"^(\*D_NET \*\d+ .*?^\*END)", text, re.M | re.S)
    q_net = [body for body in bodies if re.search(rf"^\*I \*{stage}:Q O", body, re.M)]
    if len(q_net) != 1:
        sys.exit(f"the synchronizer's output is on {len(q_net)} nets in {path}")
    muxes = re.findall(r"^\*I \*(\d+):A[01] I \*D sg13g2_mux2_\w+", q_net[0], re.M)
    if len(muxes) != 1:
        sys.exit(f"{len(muxes)} multiplexers take the synchronizer's output in {path}")
    x_net = [body for body in bodies if re.search(rf"^\*I \*{muxes[0]}:X O", body, re.M)]
    if len(x_net) != 1:
        sys.exit(f"the multiplexer's output is on {len(x_net)} nets in {path}")
    print(re.match(r"\*D_NET \*(\d+)", x_net[0]).group(1))


if __name__ == "__main__":
    kind, path = sys.argv[1:3]
    {"netlist": from_netlist, "spef": from_spef}[kind](path)
