# ladder.py : SPEF of the two 120 um channel routes as 12-segment RC ladders
import sys

LENGTH_UM = 120.0
SEGMENTS = 12
OHM_PER_UM = 32.3151   # platform signal wire (setRC.tcl), 3.23151e-2 kohm/um
FF_PER_UM = 0.173323   # platform signal wire, fF/um


def ladder(net, driver, receiver):
    nodes = [driver] + [f"{net}:{i}" for i in range(1, SEGMENTS)] + [receiver]
    cap = FF_PER_UM * LENGTH_UM / SEGMENTS
    res = OHM_PER_UM * LENGTH_UM / SEGMENTS
    lines = [f"*D_NET {net} {FF_PER_UM * LENGTH_UM:.4f}", "*CONN", f"*I {driver} O", f"*I {receiver} I", "*CAP"]
    count = 1
    for node in nodes[1:-1]:
        lines.append(f"{count} {node} {cap:.5f}")
        count += 1
    for end in (driver, receiver):
        lines.append(f"{count} {end} {cap / 2:.5f}")
        count += 1
    lines.append("*RES")
    for count, (left, right) in enumerate(zip(nodes[:-1], nodes[1:]), 1):
        lines.append(f"{count} {left} {right} {res:.4f}")
    lines.append("*END")
    return "\n".join(lines)


header = """*SPEF "IEEE 1481-1998"
*DESIGN "port_paths"
*DATE "-"
*VENDOR "-"
*PROGRAM "ladder.py"
*VERSION "1"
*DESIGN_FLOW "-"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""
with open(sys.argv[1], "w") as handle:
    handle.write(header + "\n" + ladder("route_in", "r2:QN", "tile_in:A") + "\n\n"
                 + ladder("route_out", "tile_out:Y", "r11:D") + "\n")
