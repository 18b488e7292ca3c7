#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# extraction_source_test.py   Extraction check on a small made-up run
# ------------------------------------------------------------------------------

import hashlib
import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "scripts", "extraction_source.py")

CONFIG = """name = "blk-eco_x"
[files]
def = "build/blk/blk_final.def"
"""


class ExtractionSource(unittest.TestCase):
    def setUp(self):
        self.root = tempfile.mkdtemp()
        self.write("signoff/blk.toml", CONFIG)
        self.write("build/blk/blk_final.def", "DESIGN blk ;\nEND DESIGN\n")
        for corner in ("SS", "FF"):
            self.write(f"build/signoff/blk-eco_x/parasitics/{corner}.spef", "*SPEF\n")
        self.record(self.digest("build/blk/blk_final.def"))

    def write(self, name, text):
        path = os.path.join(self.root, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)

    def digest(self, name):
        with open(os.path.join(self.root, name), "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()

    def record(self, def_digest):
        report = {"verdict": "PASS", "inputs": {"build/blk/blk_final.def": def_digest}}
        self.write("build/signoff/blk-eco_x/report.json", json.dumps(report))

    def run_check(self, *options):
        result = subprocess.run([sys.executable, SCRIPT, "--root", self.root, *options, "signoff/blk.toml=signoff-blk"],
                                capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_same_def_passes(self):
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertIn("made from build/blk/blk_final.def", output)

    def test_rebuilt_def_fails(self):
        self.write("build/blk/blk_final.def", "DESIGN blk ;\n- moved\nEND DESIGN\n")
        status, output = self.run_check()
        self.assertEqual(status, 1)
        self.assertIn("run make signoff-blk again", output)

    def test_same_content_rewritten_passes(self):
        self.write("build/blk/blk_final.def", "DESIGN blk ;\nEND DESIGN\n")
        status, output = self.run_check()
        self.assertEqual(status, 0, output)

    def test_missing_extraction_fails(self):
        os.remove(os.path.join(self.root, "build/signoff/blk-eco_x/parasitics/FF.spef"))
        status, output = self.run_check()
        self.assertEqual(status, 1)
        self.assertIn("no sign-off extraction", output)
        self.assertIn("run make signoff-blk first", output)

    def test_missing_report_fails(self):
        os.remove(os.path.join(self.root, "build/signoff/blk-eco_x/report.json"))
        status, output = self.run_check()
        self.assertEqual(status, 1)
        self.assertIn("run make signoff-blk first", output)

    def test_report_without_def_fails(self):
        self.write("build/signoff/blk-eco_x/report.json", json.dumps({"inputs": {}}))
        status, output = self.run_check()
        self.assertEqual(status, 1)
        self.assertIn("lists no build/blk/blk_final.def", output)

    def test_def_through_vars_passes(self):
        self.write("signoff/blk.toml", CONFIG.replace('def = "build/blk/', 'def = "$blk_build/')
                   + '[vars]\nblk_build = "build/blk"\n')
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertIn("made from build/blk/blk_final.def", output)

    def test_def_through_define_fails_on_other_folder(self):
        self.write("signoff/blk.toml", CONFIG.replace('def = "build/blk/', 'def = "$blk_build/')
                   + '[vars]\nblk_build = "build/blk"\n')
        self.write("build/blk_other/blk_final.def", "DESIGN blk ;\nEND DESIGN\n")
        status, output = self.run_check("-D", "blk_build=build/blk_other")
        self.assertEqual(status, 1)
        self.assertIn("lists no build/blk_other/blk_final.def", output)

    def test_unknown_variable_fails(self):
        self.write("signoff/blk.toml", CONFIG.replace('def = "build/blk/', 'def = "$blk_build/'))
        status, output = self.run_check()
        self.assertEqual(status, 1)
        self.assertIn("names an unknown variable", output)

    def test_unreadable_report_fails(self):
        self.write("build/signoff/blk-eco_x/report.json", "{")
        status, output = self.run_check()
        self.assertEqual(status, 1)
        self.assertIn("unreadable", output)


if __name__ == "__main__":
    unittest.main()
