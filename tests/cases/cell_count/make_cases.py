#!/usr/bin/env python3
"""Small DEFs for make cell-count-case: one sound, the others with one fault each."""

import argparse
from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 223560 174960 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1350 FS DO 2285 BY 1 STEP 54 0 ;
"""

COMPONENTS = [
    "- stations\\[0\\].converter.lut_memory.u_macro fakeram7_256x32 + FIXED ( 81240 131184 ) N ;",
    "- cancel.match_reg\\[0\\] SDFHx1_ASAP7_75t_L + PLACED ( 2000 1350 ) FS ;",
    "- _1042_ NAND2x2_ASAP7_75t_L + PLACED ( 4000 1350 ) FS ;",
    "- input12 HB2xp67_ASAP7_75t_L + PLACED ( 5000 1350 ) FS ;",
    "- hold17 HB1xp67_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;",
    "- hold18 BUFx2_ASAP7_75t_L + PLACED ( 6500 1350 ) FS ;",
    "- spare_r0_c0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 8000 1350 ) FS ;",
    "- spare_r0_c0_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 9000 1350 ) FS ;",
    "- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;",
    "- FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;",
]

NETS = """PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 111780 0 ) N ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) ( cancel.match_reg\\[0\\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
"""


def layout(components, count=None, extra=""):
    count = len(components) if count is None else count
    body = "\n".join("    " + line for line in components)
    return f"{HEADER}{extra}COMPONENTS {count} ;\n{body}\nEND COMPONENTS\n{NETS}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    sound = layout(COMPONENTS)
    cases = {
        "sound": sound,
        "truncated": sound[:sound.index("hold18")],
        "miscount": layout(COMPONENTS, count=len(COMPONENTS) + 1),
        "unparsed": layout(COMPONENTS, extra="SLOTS 1 ;\n    - LAYER M1 RECT ( 0 0 ) ( 10 10 ) ;\nEND SLOTS\n"),
        "unplaced": layout(COMPONENTS + ["- _2077_ INVx2_ASAP7_75t_L + UNPLACED ;"]),
        "unknown_master": layout(COMPONENTS + ["- _2078_ NAND5x1_ASAP7_75t_L + PLACED ( 9500 1350 ) FS ;"]),
        "outline": layout(COMPONENTS).replace("( 223560 174960 )", "( 267300 174960 )"),
    }
    for name, text in cases.items():
        (arguments.out / f"{name}.def").write_text(text)


if __name__ == "__main__":
    main()
