#!/usr/bin/env python3
"""Tests of scripts/model_tables.py on a small model written here.

Run from the project's root: python3 tests/scripts/test_model_tables.py
"""
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "model_tables.py"

MODEL = """library (small) {
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,20,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10");
    index_2("1,2");
  }
  cell (binner) {
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("1,2,3",\\
 "4,5,6");
        }
        fall_constraint(template_1) {
 values("7,8,9",\\
 "10,11,12");
        }
      }
    }
    pin("b") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("13,14,15",\\
 "16,17,18");
        }
      }
    }
  }
}
"""


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


class ModelTables(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = Path(self.folder.name)
        self.model = self.path / "small.lib"
        self.model.write_text(MODEL)

    def tearDown(self):
        self.folder.cleanup()

    def values(self, rows, port="a", kinds=(("setup_rising", "rise_constraint"), ("setup_rising", "fall_constraint"))):
        path = self.path / "values.tsv"
        lines = []
        for kind, constraint in kinds:
            for row, column, value in rows:
                lines.append(f"{port}\tclk\t{kind}\t{constraint}\t{row}\t{column}\t{value}")
        path.write_text("\n".join(lines) + "\n")
        return path

    def test_grid(self):
        result = run("grid", self.model, "a", "b")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.splitlines(), [
            "a\tclk\tsetup_rising\trise_constraint\t0,10\t0,20,40",
            "a\tclk\tsetup_rising\tfall_constraint\t0,10\t0,20,40",
            "b\tclk\thold_rising\trise_constraint\t0,10\t0,20,40",
        ])

    def test_patch(self):
        full = [(row, column, 100 + 10 * row + column + 0.004) for row in range(2) for column in range(3)]
        out = self.path / "out.lib"
        result = run("patch", self.model, self.values(full), out)
        self.assertEqual(result.returncode, 0, result.stderr)
        text = out.read_text()
        self.assertIn(' values("100,101,102",\\\n "110,111,112");', text)
        self.assertEqual(text.count('"100,101,102"'), 2)
        self.assertIn(' values("13,14,15",\\\n "16,17,18");', text)
        self.assertIn("largest change 106.00 ps", result.stdout)
        # the rest of the model is kept line for line
        self.assertEqual(len(text.splitlines()), len(MODEL.splitlines()))

    def test_missing_point(self):
        partial = [(row, column, 1.0) for row in range(2) for column in range(2)]
        out = self.path / "out.lib"
        result = run("patch", self.model, self.values(partial), out)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no value for a clk setup_rising rise_constraint 0 2", result.stderr)
        self.assertFalse(out.exists())

    def test_unmatched_value(self):
        full = [(row, column, 1.0) for row in range(2) for column in range(3)]
        values = self.values(full)
        values.write_text(values.read_text() + "a\tclk\thold_rising\trise_constraint\t0\t0\t1.0\n")
        result = run("patch", self.model, values, self.path / "out.lib")
        self.assertEqual(result.returncode, 1)
        self.assertIn("match no table", result.stderr)

    def test_port_without_tables(self):
        result = run("grid", self.model, "c")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no setup or hold table for c", result.stderr)

    def test_other_axes(self):
        self.model.write_text(MODEL.replace("rise_constraint(template_1)", "rise_constraint(template_2)"))
        result = run("grid", self.model, "a")
        self.assertEqual(result.returncode, 1)
        self.assertIn("template template_2 has axes", result.stderr)

    def test_short_table(self):
        self.model.write_text(MODEL.replace(' values("7,8,9",', ' values("7,8",'))
        result = run("grid", self.model, "a")
        self.assertEqual(result.returncode, 1)
        self.assertIn("holds 5 values, not 2 x 3", result.stderr)


if __name__ == "__main__":
    unittest.main()
