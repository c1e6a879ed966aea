"""Cases for the project's layout scripts, on small layouts drawn here.

rules/metal_spacing.drc must find a gap below the least spacing between two
line ends (edges of 18 nm, the kind that the flow's deck passes over) and
between two long edges; a via pad's short side and a line end too near a long
edge (M3.S.2), line ends too near each other on M4 (M4.S.2), corners too near
(M3.S.6) and a short M8 edge too near a long one (M8.S.2); and pass the same
layouts drawn at the rules' spacing.
scripts/abstract_overhang.py must add the metal past the outline to the
abstract as blockages, and stop where such metal touches a signal pin.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
DBU = 0.00025


def draw(path, boxes, top="T"):
    """A GDS with one cell and boxes in nm: (layer, x0, y0, x1, y1)."""
    layout = db.Layout()
    layout.dbu = DBU
    cell = layout.create_cell(top)
    for layer, x0, y0, x1, y1 in boxes:
        index = layout.layer(layer, 0)
        cell.shapes(index).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
    layout.write(path)


def spacing(folder, name, boxes):
    """Runs the deck as make gaps does; returns its status, summary and faults by rule."""
    gds = os.path.join(folder, name + ".gds")
    report = os.path.join(folder, name + ".lyrdb")
    summary = os.path.join(folder, name + ".txt")
    draw(gds, boxes)
    run = subprocess.run(["klayout", "-b", "-r", os.path.join(ROOT, "rules", "metal_spacing.drc"),
                          "-rd", f"input={gds}", "-rd", f"report={report}", "-rd", f"summary={summary}",
                          "-rd", "threads=1", "-rd", "strict=1"],
                         capture_output=True, text=True)
    text = open(summary).read() if os.path.exists(summary) else ""
    faults = {match.group(1): int(match.group(2))
              for match in re.finditer(r"^(M\d\.\S+)\s+(\d+)  ", text, re.M)}
    return run.returncode, text, faults


ABSTRACT = """VERSION 5.8 ;
MACRO T
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.000 BY 1.000 ;
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.900 0.480 2.000 0.504 ;
    END
  END d
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M2 ;
        RECT 0.000 -0.009 0.018 0.009 ;
    END
  END VSS
  OBS
    LAYER M3 ;
     RECT  0.0000 0.0000 2.0000 1.0000 ;
  END
END T
END LIBRARY
"""


def overhang(folder, name, boxes, arguments):
    gds = os.path.join(folder, name + ".gds")
    lef = os.path.join(folder, name + ".outline.lef")
    output = os.path.join(folder, name + ".lef")
    pieces = os.path.join(folder, name + ".overhang.txt")
    draw(gds, boxes)
    with open(lef, "w") as file:
        file.write(ABSTRACT)
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "abstract_overhang.py"),
                          "--lef", lef, "--gds", gds, "--tech", arguments.tech, "--tech-lef", arguments.tech_lef,
                          "--output", output, "--pieces", pieces], capture_output=True, text=True)
    text = open(output).read() if os.path.exists(output) else ""
    listed = open(pieces).read() if os.path.exists(pieces) else ""
    return run.returncode, run.stdout + run.stderr, text, listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    arguments = parser.parse_args()
    failures = []

    def expect(condition, what):
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            failures.append(what)

    with tempfile.TemporaryDirectory() as folder:
        # M3 line ends 14 nm apart, and M5 long edges 20 nm apart
        status, text, faults = spacing(folder, "gap_bad", [(30, 0, 0, 18, 90), (30, 0, 104, 18, 194),
                                                           (50, 0, 1000, 24, 2000), (50, 44, 1000, 68, 2000)])
        expect(status != 0, "metal_spacing fails on M3 line ends 14 nm apart")
        expect(faults.get("M3.least") == 1 and faults.get("M3.S.4-5") == 1,
               "metal_spacing counts the M3 line ends under the least spacing and under M3.S.4-5")
        expect("14.0 nm" in text, "metal_spacing measures the M3 gap as 14 nm")
        expect(faults.get("M5.least") == 1, "metal_spacing counts the M5 gap of 20 nm")
        status, text, faults = spacing(folder, "gap_good", [(30, 0, 0, 18, 90), (30, 0, 121, 18, 211),
                                                            (50, 0, 1000, 24, 2000), (50, 48, 1000, 72, 2000)])
        expect(status == 0 and "metal spacing: no fault on M1 to M9" in text,
               "metal_spacing passes line ends 31 nm apart and long edges 24 nm apart")
        expect(len(faults) == 29, "metal_spacing prints all 29 rules")

        # a grid via stack's M3 pad, 90 x 34 nm, with a wire 21 nm beside it and
        # a line end 24 nm above it; M4 line ends 30 nm apart; M3 corners
        # 15 x 10 nm apart; a 60 nm M8 line end 42 nm from a long edge
        status, text, faults = spacing(folder, "short_bad", [
            (30, 1000, 0, 1090, 34), (30, 961, -300, 979, 300), (30, 1036, 58, 1054, 400),
            (40, 0, 1000, 500, 1024), (40, 530, 1000, 900, 1024),
            (30, 3000, 0, 3100, 18), (30, 3115, 28, 3300, 46),
            (80, 0, 2000, 5000, 2500), (80, 2000, 2542, 2060, 3000)])
        expect(status != 0 and faults.get("M3.S.2") == 2,
               "metal_spacing fails on a 34 nm pad side 21 nm from a wire and a line end 24 nm from a long edge")
        expect(faults.get("M4.S.2") == 1, "metal_spacing counts M4 line ends 30 nm apart")
        expect(faults.get("M3.S.6", 0) >= 1, "metal_spacing counts M3 corners 18 nm apart")
        expect(faults.get("M8.S.2") == 1, "metal_spacing counts a short M8 edge 42 nm from a long one")
        # the pad drawn 38 nm tall, the line end 25 nm above it, the rest at the rules' spacing
        status, text, faults = spacing(folder, "short_good", [
            (30, 1000, -2, 1090, 36), (30, 961, -300, 979, 300), (30, 1036, 61, 1054, 400),
            (40, 0, 1000, 500, 1024), (40, 540, 1000, 900, 1024),
            (30, 3000, 0, 3100, 18), (30, 3116, 36, 3300, 54),
            (80, 0, 2000, 5000, 2500), (80, 2000, 2543, 2060, 3000)])
        expect(status == 0 and "metal spacing: no fault on M1 to M9" in text,
               "metal_spacing passes the pad 38 nm tall and each shape at the rule's spacing")

        # a via stack's M3 pad 17 nm past the north edge, a rail 9 nm past the south one
        status, log, text, listed = overhang(folder, "overhang", [(30, 455, 983, 545, 1017), (20, 0, -9, 2000, 9)],
                                             arguments)
        expect(status == 0, "abstract_overhang adds metal past the outline")
        expect("RECT  0.4550 1.0000 0.5450 1.0170 ;" in text, "abstract_overhang blocks the M3 pad past the outline")
        expect("LAYER M2 ;\n     RECT  0.0000 -0.0090 2.0000 0.0000 ;" in text,
               "abstract_overhang blocks the M2 rail past the outline under a new layer")
        expect("T M3 0.4550 1.0000 0.5450 1.0170" in listed and "T M2 0.0000 -0.0090 2.0000 0.0000" in listed,
               "abstract_overhang lists the pieces for the top's ECO stage")
        # M4 past the east edge, touching the signal pin d
        status, log, text, listed = overhang(folder, "overhang_pin", [(40, 1950, 480, 2020, 504)], arguments)
        expect(status != 0 and "touches pin shape" in log, "abstract_overhang stops at metal past the outline on a signal pin")

    print(f"layout scripts: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
