#!/usr/bin/env python3
# Small clock tree cases for the clock tree report

import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000

# Instance, master, place in um, and pin to net
INSTANCES = [
    ("clkbuf_root", "BUFx4f_ASAP7_75t_R", (10.0, 30.0), {"A": "clk", "Y": "clk_root"}),
    ("u_invert", "INVx1_ASAP7_75t_R", (4.0, 20.0), {"A": "scan_en", "Y": "always_enable"}),
    ("u_cg_work.u_icg", "ICGx1_ASAP7_75t_R", (16.0, 30.0),
     {"CLK": "clk_root", "ENA": "en", "SE": "scan_en", "GCLK": "work_clock"}),
    ("u_cg_always.u_icg", "ICGx1_ASAP7_75t_R", (16.0, 20.0),
     {"CLK": "clk_root", "ENA": "always_enable", "SE": "scan_en", "GCLK": "always_clock"}),
    ("work_leaf", "BUFx4f_ASAP7_75t_R", (24.0, 30.0), {"A": "work_clock", "Y": "work_leaf_clock"}),
    ("u_flop_a", "DFFHQNx1_ASAP7_75t_R", (28.0, 32.0), {"CLK": "work_leaf_clock", "D": "d", "QN": "q_a"}),
    ("u_flop_b", "DFFHQNx1_ASAP7_75t_R", (28.0, 28.0), {"CLK": "work_leaf_clock", "D": "d", "QN": "q_b"}),
    ("u_mem", "fakeram7_256x32", (44.0, 4.0), {"clk": "work_leaf_clock"}),
    ("u_flop_c", "DFFHQNx1_ASAP7_75t_R", (22.0, 20.0), {"CLK": "always_clock", "D": "d", "QN": "q_c"}),
    ("u_cg_axi.u_icg", "ICGx1_ASAP7_75t_R", (8.0, 10.0),
     {"CLK": "aclk", "ENA": "always_enable", "SE": "scan_en", "GCLK": "axi_clock"}),
    ("u_flop_d", "DFFHQNx1_ASAP7_75t_R", (14.0, 10.0), {"CLK": "axi_clock", "D": "d", "QN": "q_d"}),
    ("sens_buffer", "BUFx4f_ASAP7_75t_R", (10.0, 50.0), {"A": "sens_clk", "Y": "sens_clock"}),
    ("u_tsense", "tsense", (20.0, 45.0), {"CLK": "sens_clock"}),
    ("u_out", "BUFx2_ASAP7_75t_R", (34.0, 32.0), {"A": "q_a", "Y": "q"}),
]
PORTS = [("clk", "INPUT"), ("aclk", "INPUT"), ("sens_clk", "INPUT"), ("scan_en", "INPUT"), ("en", "INPUT"),
         ("d", "INPUT"), ("q", "OUTPUT")]
OUTPUTS = {"Y", "GCLK", "QN"}


def nets_of(instances):
    nets = {}
    for name, _master, _place, pins in instances:
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    return nets


def write_def(path, instances):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN clock_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {60 * UNITS} {60 * UNITS} ) ;",
             f"COMPONENTS {len(instances)} ;"]
    for name, master, (x, y), _pins in instances:
        lines.append(f"    - {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for index, (port, direction) in enumerate(PORTS):
        lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )",
                  f"        + PLACED ( 0 {(5 + 7 * index) * UNITS} ) N ;"]
    nets = nets_of(instances)
    port_names = [port for port, _direction in PORTS]
    for port in port_names:
        nets.setdefault(port, [])
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, pins in sorted(nets.items()):
        terms = (["( PIN %s )" % net] if net in port_names else []) + [f"( {name} {pin} )" for name, pin in pins]
        lines.append(f"    - {net} {' '.join(terms)} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_spef(path, instances, leave_out=()):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "clock_case"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "clock tree case generator"', '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM",
             "*L_UNIT 1 UH", "", "*PORTS"]
    lines += [f"{port} {'I' if direction == 'INPUT' else 'O'}" for port, direction in PORTS]
    port_names = {port: direction for port, direction in PORTS}
    for net, pins in sorted(nets_of(instances).items()):
        if net in leave_out:
            continue
        nodes = []
        if net in port_names:
            nodes.append((net, "I" if port_names[net] == "INPUT" else "O", True))
        nodes += [(f"{name}:{pin}", "O" if pin in OUTPUTS else "I", False) for name, pin in pins]
        driver = next(node for node, direction, port in nodes if (direction == "I") == port)
        lines += ["", f"*D_NET {net} {0.4 * len(nodes):.2f}", "*CONN"]
        lines += [f"{'*P' if port else '*I'} {node} {direction}" for node, direction, port in nodes]
        lines.append("*CAP")
        lines += [f"{index} {node} 0.4" for index, (node, _direction, _port) in enumerate(nodes, 1)]
        lines.append("*RES")
        loads = [node for node, _direction, _port in nodes if node != driver]
        lines += [f"{index} {driver} {node} 0.05" for index, node in enumerate(loads, 1)]
        lines.append("*END")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    # Every clock with sinks, below two gates on clk and one on aclk
    write_def(os.path.join(HERE, "tree.def"), INSTANCES)
    write_spef(os.path.join(HERE, "tree.spef"), INSTANCES)

    # The sensor's clock pin left open, so sens_clk has no sink
    unclocked = [(name, master, place, {pin: net for pin, net in pins.items() if name != "u_tsense"})
                 for name, master, place, pins in INSTANCES]
    write_def(os.path.join(HERE, "tree_no_sensor_clock.def"), unclocked)

    # A gated clock net without parasitics
    write_spef(os.path.join(HERE, "tree_unannotated.spef"), INSTANCES, leave_out=("work_clock",))


if __name__ == "__main__":
    main()
