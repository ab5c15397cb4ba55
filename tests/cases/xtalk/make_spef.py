#!/usr/bin/env python3
"""make_spef.py : parasitics of the crosstalk bound's cases

Usage: make_spef.py good|data|clock OUT.spef
Every net gets 1 fF of ground capacitance at each end and 20 ohm of wire.
'good' couples the data net n2 and the aggressor fa by 0.2 fF; 'data' plants
40 fF between them (a coupling on a data path); 'clock' plants 40 fF between
the capture clock branch ck_c and fa (a coupling whose victim is a capture
clock). Each coupling is listed under both nets, as extraction writes it.
"""
import sys

NETS = {
    # net: (driver, loads); a pin is 'inst:PIN' or a port name
    "clk_core": ("clk_core", ["ub_l:A", "ub_c:A"]),
    "clk_fab": ("clk_fab", ["r_f:CLK", "r_g:CLK"]),
    "d_in": ("d_in", ["r_l:D"]),
    "a_in": ("a_in", ["r_f:D"]),
    "ck_l": ("ub_l:Y", ["r_l:CLK"]),
    "ck_c": ("ub_c:Y", ["r_c:CLK"]),
    "q1n": ("r_l:QN", ["u1:A"]),
    "n1": ("u1:Y", ["u2:A"]),
    "n2": ("u2:Y", ["u3:A"]),
    "n3": ("u3:Y", ["r_c:D"]),
    "q2n": ("r_c:QN", ["u4:A"]),
    "q_out": ("u4:Y", ["q_out"]),
    "fq": ("r_f:QN", ["u5:A"]),
    "fa": ("u5:Y", ["r_g:D"]),
    "f_out": ("r_g:QN", ["f_out"]),
}
PORTS = {"clk_core": "I", "clk_fab": "I", "d_in": "I", "a_in": "I", "q_out": "O", "f_out": "O"}


def node(pin):
    return pin if ":" in pin else pin


def main():
    case, path = sys.argv[1], sys.argv[2]
    pairs = {"good": ("n2", "fa", 0.2), "data": ("n2", "fa", 40.0), "clock": ("ck_c", "fa", 40.0)}
    if case not in pairs:
        raise SystemExit("make_spef.py: case must be good, data or clock")
    victim, aggressor, value = pairs[case]
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "sdm_tile"', '*DATE "case"', '*VENDOR "case"',
             '*PROGRAM "make_spef.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 FF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in PORTS.items()]
    for net, (driver, loads) in NETS.items():
        couplings = []
        if net == victim:
            couplings.append((f"{net}:1", f"{aggressor}:1", value))
        if net == aggressor:
            couplings.append((f"{net}:1", f"{victim}:1", value))
        total = 2.0 + sum(c for _, _, c in couplings)
        lines.append("")
        lines.append(f"*D_NET {net} {total:g}")
        lines.append("*CONN")
        for pin in [driver] + loads:
            if ":" in pin:
                direction = "O" if pin == driver else "I"
                lines.append(f"*I {pin} {direction}")
            else:
                lines.append(f"*P {pin} {PORTS[pin]}")
        lines.append("*CAP")
        lines.append(f"1 {net}:1 1")
        lines.append(f"2 {net}:2 1")
        for index, (own, other, cap) in enumerate(couplings, 3):
            lines.append(f"{index} {own} {other} {cap:g}")
        lines.append("*RES")
        lines.append(f"1 {driver} {net}:1 10")
        lines.append(f"2 {net}:1 {net}:2 10")
        for index, load in enumerate(loads, 3):
            lines.append(f"{index} {net}:2 {load} 0")
        lines.append("*END")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
