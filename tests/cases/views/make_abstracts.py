#!/usr/bin/env python3
# Block abstract cases for the abstract check

import gzip
import os

WIDTH = 370.0
HEIGHT = 185.0
SENSOR = (111.0, 131.0)
HERE = os.path.dirname(os.path.abspath(__file__))


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def link(core):
    prefix = f"core{core}_"
    names = [prefix + "dsp_valid", prefix + "dsp_ready"] + bus(prefix + "dsp_quad", 192) + bus(prefix + "dsp_tag", 32)
    names += [prefix + "dsp_last", prefix + "dsp_quad1_valid", prefix + "credit", prefix + "ret_valid", prefix + "ret_ready"]
    return names + bus(prefix + "ret_data", 272)


def west():
    names = bus("scan_in", 16) + bus("scan_out", 16) + ["scan_en", "test_mode"]
    for channel, fields in (("aw", [("valid", 0), ("ready", 0), ("addr", 12)]), ("w", [("valid", 0), ("ready", 0), ("data", 32), ("strb", 4)]),
                            ("b", [("valid", 0), ("ready", 0), ("resp", 2)]), ("ar", [("valid", 0), ("ready", 0), ("addr", 12)]),
                            ("r", [("valid", 0), ("ready", 0), ("data", 32), ("resp", 2)])):
        for field, width in fields:
            names += bus(f"axi_{channel}{field}", width) if width else [f"axi_{channel}{field}"]
    names += ["clk", "aclk", "sens_clk", "rst_n", "aresetn", "ras_ready"] + bus("ras_valid", 2)
    return names + bus("ras_quad0", 96) + bus("ras_quad1", 96)


def east():
    return ["blend_valid", "blend_ready", "blend_quad1_valid"] + bus("blend_quad0", 288) + bus("blend_quad1", 288)


def pin_shapes(side, index, count, start, end, layers):
    along = start + (index + 0.5) * (end - start) / count
    layer = layers[index % 2]
    if side == "north":
        return layer, (along - 0.012, HEIGHT - 0.256, along + 0.012, HEIGHT)
    if side == "south":
        return layer, (along - 0.012, 0.0, along + 0.012, 0.256)
    if side == "west":
        return layer, (0.0, along - 0.012, 0.256, along + 0.012)
    return layer, (WIDTH - 0.256, along - 0.012, WIDTH, along + 0.012)


def build(variant):
    pins = []
    for core in range(8):
        side = "north" if core < 4 else "south"
        names = link(core)
        start = 10.0 + 88.0 * (core % 4)
        for index, name in enumerate(names):
            pins.append((name, side, pin_shapes(side, index, len(names), start, start + 80.0, ("M5", "M7"))))
    for side, names in (("west", west()), ("east", east())):
        for index, name in enumerate(names):
            pins.append((name, side, pin_shapes(side, index, len(names), 3.0, HEIGHT - 3.0, ("M4", "M6"))))

    # Put one return pin of core 5 on the north edge
    if variant == "pin_off_edge":
        pins = [(name, side, pin_shapes("north", 7, 10, 300.0, 360.0, ("M5", "M7")) if name == "core5_ret_data[7]" else shapes)
                for name, side, shapes in pins]

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO iwan_wpd", "  CLASS BLOCK ;", "  FOREIGN iwan_wpd 0 0 ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    supplies = [("VDD", "POWER", (20.0, 0.0, 21.6, HEIGHT)), ("VSS", "GROUND", (40.0, 0.0, 41.6, HEIGHT)),
                ("VDDTS", "POWER", (SENSOR[0] + 1.0, SENSOR[1], SENSOR[0] + 2.6, SENSOR[1] + 10.0))]
    for name, use, rect in supplies:
        if variant == "no_vddts" and name == "VDDTS":
            continue
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END", f"  END {name}"]
    for name, _side, (layer, rect) in pins:
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                  "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END", f"  END {name}"]

    # Block every layer over the outline, or leave M3 open over the sensor
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        lines.append(f"    LAYER {layer} ;")
        if variant == "sensor_open" and layer == "M3":
            x0, y0 = SENSOR
            for rect in ((0, 0, WIDTH, y0), (0, y0 + 10.0, WIDTH, HEIGHT), (0, y0, x0, y0 + 10.0), (x0 + 12.0, y0, WIDTH, y0 + 10.0)):
                lines.append("      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect))
        else:
            lines.append(f"      RECT 0 0 {WIDTH} {HEIGHT} ;")
    lines += ["  END", "END iwan_wpd", "END LIBRARY"]
    with gzip.GzipFile(os.path.join(HERE, f"abstract_{variant}.lef.gz"), "wb", mtime=0) as handle:
        handle.write(("\n".join(lines) + "\n").encode())


def placement():
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN iwan_wpd ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {round(WIDTH * 1000)} {round(HEIGHT * 1000)} ) ;", "COMPONENTS 1 ;",
             f"    - u_thermal.u_tsense tsense + FIXED ( {round(SENSOR[0] * 1000)} {round(SENSOR[1] * 1000)} ) N ;",
             "END COMPONENTS", "END DESIGN"]
    with open(os.path.join(HERE, "abstract_placement.def"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    for name in ("good", "pin_off_edge", "sensor_open", "no_vddts"):
        build(name)
    placement()
