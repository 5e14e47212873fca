#!/usr/bin/env python3
# Faulty sensor views for the sensor views check

import os

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))

TRIM_SETUP = """    bus (TRIM) {
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
"""

# Each case: file written, view it starts from, comment syntax, what it breaks, and the edits
CASES = [
    ("outline.lef", "views/tsense.lef", "#", "the outline is 12 x 11 um",
     [("SIZE 12.000 BY 10.000", "SIZE 12.000 BY 11.000")]),
    ("pin_off_edge.lef", "views/tsense.lef", "#", "VALID lies 0.48 um inside the west edge",
     [("RECT 0.000 4.608 0.096 4.632", "RECT 0.480 4.608 0.576 4.632")]),
    ("open_m5.lef", "views/tsense.lef", "#", "M5 is open between the VDDTS stripe and the second VSS stripe",
     [("      RECT 4.200 0.000 7.776 10.000 ;\n", "")]),
    ("slow_output.lib", "views/tsense_ss.lib", "/* */", "CODE and VALID come 3.2 ns after CLK",
     [("3000", "3200")]),
    ("falling_edge.lib", "views/tsense_ss.lib", "/* */", "CODE and VALID are launched by the falling edge",
     [("timing_type : rising_edge", "timing_type : falling_edge")]),
    ("trim_setup.lib", "views/tsense_ss.lib", "/* */", "TRIM has a setup check against CLK",
     [("    bus (TRIM) {\n", TRIM_SETUP)]),
    ("supply.lib", "views/tsense_ss.lib", "/* */", "VDDTS is at the TT voltage and draws 0.3 mW",
     [("voltage_map (VDDTS, 0.63)", "voltage_map (VDDTS, 0.7)"), ("200000000", "300000000")]),
    ("model_negedge.sv", "views/tsense_model.sv", "//", "the model launches on the falling edge of CLK",
     [("posedge CLK", "negedge CLK")]),
    ("model_no_minimum.sv", "views/tsense_model.sv", "//", "the model converts as often as the stimulus asks",
     [("(tsense_stim::interval < 32) ? 32 : tsense_stim::interval", "tsense_stim::interval")]),
    ("model_valid_held.sv", "views/tsense_model.sv", "//", "the model holds VALID high after its first conversion",
     [("      valid_pulse <= 1'b0;\n", "")]),
]


def comment(syntax, text):
    if syntax == "/* */":
        return f"/* {text} */\n"
    return f"{syntax} {text}\n"


def main():
    for name, view, syntax, fault, edits in CASES:
        with open(os.path.join(ROOT, view)) as handle:
            text = handle.read()
        for old, new in edits:
            if old not in text:
                raise SystemExit(f"{view} no longer holds '{old.strip()}'")
            text = text.replace(old, new)
        header = comment(syntax, f"Written by make_cases.py from {view}: {fault}")
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write(header + text)
        print(f"wrote {name}: {fault}")


if __name__ == "__main__":
    main()
